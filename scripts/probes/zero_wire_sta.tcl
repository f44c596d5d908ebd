# Probe: time a netlist without wires at the slow corner, with the setup
# uncertainty raised to 3 ns (a logic budget of about 5.1 ns), and list the
# failing endpoints by register family (run 028). Reset recovery is left
# out, since the reset net is not buffered here.
# Use: NET=<netlist> openroad -no_splash -exit scripts/probes/zero_wire_sta.tcl
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef [sram_view $master lef] }
read_liberty $slow_cell_lib
foreach master $sram_masters { read_liberty [sram_view $master lib $slow_corner] }
read_verilog $::env(NET)
link_design $top
read_sdc $sdc_func
set_clock_uncertainty -setup 3.0 [get_clocks clk]
set_false_path -to [get_pins -hierarchical */RESET_B]
set_false_path -to [get_pins -hierarchical */SET_B]
report_wns
report_tns
puts "violators [sta::endpoint_violation_count max]"
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $pin {[]} key
  regsub {/[A-Z]+$} $key {} key
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set groups $key [list $slack 1]
  }
}
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
foreach row [lrange [lsort -real -index 1 $rows] 0 40] { puts [format "%-70s %8.3f %5d" {*}$row] }
