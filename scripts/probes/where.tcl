# Probe: mean and range of the places of the cells whose names match each
# glob in PATS (brackets in a name are matched as written), on DB (run 029).
# Use: DB=<odb> PATS="<glob> ..." openroad -no_splash -exit scripts/probes/where.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set patterns $::env(PATS)
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $patterns {
    if {![string match $pattern $name]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    if {![info exists count($pattern)]} {
      set count($pattern) 0; set sum_x($pattern) 0.0; set sum_y($pattern) 0.0
      set low($pattern) $x; set high($pattern) $x
    }
    incr count($pattern)
    set sum_x($pattern) [expr {$sum_x($pattern) + $x}]
    set sum_y($pattern) [expr {$sum_y($pattern) + $y}]
    set low($pattern) [expr {min($low($pattern), $x)}]
    set high($pattern) [expr {max($high($pattern), $x)}]
  }
}
foreach pattern $patterns {
  if {[info exists count($pattern)]} {
    puts [format "WHERE %-50s n=%5d x mean %.0f (%.0f..%.0f) y mean %.0f" $pattern $count($pattern) \
      [expr {$sum_x($pattern) / $count($pattern)}] $low($pattern) $high($pattern) [expr {$sum_y($pattern) / $count($pattern)}]]
  } else {
    puts "WHERE $pattern none"
  }
}
