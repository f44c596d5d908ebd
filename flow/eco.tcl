# MDET timing ECO on the routed database

source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/route.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count $backend_threads
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the routed parasitics of each corner. The nets that the repair changes
# are estimated on their placement, since the global routes kept in the routed
# database no longer reach the antenna diodes: estimated on those, repair
# stops on RSZ-0074 at dozens of nets.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
est::set_parasitics_src placement
report_stage_timing eco_before

# Count what is left to repair
set setup_slack [corner_slack slow worst]
set hold_slack [corner_slack fast worst]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "Nothing to repair, the routed database is only filled"
  filler_placement $fill_cells
  global_connect
  write_db $build_dir/eco.odb
  exit
}

# Note every cell's place and master, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}

# Run a repair command again after RSZ-0074, with the net whose global route
# it could not follow set dont_touch, so that the repair leaves that net and
# goes on. Any other error stops the stage, and so do more than
# eco_route_misses such nets.
set eco_route_misses 50
set eco_skipped_nets {}
proc repair_with_retries {args} {
  while 1 {
    # The error carries only the message's code: take the net from the output
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074\]? Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $output -> net_name]} {
      error $message
    }
    if {[llength $::eco_skipped_nets] >= $::eco_route_misses || $net_name in $::eco_skipped_nets} {
      error "the repair stopped on $net_name again, after $::eco_skipped_nets: $message"
    }
    lappend ::eco_skipped_nets $net_name
    set_dont_touch [get_nets $net_name]
    puts "ECO: [lindex $args 0] stopped on RSZ-0074 at net $net_name, set dont_touch and run again"
  }
}

# Repair on the routed parasitics, with only new and resized cells free to move
global_route -start_incremental
# Lift the scan controls' case analysis, as at placement, so that the
# scan enable nets are repaired too (4.4 ns of slew after routing)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_with_retries repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Setup repair sizes and swaps but adds no buffer: buffer moves follow the
# global routes whatever the estimate, and there every one fails (RSZ-0075)
# and some stop the repair (RSZ-0074), also after a fresh global route
repair_with_retries repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
repair_with_retries repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
foreach net_name $eco_skipped_nets { unset_dont_touch [get_nets $net_name] }
puts "Nets left to the retries: [llength $eco_skipped_nets]"
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
puts "Cells added or resized: [llength $touched]"

# Drop the wires of every net on a touched or moved cell, and route them again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster] && \
      [lindex $before($name) 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Wires dropped on moved or resized cells: $rerouted"

# Resizing drops the wires of the cell's nets by itself
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
}
puts "Nets without wires, to route: $unrouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect

# Repair antennas on the new routes and route in detail
set route_args [list \
  -droute_end_iter $eco_route_end_iteration -or_seed $route_seed -verbose 1]
detailed_route {*}$route_args -output_drc $report_dir/eco_drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route {*}$route_args -output_drc $report_dir/eco_drc.rpt
}
check_antennas -report_file $report_dir/eco_antennas.txt

# Fill the rows
filler_placement $fill_cells
global_connect
write_db $build_dir/eco.odb

# Report timing on the extracted wires
extract_corners $build_dir/eco {slow fast}
report_stage_timing eco
