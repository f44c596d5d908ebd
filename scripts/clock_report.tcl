# MDET clock skew and insertion delay

source flow/settings.tcl
source flow/backend_settings.tcl
set port_skew_limit 0.5
set modes {func shift}
set sdc(func) $sdc_func
set sdc(shift) $sdc_shift
set odb [expr {[info exists ::env(CLOCK_REPORT_ODB)] ? $::env(CLOCK_REPORT_ODB) : "$build_dir/final.odb"}]
if {![file exists $odb]} { error "no routed database at $odb" }

# Run one session for each mode and corner, and collect their rows
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set spef_dir $build_dir/clock_report
  file delete -force $spef_dir
  file mkdir $spef_dir
  set rows {}
  foreach corner $corner_names {
    foreach mode $modes {
      puts "Measuring $mode at the $corner corner"
      set ::env(CLOCK_REPORT_CORNER) $corner
      set ::env(CLOCK_REPORT_MODE) $mode
      set ::env(CLOCK_REPORT_ODB) $odb
      set ::env(CLOCK_REPORT_SPEF) $spef_dir/final
      if {[catch { exec openroad -no_splash -exit scripts/clock_report.tcl 2>@1 } output]} {
        puts $output
        error "the $mode session at the $corner corner failed"
      }
      set found 0
      foreach line [split $output "\n"] {
        if {[string match "ROW *" $line]} {
          lappend rows [lrange $line 1 end]
          incr found
        } elseif {[string match "NOTE *" $line]} {
          puts "  [string range $line 5 end]"
        }
      }
      if {!$found} {
        puts $output
        error "the $mode session at the $corner corner printed no result"
      }
    }
  }

  # Print the table and judge it
  set header [format "%-6s %-8s %-9s %5s %8s %8s %8s %5s %9s %9s %9s %9s" mode corner clock \
    registers min_ns mean_ns max_ns ports port_skew limit_ns slew_ns limit_ns]
  puts $header
  puts [string repeat - [string length $header]]
  set failures 0
  foreach row $rows {
    lassign $row mode corner clock count low mean high ports skew slew slew_limit
    puts [format "%-6s %-8s %-9s %5d %8.3f %8.3f %8.3f %5d %9.3f %9.3f %9.3f %9s" $mode $corner $clock \
      $count $low $mean $high $ports $skew $port_skew_limit $slew $slew_limit]
    if {$skew > $port_skew_limit} {
      puts [format "FAIL: %s %s %s: port registers %.3f ns apart, over %.3f ns" $mode $corner $clock $skew $port_skew_limit]
      incr failures
    }
    if {$slew_limit ne "none" && $slew > $slew_limit} {
      puts [format "FAIL: %s %s %s: clock slew %.3f ns, over the SDC's %.3f ns" $mode $corner $clock $slew $slew_limit]
      incr failures
    }
  }
  if {[llength $rows] != 2 * [llength $corner_names] * [llength $modes]} {
    error "expected a row for each clock, mode and corner, found [llength $rows]"
  }
  if {$failures} { error "$failures clock checks failed" }
  puts "Clock report passes"
  exit
}

# Load one corner and one mode, with extracted parasitics. Each corner's
# SPEF is extracted once and read again by the other mode's session.
set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set spef_stem $::env(CLOCK_REPORT_SPEF)
read_db $odb
read_corner_libraries [list $corner]
if {[file exists ${spef_stem}_$corner.spef]} {
  read_spef -corner $corner ${spef_stem}_$corner.spef
} else {
  extract_corners $spef_stem $corner_names [list $corner]
}

# Record the SDC's clock slew limits as it is read
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
  if {"-data_path" ni $args} { lappend ::slew_limits $value }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc($mode)
set block [ord::get_db_block]

# Read a pin's late arrival and worst slew
proc pin_of {iterm} { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc arrival {iterm} { get_property [pin_of $iterm] arrival_max_rise }
proc slew {iterm} {
  expr {max([get_property [pin_of $iterm] slew_max_rise], [get_property [pin_of $iterm] slew_max_fall])}
}
proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_clock_cell {inst} { regexp {^sg13g2_(buf|inv|.*lgcp)_} [[$inst getMaster] getName] }

# Walk each clock from its port through buffers and gates, to every pin of the tree
foreach clock {clk ring_clk} {
  set registers($clock) {}
  set tree_pins($clock) {}
  set frontier [list [[$block findBTerm $clock] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend tree_pins($clock) $iterm
        if {[$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          lappend registers($clock) $inst
        } elseif {[is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  foreach inst $registers($clock) { set clock_of([$inst getName]) $clock }
}

# Find the registers on port paths, through logic, from each data input
# and back from each output. Scan enables and resets carry no port path.
set skipped {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND}} continue
  set frontier [list [$bterm getNet]]
  set seen {}
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SCD}} { dict set port_registers [$inst getName] $inst }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# Measure each clock: insertion delay at every register, spread of the port
# registers, and the worst slew on any pin of the tree
set slew_limit [expr {[llength $slew_limits] ? [tcl::mathfunc::min {*}$slew_limits] : "none"}]
foreach clock {clk ring_clk} {
  set arrivals [lmap inst $registers($clock) { arrival [$inst findITerm CLK] }]
  if {![llength $arrivals]} { error "no register found on $clock" }
  set timed [lsort -real -index 0 [lmap inst [dict values $port_registers] {
    if {$clock_of([$inst getName]) ne $clock} continue
    list [arrival [$inst findITerm CLK]] [$inst getName]
  }]]
  if {![llength $timed]} { error "no port register found on $clock" }
  set ports [lmap item $timed { lindex $item 0 }]
  puts [format "NOTE %s %s %s: port registers from %s at %.3f ns to %s at %.3f ns" $mode $corner $clock \
    [lindex $timed 0 1] [lindex $timed 0 0] [lindex $timed end 1] [lindex $timed end 0]]
  set worst_slew 0.0
  set worst_pin ""
  foreach iterm $tree_pins($clock) {
    set value [slew $iterm]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
  puts "NOTE $mode $corner $clock: worst clock slew at $worst_pin"
  puts [list ROW $mode $corner $clock [llength $arrivals] $low $mean $high [llength $ports] $skew $worst_slew $slew_limit]
}

# Report the lead of each SRAM clock pin over the mean of the clk registers
set clk_arrivals [lmap inst $registers(clk) { arrival [$inst findITerm CLK] }]
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts [format "NOTE %s %s SRAM %s clocked %.3f ns before the mean clk register" $mode $corner \
    [$inst getName] [expr {$clk_mean - [arrival [$inst findITerm A_CLK]]}]]
}
