# Probe: the worst setup path into each pin pattern in TO, with the place of
# every cell on it, on the global routes of DB, or on its placement when
# PARASITICS=placement (run 029). Each report goes to OUT_n.txt and is
# printed with the places.
# Use: DB=<odb> TO="<pin pattern> ..." OUT=<prefix> openroad -no_splash -exit scripts/probes/paths.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::env(DB)
read_corner_libraries {slow}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count 1
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set n 0
foreach to $::env(TO) {
  incr n
  set file $::env(OUT)_$n.txt
  report_checks -path_delay max -to [get_pins $to] -fields {slew cap fanout} -digits 3 > $file
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    set place ""
    if {[regexp {\s(\S+)/(\S+) \((sg13g2\S+)\)} $line -> name pin master]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set place [format " @(%.0f,%.0f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
    puts "$line$place"
  }
  close $in
}
