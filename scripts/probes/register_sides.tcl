# Probe: where the operand registers and the sequencer register that starts
# their worst path stand, the worst slack into and out of them, and the
# loads of one operand bit, on the global routes of DB (run 028).
# Use: DB=<odb> openroad -no_splash -exit scripts/probes/register_sides.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::env(DB)
read_corner_libraries {slow}
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow}
estimate_parasitics -global_routing
foreach name {{operand_re[3]$_DFF_P_} {operand_im[9]$_DFF_P_} {u_sequencer.equalize_step[0]$_DFF_PN0_}} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lassign [$inst getLocation] x y
  puts [format "LOC %s %.2f %.2f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach pattern {operand_re[*]$_DFF_P_ operand_im[*]$_DFF_P_} {
  set path [lindex [find_timing_paths -from [get_pins $pattern/Q] -path_delay max] 0]
  puts "OUT $pattern worst [get_property $path slack] to [get_full_name [get_property $path endpoint]]"
  set path [lindex [find_timing_paths -to [get_pins $pattern/D] -path_delay max] 0]
  puts "IN $pattern worst [get_property $path slack] from [get_full_name [get_property $path startpoint]]"
}
set net [[[sta::sta_to_db_inst [get_cells {operand_im[9]$_DFF_P_}]] findITerm Q] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "LOAD %s %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
