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

# Legalize the cells added or resized since note_cells around the others,
# which stay where they are. A free legalization moved the neighbours of
# each resized cell too, and the new routes of all their nets cost setup.
proc legalize_changed {cells} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  return $changed
}
