# Probe: time a global-routed database (DB) as it is, then with a buffer
# at the clk port driving the tree, both nets routed incrementally (run 028).
# Use: DB=<odb> FLOW_BUILD=<dir for reports> openroad -no_splash -exit scripts/probes/port_drive.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::env(DB)
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count 4
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
source flow/layout_procs.tcl
estimate_parasitics -global_routing
report_stage_timing before_port_drive
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set cells [note_cells]
global_route -start_incremental
set port_drive [add_buffer clock_port_drive $cts_root_buffer \
  [expr {max([to_um [$port_box xMax]], [to_um [$core_box xMin]]) + $port_drive_offset}] \
  [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] $port_net]
foreach iterm $port_loads { $iterm disconnect; $iterm connect $port_drive }
legalize_changed $cells
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing after_port_drive
