Runs
====

Each row is a run that decided something. Figures come from the run's own reports, at the slow corner (setup) and the fast corner (hold) unless a record says otherwise. A dash means the stage was not reached. For runs 011 and 012 the hold figure is sign-off's worst over the three corners, and the cell area is the standard cells of the routed database without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001 <001_first_synthesis>`
     - 02ade1b
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,404,865
   * - :doc:`002 <002_placement>`
     - 8360cee
     - placement, stopped in repair
     - -10.98
     - -8,186
     - -
     - -
     - -
     - 1,246,079
   * - :doc:`003 <003_placement>`
     - dd11c6d
     - placement, stopped in repair
     - -5.15
     - -5,761
     - -
     - -
     - -
     - 1,259,461
   * - :doc:`004 <004_backend_trials>`
     - stand-in netlist
     - detailed route, 4 iterations
     - -3.70
     - -191
     - -0.69
     - 15,301
     - 12,555
     - 545,297
   * - :doc:`005 <005_placement_spread>`
     - 0a84732
     - global placement, analysis and placement trials
     - -6.38
     - -5,692
     - -
     - -
     - -
     - 1,274,343
   * - :doc:`006 <006_placement_locality>`
     - f1b9381
     - placement with timing repair
     - -1.81
     - -489
     - -
     - -
     - -
     - 1,268,622
   * - :doc:`007 <007_gain_pairs>`
     - 918a103
     - placement with timing repair
     - -0.97
     - -303
     - -
     - -
     - -
     - 1,276,380
   * - :doc:`008 <008_clock_tree>`
     - f053d73
     - clock tree trials on run 007's netlist, repair after the tree
     - -2.37
     - -1,661
     - +0.02
     - -
     - -
     - 1,276,380
   * - :doc:`009 <009_carry_save_lanes>`
     - 16053b7
     - placement with timing repair
     - -0.11
     - -0.72
     - -
     - -
     - -
     - 1,198,277
   * - :doc:`010 <010_tree_and_route_trial>`
     - 16053b7, 9cb262b
     - global route with repair (second pass, commit 9cb262b)
     - -1.40
     - -806
     - +0.02
     - 0
     - -
     - 1,208,586
   * - :doc:`011 <011_first_full_pass>`
     - 9cb262b
     - detailed route, GDS and sign-off (run 010's database, started below the gate; no ECO)
     - -3.53
     - -1,776
     - -0.25
     - 0
     - 0
     - 1,860,127
   * - :doc:`012 <012_port_copies>`
     - fff1d59
     - detailed route, GDS and sign-off (started below the gate; no ECO)
     - -2.77
     - -707
     - -0.17
     - 0
     - 0
     - 1,939,053
   * - :doc:`013 <013_fixed_tree_signoff>`
     - 8a584b9 (flow), fff1d59 (RTL)
     - run 012's placement with the fixed tree: detailed route, GDS and full sign-off (no ECO); ECO trial on it
     - -2.95
     - -676
     - -0.14
     - 0
     - 0
     - 1,939,550
   * - :doc:`014 <014_make_signoff>`
     - 8f324d1
     - ``make signoff`` from a clean checkout, fitted wire values: global route; detailed routing stopped with one violation left
     - -2.28
     - -792
     - -0.22
     - 0
     - 1 (router)
     - -
   * - :doc:`015 <015_make_signoff>`
     - 4a552c1
     - ``make signoff`` from a clean checkout with the port-register taps: global route; detailed routing stopped in its fourth pass
     - -6.19
     - -1,116
     - -0.31
     - 0
     - 30,707 (router, third pass)
     - 1,971,157 (global route)
   * - :doc:`016 <016_shared_ties>`
     - 057fb18
     - shared tie cells on run 015's scan database: placement, tree and global route
     - -2.46
     - -785
     - -0.08
     - 0
     - -
     - 1,893,560 (global route)
   * - :doc:`017 <017_make_signoff>`
     - 08723de
     - ``make signoff`` from a clean checkout with shared tie cells: detailed route, ECO, GDS, views, sign-off (SIGNOFF FAIL) and own checks
     - -0.51
     - -22
     - +0.03
     - 0
     - 0
     - 1,890,800
   * - :doc:`018 <018_port_copies_trial>`
     - 08723de with a scratch placement step
     - sequencer port copies held at their lanes, on run 017's scan database: placement, tree and global route
     - -1.08
     - -162
     - -0.01
     - 0
     - -
     - 1,901,161 (global route)
   * - :doc:`019 <019_scan_enable_and_sram_clock>`
     - 11f0e01
     - scan-enable repair and repeated SRAM clock wires on run 017's placement: tree and global route
     - -1.18
     - -215
     - -0.07
     - 0
     - -
     - 1,884,799 (global route)
   * - :doc:`020 <020_final_level_placement>`
     - a17c307
     - final level in the base level's copied floorplan and grid: synthesis, scan and placement
     - -0.08
     - -0.87
     - -
     - -
     - -
     - 1,720,342 (placement)
   * - :doc:`021 <021_shallow_clock_tree>`
     - e8f196a
     - clock gates at their loads with a drive buffer and 800 um tree branches, on run 017's placement: tree and global route
     - -0.68
     - -164
     - +0.01
     - 0
     - -
     - 1,869,311 (global route)
   * - :doc:`022 <022_abc_delay_target>`
     - e8f196a with scratch ABC scripts
     - synthesis with three ABC scripts, none kept
     - -
     - -
     - -
     - -
     - -
     - 1,285,314 (synthesis)
   * - :doc:`023 <023_route_once_eco_rounds>`
     - 13b659e
     - one detailed routing and the first ECO round on run 017's global routes
     - -0.65
     - -32.4
     - +0.03
     - 0
     - 0
     - -
   * - :doc:`024 <024_layer_adjustments>`
     - e8f196a with a scratch global-route script
     - global route with adjustments 0.65, 0.5 and 0.15 on run 021's tree, stopped with overflow
     - -
     - -
     - -
     - not removed after 63 extra iterations
     - -
     - -
   * - :doc:`025 <025_preemptive_rtl_placement>`
     - 72d35ac
     - the RTL of the preemptive slot schedule: synthesis to global route in the frozen outline
     - -0.76
     - -208
     - +0.01
     - -
     - -
     - 1,345,224 (synthesis)
   * - :doc:`026 <026_global_route_repair>`
     - 01b5010 (T7); trials T1 to T8 with scratch global-route scripts
     - global route on run 025's placement: setup repair at every endpoint, the tree's register list, useful skew, timing-driven global route
     - -0.81 (T7); -0.34 (T4)
     - -22.9 (T7); -6.6 (T4)
     - +0.04 (T7)
     - 0
     - -
     - -
   * - :doc:`027 <027_port_issue_and_slew>`
     - 70dec1a (L1); 2faa70d (L3, F3); 76e366f (F4's rounds, L6)
     - global route of the RTL changes for timing, base and final level from synthesis: the port's registered issue, the output's late clear, slew repair to 1 ns, enable buffers, rounds of repair
     - -0.92 (L1); -0.56 (F4, final level)
     - -54.1 (L1); -13.8 (F4)
     - -0.10 (L1); +0.03 (F4)
     - 0
     - -
     - 1,343,348 (synthesis, L3)
   * - :doc:`028 <028_legalization_rounds_port_drive>`
     - 5b935b4 (G1); 7b661d9 (G2); 6309127 (T1's tree, T2); ea5e483 (G4); trials T3, T4, T5 and F5 with scratch changes
     - global route on run 027's placement and trees: legalization with free neighbours, slew repair in the rounds, a buffer at the clk pin, diode-only antenna repair; ABC scripts at zero wire; register moves at placement (not kept)
     - -0.45 (G4); -0.63 (G2); -0.72 (T2)
     - -12.8 (G4); -14.1 (G2); -9.8 (T2)
     - -0.33 (G4); -0.19 (G2); -0.15 (T2)
     - 0
     - -
     - 1,343,348 (synthesis, as L3)
   * - :doc:`029 <029_rtl_paths_and_kept_carries>`
     - a7d5e0c (N4); 18a13b3 with scratch synthesis (N2, N3); b4f73af's route stage on run 028's G4 (R1); a7d5e0c final level (F6); 25c5b7b's synthesis on a7d5e0c's RTL (B7, F7)
     - RTL changes at the worst paths' causes, every output as it was; carries kept through ABC; N4 routed in detail, R1 routed in detail (no ECO on either), B7 to the end of global route, F6 to the tree, F7 to placement
     - -0.383 (N4, extracted); -0.042 (N4, global route); -0.158 (B7, global route); -1.444 (R1, extracted); -1.93 (N2, placement); -2.30 (F6, tree)
     - -4.70 (N4, extracted); -0.119 (N4, global route); -0.608 (B7); -56.2 (R1)
     - -0.294 (N4, extracted); -0.246 (N4, global route); -0.014 (B7); -0.347 (R1)
     - 0
     - 0 (N4, R1)
     - 1,365,846 (synthesis, N4)
   * - :doc:`030 <030_eco_on_routed_trials>`
     - 65be08b (T1); 72e25c2's route stage on run 029's B7 (B8); a7d5e0c final level (F7)
     - T1 through the first ECO round; B8 routed in detail and in its first ECO round's routing; F7 to the end of global route
     - -0.186 (T1, ECO round 1); -0.438 (T1, routed); -0.182 (T1, global route); -0.380 (B8, routed); -0.028 (F7, global route)
     - -1.42 (T1, ECO round 1); -4.16 (T1, routed); -5.76 (B8); -0.050 (F7)
     - +0.047 (T1, ECO round 1); -0.163 (T1, routed); -0.064 (B8); +0.022 (F7)
     - 0
     - 0 (T1); 1 (B8, routed)
     - 1,368,436 (synthesis, T1)
   * - :doc:`031 <031_fault_mends_relayout>`
     - 8945cf8 (both levels from synthesis); 139a2fb's ECO
     - both levels through one ECO round, fill and GDS, and sign-off's timing checks
     - -0.114 (base, ECO round 1, sign-off); -0.150 (final, ECO round 1, sign-off); -0.319 (base, routed); -0.395 (final, routed); -0.045 (base, global route); -0.291 (final, global route)
     - -0.663 (base, ECO round 1); -0.850 (final, ECO round 1); -9.81 (base, routed); -5.39 (final, routed)
     - -0.025 at the base level's outputs, +0.048 on its registers (ECO round 1); +0.037 (final, ECO round 1); -0.131 (base, routed); -0.081 (final, routed)
     - 0
     - 0 (both, routed and after the ECO round)
     - 1,375,292 (synthesis, base); 1,376,170 (synthesis, final)
   * - :doc:`032 <032_eco_mends>`
     - 8945cf8 (run 031's routed databases); e0f795b's ECO
     - both levels through the ECO again from detailed routing (flow's extraction only)
     - -0.137 (base, ECO); -0.405 (final, ECO)
     - -0.613 (base, ECO); -1.561 (final, ECO)
     - +0.046 (base, ECO); +0.029 (final, ECO)
     - 0
     - -
     - -
   * - :doc:`033 <033_calibrated_eco_signoff>`
     - 8945cf8 (run 031's routed databases); fe078da's ECO (final level), 32a6226's (base level); fbbe107's stage ``eco2`` (final level)
     - both levels through one ECO round, fill, GDS and sign-off (the final level's DRC alone after its full run was stopped); the final level through stage ``eco2``
     - -0.083 (base, ECO round 1, sign-off); -0.200 (final, ECO round 1, sign-off); -0.267 (final, eco2, flow); -0.169 (base, eco2 of f9af608, flow)
     - -0.270 (base, ECO round 1); -0.584 (final, ECO round 1)
     - +0.041 (base, ECO round 1, flow); +0.030 (final, ECO round 1, flow); met by sign-off on both
     - 0
     - 0 router violations; sign-off's DRC passes (base), had not ended (final)
     - 2,024,720 (base, sign-off)
