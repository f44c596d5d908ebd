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

# Repair slew, capacitance and fanout on the routed wires
# Lift the scan controls' case analysis, as at placement, so that the
# scan enable nets are repaired too (4.4 ns of slew after routing)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup and hold at both corners on the routed wires, setup again
# without new buffers
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Repair antennas with diodes, on the global routes
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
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
