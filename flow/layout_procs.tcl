# MDET procedures shared by the clock tree and global route stages.
# Source after read_db.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {$value / double($::dbu)} }

# Add a placed buffer between a net and a new net of its own. The net is
# named apart from the buffer, since a SPEF reader takes a node of a net
# named like an instance for that instance's pin.
proc add_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { $iterm connect $input } else { $iterm connect $output }
  }
  return $output
}

# Tell registers from the tree's cells
proc is_register {inst} {
  regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]
}

# Find the registers that the tone ports reach through logic. Clock gates
# and SRAMs end the search.
proc port_register_insts {} {
  set found [dict create]
  set seen [dict create]
  set frontier {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(tin_|tout_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net direction
      if {[dict exists $seen [$net getName],$direction]} continue
      dict set seen [$net getName],$direction 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} continue
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [list [$other getNet] $direction]
          }
        }
      }
    }
    set frontier $next
  }
  dict values $found
}

# List every register that clk reaches, gated or not. all_registers -clock
# clk leaves out the registers behind the clock gates: it gave 238 of
# 13,362, so the mean that the port registers were brought to, and the
# insertion that the stage printed, were those of the free registers alone.
proc clk_register_insts {} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {"clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} { lappend insts $inst }
  }
  return $insts
}

# Note every cell's master and place, to tell later which ones a repair
# touched
proc note_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  return $cells
}

# Legalize the cells added or resized since note_cells. A free
# legalization moved the neighbours of each resized cell too, and the new
# routes of all their nets cost setup; with every unchanged cell locked,
# resized cells moved 170 to 350 um to find room, and in run 027 one found
# none within 500 sites and 100 rows (DPL-0036). So the unchanged cells
# within legalize_reach of a changed cell may shift to make room, and all
# others stay locked. If a cell still finds no room, the reach doubles, up
# to four times.
proc legalize_changed {cells} {
  set changed {}
  set unchanged {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [$inst getMaster]} {
      lappend unchanged $inst
    } else {
      lappend changed $inst
    }
  }
  set before [dict create]
  foreach inst [concat $unchanged $changed] { dict set before [$inst getName] [$inst getLocation] }
  set reach_um $::legalize_reach
  for {set attempt 1} {1} {incr attempt} {
    set pitch [to_dbu $reach_um]
    set near [dict create]
    foreach inst $changed {
      set box [$inst getBBox]
      for {set i [expr {([$box xMin] - $pitch) / $pitch}]} {$i <= ([$box xMax] + $pitch) / $pitch} {incr i} {
        for {set j [expr {([$box yMin] - $pitch) / $pitch}]} {$j <= ([$box yMax] + $pitch) / $pitch} {incr j} {
          dict set near $i,$j 1
        }
      }
    }
    set free 0
    foreach inst $unchanged {
      set box [$inst getBBox]
      set key [expr {(([$box xMin] + [$box xMax]) / 2) / $pitch}],[expr {(([$box yMin] + [$box yMax]) / 2) / $pitch}]
      if {[dict exists $near $key]} {
        $inst setPlacementStatus PLACED
        incr free
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    puts [format "legalize_changed: %d changed cells, %d neighbours free within %.0f um" [llength $changed] $free $reach_um]
    set failed [catch {detailed_placement} message]
    if {!$failed || $attempt >= 3} break
    puts "legalize_changed: $message; the reach doubles"
    set reach_um [expr {2 * $reach_um}]
  }
  foreach inst $unchanged { $inst setPlacementStatus PLACED }
  if {$failed} { error $message }
  set moved 0
  set farthest 0
  foreach inst $unchanged {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > 0} {
      incr moved
      if {$distance > $farthest} { set farthest $distance }
    }
  }
  puts [format "legalize_changed: %d unchanged cells moved, the farthest %.2f um" $moved [to_um $farthest]]
  set far {}
  foreach inst $changed {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    lappend far [list [to_um [expr {abs($nx - $x) + abs($ny - $y)}]] [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
  }
  set far [lsort -real -decreasing -index 0 $far]
  set macros [lmap inst [$::block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
  set far [lmap item $far {
    lassign $item distance name master x y
    set where "between the macros"
    foreach blockage [$::block getBlockages] {
      set box [$blockage getBBox]
      if {[to_dbu $x] >= [$box xMin] && [to_dbu $x] < [$box xMax] && [to_dbu $y] >= [$box yMin] && [to_dbu $y] < [$box yMax]} {
        set where "in a placement blockage"
      }
    }
    foreach box $macros {
      if {[to_dbu $x] >= [$box xMin] - [to_dbu $::macro_halo] && [to_dbu $x] <= [$box xMax] + [to_dbu $::macro_halo] &&
          [to_dbu $y] >= [$box yMin] - [to_dbu $::macro_halo] && [to_dbu $y] <= [$box yMax] + [to_dbu $::macro_halo]} {
        set where "on a macro or its halo"
      }
    }
    list {*}$item $where
  }]
  set over [llength [lmap item $far { expr {[lindex $item 0] > 20 ? 1 : [continue]} }]]
  puts [format "legalize_changed: %d changed cells moved more than 20 um" $over]
  foreach item [lrange $far 0 4] {
    puts [format "legalize_changed:   %.2f um: %s (%s) from (%.2f, %.2f), %s" {*}$item]
  }
  return [llength $changed]
}
