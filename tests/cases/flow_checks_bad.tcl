# Placed design with an overlapping macro and a floating supply pin

# Start from the placed design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Move H1 onto H0
set h0 [$block findInst u_lane0.u_h_mem.u_macro]
set h1 [$block findInst u_lane1.u_h_mem.u_macro]
$h1 setPlacementStatus PLACED
$h1 setLocation [expr {[[$h0 getBBox] xMin] + 100000}] [[$h0 getBBox] yMin]
$h1 setPlacementStatus FIRM

# Disconnect the supply of one flop
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

file mkdir $build_dir/bad_checks
write_db $build_dir/bad_checks/placed.odb
