# MDET congestion at placement

source flow/settings.tcl
read_db $build_dir/placed.odb
read_libraries
set_thread_count $thread_count

# Route globally with the placement's layers
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 $adjustment_metal2
set_global_routing_layer_adjustment Metal3 $adjustment_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjustment_upper
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
