# MDET global routing

source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/cts.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count $backend_threads
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# Give the router less of the crowded lower layers, as at placement
set_global_routing_layer_adjustment Metal2 $adjustment_metal2
set_global_routing_layer_adjustment Metal3 $adjustment_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjustment_upper

# Route globally, and stop on overflow
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_initial

source flow/layout_procs.tcl
source flow/useful_skew.tcl

# Repair slew, capacitance and fanout on the routed wires
# Lift the scan controls' case analysis, as at placement, so that the
# scan enable nets are repaired too (4.4 ns of slew after routing).
# The new and resized cells are legalized around the others.
set cells [note_cells]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
legalize_changed $cells
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup on the routed wires, at every failing endpoint, without new
# buffers and without taking any out. Repairing the worst endpoint alone
# left paths such as a 1x buffer driving 0.19 pF (1.04 ns) untouched:
# -0.764 ns, TNS -208 ns, where every endpoint gave -0.649 ns, TNS -11.5 ns,
# in the same time (run 026). That repair also took out 126 buffers, and
# left a nand3b_1 driving 0.155 pF of wire at 2.1 ns of slew.
# Cells added or resized from here on are legalized around the others.
set cells [note_cells]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns $route_setup_repair_tns -skip_buffering -skip_buffer_removal -skip_last_gasp
report_stage_timing global_route_sized

# Then give the failing registers with room on their outgoing paths a later
# clock, and repair setup again after each round
for {set round 1} {$round <= $skew_rounds} {incr round} {
  estimate_parasitics -global_routing
  if {![useful_skew $round $cells]} break
  estimate_parasitics -global_routing
  report_stage_timing global_route_skew_$round
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns $route_setup_repair_tns -skip_buffering -skip_buffer_removal -skip_last_gasp
}

# Repair hold at the fast corner, route the changes, and repair setup once
# more on the new routes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
global_route -start_incremental
legalize_changed $cells
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# Repair setup on the new routes, in rounds. The repaired cells' nets are
# routed again after all others and may detour: in run 027 one round took
# the final level from -0.543 to -0.898 ns, and the next round repairs
# what the reroute broke. Each round repairs slew and capacitance first,
# with buffers: a rerouted net that detours is beyond what sizing can
# mend, such as a nand3_1 (the kit's only size) that drove 0.2 pF at
# 2.68 ns of slew, the whole of the worst path's miss (run 028, trial G1).
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set cells [note_cells]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_max_transition $repair_max_slew [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns $route_setup_repair_tns -skip_buffering -skip_buffer_removal -skip_last_gasp
  global_route -start_incremental
  legalize_changed $cells
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_setup_$round.rpt
  estimate_parasitics -global_routing
  report_stage_timing global_route_setup_$round
  if {[corner_slack slow worst] >= 0} break
}

# Repair antennas with diodes only, on the global routes. With jumpers as
# well (64 jumpers on 57 nets in G2's first pass), the repair after the rounds took the
# stage from -0.427 to -0.629 ns; with diodes only the same stage ended at
# -0.449 ns, with one antenna left to the ECO and hold at -0.331 ns against
# -0.185 ns (run 028, trials G2 and G4).
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -diode_only
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.txt
global_connect

# Judge the global routes before detailed routing
estimate_parasitics -global_routing
report_stage_timing global_route
report_design_area
set slow_wns [corner_slack slow worst]
if {$slow_wns < $route_start_wns} {
  write_db $build_dir/global_route_failed.odb
  error [format "setup WNS %.3f ns at global route is below %.3f ns, so detailed routing would not close it" $slow_wns $route_start_wns]
}

write_db $build_dir/global_route.odb
