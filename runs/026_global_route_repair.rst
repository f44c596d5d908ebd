Run 026: setup repair at every endpoint at global route, the tree's register list, and useful skew
====================================================================================================

Run 025 ended global route at -0.764 ns, TNS -208 ns, on the RTL of 72d35ac. Its log shows why the TNS stayed so large::

  [INFO RSZ-0094] Found 1005 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 1 out of 1005 (0.00%) violating endpoints...

``setup_repair_tns`` is 0 in the settings, so the repair after the global routes worked on the worst endpoint alone. Paths that sizing alone would mend stayed as placement left them: the second worst path, ``u_lane3.b_from_recip[0]`` into ``u_lane3.product_rr[81]``, runs through a ``buf_1`` driving 0.190 pF (1.043 ns) and another driving 0.175 pF (0.903 ns).

All trials below started from run 025's placement or tree (``build/p2``) and ran at the pinned seven threads, each with a global-route script of its own in a scratch clone; ``fin2`` ran at six.

Repair at every endpoint
------------------------

Trial T1 repaired setup at every failing endpoint (``-repair_tns 100``), and again after the hold repair and its rerouting. The stage took 36 minutes, as before::

  after sizing:       setup WNS -0.321 ns, TNS -2.8 ns at the endpoints left (17)
  global_route_repair1: setup WNS -0.675 ns TNS -13.264 ns (slow), hold WNS 0.007 ns TNS 0.000 ns (fast)
  global_route: setup WNS -0.649 ns TNS -11.466 ns (slow), hold WNS 0.008 ns TNS 0.000 ns (fast)

Most of the loss after sizing came back on one path. The repair had taken out 126 buffers (``UnbufferMove``), among them the wire buffer after ``_067901_``, so the ``nand3b_1`` then drove 0.155 pF itself at 2.1 ns of slew (1.75 ns), which only the rerouted net showed. The kit has only a 1x size of ``nand3b``, ``o21ai``, ``nand4``, ``a221oi`` and ``xor2``, so sizing cannot mend such a net. The repair now keeps every buffer (``-skip_buffer_removal``). The cells that a repair adds or resizes are also legalized around the others, which are LOCKED meanwhile, as in the ECO; a free legalization moved their neighbours too, and every net of a moved cell was routed again.

The tree's register list
------------------------

The clock tree stage took the port registers to the mean ``clk`` arrival of ``all_registers -clock clk``, and printed the insertion of the same list. That list holds only the 238 registers outside the clock gates, of 13,362 that ``clk`` reaches. The stage now lists the registers whose clock pin ``clk`` reaches, gated or not (``flow/layout_procs.tcl``). On run 025's placement::

  238 free registers (run 025):   clk insertion at the registers: 3.212 to 3.976 ns, mean 3.428 ns
  13,362 registers (this run):    clk insertion at the registers: 3.019 to 4.042 ns, mean 3.401 ns

The insertion figures given for runs 021 and 025 are therefore those of the free registers only. At global route, with the routed clock wires, the registers' arrivals on run 025's database spread from 3.3 to 5.2 ns (the ring's apart), the tail being ``inverse_recip``, ``kept_recip`` and the filter's hold registers behind two levels of clock gates, whose leaf buffers stand up to 750 um from the tree buffer that drives them. Of the 359 failing paths there, 358 had their launch clock more than 0.2 ns after their capture clock (without the reconvergence credit), the worst being lane 3's sequencer port copy, clocked behind 14 delay buffers of the free registers' branch at 4.07 ns, into lane 3's operand selects behind the lane's gate at 3.35 ns; the two branches part at the port.

Useful skew
-----------

``flow/useful_skew.tcl`` gives a register whose incoming paths fail and whose outgoing paths have room a later clock: a chain of ``buf_2`` cells between its leaf net and its clock pin, of at most half the difference of the two slacks, the port registers excepted. On run 025's global routes as they stood (-0.764 ns) it delayed 788 registers through 344 chains and took setup to -0.47 ns, and a repair after it to -0.22 ns. After the repair at every endpoint it lost instead (trial T4, with run T3's tree)::

  global_route_sized:  setup WNS -0.282 ns TNS -1.476 ns
  Useful skew round 1: 18 registers fail setup, 18 delayed through 11 chains of 58 buffers
  global_route_skew_1: setup WNS -0.305 ns TNS -7.714 ns
  Useful skew round 2: 5 registers fail setup, 5 delayed through 4 chains of 16 buffers
  global_route_skew_2: setup WNS -0.359 ns TNS -7.377 ns
  global_route_repaired: setup WNS -0.440 ns TNS -10.562 ns (slow), hold WNS 0.019 ns TNS 0.000 ns (fast)
  global_route: setup WNS -0.344 ns TNS -6.604 ns (slow), hold WNS 0.019 ns TNS 0.000 ns (fast)

The step was then switched off (``skew_rounds 0``, commit 01b5010). The same flow without it (trial T7, commit 01b5010 on T3's tree) gave the same figures after sizing, but its reroutes went the other way::

  global_route_sized: setup WNS -0.282 ns TNS -1.476 ns (slow), hold WNS -0.407 ns TNS -23.646 ns (fast)
  global_route_repaired: setup WNS -0.812 ns TNS -32.630 ns (slow), hold WNS 0.038 ns TNS 0.000 ns (fast)
  global_route: setup WNS -0.814 ns TNS -22.935 ns (slow), hold WNS 0.036 ns TNS 0.000 ns (fast)

In T7 the hold repair's reroute took lane 3's sequencer port copy into the operand selects from -0.152 to -0.812 ns, and the last repair's reroute took it from -0.526 back to -0.814 ns, with only the 91 resized cells moved. The path runs 7.4 ns through three long nets of 0.22 to 0.28 pF, each driven from a 1x gate through wire buffers, and how the incremental global route detours those nets decides the stage's worst slack by 0.3 to 0.5 ns either way. With one trial each, the difference between T4 and T7 is not shown to come from the skew rounds. Its first form made the chains' nets in the database directly, and the next repair stopped on ``[ERROR EST-0104] inconsistent parasitics state`` (trials T2 and T3); it now uses ``insert_buffer``.

A longer-wire repair after the tree
-----------------------------------

The worst path of T3 and T4 after sizing runs into a clock gate's enable: an ``o21ai_1`` drives 0.105 pF to ``_140354_/GATE`` at 1.58 ns of slew, since the tree stage moves each gate to the middle of its registers. Cutting wires at the placement's 300 um in the tree stage's ``repair_design`` (trial T6) inserted 1,381 buffers in 1,124 nets, warned ``[WARNING RSZ-0065] max wire length less than 3077u increases wire delays``, and took the tree stage's setup from -0.280 to -1.014 ns, TNS from -20.8 to -132.9 ns. It was stopped and not kept.

The final level on the flow of f751816
--------------------------------------

``make final-level`` in a clone of f751816, with run 025's floorplan and grid as the base, at six threads: synthesis 87,544 cells and 1,351,692 um2, utilization at scan insertion 50.6% by ``scripts/check_floorplan.py`` (``PASS: floorplan and scan targets met``), placement -0.12 ns and TNS -0.53 ns, tree -0.301 ns, then::

  global_route_initial: setup WNS -2.401 ns TNS -453.091 ns (slow), hold WNS -0.154 ns TNS -4.950 ns (fast)
  global_route: setup WNS -0.757 ns TNS -85.580 ns (slow), hold WNS 0.035 ns TNS 0.000 ns (fast)
  Error: global_route.tcl, 60 setup WNS -0.757 ns at global route is below -0.300 ns, so detailed routing would not close it

Timing-driven global routing
----------------------------

Trial T8 gave the first global route 10% of the nets as timing-critical, with resistance-aware layer assignment (``global_route -critical_nets_percentage 10 -resistance_aware``), on commit 01b5010 and T3's tree. The first routes came out worse (-2.143 ns against -1.935 ns), and every reroute after a repair took the same family further down::

  global_route_sized: setup WNS -0.483 ns TNS -4.296 ns (slow), hold WNS -0.176 ns TNS -9.150 ns (fast)
  global_route_repaired: setup WNS -1.072 ns TNS -42.556 ns (slow), hold WNS 0.001 ns TNS 0.000 ns (fast)
  global_route: setup WNS -1.440 ns TNS -47.570 ns (slow), hold WNS 0.002 ns TNS 0.000 ns (fast)

It was not kept. In T1, T7 and T8 alike, the worst endpoints after the last reroute are lane 3's operand selects from its sequencer port copy. In T7 that path starts at the port copy in the upper channel at (1673, 813) um, crosses the middle macro row to (1908, 442), comes back to (1828, 805), and crosses again to the operand select at (2254, 457): three crossings past the lane 1 W memory (x 1641 to 2426 um), whose nearest gaps lie at x 1441 to 1641 and 2426 to 2626 um. The repair resizes the gates on those nets, legalization moves a few of them, and the incremental global route then routes their nets again after all the others, through the crowded gaps. Run 018 held the port copies at their lanes and moved the crossing onto longer paths; what it left untried, a copy at each lane of only the registers that feed the issue logic, needs an RTL change.

Detailed routing of T4
----------------------

T4's global routes were routed in detail with the route stage of commit 01b5010 at seven threads (``flow/route.tcl``, unchanged since 13b659e), while other trials ran on the remaining cores. It took 8,282 s: 13 minutes of pin access, then 17 passes (54,121, 24,852, 23,004, 1,075, 147 violations, and from 95 down to 34 over seven passes before the last four). Against run 023, routed from run 017's global routes, the first routing now ends 0.44 ns better::

  Antenna violations left to the ECO: 19
  Router violations: 0
  route: setup WNS -0.690 ns TNS -24.169 ns (slow), hold WNS -0.171 ns TNS -1.737 ns (fast)

7,800,495 um of wire and 892,699 vias. The routed setup is 0.35 ns under the global route's estimate, on the same family: lane 3's operand selects from its sequencer port copy, ``b_from_term[3]`` worst. Hold misses by up to 0.171 ns at the fast corner, from lane 2's sequencer port copy into lane 1's ``partial_re``, before the ECO's hold repair.

Sign-off's own timing, clock and electrical checks then ran on the routed database before the ECO (``signoff run signoff/mdet.toml -D build=... --only slack,clocks,electrical``, 7 cores, 564 s), with the flow's netlist of run 025::

  OPEN  electrical   17 of 19 items passed, 289 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.g_lane[3].u_port.row_tone[7]$_DFF_P_/Q 311.6 fF (at most 300)
  OPEN  slack        34 of 39 items passed, 291 s
          fail setup/func/slow_1p08V_125C: -0.68964 ns (at least 0), u_sequencer.g_lane[3].u_port.load_phase[0]$_DFF_PN0_/Q to u_lane3.b_from_term[3]$_SDFF_PN0_/D; 126 of 28086 endpoints miss, by 24.18 ns in all
          fail hold/func/fast_1p32V_m40C: -0.17141 ns (at least 0), u_sequencer.g_lane[2].u_port.take_tone[5]$_DFF_P_/Q to u_lane1.partial_re[32]$_DFFE_PP_/SCD; 48 of 28008 endpoints miss, by 1.737 ns in all
  FAIL  clocks       16 of 17 items passed, 564 s
          fail pending/*: nothing fails under the pending row mdet:clocks: remove the row
  figures: period_ns=8.333 setup_slack_ns=-0.68964 hold_slack_ns=-0.17141

Every clock item passes, in both modes at every corner. The ``clk`` port registers lie within 0.283 ns of the mean at the slow corner (limit 0.5 ns; run 017: 0.674 ns), 0.289 ns at the typical and 0.252 ns at the fast corner, with ``packet_done`` earliest; clock slew is 91 ps at the typical corner (limit 150 ps); the mean ``clk`` arrival is 3.595 ns at the slow corner, 2.314 ns at the typical and 1.582 ns at the fast corner. The scan-enable slew (4.56 ns in run 017) and the tone-buffer SRAM clock slew (0.46 ns) pass, so commits 5763792 and 11f0e01 work end to end; one flip-flop output is over its capacitance limit, which the ECO's repair had not yet seen. The clocks row leaves signoff/pending, and the slack and electrical rows take these figures. Hold misses by 0.171 ns before the ECO's hold repair.

The ECO of commit 13b659e then ran on that routed database, at seven threads. Its first round took about 91 minutes, three routings with the antenna repairs among them, and gave back 0.289 ns of its estimate::

  ECO round 1 starts: setup -0.690 ns, hold -0.171 ns, 1 slew and capacitance violations, 19 antenna nets
  ECO round 1 estimate: setup -0.554 ns with 0.000 ns of margin, hold 0.050 ns
  ECO round 1: cells added or resized: 324
  eco_round_1: setup WNS -0.843 ns TNS -25.099 ns (slow), hold WNS 0.035 ns TNS 0.000 ns (fast)
  ECO round 1: estimate -0.554 ns, routed -0.843 ns, give-back 0.289 ns
  ECO round 2 starts: setup -0.843 ns, hold 0.035 ns, 1 slew and capacitance violations, 3 antenna nets
  ECO round 2 estimate: setup -0.551 ns with 0.289 ns of margin, hold 0.050 ns
  ECO round 2: cells added or resized: 159

The second round was stopped during its routing, at the end of the session. The hold misses are repaired, but sizing on the routed wires cannot mend the port-copy cone (its estimate stays at -0.554 ns), and the rerouted nets take setup 0.15 ns below where the ECO started, on the same operand selects.

The final level on commit 01b5010
---------------------------------

The final level's placement above, with the tree and global-route stages of commit 01b5010 at seven threads (trial T10)::

  clk insertion at the registers: 3.073 to 4.254 ns, mean 3.503 ns
  cts: setup WNS -0.301 ns TNS -30.322 ns (slow), hold WNS 0.047 ns TNS 0.000 ns (fast)
  global_route_sized: setup WNS -0.648 ns TNS -6.930 ns (slow), hold WNS -0.195 ns TNS -12.737 ns (fast)
  global_route_repaired: setup WNS -0.696 ns TNS -16.164 ns (slow), hold WNS 0.050 ns TNS 0.000 ns (fast)
  global_route: setup WNS -0.683 ns TNS -8.950 ns (slow), hold WNS 0.026 ns TNS 0.000 ns (fast)

Against -0.757 ns and TNS -85.6 ns on the flow of f751816. Its worst paths are the tone buffer's ``head_valid`` into a clock gate's enable (-0.683 ns), and ``nsts`` into the output stage's ``scaled_value`` (-0.505 ns), the path that the R5 change put from the lanes straight into the output stage.

The final level's global routes were then routed in detail with the route stage of commit 01b5010 at seven threads, the first detailed routing of ``mdet_final``. It took 7,068 s: nine passes (55,587, 24,548, 22,379, 849, 55, 17, 9, 9 and 0 violations), 7,708,029 um of wire and 888,010 vias::

  Antenna violations left to the ECO: 24
  Router violations: 0
  route: setup WNS -0.601 ns TNS -3.953 ns (slow), hold WNS -0.036 ns TNS -0.278 ns (fast)

Its worst path is ``u_sequencer.equalize_step[1]`` into the clock gate ``_140219_``'s enable; the next is the Gram unit's ``taken_im`` into ``pair_im`` at -0.228 ns.

Sign-off's slack, clocks and electrical checks of ``signoff/mdet_final.toml`` on that routed database, before any ECO (7 cores, 748 s)::

  FAIL  electrical   17 of 19 items passed, 374 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place46578/X 301.8 fF (at most 300)
  FAIL  slack        34 of 39 items passed, 375 s
          fail setup/func/slow_1p08V_125C: -0.60134 ns (at least 0), u_sequencer.equalize_step[1]$_DFF_PN0_/Q to _140219_/GATE; 46 of 28184 endpoints miss, by 3.953 ns in all
          fail hold/func/fast_1p32V_m40C: -0.036308 ns (at least 0), u_filter.u_factor.kept_recip[0][24]$_DFFE_PP_/Q to row_re[124]$_DFFE_PP_/SCD; 20 of 28102 endpoints miss, by 0.2772 ns in all
          fail output_hold/func/fast_1p32V_m40C: -0.010687 ns (at least 0), tin_ready$_DFF_PN0_/Q to scan_out[0]; 2 of 157 endpoints miss, by 0.02079 ns in all
  FAIL  clocks       14 of 16 items passed, 748 s
          fail slew/func/typ_1p20V_25C: 170.18 ps (at most 150), u_lane0.broadcast_re[3]$_DFF_P_/CLK; 1 of 13663 pins over

The ``clk`` port registers of the final level lie within 0.292 ns of the mean at the slow corner, 0.304 ns at the typical and 0.267 ns at the fast corner (limit 0.5 ns), mean arrival 3.818 ns at the slow corner. One register's clock pin has 170 ps of slew at the typical corner against 150 ps. The ECO, which repairs hold, slew and capacitance, did not run on this level.

.. list-table:: Global route on run 025's placement, slow corner (setup) and fast corner (hold)
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - run 025
     - worst endpoint only
     - -0.764
     - -208.1
     - +0.010
   * - T1
     - every endpoint, twice
     - -0.649
     - -11.5
     - +0.008
   * - T4
     - T1, all registers at the tree, buffers kept, changed cells legalized alone, two rounds of useful skew
     - -0.344
     - -6.6
     - +0.019
   * - T7
     - T4 without useful skew (commit 01b5010)
     - -0.814
     - -22.9
     - +0.036
   * - T8
     - T7, timing-driven first global route
     - -1.440
     - -47.6
     - +0.002

.. list-table:: Final level, global route on its own placement
   :header-rows: 1

   * - Trial
     - Flow
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - fin2
     - f751816, six threads
     - -0.757
     - -85.6
     - +0.035
   * - T10
     - 01b5010, seven threads
     - -0.683
     - -9.0
     - +0.026
