# MDET back-end settings

# Threads, pinned so that runs repeat. A trial beside a full run may take
# fewer through BACKEND_THREADS; its routes then differ from the pinned run's.
# Seven threads let the two revisions run side by side on 15 cores.
set backend_threads [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 7}]

# Corners. The SRAMs have no view at -40 C, so the fast corner takes their -55 C view.
set typical_corner typ_1p20V_25C
set corner_names {slow fast typical}
set corner_cell_lib(slow) $slow_cell_lib
set corner_cell_lib(fast) $fast_cell_lib
set corner_cell_lib(typical) $platform/lib/sg13g2_stdcell_$typical_corner.lib
set corner_sram_name(slow) $slow_corner
set corner_sram_name(fast) $fast_sram_corner
set corner_sram_name(typical) $typical_corner
set corner_kit_name(slow) $slow_corner
set corner_kit_name(fast) $fast_corner
set corner_kit_name(typical) $typical_corner

# Read cells and macros for the given corners, each as a corner of its own
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::corner_cell_lib($corner)
    foreach master $::sram_masters {
      read_liberty -corner $corner [sram_view $master lib $::corner_sram_name($corner)]
    }
  }
}

# Clock tree: wires estimated on this layer until they are routed
set clock_estimate_layer Metal4

# Clock tree: leaves, within the kit's fanout limit of 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# The buffer that drives the clk tree stands this far inside the core from
# the clk port (um)
set port_drive_offset 5.0
set cts_cluster_size 8
set cts_cluster_diameter 60
# Buffers along the tree's branches, at most this far apart in um. At 200 um
# a branch across a unit took four buffers in series, and the registers
# outside the gates were padded with up to 29 delay buffers to match.
set cts_buffer_distance 800
# Clock gates further than this from the middle of their loads are moved,
# and a gate with more than one load drives them through this buffer
set gate_reach 20
set gate_buffer sg13g2_buf_8
# Enables of gates further than this from their driver get this buffer
set enable_reach 150
set enable_buffer sg13g2_buf_8

# Clock tree: delay chains behind the SRAMs' early taps
set delay_cell sg13g2_buf_2
set delay_stage 0.11

# Clock tree: early taps for the SRAMs
set sram_clock_lead 0.75
set early_tap_cell sg13g2_buf_8
set early_tap_delay 0.15
set early_wire_delay 0.0004
set early_tolerance 0.06
# longest early wire that one tap buffer drives, in um
set early_repeat_length 300

# Clock tree: port registers within this of the mean clk arrival
set port_tolerance 0.1

# Clock tree: registers further than this from their leaf buffer or from
# each other get a buffer a cluster, and a port tap as far from its
# registers gets a second buffer beside them
set leaf_span 200
set leaf_buffer sg13g2_buf_4

# Timing repair after the tree and at global route
set hold_margin 0.05
set setup_repair_margin 0.0
# At global route, setup is repaired at every failing endpoint (percent)
set route_setup_repair_tns 100
# Rounds of setup repair and rerouting at the end of global routing
set route_repair_rounds 3
# Legalization after a repair: unchanged cells within this of a changed
# cell (um, on a grid of this pitch) may shift; all others stay locked
set legalize_reach 10

# Useful skew at global route: rounds, and delay stages a register at most
# (of delay_stage each). Off: after the repair at every endpoint it took
# setup from -0.282 to -0.359 ns and TNS from -1.5 to -7.4 ns over two
# rounds, since the delayed registers' own paths and the rerouted nets
# lost more than the failing ones gained (run 026).
set skew_rounds 0
set skew_max_stages 6
set repair_max_buffer_percent 20

# Global routing, with the layer adjustments of the placement's settings.
# Antennas are repaired on the global routes to 60% of the kit's ratio:
# at 80% the detailed routes of run 017 broke the rule on 22 nets.
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 40

# Detailed routing. The route stage only feeds the ECO its extraction, and
# the ECO's router starts again from those routes, so the first routing
# stops after 24 passes: run 014's router held one violation from its 36th
# to its 43rd pass, at up to 15 minutes a pass. The ECO routes to the end.
set route_end_iteration 24
set eco_route_end_iteration 64
set route_seed 42

# Fill, plain cells only, since decap breaks M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Stream out, from the kit's own layouts
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
set klayout_template $platform/sg13g2.lyt

# Read the worst slack or the total negative slack of one corner, in ns
proc corner_slack {corner kind} {
  set scene [sta::find_scene $corner]
  set min_max [expr {$corner eq "fast" ? "min" : "max"}]
  set seconds [expr {$kind eq "worst" ? [sta::worst_slack_scene $scene $min_max] : [sta::total_negative_slack_scene_cmd $scene $min_max]}]
  expr {$seconds * 1e9}
}

# Report setup at the slow corner and hold at the fast corner, and keep the worst paths
proc report_stage_timing {stage} {
  set summary [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" $stage \
    [corner_slack slow worst] [corner_slack slow total] [corner_slack fast worst] [corner_slack fast total]]
  puts $summary
  set report [open $::report_dir/${stage}_timing.txt w]
  puts $report $summary
  close $report
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::report_dir/${stage}_setup.txt
  report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $::report_dir/${stage}_hold.txt
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
}

# Setup WNS at global route below which detailed routing is not started.
# ROUTE_START_WNS lowers it for a pass that must reach sign-off however
# far timing is missed.
set route_start_wns [expr {[info exists ::env(ROUTE_START_WNS)] ? $::env(ROUTE_START_WNS) : -0.3}]

# Extraction with the kit's rules, which are nominal only. The slow corner
# takes the capacitance 12% up and the fast one 12% down, the spread of the
# kit's other rule sets, as sign-off does.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set capacitance_scale(typical) 1.0

# Extract the routed design, write one scaled SPEF for each corner, and read
# those of the loaded corners. The router's patches are lost in extraction,
# so write the database first.
proc extract_corners {stem corners {loaded ""}} {
  if {$loaded eq ""} { set loaded $corners }

  # Take each cut's resistance from the technology LEF, as sign-off does
  set lef [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $lef] "\n"] {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef

  # Extract once, and scale the capacitance for each corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $stem.spef
  set source [open $stem.spef]
  set nominal [read $source]
  close $source
  foreach corner $corners {
    set scaled [open ${stem}_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $::capacitance_scale($corner) PF"]
    close $scaled
  }
  foreach corner $loaded {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
