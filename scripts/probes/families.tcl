# Probe: failing setup endpoints at global route grouped by start and end
# register family, on the global routes of DB (run 027, run 028).
# Use: DB=<odb> openroad -no_splash -exit scripts/probes/families.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::env(DB)
read_corner_libraries {slow}
set ::clock_tree_built 1
read_sdc $sdc_func
set_thread_count 4
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow}
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -global_routing
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.05]
set fam [dict create]
foreach path $paths {
  set s [get_full_name [get_property $path startpoint]]
  set e [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  regsub -all {\[[0-9]+\]} $s {[]} s
  regsub -all {\[[0-9]+\]} $e {[]} e
  set key "$s -> $e"
  if {![dict exists $fam $key]} { dict set fam $key [list $slack 0] }
  lassign [dict get $fam $key] worst count
  dict set fam $key [list [expr {min($worst, $slack)}] [incr count]]
}
set rows {}
dict for {key value} $fam { lappend rows [list {*}$value $key] }
foreach row [lrange [lsort -real -index 0 $rows] 0 40] { puts [format "FAM %7.3f %4d %s" {*}$row] }
puts "paths under 0.05: [llength $paths]"
