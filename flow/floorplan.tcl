# MDET floorplan

source flow/settings.tcl

# Read views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_libraries
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell area with every flop at its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cell area with scan flops: %.0f um2, macros: %d of %.0f um2" $cell_area [llength $macros] $macro_area]

# Name the macros by their place in the data flow
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_tone_buffer\.u_ram([0-3])\.} $name -> index]} {
    set sram(TB$index) $inst
  } elseif {[regexp {u_lane([0-3])\.u_([hw])_mem\.} $name -> index kind]} {
    set sram([string toupper $kind]$index) $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
foreach key {TB0 TB1 TB2 TB3 H0 H1 H2 H3 W0 W1 W2 W3} {
  if {![info exists sram($key)]} { error "no macro found for $key" }
}

# Take the outline frozen with the RTL, and check that the macro rows fit
proc snap {value grid} { expr {round(ceil($value / $grid - 1e-6)) * $grid} }
proc width_of {key} { expr {[[$::sram($key) getMaster] getWidth] / double($::dbu)} }
proc height_of {key} { expr {[[$::sram($key) getMaster] getHeight] / double($::dbu)} }
set site_width 0.48
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs([snap $core_width $site_width] - $core_width) > 1e-3 || abs([snap $core_height $row_height] - $core_height) > 1e-3} {
  error "the frozen core $core_width x $core_height um is off the site grid"
}
set minimum_width [expr {$west_strip + [width_of TB0] + $macro_halo}]
foreach key {H0 H1 H2} gap $column_gaps {
  set minimum_width [expr {$minimum_width + $gap + [width_of $key]}]
}
if {$core_width < $minimum_width} {
  error [format "the macro rows need %.1f um of the core's %.1f um" $minimum_width $core_width]
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Set routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macro rows from the west edge
set macro_height [height_of TB0]
set channel [expr {($core_height - 3 * $macro_height) / 2}]
set north_y [expr {$core_uy - $macro_height}]
set middle_y [snap [expr {$core_ly + $macro_height + $channel}] $row_height]
set south_y $core_ly
puts [format "Channels: lower %.1f um, upper %.1f um" \
  [expr {$middle_y - $south_y - $macro_height}] [expr {$north_y - $middle_y - $macro_height}]]
proc place_row {keys row orientation gaps} {
  set x [expr {$::core_lx + $::west_strip}]
  set spans {}
  foreach key $keys gap [concat 0 $gaps] {
    set x [snap [expr {$x + $gap}] 0.48]
    place_macro -macro_name [$::sram($key) getName] -location [list $x $::y_of_row($row)] -orientation $orientation -exact
    $::sram($key) setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + [width_of $key]}]]
    set x [expr {$x + [width_of $key]}]
  }
  return $spans
}
set y_of_row(north) $north_y
set y_of_row(middle) $middle_y
set y_of_row(south) $south_y
set rows(north) [place_row {TB0 H0 H1 H2} north R0 $column_gaps]
set rows(middle) [place_row {TB1 W0 W1 W2} middle MX $column_gaps]
set rows(south) [place_row {TB2 TB3 H3 W3} south MX $south_gaps]

# Keep cells out of the gaps within a row
proc to_dbu {value} { expr {round($value * $::dbu)} }
foreach row {north middle south} {
  set y $y_of_row($row)
  set spans $rows($row)
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set gap_lx [lindex $spans [expr {$index - 1}] 1]
    set gap_ux [lindex $spans $index 0]
    odb::dbBlockage_create $block [to_dbu $gap_lx] [to_dbu $y] [to_dbu $gap_ux] [to_dbu [expr {$y + $macro_height}]]
  }
}

# Set halos around every macro
foreach inst $macros {
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [to_dbu $core_lx])}] \
    [expr {max([$box yMin] - $halo, [to_dbu $core_ly])}] \
    [expr {min([$box xMax] + $halo, [to_dbu $core_ux])}] \
    [expr {min([$box yMax] + $halo, [to_dbu $core_uy])}]
}

# Remove rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Collect port groups by interface
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}
proc bus_range {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    if {[$::block findBTerm "$bus\[$bit\]"] eq "NULL"} { error "no port $bus\[$bit\]" }
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set tone_control [ports_like {tin_valid tin_ready tin_first tin_nsts* tin_mod* tin_tpilot tin_ltf_sign tin_pilot tin_pilot_value* tin_sym_last tin_pkt_last}]
set tone_near [concat $tone_control [bus_range tin_data 0 47]]
set tone_far [bus_range tin_data 48 95]
set core_control [ports_like {clk rst_n scan_en scan_mode scan_in* scan_out*}]
set ring [ports_like {ring_*}]
set output_ports [ports_like {tout_*}]

# Spread a group evenly along one edge, on track
proc place_edge {names side y_low y_high} {
  set x [expr {$side eq "west" ? 0.0 : $::die_width}]
  set pitch [expr {($y_high - $y_low) / [llength $names]}]
  if {$pitch < 0.84} { error "[llength $names] pins do not fit in [expr {$y_high - $y_low}] um on the $side edge" }
  set y [expr {$y_low + $pitch / 2}]
  foreach name $names {
    set track_y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $track_y] \
      -pin_size {0.8 0.2} -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}

# Place tone input, clock and scan on the west edge, by channel
set upper_low [expr {$middle_y + $macro_height}]
set upper_high $north_y
set lower_low [expr {$south_y + $macro_height}]
set lower_high $middle_y
place_edge $tone_near west $upper_low $upper_high
place_edge $core_control west $middle_y [expr {$middle_y + $macro_height}]
place_edge $tone_far west [expr {$lower_low + ($lower_high - $lower_low) / 3}] $lower_high
place_edge $ring west $lower_low [expr {$lower_low + ($lower_high - $lower_low) / 3}]

# Place the output on the east edge, beside the lower channel and the free end of the south row
place_edge $output_ports east $south_y $lower_high

# Check and save
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report [format "minimum_width_um %.2f" $minimum_width]
close $report
write_db $build_dir/floorplan.odb
