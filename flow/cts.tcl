# MDET clock tree

source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build_dir/placed.odb
read_corner_libraries {slow fast}
read_sdc $sdc_func
set_thread_count $backend_threads
source $platform/setRC.tcl
source flow/wire_rc.tcl
apply_wire_rc {slow fast}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells
set db [ord::get_db]

# Estimate clock wires as routed on clock_estimate_layer. The platform's
# average resistance is five times the extraction rules' for long wires, and
# a tree balanced on it comes apart once the wires are extracted.
set_wire_rc -clock -layer $clock_estimate_layer
source flow/layout_procs.tcl


# Take the SRAM clock pins off their clock nets. They are hung on early
# taps after the tree, because their inputs need up to 1.05 ns of hold.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} continue
  lappend sram_clock_pins $inst
  set sram_clock_net($inst) [$pin getNet]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Move each clock gate to the middle of the loads that it drives, where the
# builder roots its subtree. Placement leaves a gate near the logic of its
# enable, in run 017 up to 370 um from its subtree's root, and the gate is a
# 1x cell, the kit's only clock gate. The tree's buffers then drive the long
# wires.
set gates_moved 0
set gates_buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { to_um [[$iterm getBBox] xMin] }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { to_um [[$iterm getBBox] yMin] }]] / [llength $loads]}]
  set box [$inst getBBox]
  if {abs($x - [to_um [$box xMin]]) + abs($y - [to_um [$box yMin]]) > $gate_reach} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    incr gates_moved
  }

  # Give the gate one buffer to drive, beside it. Left to the builder, a 1x
  # gate drove up to 0.24 pF of subtree roots and their wires, at 1.5 ns of
  # slew (run 021).
  if {[llength $loads] > 1} {
    set drive [add_buffer clock_gate_drive_$gates_buffered $gate_buffer $x $y $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $drive
    }
    incr gates_buffered
  }
}
puts "Clock gates moved beside their loads: $gates_moved, given a buffer: $gates_buffered"

# Drive the enables of far gates through a buffer at the enable's driver.
# Moved to their loads, gates stand up to the die's width from the logic of
# their enables, and a 1x o21ai drove 0.13 pF to a gate at 1.9 ns of slew
# (run 026, final level).
set enables_buffered 0
set far_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm GATE]
  set net [$enable getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set from [[$driver getInst] getBBox]
  set to [$inst getBBox]
  if {[to_um [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]] > $enable_reach} {
    dict lappend far_gates [$net getName] $enable
  }
}
dict for {name pins} $far_gates {
  set net [$block findNet $name]
  set box [[[$net getFirstOutput] getInst] getBBox]
  set output [add_buffer clock_enable_drive_$enables_buffered $enable_buffer \
    [to_um [$box xMin]] [to_um [$box yMin]] $net]
  $output setSigType SIGNAL
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  incr enables_buffered
}
puts "Clock gate enables given a buffer at their driver: $enables_buffered"
detailed_placement

# Build the tree from the port through the clock gates. The builder starts
# an H-tree at the middle of the registers, so the east and west arms are
# equal, and it balances the gated branches against the free ones with
# delay buffers at their roots. ring_clk gets a tree of its own.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Drive the tree from a buffer beside the clk port. The builder puts its
# root buffer at the middle of the die, 1.9 mm from the port on the west
# edge, so the port's driver (a buf_4 in the constraints) drove 0.59 pF at
# 0.91 ns of slew at global route. Its late and early delays (0.858 and
# 0.514 ns) lie before the first common pin of the tree's two branches, so
# no reconvergence credit takes that 0.34 ns back on paths between them
# (run 027, trial L3).
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set port_drive [add_buffer clock_port_drive $cts_root_buffer \
  [expr {max([to_um [$port_box xMax]], [to_um [$core_box xMin]]) + $port_drive_offset}] \
  [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] $port_net]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_drive
}
puts "clk port drive: [llength $port_loads] tree roots moved behind clock_port_drive"
detailed_placement

# Add a placed copy of a tree buffer or clock gate, with its inputs on the
# same nets and its output on a new net
proc add_copy {driver name x y} {
  set inst [odb::dbInst_create $::block [$driver getMaster] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$inst findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} { $pin connect $output } else { $pin connect [$iterm getNet] }
  }
  return $output
}

# Split each tree buffer or clock gate that drives more than the kit's
# fanout limit into copies side by side, each with its share of the loads
# in order of x
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set split 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|.*lgcp)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {$driver eq "" || [llength $loads] <= $cts_cluster_size} continue
    set sorted [lmap item [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]] { lindex $item 1 }]
    set copies [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
    set share [expr {int(ceil([llength $loads] / double($copies)))}]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set group [lrange $sorted [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
      set box [[[lindex $group 0] getInst] getBBox]
      set copy_net [add_copy $driver [$driver getName]_split_$copy [to_um [$box xMin]] [to_um [$box yMin]]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    puts "Split [$driver getName]: [llength $loads] loads over $copies buffers"
    incr split
  }
  set frontier $next
}
if {$split} { detailed_placement }


# Give each far group of a leaf's registers a buffer of its own. The
# builder's trees below the clock gates keep leaves whose registers lie up
# to 2.5 mm apart or far from their buffer, and the wire alone then breaks
# the clock slew limit.
set spread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[is_register [$iterm getInst]]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set xs [lmap iterm $loads { to_um [lindex [[$iterm getInst] getLocation] 0] }]
  set ys [lmap iterm $loads { to_um [lindex [[$iterm getInst] getLocation] 1] }]
  set driver_x [to_um [[$driver getBBox] xMin]]
  set driver_y [to_um [[$driver getBBox] yMin]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {abs($x - $driver_x) + abs($y - $driver_y)} }]]
  if {$span <= $leaf_span && $reach <= $leaf_span} continue
  set left [lsort -real -index 1 [lmap iterm $loads x $xs y $ys { list $iterm $x $y }]]
  set clusters {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach item $left {
      lassign $item iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cts_cluster_diameter} { lappend cluster $item } else { lappend rest $item }
    }
    lappend clusters $cluster
    set left $rest
  }
  set number 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $cts_cluster_diameter} continue
    set buffer [add_buffer clock_leaf_${spread}_$number $leaf_buffer $x $y $net]
    foreach item $cluster {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $buffer
    }
    incr number
  }
  if {!$number} continue
  puts [format "Leaf %s: %d registers over %.0f um, %d clusters, %d buffers" [$net getName] [llength $loads] $span [llength $clusters] $number]
  incr spread
}
if {$spread} { detailed_placement }

# Time with the tree, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Walk a clock pin's path back to the port, nearest net first
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $nets
}

# Name the clock gate that a tree net hangs below, or port for none
proc net_domain {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return port }
    if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return port
}

# Read a pin's late clock arrival
proc arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Average the clock arrival at a list of instances
proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [arrival [$inst findITerm CLK]]}]
  }
  expr {$sum / [llength $insts]}
}

# Read the clock arrival at the output of the driver of a tree net
proc net_arrival {net} {
  if {[llength [$net getBTerms]]} { return 0.0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [arrival $iterm] }
  }
  error "tree net [$net getName] has no driver"
}

# Put a chain of delay buffers in front of the given loads of a net
proc add_delay {net loads stages name} {
  set box [[lindex $loads 0] getBBox]
  set x [to_um [$box xMin]]
  set y [to_um [$box yMin]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_buffer ${name}_$stage $::delay_cell $x $y $net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Collect the registers that an SRAM's pins reach through logic
proc nearby_registers {macro} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
    lappend frontier [$iterm getNet]
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 40} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          dict set found [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  dict values $found
}

# Measure from an instance to a pin, in um
proc distance {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  to_um [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
}

# Find where a tree net is driven, in um
proc driver_location {net} {
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
  }
  if {$box eq ""} { set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] }
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeat an SRAM's early wire from its tap, every early_repeat_length, and
# drop the repeaters of the tap's earlier place. A tap high in the tree can
# stand 2 mm from its SRAM, and a single buffer there gave the tone buffer's
# clock pins up to 0.79 ns of slew against their limit of 0.6 ns.
proc repeat_early_wire {macro} {
  set pin [$macro findITerm A_CLK]
  set tap_net [[[$::block findInst $::early_name($macro)] findITerm X] getNet]
  set net [$pin getNet]
  $pin disconnect
  while {$net ne $tap_net} {
    set repeater [[$net getFirstOutput] getInst]
    set input [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    set net $input
  }

  lassign [driver_location $net] x y
  set pin_box [$pin getBBox]
  set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set stages [expr {int((abs($pin_x - $x) + abs($pin_y - $y)) / $::early_repeat_length)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set net [add_buffer $::early_name($macro)_repeat_$stage $::early_tap_cell \
      [expr {$x + ($pin_x - $x) * $fraction}] [expr {$y + ($pin_y - $y) * $fraction}] $net]
  }
  $pin connect $net
}

# Hang each SRAM clock pin on the path to its nearest register, at the
# latest net that can still bring it sram_clock_lead before the registers
# around it. The early buffer stands beside that net's driver, so the tree
# net gains one short branch and the buffer drives the long wire.
#
# A tap stays below the SRAM's own clock gate and above every other gate, so
# that the SRAM sees the clock of its netlist. Registers behind another gate
# that synthesis added still count for the target.
set macros $sram_clock_pins
foreach macro $macros {
  set registers [nearby_registers $macro]
  set pin [$macro findITerm A_CLK]
  set domain [net_domain $sram_clock_net($macro)]
  set nearest ""
  foreach item [lsort -real -index 0 [lmap inst $registers { list [distance $inst $pin] $inst }]] {
    set path [clock_path [[lindex $item 1] findITerm CLK]]
    if {[llength [lmap net $path { expr {[net_domain $net] eq $domain ? $net : [continue]} }]]} {
      set nearest [lindex $item 1]
      break
    }
  }
  if {$nearest eq ""} { error "no register near [$macro getName] shares its clock domain $domain" }
  set sources($macro) [lmap net [clock_path [$nearest findITerm CLK]] {
    expr {[net_domain $net] eq $domain ? $net : [continue]}
  }]
  set sram_registers($macro) $registers
  set target($macro) [expr {[mean_arrival $registers] - $sram_clock_lead}]
  set pin_box [$pin getBBox]
  set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set choice($macro) [expr {[llength $sources($macro)] - 1}]
  for {set index 0} {$index < [llength $sources($macro)]} {incr index} {
    set net [lindex $sources($macro) $index]
    lassign [driver_location $net] x y
    set wire [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[net_arrival $net] + $early_tap_delay + $wire * $early_wire_delay <= $target($macro)} {
      set choice($macro) $index
      break
    }
  }
  set net [lindex $sources($macro) $choice($macro)]
  lassign [driver_location $net] x y
  set name clock_early_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} [$macro getName] ""] _]
  set early_name($macro) $name
  $pin connect [add_buffer $name $early_tap_cell $x $y $net]
  set head($macro) [[$block findInst $name] findITerm A]
  set delayed($macro) 0
  repeat_early_wire $macro
}

# Move a late SRAM one net up its path, or delay an early one, until each
# is within early_tolerance of its target
foreach round {0 1 2 3} {
  estimate_parasitics -placement
  set moved 0
  foreach macro $macros {
    set reached [arrival [$macro findITerm A_CLK]]
    set error [expr {$reached - $target($macro)}]
    puts [format "Round %d: SRAM %s at %.3f ns, target %.3f ns" $round [$macro getName] $reached $target($macro)]
    if {$error > $early_tolerance && !$delayed($macro) && $choice($macro) + 1 < [llength $sources($macro)]} {
      incr choice($macro)
      set net [lindex $sources($macro) $choice($macro)]
      lassign [driver_location $net] x y
      set inst [$block findInst $early_name($macro)]
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $head($macro) disconnect
      $head($macro) connect $net
      repeat_early_wire $macro
      incr moved
    } elseif {$error < -$early_tolerance} {
      set stages [expr {max(1, int(floor(-$error / $delay_stage + 0.5)))}]
      set early_pin [[$block findInst $early_name($macro)] findITerm A]
      add_delay [$early_pin getNet] [list $early_pin] $stages $early_name($macro)_delay_$round
      set delayed($macro) 1
      incr moved
    }
  }
  if {!$moved} break
}
foreach macro $macros {
  puts [format "SRAM %s: %d registers at %.3f ns, clock at %.3f ns" [$macro getName] \
    [llength $sram_registers($macro)] [mean_arrival $sram_registers($macro)] [arrival [$macro findITerm A_CLK]]]
}



# Bring the port registers to the mean clk arrival, which the port budgets
# count from. Registers behind a clock gate move with the gate: a late gate
# is hung on an earlier tree net through a tap buffer, an early one gets
# delay buffers. Registers on the tree's own leaves move one by one.
estimate_parasitics -placement
set port_insts [port_register_insts]
set clk_insts [clk_register_insts]
set port_groups [dict create]
foreach inst $port_insts {
  set net [[$inst findITerm CLK] getNet]
  set domain [net_domain $net]
  if {$domain eq "port"} {
    dict lappend port_groups leaf:[$net getName] $inst
  } else {
    dict lappend port_groups gate:[[[$block findInst $domain] findITerm CLK] getNet] $inst
  }
}
set group_index 0
dict for {key registers} $port_groups {
  if {[string match gate:* $key]} {
    set net [string range $key 5 end]
    set pins [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
  } else {
    set pins [lmap inst $registers { $inst findITerm CLK }]
  }
  set group_pins($group_index) $pins
  set group_registers($group_index) $registers
  set group_tap($group_index) ""
  set group_delayed($group_index) 0
  incr group_index
}
foreach round {0 1 2 3} {
  estimate_parasitics -placement
  set clk_mean [mean_arrival $clk_insts]
  set moved 0
  for {set index 0} {$index < $group_index} {incr index} {
    set late [expr {[mean_arrival $group_registers($index)] - $clk_mean}]
    set pins $group_pins($index)
    puts [format "Round %d: %d port registers on %d pins at %+.3f ns from the clk mean %.3f ns" \
      $round [llength $group_registers($index)] [llength $pins] $late $clk_mean]
    if {$late > $port_tolerance && !$group_delayed($index)} {
      set first [lindex $pins 0]
      if {$group_tap($index) eq ""} {
        set path [lrange [clock_path $first] 1 end]
        set pin_box [$first getBBox]
        set reached [arrival $first]
        set chosen [lindex $path end]
        foreach net $path {
          lassign [driver_location $net] x y
          set wire [expr {abs($x - [to_um [$pin_box xMin]]) + abs($y - [to_um [$pin_box yMin]])}]
          if {[net_arrival $net] + $early_tap_delay + $wire * $early_wire_delay <= $reached - $late} {
            set chosen $net
            break
          }
        }
        lassign [driver_location $chosen] x y
        set tap [add_buffer clock_port_tap_$index $early_tap_cell $x $y $chosen]
        set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins { to_um [[$iterm getBBox] xMin] }]] / [llength $pins]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap iterm $pins { to_um [[$iterm getBBox] yMin] }]] / [llength $pins]}]
        if {abs($far_x - $x) + abs($far_y - $y) > $leaf_span} {
          set tap [add_buffer clock_port_tap_${index}_far $early_tap_cell $far_x $far_y $tap]
        }
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $tap
        }
        set group_tap($index) [[$block findInst clock_port_tap_$index] findITerm A]
      } else {
        set path [clock_path $group_tap($index)]
        if {[llength $path] < 2} continue
        set net [lindex $path 1]
        lassign [driver_location $net] x y
        set inst [$group_tap($index) getInst]
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $group_tap($index) disconnect
        $group_tap($index) connect $net
      }
      incr moved
    } elseif {$late < -$port_tolerance} {
      set stages [expr {max(1, int(floor(-$late / $delay_stage + 0.5)))}]
      set targets [expr {$group_tap($index) eq "" ? $pins : [list $group_tap($index)]}]
      add_delay [[lindex $targets 0] getNet] $targets $stages clock_port_delay_${index}_$round
      set group_delayed($index) 1
      incr moved
    }
  }
  if {!$moved} break
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
set arrivals [lmap inst $clk_insts { arrival [$inst findITerm CLK] }]
puts [format "clk insertion at the registers: %.3f to %.3f ns, mean %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $clk_insts]]
report_worst_slack -max
report_worst_slack -min

# Keep the tree before repair, so that a repair can be tried again from it
write_db $build_dir/cts_tree.odb

# Buffer the nets that the tree stretched. The builder moves each clock gate
# to the middle of its registers, so one enable net shared by the lane and
# filter gates spans the die, driven by a single small gate.
# Lift the scan controls' case analysis, as at placement, so that the
# scan enable nets are repaired too (4.4 ns of slew after routing)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup and hold at both corners, then legalize. Setup is repaired
# without new buffers, which here string long chains of rebuffer cells
# along the paths that they then fail on.
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Report timing with the tree
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $report_dir/cts_skew.txt
report_design_area

write_db $build_dir/cts.odb
