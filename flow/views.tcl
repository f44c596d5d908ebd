# MDET hand-off views

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, so that each timing model holds that corner alone
read_db $build_dir/final.odb
set_thread_count $backend_threads
read_corner_libraries [list $corner]
set spef $view_dir/${top}_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  extract_corners $view_dir/$top $corner_names [list $corner]
  file delete $view_dir/$top.spef
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the resolved constraints of the mode
write_sdc -no_timestamp $view_dir/${top}_$mode.sdc

# Write the timing model of the functional mode. The model would count the
# ports' driving cell into every arc, so the inputs are given an ideal drive
# first, and the clocks no source latency.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

  # Declare the supplies as power pins. The model writer lists VDD and VSS
  # as plain inputs, which a chip-level timer would take for unconstrained
  # signal ports, and gives the area of the cells instead of the outline.
  set liberty [open $view_dir/${top}_$corner.lib]
  set model [read $liberty]
  close $liberty
  regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> supply_voltage
  set model [regsub {(\n\s*nom_voltage\s*:[^\n]*)} $model \
    "\\1\n  voltage_map (VDD, $supply_voltage);\n  voltage_map (VSS, 0.0);"]
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin_pattern "pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
    set power_pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
    if {![regsub $pin_pattern $model $power_pin model]} {
      error "the timing model has no pin $net"
    }
  }
  set outline_area [expr {[$die dx] * [$die dy] / double($units * $units)}]
  set model [regsub {(\n\s*area\s*:\s*)[0-9.]+} $model "\\1[format %.3f $outline_area]"]
  set liberty [open $view_dir/${top}_$corner.lib w]
  puts -nonewline $liberty $model
  close $liberty
}

# Cover a layer of the outline with rectangles that leave out the holes,
# slab by slab between the holes' x edges. All values are database units.
proc cover_rects {outline holes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      lappend xs [expr {max($left, min($right, $x))}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set start $left
  set gaps_before {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left > $x0 || $hole_right < $x1} continue
      list $hole_bottom $hole_top
    }]]
    set gaps {}
    set y $bottom
    foreach span $spans {
      lassign $span y0 y1
      if {$y0 > $y} { lappend gaps [list $y [expr {min($y0, $top)}]] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} { lappend gaps [list $y $top] }

    # Merge a slab into the one before when it leaves the same gaps
    if {$x0 != $left && $gaps ne $gaps_before} {
      foreach gap $gaps_before { lappend rects [list $start [lindex $gap 0] $x0 [lindex $gap 1]] }
      set start $x0
    }
    set gaps_before $gaps
  }
  foreach gap $gaps_before { lappend rects [list $start [lindex $gap 0] $right [lindex $gap 1]] }
  return $rects
}

# Write the abstract, netlist and layout once, in the typical session
if {$corner eq "typical" && $mode eq "func"} {
  write_verilog $view_dir/$top.v
  file copy -force $build_dir/final.gds $view_dir/$top.gds

  # Take the occupied layers from the tool's abstract and write its
  # obstructions again. The tool covers the shapes' bounding box, which lies
  # over every pin on the pin's own layer, where LEF forbids any wire, and
  # leaves 6.9 um along the north and south edges open to chip routing.
  set raw_lef $view_dir/$top.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set lef [open $raw_lef]
  set abstract [read $lef]
  close $lef
  file delete $raw_lef
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract obs_range]} {
    error "the abstract has no obstructions"
  }
  lassign $obs_range obs_start obs_end
  set occupied [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $abstract $obs_start $obs_end]] {
    set layer
  }]
  if {"TopMetal2" in $occupied} { error "the block has shapes on TopMetal2, which the chip owns" }

  # Collect the pin shapes, each widened by its layer's minimum spacing
  # so that no wire of another net fits between a pin and an obstruction
  array set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        lappend holes([$layer getName]) [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }

  # Cover the whole outline on each occupied layer, except around the pins
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstructions "\n  OBS\n"
  foreach layer $occupied {
    set layer_holes [expr {[info exists holes($layer)] ? $holes($layer) : {}}]
    set rects [cover_rects $outline $layer_holes]
    puts "Obstruction on $layer: [llength $rects] rectangles around [llength $layer_holes] pin shapes"
    append obstructions "    LAYER $layer ;\n"
    foreach rect $rects {
      append obstructions "      RECT [join [lmap value $rect { format %.4f [expr {$value / double($units)}] }]] ;\n"
    }
  }
  append obstructions "  END\n"
  set lef [open $view_dir/$top.lef w]
  puts -nonewline $lef [string replace $abstract $obs_start $obs_end $obstructions]
  close $lef
}
