Run 017: ``make signoff`` from a clean checkout with shared tie cells
====================================================================

``make signoff ROUTE_START_WNS=-10`` in a fresh clone of commit 08723de, with an empty build folder, at the pinned 12 threads. It is the first pass with shared tie cells (commit 057fb18) and with a synthesis that repeats exactly (commit c2892b5). Trials ran beside it on three of the fifteen cores (runs 018 and 019), so its stage times are somewhat longer than they would be alone.

Stages to detailed routing
--------------------------

Synthesis took 211 s. Placement, 482 s::

  Tie cells sg13g2_tiehi: 8936 removed, pins share ties within 25 um, at most 8 a tie
  Tie cells sg13g2_tielo: 1249 removed, pins share ties within 25 um, at most 8 a tie
  worst slack max -0.07
  tns max -0.62

Clock tree, 487 s. The port-register step found the 140 registers behind one group of ``tout_`` pins 0.513 ns late against the mean ``clk`` arrival of 5.458 ns, and left every group between -0.145 and -0.013 ns of the mean after its third round::

  cts: setup WNS -0.275 ns TNS -11.301 ns (slow), hold WNS 0.045 ns TNS 0.000 ns (fast)

Global route, 1,235 s, zero overflow::

  global_route_initial: setup WNS -2.168 ns TNS -489.499 ns (slow), hold WNS -0.291 ns TNS -27.502 ns (fast)
  global_route: setup WNS -0.683 ns TNS -92.029 ns (slow), hold WNS -0.078 ns TNS -0.078 ns (fast)

``scripts/route_detours.py`` counts 54 nets whose guides reach over 0.5 mm beyond their pins, and none over 1 mm. Unlike runs 015 and 016, the stage now ends better than it starts.

Detailed routing, 7,490 s. The first routing converged in nine passes (51,316, 22,777, 21,323, 1,067, 31, 18, 8, 8 and 0 violations), against run 015's 63,062, 31,904 and 30,707 in its first three. Antenna repair then took three rounds (22, 2 and 1 nets), and each round routed the whole design again (1,601 violations down to 0, then 182 to 0, then 82 to 0), so the stage spent about half its time after the first clean routing::

  Router violations: 0
  route: setup WNS -1.140 ns TNS -134.047 ns (slow), hold WNS -0.069 ns TNS -2.393 ns (fast)

The worst paths after extraction are still lane 2's issue logic from its sequencer port copy (``load_phase[1]`` into ``issue_last``, -1.140 ns) and that copy into lane 2's H memory (-0.951 ns). Slew is over the kit's 2.51 ns on the scan-enable pins of the clock gates and of a few registers (up to 4.35 ns), and the tone buffer's SRAM clock pins see up to 0.74 ns against their 0.6 ns limit.

ECO
---

The ECO started from -1.140 ns, hold -0.069 ns and 28 slew and capacitance violations. Sizing and pin swaps on the routed parasitics took the estimate to +0.002 ns over 467 endpoints, and 46 hold buffers took hold to +0.050 ns::

  Resized 147 instances: 147 up, 0 up match, 0 down, 0 VT
  Swapped pins on 62 instances.
  Inserted 46 hold buffers.

The ECO's routing then converged in eight passes (5,894 violations down to 0), followed by two antenna rounds (4 and 1 nets), and the stage took 3,368 s::

  eco: setup WNS -0.510 ns TNS -21.621 ns (slow), hold WNS 0.033 ns TNS 0.000 ns (fast)

Rerouting the moved nets gave back 0.51 ns of the repair. The worst path after the ECO is in the filter unit's exchange (``gain_taken[64]`` into ``gain_pair[0][21]``), then lane 0's issue logic from its port copy (-0.434 ns). The scan-enable pins were left at up to 4.56 ns of slew, because the ECO's ``repair_design`` ran under the scan controls' case analysis (26 slew and capacitance violations in all).

Fill and GDS took 30 s.

Sign-off
--------

``signoff run signoff/mdet.toml`` on the final database. Lock was not judged, because the clone that ran it has no locked limits beside it (``there is no ../shared/lock, so nothing was compared``). The open items, in the tool's words::

  OPEN  slack        38 of 39 items passed, 346 s
          fail setup/func/slow_1p08V_125C: -0.51017 ns (at least 0), u_filter.u_exchange.gain_taken[64]$_DFF_P_/Q to u_filter.u_exchange.gain_pair[0][21]$_DFF_P_/D; 146 of 26167 endpoints miss, by 21.71 ns in all
  OPEN  electrical   13 of 19 items passed, 332 s
          fail slew/func/slow_1p08V_125C: 25 pins over; worst g_lane_gate[0].u_gate.u_cell/SCE 4.562 ns (at most 2.507), u_filter_gate.u_cell/SCE 4.551 ns (at most 2.507)
          fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_tone_buffer.u_ram1.u_macro/A_CLK 0.4602 ns (at most 0.38), u_tone_buffer.u_ram0.u_macro/A_CLK 0.3895 ns (at most 0.38)
  OPEN  clocks       15 of 16 items passed, 698 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.67403 ns (at most 0.5), u_tone_in.tone_count[0]$_DFFE_PN0P_/CLK at 6.142, mean 5.468; 30 of 288 port registers over

.. list-table:: Worst slack at sign-off (ns), setup and recovery, and hold
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.510
     - +0.060
   * - func
     - typical
     - +1.397
     - +0.049
   * - func
     - fast
     - +2.249
     - +0.033
   * - shift
     - slow
     - +2.288
     - +0.060
   * - shift
     - typical
     - +4.654
     - +0.049
   * - shift
     - fast
     - +6.011
     - +0.033

Against run 013, the last full sign-off (run 012's placement, no ECO), setup went from -2.95 ns on 1,229 endpoints to -0.51 ns on 146, hold from -0.14 ns to met at every corner, recovery from -0.95 ns to met, and clock slew, 317 ps on 39 pins in run 013, now passes. Port skew went from 0.62 to 0.67 ns, with 30 registers over instead of 203. The slew left open has two causes: the scan-enable nets, which the repair after placement passed over under case analysis, and the tone buffer's SRAM clock pins, each on one tap buffer up to 2 mm away. Both are mended in the flow since (run 019). The port skew comes from the input stage's clock gate, a 1x cell in the lower channel whose subtree root stands in the upper channel, so its output runs around the middle row's west SRAM. The estimate at the tree put every port group within 0.15 ns of the mean.

Every other check passed: design, size, bench, placement, structure, grid, antenna, macros, crossings, parasitics, corners, gatesim, coverage, mutants, constrained, exceptions, sdc, power, routing, IR drop (0.16% VDD, 0.20% VSS), LVS, equiv and rtl. DRC passed its three items after 7,863 s, the kit's deck with the SRAMs as black boxes and density not checked. The verdict is SIGNOFF FAIL, because the record check compares the figures with runs/signoff.csv, which still holds run 013's: setup -0.510 against -2.954 ns, hold +0.033 against -0.140 ns, cell area 1,890,800 against 1,939,600 um2 and wire length 7.52 against 7.74 m. Those figures were not written back, since ``--record`` needs another full run, so the record item stands in signoff/pending. Power is 122.1 mW on the ``workload`` run at the typical corner::

  SIGNOFF FAIL mdet (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

The own checks ran from make in the same clone while sign-off ran DRC. The clock report fails at the slow and typical corners in both modes, with the ``clk`` port registers 1.034 and 0.677 ns apart (from ``packet_done`` to the input stage's ``tone_count``), and passes at the fast corner (0.445 ns). It measures ``clk`` insertion delays of 5.262 to 6.825 ns at the slow corner, and every SRAM clock pin 0.83 to 1.12 ns ahead of the mean register. The floorplan and scan targets pass (utilization 47.9% at scan insertion, eight chains, 252 flops on ``ring_clk`` in chain 7). Scan shift passes through all eight chains (12,670 flops), and the four-state reset simulation on the final netlist passes. The clock report, the scan shift and the four-state check each failed on their bad inputs, as they must. ``make signoff`` then ran the same own checks again after sign-off, so it ends with a failure from the sign-off command and the clock report. That repeat had not finished when this record was written, so its lines are not quoted here.
