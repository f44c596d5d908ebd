# Probe, not part of the flow: move registers whose input path fails
# toward their input logic (run 028, trial T4, not kept)
#
# The placer pulls a register toward the pins of its output net, which has
# more of them than the input net. The filter's operand registers
# (operand_re and operand_im) stood 700 um from the sequencer logic that
# feeds them, with -0.63 ns on the input side and +2.6 ns on the output
# side at global route (run 028, trial G2).
#
# Each register whose D pin has less than balance_slack of setup slack and
# whose Q pin has balance_gap more than that moves balance_fraction of the
# way toward the middle of the cells on its worst input path, at most
# balance_reach um. Trial T4 sourced this in flow/place.tcl after the first
# repair_timing, with estimate_parasitics -placement and balance_registers
# before the legalization, and these values:
set balance_slack 0.3
set balance_gap 3.0
set balance_fraction 0.5
set balance_reach 400.0
# Trial T5 also moved, by the same step, the cells of the register's input
# cone that drive nothing else, up to balance_cone_depth levels back
set balance_cone_depth [expr {[info exists ::env(BALANCE_CONE_DEPTH)] ? $::env(BALANCE_CONE_DEPTH) : 0}]

# The cells that feed a pin and drive nothing else, depth levels back
proc exclusive_cone {iterm depth} {
  set cone {}
  if {$depth <= 0} { return $cone }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return $cone }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $cone }
  set loads [llength [lmap other [$net getITerms] { expr {[$other isInputSignal] ? 1 : [continue]} }]]
  if {$loads != 1} { return $cone }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|.*lgcp|tie)} [$master getName]]} { return $cone }
  lappend cone $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend cone {*}[exclusive_cone $input [expr {$depth - 1}]]
    }
  }
  return $cone
}

proc balance_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set d [get_pins -quiet $name/D]
    set q [get_pins -quiet $name/Q]
    if {![llength $d] || ![llength $q]} continue
    set d_slack [get_property $d slack_max]
    set q_slack [get_property $q slack_max]
    if {![string is double -strict $d_slack] || ![string is double -strict $q_slack]} continue
    if {$d_slack >= $::balance_slack || $q_slack - $d_slack < $::balance_gap} continue
    set path [lindex [find_timing_paths -to $d -path_delay max] 0]
    set xs {}
    set ys {}
    foreach pin [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $pin pin]]
      if {![llength $cell] || [get_full_name $cell] eq $name} continue
      set other [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$other eq "NULL"} { set other [sta::sta_to_db_inst $cell] }
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set tx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set ty [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$inst getLocation] x y
    set dx [expr {($tx - $x) * $::balance_fraction}]
    set dy [expr {($ty - $y) * $::balance_fraction}]
    set length [expr {(abs($dx) + abs($dy)) / $dbu}]
    if {$length > $::balance_reach} {
      set scale [expr {$::balance_reach / $length}]
      set dx [expr {$dx * $scale}]
      set dy [expr {$dy * $scale}]
      set length $::balance_reach
    }
    lappend moves [list $inst [expr {round($x + $dx)}] [expr {round($y + $dy)}] $length $d_slack $q_slack $name]
  }
  set total 0.0
  set dragged 0
  foreach move $moves {
    lassign $move inst x y length
    lassign [$inst getLocation] old_x old_y
    foreach cell [exclusive_cone [$inst findITerm D] $::balance_cone_depth] {
      lassign [$cell getLocation] cx cy
      $cell setLocation [expr {$cx + $x - $old_x}] [expr {$cy + $y - $old_y}]
      incr dragged
    }
    $inst setLocation $x $y
    set total [expr {$total + $length}]
  }
  puts [format "Registers moved toward their input logic: %d, %.0f um in all, with %d cells of their input cones" [llength $moves] $total $dragged]
  foreach move [lrange [lsort -real -index 4 $moves] 0 9] {
    lassign $move inst x y length d_slack q_slack name
    puts [format "  %s: D %.3f ns, Q %.3f ns, moved %.1f um" $name $d_slack $q_slack $length]
  }
  return [llength $moves]
}
