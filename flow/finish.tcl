# MDET finish

source flow/settings.tcl
source flow/backend_settings.tcl
# Take the second ECO stage's result, or the stage that FINISH_INPUT names
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco2"}]
read_db $build_dir/$finish_input.odb
read_corner_libraries {slow}

# Fill every gap in the rows with plain fill cells
remove_fillers
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the final database, its DEF and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Name every LEF in the layout technology, relative to the DEF's folder
set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files [sram_view $master lef]
}
set util $::env(FLOW_HOME)/util
exec $::env(PYTHON_EXE) $util/generate_klayout_tech.py --template $klayout_template \
  --output $build_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $build_dir \
  --map-files $platform/sg13g2.map >@ stdout 2>@ stderr

# Stream the GDS from the DEF and the kit's cell and SRAM layouts. The SRAM
# layouts hold empty bit-cell placeholders, which are allowed to stay empty.
set gds_files [list $cell_gds]
foreach master $sram_masters {
  lappend gds_files $sram_gds_dir/$master.gds
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$top -rd in_def=$build_dir/final.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $build_dir/final.gds"
