# Floorplan that breaks its targets

# Start from the placed design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Turn H1 to face the wrong channel
foreach inst [$block getInsts] {
  if {[string match {u_lane1.u_h_mem.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# Move an output pin to the west edge
place_pin -pin_name tout_valid -layer Metal3 -location {0 500} -pin_size {0.8 0.2} -force_to_die_boundary

# Cut chain 7 off its output
set output [$block findBTerm {scan_out[7]}]
$output disconnect

write_db $build_dir/bad/placed.odb
file copy -force $build_dir/scan.odb $build_dir/bad/scan.odb
