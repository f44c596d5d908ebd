Run 013: the fixed clock tree on run 012's placement, full sign-off, wire estimates and the ECO stage
=====================================================================================================

Run 012's placement (commit fff1d59 netlist, ``build/s18``) was taken through the tree, routing and finish again with the flow of commit 8a584b9, whose tree stage keeps each SRAM's early clock tap in the SRAM's own clock domain (``build/c18``). No ECO: ``eco.odb`` is a copy of the routed database.

Stages
------

Flow reports, slow corner for setup, fast for hold::

  cts: setup WNS -1.032 ns, hold WNS 0.035 ns
  global_route: setup WNS -1.334 ns TNS -198.7 ns (slow), hold WNS 0.031 ns (fast)
  route: setup WNS -2.954 ns TNS -711.1 ns (slow), hold WNS -0.143 ns TNS -0.609 ns (fast)

Zero overflow at global route, no router violations after detailed routing. All twelve SRAM clocks hang in their own domains.

Sign-off
--------

``signoff run signoff/mdet.toml -D build=build/c18 --record --out build/c18_full``, both modes, three corners, 5,434 s of DRC::

  SIGNOFF FAIL mdet (not signed off): 23 passed; failed: rtl, power, ir; open: slack, clocks, electrical

rtl, power and ir failed only because signoff/pending still listed them from run 012: each passed its items, and the tool asked for the rows to be removed, which they were. gatesim (all 22 runs, the final netlist included), equiv, rtl, drc, lvs, antenna, crossings, bench, coverage and mutants pass. runs/signoff.csv holds the figures this run recorded.

.. list-table:: Worst slack per mode and corner (ns)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup, func
     - -2.954 (1,229 endpoints, -675.5 ns in all)
     - +1.218
     - +2.212
   * - recovery, func
     - -0.950 (73 endpoints)
     - +2.628
     - +4.624
   * - hold, func
     - -0.140 (8 endpoints)
     - -0.091 (15)
     - -0.072 (14)
   * - setup, shift
     - +7.308
     - +7.732
     - +7.942
   * - hold, shift
     - -0.139
     - -0.091
     - -0.072
   * - output hold, both modes
     - +0.130
     - +0.059
     - +0.035

- electrical: slew on 45 pins at the slow corner (worst 3.78 ns against 2.51), capacitance on 26 pins at slow, 8 at typical, 1 at fast (worst 382 fF against 300), in both modes.
- clocks: port registers of ``clk`` 0.624 ns apart at the slow corner (``tout_data[114]`` at 6.067 ns against a mean of 5.443 ns; 0.415 typical, 0.303 fast); clock slew up to 317 ps at typical on 39 pins, against 150 ps. The worst are ring registers behind a buffer that repair left on the ring clock net, and leaves whose sinks spread over a long net.
- power: 121.7 mW on the ``workload`` run at the typical corner (internal 79.2 mW, switching 42.4 mW, leakage 0.03 mW; clock network 36.9 mW, SRAMs 9.9 mW).
- ir: 0.15% on VDD and 0.17% on VSS (2.1 mV), static, fed over all 105 TopMetal1 pin shapes of the block; the drop to the chip's real feed points is not in this figure.

Own checks
----------

On run 013's final netlist and layout (``make scan-shift test-scan-shift xcheck test-xcheck FLOW_BUILD=build/c18``, then ``scripts/clock_report.tcl``): scan shift through all eight chains passes (12,670 flops) and fails on the netlist with chain 3 cut; the four-state reset simulation passes and fails on the netlist with an unknown control output. The clock report fails in every mode and corner: the ``clk`` port registers' clocks spread 1.226 ns at the slow corner, 0.778 ns typical and 0.526 ns fast, against 0.5 ns. Insertion delay of ``clk`` (min, mean, max over 12,418 registers, ns): slow 5.145, 5.715, 6.371; typical 3.250, 3.592, 4.027; fast 2.204, 2.411, 2.730. ``ring_clk``: slow 2.448, 2.543, 3.028, port spread 0.093 ns. Sign-off's port skew, measured from the mean, is 0.624 ns at slow.

Why routed timing is worse than global route
--------------------------------------------

The worst path, the Gram unit's taken products into its pair sums, reads -1.01 ns at global route and -2.95 ns extracted. Stage by stage, its data path is 1.86 ns longer extracted, and most of it is in a few long nets on weak drivers: ``_074486_`` (``xor2_1``, 237 um routed, 216 um half perimeter) drives 35 fF by the global-route estimate and 72 fF extracted; the path stays within the lower channel, so this is not a detour.

The platform's per-layer values for estimates (its ``setRC.tcl``) were fitted on small designs. A least-squares fit of each net's extracted capacitance and resistor sum against its routed length per layer and its vias (8,645 nets of 20 um or more, every fifth signal net; ``scripts/fit_wire_rc.py``) gives:

.. list-table:: Per micron, unscaled extraction
   :header-rows: 1

   * - Layer
     - Fitted capacitance (fF)
     - Platform (fF)
     - Fitted resistance (ohm)
     - Platform (ohm)
     - Share of routed length
   * - Metal2
     - 0.131
     - 0.169
     - 0.433
     - 2.535
     - 19%
   * - Metal3
     - 0.192
     - 0.183
     - 0.440
     - 1.543
     - 37%
   * - Metal4
     - 0.191
     - 0.166
     - 0.435
     - 0.631
     - 13%
   * - Metal5
     - 0.193
     - 0.086
     - 0.440
     - 0.684
     - 31%

A via fits at 20 ohm, as the technology LEF gives (the platform uses 2). The extraction of each corner scales the capacitance by 1.12 (slow) and 0.88 (fast). With these values (flow/wire_rc.tcl, flow/wire_rc_fit.tcl) the same global routes read -2.174 ns, TNS -723 ns, against -2.954 ns and TNS -711 ns extracted, where the platform's values read -1.334 ns and TNS -199 ns. The flow uses the fitted values from commit 8f324d1 at every stage before extraction.

The ECO stage
-------------

Run on ``build/c18``'s routed database and SPEF (``build/e18``):

- With the nets that the repair changes estimated on global routes, ``repair_design`` stopped on RSZ-0074 ("Failed to build tree from global routes ... found route to 1 pins, expected 2"), net after net. Set dont_touch one at a time, it still stopped after 50 nets. A fresh global route in the session did not help. The routes kept in the routed database do not reach the diodes that antenna repair added after global routing, and every buffer move of ``repair_timing`` failed the same way (RSZ-0075), whatever the estimate.
- Without global routes in memory, repair on a routed database crashes in the incremental router's callback (``addDirtyNet``) on the first pin swap.
- Kept (commit 654f61e): SPEF for the unchanged nets, placement estimates for changed ones, ``repair_design``, setup repair by sizing and pin swaps only, hold repair with buffers, and a retry with the net set dont_touch whenever RSZ-0074 names one (none did)::

    Before the ECO: setup -2.954 ns, hold -0.143 ns, 71 slew and capacitance violations
    setup repair: 664 cells sized up, 169 pin swaps, -2.954 -> -1.697 ns by its estimate, 26 endpoints left
    eco: setup WNS -3.824 ns TNS -144.897 ns (slow), hold WNS -0.013 ns TNS -0.013 ns (fast)

  The last line is after detailed routing and extraction. The router routed every net again (track assignment of all 820,000 wires and ten passes, then a second routing after one antenna round of 7 diodes; about 55 minutes in all, the stage 64 minutes), so the result is a new route, not a patch. Total negative slack fell by four fifths and hold is nearly met, but the worst path got worse: the Gram unit's long nets keep their ``xor2_1`` and ``nand3_1`` drivers, which have no larger size, and the sizing judged on placement estimates did not see their routed load. The stage's final report line ran into an error in this trial because the script was edited while it ran; the database and SPEF had been written.

A trial let the ECO's ``repair_design`` buffer long wires as the placement stage does (``-max_wire_length 200``; ``build/e19``, ``build/e20``): it added 9,594 buffers on 8,885 nets (+3.0% area), and the setup repair after it estimated -1.895 ns with 243 endpoints left. With the unchanged cells locked, legalization failed on 10 cells (DPL-0036). With them free, legalization raised the half-perimeter wire length by 15%, and the incremental global route of the 61,869 nets left without wires had not finished after 50 minutes, so the trial was stopped. The stage keeps ``repair_design`` without a length limit.

Detours across the middle macro row
-----------------------------------

With the fitted values, global-route repair showed a second cause. A trial of the global-route stage with setup repair over all endpoints and buffers allowed, on run 014's tree (``build/g5``), reached -1.099 ns and -3.1 ns TNS by its own estimate, and -4.235 ns with TNS -531 ns once the repaired nets were routed again. The worst path then runs from lane 1's copy of the slot cycle into ``u_lane1.issue_last``: its net ``_063027_`` joins a cell in the lower channel (y 480 um) to one in the upper channel (y 748 um), 292 um apart in half perimeter, and its global route of 3,283 um goes 800 um west along the lower channel to the gap at x 1,490 um and wanders back through the upper channel. The placer, which sees half-perimeter lengths only, put lane 1's issue logic on both sides of the middle row.

A trial fenced the lanes in the upper channel (``build/f1``, from run 014's scan database): an exclusive region east of TB0 and TB1 between the north and middle rows (3,174 x 308 um), holding the registers of lanes 0 to 2 and of their sequencer port copies and the logic between registers of that set alone, 32,849 cells of 540,854 um2 (55% of the region). Global placement cannot place it: it computes the region's free area as negative (GPL-0302, "Target density 0.7000 is too low for the available free area. Automatically adjusting to uniform density -0.6000"), the region's overflow stays at 2.01 for all 5,000 iterations (GPL-1010), and the trial was stopped in the repair after it. The fence was taken out of the flow again.

A second trial sorted the cells between the channels after global placement instead (``build/f3``, from the same scan database; a first version, ``build/f2``, that moved only the logic between registers of one side, 369 and 1,749 cells, was stopped at the tree): each cell that feeds only registers of lanes 0 to 2 and their port copies moved from the lower channel to the same place in the upper one, each cell that feeds only other registers moved the other way (1,209 and 2,145 cells), and global placement ran again incrementally. No cell drifted back, but the worst slack after the placement stage's repair and legalization fell from -0.10 ns (TNS -1.8 ns, run 014) to -2.25 ns (TNS -369 ns), and -8.52 ns after the tree, so the trial was stopped there. The cells that join the two sides carry the crossing wherever they stand; the lanes' placement across the middle row stays open.

Sign-off report, check lines (build/c18_full, folder path shortened)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  placement    3 of 3 items passed, 29 s
  PASS  bench        15 of 15 items passed, 30 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  antenna      1 of 1 items passed, 92 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  crossings    7 of 7 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  macros       11 of 11 items passed, 176 s
  PASS  parasitics   3 of 3 items passed, 202 s
  OPEN  electrical   11 of 19 items passed, 203 s
  PASS  corners      12 of 12 items passed, 210 s
  OPEN  slack        31 of 39 items passed, 228 s
  PASS  mutants      2 of 2 items passed, 354 s
  PASS  gatesim      22 of 22 items passed, 355 s
  OPEN  clocks       13 of 16 items passed, 412 s
  PASS  constrained  19 of 19 items passed, 412 s
  PASS  exceptions   3 of 3 items passed, 413 s
  PASS  sdc          23 of 23 items passed, 413 s
  FAIL  power        4 of 5 items passed, 528 s
  PASS  routing      6 of 6 items passed, 593 s
  FAIL  ir           2 of 3 items passed, 671 s
  PASS  lvs          11 of 11 items passed, 951 s
  FAIL  rtl          7 of 8 items passed, 975 s
  PASS  drc          3 of 3 items passed, 5434 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mdet (not signed off): 23 passed; failed: rtl, power, ir; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
