# MDET timing ECO on the routed database

source flow/settings.tcl
source flow/backend_settings.tcl

# Each ECO stage repairs one round by default. Stage eco starts from the
# routed database, stage eco2 from eco's result.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $build_dir/$eco_input.odb
if {$eco_input ne "route"} { remove_fillers }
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
source flow/layout_procs.tcl

# Read a routed stage's parasitics of each corner. The nets that a repair
# changes are then estimated on their placement, since the global routes
# kept in a routed database no longer reach the antenna diodes: estimated on
# those, repair stops on RSZ-0074 at dozens of nets.
proc read_routed_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  est::set_parasitics_src placement
  read_extracted_budgets
}

# Read the SDC again once the extracted wires are loaded, so that the port
# budgets count from the mean clock arrival on those wires. Read ahead of
# the SPEF, run 031's ECO judged the tout_ outputs' hold at +0.048 ns where
# sign-off read -0.025 ns.
proc read_extracted_budgets {} {
  read_sdc $::sdc_func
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

# Nets whose wires an extraction rewrote: a path that turns into a pin's
# extended end point, which the router's own output never has. The router
# reads such a wire as bent (DRT-1010) and the rest of an extracted database
# wrongly too: stage eco2 on run 031's eco.odb, written after extraction,
# found 1,452 such nets on the base level and 1,471 on the final level, and
# with their wires dropped the router started at 1.6 million violations.
# route.odb has none.
proc bent_nets {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    set points {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [lrange [$decoder getPoint] 0 1]
        if {$op == $odb::dbWireDecoder_POINT_EXT && [llength $points] >= 3} {
          lassign [lindex $points end-2] x0 y0
          lassign [lindex $points end-1] x1 y1
          lassign [lindex $points end] x2 y2
          if {!(($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2))} {
            lappend found $net
            break
          }
        }
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set points {}
      }
    }
  }
  return $found
}

# Route the nets without wires and repair antennas on the new routes, with
# eco_antenna_rounds rounds at most
proc route_changes {round} {
  set route_args [list -droute_end_iter $::eco_route_end_iteration -or_seed $::route_seed -verbose 1]
  route_with_retries {*}$route_args -output_drc $::report_dir/${::eco_output}_${round}_drc.rpt
  for {set pass 0} {$pass < $::eco_antenna_rounds && [check_antennas]} {incr pass} {
    repair_antennas $::antenna_cell -iterations 1 -ratio_margin $::antenna_ratio_margin
    global_connect
    route_with_retries {*}$route_args -output_drc $::report_dir/${::eco_output}_${round}_drc.rpt
  }
  check_antennas -report_file $::report_dir/${::eco_output}_${round}_antennas.txt
}

# Mend the slew and capacitance limits that the extracted wires break.
# repair_design judges a net on its placement estimate, which in run 031
# fell short of two extracted nets into SRAM pins and left them over: a
# nor2b_1 at 0.609 ns into an SRAM data input, and an SRAM output on a
# 200 um wire of 76 fF. Each such driver gets a buffer beside it. Resizing
# a cell there, after the calibration below has estimated every net, stops
# the next repair on EST-0104.
set mend_buffer sg13g2_buf_4
set mend_count 0
# Nets whose pins a mend changed, whose wires the round drops
set mend_nets {}

# Pins over a slew or capacitance limit at the slow corner
proc extracted_violators {} {
  set file $::report_dir/${::eco_output}_mend_violators.txt
  report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 4 > $file
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} continue
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "ECO: unparsed line in $file: $line"
  }
  lsort -unique $pins
}

# Put a buffer beside a pin: on all of the net's loads for a driver pin,
# on the one load for a load pin
proc buffer_beside {pin buffer} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "ECO: pin [get_full_name $pin] has no shape" }
  set dbu [$::block getDefUnits]
  set net [get_full_name [get_nets -of_objects $pin]]
  set name mend_[incr ::mend_count]
  lappend ::mend_nets [$iterm getNet]
  set where [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$iterm isOutputSignal]} {
    insert_buffer -net $net -buffer_cell $buffer -location $where -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $buffer -location $where -buffer_name $name -net_name ${name}_net
  }
  puts "ECO mend: $buffer $name beside [get_full_name $pin]"
}

proc mend_extracted_violators {} {
  foreach pin_name [extracted_violators] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "ECO: $pin_name's net has [llength $driver] driving pins" }
    buffer_beside $driver $::mend_buffer
  }
}

# Register clock pins over this slew at the slow corner get a buffer
# beside them. Sign-off allows 150 ps at the typical corner, where the worst
# pin of run 031's final level read 0.18 ns against 0.35 ns at the slow
# one: a register that the tree left on a branch net of 1 mm.
set clock_pin_slew_slow 0.25
proc mend_clock_pins {} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_pin_slew_slow} {
      buffer_beside $pin $::mend_buffer
    }
  }
}

# Port registers whose clock comes more than this after the mean at the
# slow corner move from their leaf buffer to the buffer's input net, and a
# leaf buffer left with no load goes. Sign-off allows 0.5 ns from the mean
# with macros, and run 031's final level had in_record[48] at 0.508 ns,
# behind a leaf buffer of 0.219 ns. This measure gave the same 0.508 ns.
set port_late_limit 0.45

# Registers reached from a tin_ port or reaching a tout_ port through logic,
# by instance name
proc port_registers {} {
  set registers {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {![string match tin_* $port] && ![string match tout_* $port]} continue
    set forward [string match tin_* $port]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
          }
        }
      }
    }
  }
  return $registers
}

proc mend_port_registers {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set registers [port_registers]
  set checked 0
  set leaf_nets {}
  set latest ""
  set latest_time -1e9
  dict for {clock_pin corners} $pins {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $registers $inst_name]} continue
    incr checked
    set late [expr {([dict get $corners slow] - $mean) * 1e9}]
    if {$late > $latest_time} {
      set latest $inst_name
      set latest_time $late
    }
    if {$late <= $::port_late_limit} continue
    set leaf [[$iterm getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
      error "ECO: port register $inst_name is [format %.3f $late] ns late, and not behind a leaf buffer"
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    set leaf_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $upper
    lappend ::mend_nets $upper
    dict set leaf_nets $leaf_net $leaf
    puts [format "ECO mend: port register %s, %.3f ns after the mean, moved from %s to net %s" \
      $inst_name $late [[$leaf getInst] getName] [$upper getName]]
  }
  dict for {leaf_net leaf} $leaf_nets {
    if {[$leaf_net getITermCount] == 1} {
      puts "ECO mend: [[$leaf getInst] getName] has no load left and goes"
      odb::dbInst_destroy [$leaf getInst]
      odb::dbNet_destroy $leaf_net
    } else {
      lappend ::mend_nets $leaf_net
    }
  }
  if {$checked == 0} { error "ECO: no port register found" }
  puts [format "ECO mend: %d port registers of clk checked, the latest %s at %.3f ns after the mean" $checked $latest $latest_time]
}

# Scale the estimate's wire values to the extraction before repairing,
# because a resized cell's nets are estimated on their placement, which
# misses detours. On run 031's routed base level the estimate gave +0.030 ns
# where the extraction gave -0.319 ns, and the rounds of runs 031 and 032
# gave that gain back once routed.
proc signal_wire_capacitance {nets scene} {
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [$net wire_capacitance $scene max]}]
  }
  return $total
}

proc calibrate_estimate {stem} {
  set scene [sta::find_scene slow]
  set nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] + [$db_net getBTermCount] < 2} continue
    lappend nets $net
  }
  if {![llength $nets]} { error "ECO: no signal net to compare the estimate with" }
  set extracted [signal_wire_capacitance $nets $scene]
  estimate_parasitics -placement
  set estimated [signal_wire_capacitance $nets $scene]
  if {!($extracted > 0 && $estimated > 0)} {
    error "ECO: wire capacitance extracted $extracted, estimated $estimated"
  }
  set ::wire_rc_scale [expr {$extracted / $estimated}]
  puts [format "ECO estimate: %d signal nets, wire capacitance %.2f pF extracted and %.2f pF estimated, wire values scaled by %.3f" \
    [llength $nets] [expr {$extracted * 1e12}] [expr {$estimated * 1e12}] $::wire_rc_scale]
  foreach corner {slow fast} {
    set ::wire_rc_capacitance($corner) [dict map {layer value} $::wire_rc_capacitance($corner) {expr {$value * $::wire_rc_scale}}]
  }
  set ::wire_rc_resistance [dict map {layer value} $::wire_rc_resistance {expr {$value * $::wire_rc_scale}}]
  apply_wire_rc {slow fast}
  read_routed_parasitics $stem
}

# Cells that legalization leaves where they are: every unchanged cell on a
# clock net, and every unchanged cell whose output is within this slack
# (ns) of failing at the slow corner. Moved, such a cell's nets are routed
# again. With only the changed cells held back, stage eco2 on run 033's base
# level moved 128 neighbours, and its worst path then lost 0.2 ns over
# cells that had not moved, 0.09 ns of it on a leaf clock net.
set eco_held_slack 0.3
proc hold_in_place {cells limit} {
  set held [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $limit} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set held $inst slack
  }
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        if {![dict exists $held $inst]} { dict set held $inst clock }
        break
      }
    }
  }
  set firm {}
  set critical 0
  foreach inst [dict keys $held] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name] ||
        [lindex [dict get $cells $name] 0] ne [$inst getMaster]} continue
    $inst setPlacementStatus FIRM
    lappend firm $inst
    if {[dict get $held $inst] eq "slack"} { incr critical }
  }
  puts [format "ECO: %d unchanged cells held in place, %d of them within %.2f ns of failing" [llength $firm] $critical $limit]
  return $firm
}

# The router starts again only from wires that it wrote itself
set bent [llength [bent_nets]]
if {$bent} { error "ECO: $bent nets of $eco_input.odb have wires rewritten by an extraction, which the router cannot take again" }

read_routed_parasitics $build_dir/$eco_input
report_stage_timing ${eco_output}_before
calibrate_estimate $build_dir/$eco_input

# A round repairs on the routed parasitics, with only new and resized cells
# free to move, routes what changed and extracts again. The nets of a
# resized cell lose their wires and are estimated on their placement, which
# misses their detours: in run 017 the repair reached +0.002 ns on that
# estimate and the routed result was -0.510 ns.
# One round a stage: each round ends in an extraction, which rewrites the
# wires in a form that the router cannot take again within the session
set eco_rounds 1
set eco_agreement 0.05
set eco_antenna_rounds 3
set eco_margin_limit 0.15
set eco_setup_passes 3
set parasitics_stem $build_dir/$eco_input
# Setup margin: run 031's rounds gave back 0.264 and 0.306 ns and run
# 032's 0.437 and 0.575 ns on estimates that were not scaled
set setup_margin $eco_margin_limit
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
  set cells [note_cells]

  # Repair slew and capacitance outside the scan controls' case analysis,
  # as at placement, so that the scan enable nets are repaired too
  global_route -start_incremental
  mend_extracted_violators
  mend_clock_pins
  mend_port_registers
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_with_retries repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Setup repair sizes and swaps but adds no buffer: buffer moves follow the
  # global routes whatever the estimate, and there every one fails (RSZ-0075)
  # and some stop the repair (RSZ-0074), also after a fresh global route
  # Read the extraction again after each setup pass, so that the nets of
  # the resized cells are timed on their routed wires and not on the
  # estimate. On run 031's routed base level one pass read +0.150 ns on the
  # estimate and -0.027 ns on the wires, and a second pass +0.040 ns.
  for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
    repair_with_retries repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
    set estimate [corner_slack slow worst]
    read_routed_parasitics $parasitics_stem
    set kept [corner_slack slow worst]
    puts [format "ECO round %d, setup pass %d: %.3f ns on the estimate, %.3f ns on the extracted wires" $round $pass $estimate $kept]
    if {$kept >= $setup_margin} break
  }
  # Repair hold only where the extracted wires miss it. Run 033's second
  # stage on the final level raised a met +0.030 ns to its 0.05 ns margin
  # with eight delay cells, one of 0.81 ns after the input register
  # in_valid, and that path became the worst by setup (-0.267 ns).
  if {[corner_slack fast worst] < 0} {
    repair_with_retries repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_buffer_percent $repair_max_buffer_percent
  }
  foreach net_name $eco_skipped_nets { unset_dont_touch [get_nets $net_name] }
  set eco_skipped_nets {}
  set estimate [corner_slack slow worst]
  puts [format "ECO round %d estimate: setup %.3f ns with %.3f ns of margin, hold %.3f ns" \
    $round $estimate $setup_margin [corner_slack fast worst]]

  # Legalize the new and resized cells with their near neighbours free to
  # shift. With every unchanged cell locked, stage eco2 of run 033 moved
  # resized cells up to 212 um on the base level (a register of the worst
  # path among them), and their new routes cost 0.265 ns: a net of 1.4 fF
  # came back at 40 fF. Clock cells and cells near failing stay in place.
  set held [hold_in_place $cells $eco_held_slack]
  legalize_changed $cells
  foreach inst $held { $inst setPlacementStatus PLACED }

  # Drop the wires of every net on a moved cell, resized or not. A cell
  # resized in place keeps its wires, and the router joins them to the new
  # pins.
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  foreach net [lsort -unique $mend_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  set mend_nets {}
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
  }
  puts "ECO round $round: wires dropped on moved cells: $dropped, nets to route: $unrouted"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_output}_$round.rpt
  global_connect

  route_changes $round

  # Extract the routed result and compare it with the estimate
  write_db $build_dir/${eco_output}_round_$round.odb
  extract_corners $build_dir/${eco_output}_round_$round {slow fast}
  set routed_stem $build_dir/${eco_output}_round_$round
  set parasitics_stem $routed_stem
  est::set_parasitics_src placement
  read_extracted_budgets
  set routed [corner_slack slow worst]
  report_stage_timing ${eco_output}_round_$round
  puts [format "ECO round %d: estimate %.3f ns, routed %.3f ns, give-back %.3f ns" \
    $round $estimate $routed [expr {$estimate - $routed}]]
  if {$routed >= 0 || abs($estimate - $routed) <= $eco_agreement} break
  set setup_margin [expr {min($eco_margin_limit, max(0.0, $estimate - $routed))}]
}

# Keep the last round's database as the router wrote it, since extraction
# rewrites the wires in a form that the router reads as bent: routed again,
# run 031's eco.odb stopped on DRT-1010 at about 90 nets on SRAM pins and
# ports in each level. Finish fills the rows.
if {[info exists routed_stem]} {
  file rename -force $routed_stem.odb $build_dir/$eco_output.odb
  foreach suffix {"" _slow _fast} {
    file rename -force $routed_stem$suffix.spef $build_dir/$eco_output$suffix.spef
  }
  foreach file [glob -nocomplain $build_dir/${eco_output}_round_*.odb $build_dir/${eco_output}_round_*.spef] { file delete $file }
} else {
  write_db $build_dir/$eco_output.odb
  extract_corners $build_dir/$eco_output {slow fast}
  read_extracted_budgets
}
report_stage_timing $eco_output
