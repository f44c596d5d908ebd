# MDET placed design checks

source flow/settings.tcl
read_db $build_dir/placed.odb
read_libraries
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the mode's constraints and check that every name matches
set mode $::env(CHECK_MODE)
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
puts "Checking the $mode constraints in $sdc"
tee -variable messages -quiet [list read_sdc $sdc]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} { fail "$sdc: $line" }
}

# Check for unconstrained endpoints, clocks and loops
tee -variable messages -quiet {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $messages] ne ""} {
  set lines [split [string trim $messages] "\n"]
  fail "$mode: check_setup reports\n[join [lrange $lines 0 19] "\n"]"
  if {[llength $lines] > 20} { puts "... and [expr {[llength $lines] - 20}] more lines" }
}

# Check the layout once, in the functional session
if {$mode eq "func"} {
  source flow/check_layout.tcl
}

if {$failures} {
  error "$failures checks failed"
}
puts "The $mode checks pass"
