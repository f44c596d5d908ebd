# MDET useful skew, on the global routes
#
# A register whose incoming paths fail while its outgoing paths have room
# gets a later clock: a chain of delay buffers between its leaf net and its
# clock pin, of at most half the difference of the two setup slacks, in
# steps of delay_stage and at most skew_max_stages. Registers on one leaf
# net with the same number of steps share a chain. The registers on the
# tone ports' paths keep their clock, since the port budgets count from the
# mean arrival and sign-off holds those registers near it. Hold is repaired
# after this step, like any other.
#
# Needs flow/layout_procs.tcl, a global route, and parasitics estimated on
# it. The new buffers are legalized with the cells changed since the cells
# were noted, around the others.

# Read the setup slack at a pin of an instance, or "" where none is timed
proc pin_slack {name pin} {
  set sta_pin [sta::find_pin $name/$pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} { return "" }
  set slack [get_property $sta_pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} { return "" }
  return $slack
}

proc useful_skew {round cells} {
  set protected [dict create]
  foreach inst [port_register_insts] { dict set protected [$inst getName] 1 }
  set groups [dict create]
  set failing 0
  foreach inst [clk_register_insts] {
    set name [$inst getName]
    if {[dict exists $protected $name]} continue
    set capture [pin_slack $name D]
    if {$capture eq "" || $capture >= 0} continue
    incr failing
    set launch [pin_slack $name Q]
    # No timed path leaves the register: its clock may move by the most
    if {$launch eq ""} { set launch [expr {$capture + 2 * $::skew_max_stages * $::delay_stage}] }
    set stages [expr {min($::skew_max_stages, int(floor(($launch - $capture) / 2.0 / $::delay_stage)))}]
    if {$stages < 1} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [list [$net getName] $stages] $inst
  }
  set delayed 0
  set chains 0
  set buffers 0
  global_route -start_incremental
  dict for {key insts} $groups {
    set stages [lindex $key 1]
    set pins [lmap inst $insts { sta::find_pin [$inst getName]/CLK }]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / double([llength $insts])}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / double([llength $insts])}]
    # insert_buffer keeps the parasitics' state in step, where new nets made
    # in the database stopped the next repair (EST-0104)
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name useful_skew_${round}_${chains}_$stage
      insert_buffer -buffer_cell $::delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_net
      [[[lindex $insts 0] findITerm CLK] getNet] setSigType CLOCK
      incr buffers
    }
    incr delayed [llength $insts]
    incr chains
  }
  legalize_changed $cells
  global_route -end_incremental
  puts [format "Useful skew round %d: %d registers fail setup, %d delayed through %d chains of %d buffers" \
    $round $failing $delayed $chains $buffers]
  return $delayed
}
