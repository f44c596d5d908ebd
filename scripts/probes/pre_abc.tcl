# Probe: run synthesis up to ABC and write the design as RTLIL, so that ABC
# scripts can be compared on the same input (run 028).
# Use: FLOW_BUILD=<dir> RTL_FILES="..." yosys -c scripts/probes/pre_abc.tcl
# It runs flow/synth.tcl up to its line "# Map logic for delay".
set source [open flow/synth.tcl]
set text [read $source]
close $source
set cut [string first "# Map logic for delay" $text]
if {$cut < 0} { error "flow/synth.tcl has no line '# Map logic for delay'" }
eval [string range $text 0 [expr {$cut - 1}]]
write_rtlil $build_dir/pre_abc.il
