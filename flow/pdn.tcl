# MDET power grid

source flow/settings.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps. The offsets put a
# VDD strap over the short VDD! pins along the pin edge and keep every strap
# clear of the ends of the VDDARRAY! pins, in both orientations.
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]
foreach orientation {R0 MX} {
  set grid sram_[string tolower $orientation]
  define_pdn_grid -name $grid -macro -instances $macros -orient $orientation \
    -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset($orientation) -spacing $sram_strap_spacing -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
pdngen

# Check that every supply pin reaches the grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are not connected, first [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}
puts "Every supply pin is connected"

write_db $build_dir/pdn.odb
