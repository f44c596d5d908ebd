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

# Read a routed stage's parasitics of each corner. The nets that a repair
# changes are then estimated on their placement, since the global routes
# kept in a routed database no longer reach the antenna diodes: estimated on
# those, repair stops on RSZ-0074 at dozens of nets.
proc read_routed_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  est::set_parasitics_src placement
}

# Count the slew and capacitance violations at the slow corner
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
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

# Route in detail again after DRT-1231, with the wires of every net on the
# cell whose pin found no access point dropped. The router stopped so on an
# untouched cell when diodes had been added before it (run 023).
proc route_with_retries {args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> inst_name]} {
      error $message
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name for DRT-1231: $message" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: detailed_route stopped on DRT-1231 at $inst_name, its nets' wires dropped, route again"
  }
  error "detailed_route stopped on DRT-1231 four times: $message"
}

# Route the nets without wires and repair antennas on the new routes, with
# eco_antenna_rounds rounds at most
proc route_changes {round} {
  set route_args [list -droute_end_iter $::eco_route_end_iteration -or_seed $::route_seed -verbose 1]
  route_with_retries {*}$route_args -output_drc $::report_dir/eco_${round}_drc.rpt
  for {set pass 0} {$pass < $::eco_antenna_rounds && [check_antennas]} {incr pass} {
    repair_antennas $::antenna_cell -iterations 1 -ratio_margin $::antenna_ratio_margin
    global_connect
    route_with_retries {*}$route_args -output_drc $::report_dir/eco_${round}_drc.rpt
  }
  check_antennas -report_file $::report_dir/eco_${round}_antennas.txt
}

read_routed_parasitics $build_dir/route
report_stage_timing eco_before

# Repair in rounds. A round repairs on the routed parasitics, with only new
# and resized cells free to move, routes what changed and extracts again.
# The nets of a resized cell lose their wires and are estimated on their
# placement, which misses their detours: in run 017 the repair reached
# +0.002 ns on that estimate and the routed result was -0.510 ns. A further
# round starts from the routed result, with the last give-back as setup
# margin, until the estimate and the routed slack agree within
# eco_agreement.
# ECO_ROUNDS lowers the number of rounds for a pass that must end in time
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set eco_agreement 0.05
set eco_antenna_rounds 3
set eco_margin_limit 0.3
# Start with the give-back of run 030's first round (0.149 ns), so that a
# single round can reach a routed slack near zero
set setup_margin 0.15
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [corner_slack slow worst]
  set hold_slack [corner_slack fast worst]
  set electrical [electrical_violations]
  set antenna_nets [check_antennas]
  puts [format "ECO round %d starts: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations, %d antenna nets" \
    $round $setup_slack $hold_slack $electrical $antenna_nets]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && $antenna_nets == 0} {
    puts "ECO round $round: nothing to repair"
    break
  }

  # Note every cell's place and master, to find what the repair touches
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
  }

  # Repair slew and capacitance outside the scan controls' case analysis,
  # as at placement, so that the scan enable nets are repaired too
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_with_retries repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Setup repair sizes and swaps but adds no buffer: buffer moves follow the
  # global routes whatever the estimate, and there every one fails (RSZ-0075)
  # and some stop the repair (RSZ-0074), also after a fresh global route
  repair_with_retries repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
  repair_with_retries repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
  foreach net_name $eco_skipped_nets { unset_dont_touch [get_nets $net_name] }
  set eco_skipped_nets {}
  set estimate [corner_slack slow worst]
  puts [format "ECO round %d estimate: setup %.3f ns with %.3f ns of margin, hold %.3f ns" \
    $round $estimate $setup_margin [corner_slack fast worst]]

  # Legalize the new and resized cells around the others, held in place
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      incr touched
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  puts "ECO round $round: cells added or resized: $touched"

  # Drop the wires of every net on a moved cell. Resizing drops the wires of
  # the cell's own nets by itself.
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [$inst getMaster] || \
        [lindex $before($name) 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
  }
  puts "ECO round $round: wires dropped on moved cells: $dropped, nets to route: $unrouted"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$round.rpt
  global_connect

  route_changes $round

  # Extract the routed result and compare it with the estimate
  write_db $build_dir/eco_round_$round.odb
  extract_corners $build_dir/eco_round_$round {slow fast}
  set routed_stem $build_dir/eco_round_$round
  est::set_parasitics_src placement
  set routed [corner_slack slow worst]
  report_stage_timing eco_round_$round
  puts [format "ECO round %d: estimate %.3f ns, routed %.3f ns, give-back %.3f ns" \
    $round $estimate $routed [expr {$estimate - $routed}]]
  if {$routed >= 0 || abs($estimate - $routed) <= $eco_agreement} break
  set setup_margin [expr {min($eco_margin_limit, max(0.0, $estimate - $routed))}]
}

# Fill the rows
filler_placement $fill_cells
global_connect
write_db $build_dir/eco.odb

# Report timing on the extracted wires. Fill adds no wire, so the last
# round's parasitics stand.
if {[info exists routed_stem]} {
  foreach suffix {"" _slow _fast} {
    file rename -force $routed_stem$suffix.spef $build_dir/eco$suffix.spef
  }
  foreach file [glob -nocomplain $build_dir/eco_round_*.odb $build_dir/eco_round_*.spef] { file delete $file }
} else {
  extract_corners $build_dir/eco {slow fast}
}
report_stage_timing eco
