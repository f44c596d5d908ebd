# MDET flow settings

# Paths
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C
set slow_cell_lib $platform/lib/sg13g2_stdcell_$slow_corner.lib
set fast_cell_lib $platform/lib/sg13g2_stdcell_$fast_corner.lib

# SRAM macros, from the kit. The platform's copy of the 512x64 Liberty gives
# A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair_design.
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
proc sram_view {master kind {corner ""}} {
  set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$corner.lib"}]
  foreach dir [list $::sram_dir $::platform] {
    if {[file exists $dir/$kind/$name]} { return $dir/$kind/$name }
  }
  error "no $kind view of $master for '$corner'"
}

# Synthesis
set top mdet
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_period_ps 8333

# Floorplan. The outline was drawn at RTL freeze as a 3:1 die with 48%
# standard-cell utilization of the core less the macros, on the base
# netlist, and both revisions keep it.
set frozen_die_width 3739.68
set frozen_die_height 1247.40
set site CoreSite
set row_height 3.78
set west_strip 30.0
set macro_gap 40.0
# The middle row is a wall on Metal1 to Metal4, and the first global route
# found 5,611 of its 5,884 congested cells over it with 40 um gaps, so the
# gaps between the columns are widened where the outline has room.
set column_gaps [list 200.0 200.0 200.0]
set south_gaps [list $macro_gap $macro_gap $macro_gap]
set macro_halo 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Routing layers
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# Placement
set thread_count 4
# The lanes need about 66% of the channel between their memories, and at
# 0.62 the placer pushed them into each other's columns.
set place_density 0.70

# Placement: neighbouring tied pins share a tie cell, within the kit's fanout limit
set tie_share_bin 25
set tie_share_fanout 8

# Scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Liberty for timing at the slow corner
proc read_libraries {} {
  read_liberty $::slow_cell_lib
  foreach master $::sram_masters {
    read_liberty [sram_view $master lib $::slow_corner]
  }
}

# Power grid
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.4
set sram_strap_spacing 4.0
set sram_strap_pitch 30.0
set sram_strap_offset(R0) 20.0
set sram_strap_offset(MX) 9.0

# Scan
set scan_band 20.0

# Constraints
set sdc_func constraints/mdet_func.sdc
set sdc_shift constraints/mdet_shift.sdc

# Placement repair
set port_buffer sg13g2_buf_4
set repair_wire_length 300
set cell_padding 0
set slew_margin 20
# Repair slew to this limit (ns), under the kit's 2.5 ns. Under the kit's
# limit alone, 1x gates that cannot be sized up drove long wires at 1.3 to
# 2 ns of slew, about 1 ns each on the worst paths at global route.
set repair_max_slew 1.0
set cap_margin 20
set setup_margin 0.0
# Repair the worst paths only. With thousands of endpoints still failing,
# a full TNS repair ran for over ten minutes a pass without gain.
set setup_repair_tns 0

# Global routing. Adjustments of 0.65, 0.5 and 0.15 overflowed over the
# middle macro row; these routed the run 009 netlist without overflow.
set adjustment_metal2 0.35
set adjustment_metal3 0.25
set adjustment_upper 0.1
