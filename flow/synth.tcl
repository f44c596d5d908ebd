# MDET synthesis

yosys -import
source flow/settings.tcl
set rtl_files $::env(RTL_FILES)

# Read kit cells and macros as black boxes
read_liberty -lib $slow_cell_lib
foreach master $sram_masters {
  read_liberty -lib [sram_view $master lib $slow_corner]
}

# Read the RTL
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# Elaborate and flatten, with Booth multipliers
synth -flatten -booth -top $top -run :coarse
yosys proc
yosys flatten

# Stop on conflicting drivers and other faults of the elaborated design,
# which RTL simulation can hide
yosys check -assert

# Keep every lane's registers its own. The lanes take the same controls, so
# flat synthesis merged their issue and operand-select registers into one
# copy for all four lanes, and that copy's loads spread over the whole die.
yosys setattr -set keep 1 t:*dff* n:*u_lane* %i

# Keep the exchange's taken products apart from the Gram unit's. They hold
# the same lanes' products, and one merged copy sat far from the exchange's
# pair sums.
yosys setattr -set keep 1 t:*dff* n:*u_exchange* %i
yosys setattr -set keep 1 t:*dff* n:*u_gram* %i

# Keep the sequencer's state and its four lane port copies apart, and the
# estimator's per-lane controls. Each copy drives one lane only and can sit
# near it; merged with the state, a copy also fed the sequencer's own logic.
yosys setattr -set keep 1 t:*dff* n:*u_sequencer* %i
yosys setattr -set keep 1 t:*dff* n:*u_chest* %i

# Keep the filter unit's per-part copies of its controls. The RTL's keep
# attribute did not reach every copy, and the merged copy of norm_shift
# drove the imaginary part's shifter from the real part's side (run 030).
yosys setattr -set keep 1 t:*dff* n:*u_factor* %i
synth -flatten -booth -top $top -run coarse:fine

# Map adders as Han-Carlson prefix trees. The default ripple carry took 6.0 ns
# for a 40-bit add at the slow corner, this 3.7 ns, for 18% more adder cells.
# Carries of 4 bits or more keep each stage of the tree through ABC
# (flow/lcu_kept.v), since ABC's area recovery folded some of the trees back
# into ripples.
techmap -map +/techmap.v -map flow/lcu_kept.v -map +/choices/han-carlson.v
synth -top $top -run fine:
chformal -remove
opt_clean -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Gate the clocks of registers that load under one enable, in groups of
# eight or more. The test enable is tied low here and joined to scan_en in
# the scan stage.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Map flip-flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $slow_cell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets

# Release the wires kept for ABC: the carry trees' stage nodes and the
# RTL's fixed structures. Kept on, the nodes that ABC mapped to one gate
# (sign bits, unused carries) would stay as separate wires, each behind
# a feedthrough buffer, and the unused ones as dead logic.
setattr -unset keep w:*
opt_clean -purge

# Remove the buffers that ABC left
set buffer_map [open $build_dir/unbuffer.v w]
foreach size {1 2 4 8 16} {
  puts $buffer_map "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $buffer_map
techmap -map $build_dir/unbuffer.v
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Name the feedthrough buffers after their nets and sort the netlist. insbuf
# creates them in a different order in each run, which renamed instances and
# so changed the placement from run to run.
yosys rename -wire -suffix {$feed} t:sg13g2_buf_1
yosys sort

# Check and report
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $slow_cell_lib

# Count cells without buffers and ties
set logic_cells 0
set cell_area 0.0
set stat [open $report_dir/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {[regexp {^\s+([0-9]+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count cell] && ![regexp {^sg13g2_(buf|tie)} $cell]} {
    incr logic_cells $count
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> cell_area
}
close $stat
puts [format "Logic cells without buffers and ties: %d, standard-cell area: %.0f um2" $logic_cells $cell_area]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
