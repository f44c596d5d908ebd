# Probe: map the design written by pre_abc.tcl with the ABC script in
# ABC_SCRIPT, keep ABC's buffers, and write the netlist to OUT.v with its
# statistics in OUT.stat (run 028).
# Use: FLOW_BUILD=<dir> ABC_SCRIPT="..." OUT=<prefix> yosys -c scripts/probes/abc_script.tcl
yosys -import
source flow/settings.tcl
read_liberty -lib $slow_cell_lib
read_rtlil $build_dir/pre_abc.il
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $slow_cell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps -script $::env(ABC_SCRIPT)
opt_clean -purge
tee -o $::env(OUT).stat stat -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT).v
