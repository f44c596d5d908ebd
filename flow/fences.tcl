# MDET placement fence for the upper channel
#
# Lanes 0 to 2 sit between their H and W memories, whose pins face the upper
# channel. Without a fence the placer spreads their logic over both channels,
# and every net that crosses the middle macro row detours to one of its gaps
# (a 292 um net routed globally over 3.3 mm). The fence holds the lanes'
# registers, their sequencer port copies, and the logic between registers of
# that set alone. The west end stays open for the tone buffer's logic, whose
# memories TB0 and TB1 face the channel there.

set fence_name upper_lanes
set fence_registers {^(u_lane[012]\.|u_sequencer\.g_lane\[[012]\]\.u_port\.)}
set fence_west_clearance 100.0
set fence_joiners {^sg13g2_(buf|inv|dly|tie)}

# Each cell's set of register classes: 1 for fence registers, 2 for others
proc fence_propagate {seeds direction} {
  upvar 1 $direction mask
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set bits $mask($inst)
      foreach iterm [$inst getITerms] {
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set cell [$other getInst]
          if {[info exists ::fence_register($cell)] || [[$cell getMaster] isBlock]} continue
          set old [expr {[info exists mask($cell)] ? $mask($cell) : 0}]
          if {($old | $bits) != $old} {
            set mask($cell) [expr {$old | $bits}]
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
}

# Fence the lanes' logic in the upper channel, east of the tone buffer's
# memories TB0 and TB1
proc create_lane_fence {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set north [[$block findInst u_tone_buffer.u_ram0.u_macro] getBBox]
  set middle [[$block findInst u_tone_buffer.u_ram1.u_macro] getBBox]
  set lx [expr {[$north xMax] / double($dbu) + $::fence_west_clearance}]
  set ly [expr {[$middle yMax] / double($dbu) + $::macro_halo}]
  set ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set uy [expr {[$north yMin] / double($dbu) - $::macro_halo}]
  array unset ::fence_register
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set ::fence_register($inst) [expr {[regexp $::fence_registers [$inst getName]] ? 1 : 2}]
    }
  }
  foreach inst [array names ::fence_register] {
    set forward($inst) $::fence_register($inst)
    set backward($inst) $::fence_register($inst)
  }
  fence_propagate [array names ::fence_register] forward
  fence_propagate [array names ::fence_register] backward
  set region [odb::dbRegion_create $block $::fence_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $::fence_name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[info exists ::fence_register($inst)]} {
      set inside [expr {$::fence_register($inst) == 1}]
    } else {
      # Logic that only fence registers feed, or that feeds only them
      set from [expr {[info exists forward($inst)] ? $forward($inst) : 0}]
      set to [expr {[info exists backward($inst)] ? $backward($inst) : 0}]
      set inside [expr {$to == 1 && ($from & 2) == 0 || $from == 1 && ($to & 2) == 0}]
    }
    if {$inside} {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set fence_area [expr {($ux - $lx) * ($uy - $ly)}]
  puts [format "Fence %s: %d cells of %.0f um2 in %.0f x %.0f um, %.1f%%" $::fence_name $members $area \
    [expr {$ux - $lx}] [expr {$uy - $ly}] [expr {100.0 * $area / $fence_area}]]
}

# Cells added since (buffers, clock buffers, tie cells) join the fence when
# every cell they connect to is in it, so that legalization keeps them by
# the logic they serve
proc join_lane_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup $::fence_name]
  if {$group eq "NULL"} return
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp $::fence_joiners [[$inst getMaster] getName]]} continue
      set neighbours 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getBTermCount]} { incr outside }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
          incr neighbours
          if {[$cell getGroup] eq "NULL"} { incr outside }
        }
      }
      if {$neighbours && !$outside} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "Cells joined to the fence $::fence_name: $joined"
}
