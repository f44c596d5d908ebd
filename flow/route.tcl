# MDET detailed routing

source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/global_route.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count $backend_threads
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
if {![grt::have_routes]} { error "global_route.odb holds no global routes" }

# Route in detail on Metal2 to Metal5, with Metal1 for cell pins only, as
# set_routing_layers gives
set route_args [list \
  -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args -output_drc $report_dir/route_drc.rpt

# Report the antennas that the detailed routes break. The ECO repairs them
# before its own routing, which runs anyway: each round of repair here
# routed the whole design again, an hour of run 017's route stage.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
puts "Antenna violations left to the ECO: $antenna_nets"

# Count the violations that the router left
set violations 0
set drc [open $report_dir/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $drc
puts "Router violations: $violations"
set report [open $report_dir/route_violations.txt w]
puts $report $violations
close $report

write_db $build_dir/route.odb

# Report timing on the extracted wires
extract_corners $build_dir/route {slow fast}
report_stage_timing route
report_design_area
