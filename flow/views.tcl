# MDET hand-off views

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, so that each timing model holds that corner alone
read_db $build_dir/final.odb
read_corner_libraries [list $corner]
set spef $view_dir/${top}_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  extract_corners $view_dir/$top $corner_names [list $corner]
  file delete $view_dir/$top.spef
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# Write the resolved constraints of the mode
write_sdc -no_timestamp $view_dir/${top}_$mode.sdc

# Write the timing model of the functional mode. The model would count the
# ports' driving cell into every arc, so the inputs are given an ideal drive
# first, and the clocks no source latency.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
}

# Write the abstract, netlist and layout once, in the typical session
if {$corner eq "typical" && $mode eq "func"} {
  write_verilog $view_dir/$top.v
  file copy -force $build_dir/final.gds $view_dir/$top.gds
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
