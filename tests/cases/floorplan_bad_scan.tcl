# Scan database that breaks the floorplan

# Start from the design entering placement
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn H1 to face the wrong channel
set inst [$block findInst u_lane1.u_h_mem.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM

# Move an output pin to the west edge
place_pin -pin_name tout_valid -layer Metal3 -location {0 500} -pin_size {0.8 0.2} -force_to_die_boundary

# Add decap cells until the cells fill 60% of the core less the macros
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set decap [[ord::get_db] findMaster sg13g2_decap_8]
set decap_area [expr {[$decap getWidth] * [$decap getHeight] / double($dbu * $dbu)}]
set count [expr {int(ceil((0.60 * $free_area - $cell_area) / $decap_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $decap extra_decap_$index
}
puts [format "Added %d decap cells, utilization %.1f%% to %.1f%%" $count \
  [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $count * $decap_area) / $free_area}]]

write_db $build_dir/bad_scan/scan.odb
