# MDET placement

source flow/settings.tcl
read_db $build_dir/scan.odb
read_libraries
read_sdc $sdc_func
set_thread_count $thread_count
source flow/scan_chains.tcl

# Set parasitics and layers
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# Give each tied pin a tie cell of its own, placed with the logic. Synthesis
# leaves one tie cell of each kind for the whole design, far over the fanout
# limit, and ties added after placement crowd the rows that legalization
# then spreads.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# Share tie cells between pins placed close together. A tie of its own for
# each pin gave 11,832 tie-high cells on the reset pins of registers without
# reset, 5% of the cell area in channels that were over 70% full.
proc share_ties {master_name port bin fanout} {
  set block [ord::get_db_block]
  set step [expr {round($bin * [$block getDbUnitsPerMicron])}]
  array set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    lappend groups([expr {$x / $step}],[expr {$y / $step}]) $inst
  }
  set removed 0
  foreach key [array names groups] {
    set keeper NULL
    set loads 0
    foreach inst $groups($key) {
      set output [$inst findITerm $port]
      set net [$output getNet]
      set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
      if {$keeper eq "NULL" || $loads + [llength $sinks] > $fanout} {
        set keeper $net
        set loads [llength $sinks]
        continue
      }

      # Move the pins to the kept tie and drop this one
      foreach sink $sinks {
        $sink disconnect
        $sink connect $keeper
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Tie cells $master_name: $removed removed, pins share ties within $bin um, at most $fanout a tie"
}
share_ties sg13g2_tiehi L_HI $tie_share_bin $tie_share_fanout
share_ties sg13g2_tielo L_LO $tie_share_bin $tie_share_fanout

# Stitch the scan chains in placed order. Chains stitched before placement
# tie every register to neighbours picked from a rough start, and the placer
# then spread each lane over most of the die to follow them.
stitch_scan_chains

# Buffer every port. buffer_ports passes over inputs under case analysis,
# so the scan controls get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer
}

# Stop after global placement when only the placed checks are wanted (CI):
# legalize and connect the port buffers' supplies, and skip the repairs
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY) eq "1"} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max > $report_dir/place_wns.txt
  write_db $build_dir/placed.odb
  exit
}

# Repair slew, capacitance and fanout. The kit allows 2.5 ns of slew, so
# long wires are buffered by length, which the sizing-only timing repair
# below cannot do.
# repair_design passes over nets that the constraints hold constant, so the
# case analysis of the scan controls, which reach every register, is lifted
# for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $repair_wire_length

# Repair slew again to the flow's own limit. With that limit in the first
# pass, repair_design had not finished after 20 minutes.
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup by sizing and cloning. Buffering here strings long chains of
# rebuffer cells along critical paths, which legalization then stretches.
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffering
report_worst_slack -max

# Legalize
detailed_placement
optimize_mirroring

# Repair setup again on the legal placement, buffers allowed now that
# legalization moves them little
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns

# Remove chains of rebuffer cells, which repair_timing strings along some
# paths and then cannot mend, and size what is left. remove_buffers takes
# the names, because with none it strips every buffer.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set source [[$inst findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName] [[$iterm getInst] getName]
    }
  }
}
set chained [lsort -unique $chained]
puts "Removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffering
}

# Legalize the changes
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.txt
report_design_area
report_worst_slack -max
report_tns

# Connect the supplies of the new buffers
global_connect

write_db $build_dir/placed.odb
