Run 011: first full pass to GDS and sign-off, run 010's database
===============================================================

The database that run 010's global route stopped on (commit 9cb262b, ``build/b10/global_route_failed.odb``, setup -1.40 ns at global route) was routed in detail with ``flow/route.tcl`` (``build/r1``), finished to GDS without the ECO stage (``build/r1n``), given its views by ``flow/views.tcl`` in one session per corner, and judged by ``signoff run signoff/mdet.toml -D build=build/r1n``. This is the first pass end to end. It was started below the flow's -0.3 ns gate on purpose, to find what the stages after global routing do to this design; ``ROUTE_START_WNS`` now lets ``make`` do the same.

Detailed routing
----------------

Eight threads, 64 iterations at most, seed 42. The router started from 39,843 violations, stalled on the second pass (25,343 then 24,587, most of them Metal2 shorts and spacing), fell to 1,738 on the third and to none after five stubborn-tile passes. Two rounds of antenna repair (41 diodes and 4 jumpers, then 1 diode) each reran it. About 100 minutes in all::

  [INFO DRT-0199]   Number of violations = 0.
  Router violations: 0
  route: setup WNS -3.526 ns TNS -1775.835 ns (slow), hold WNS -0.155 ns TNS -4.195 ns (fast)

Wire lengths: Metal2 1.72 m, Metal3 3.08 m, Metal4 0.87 m, Metal5 2.05 m. Global routing had put 48% of Metal2's capacity to use and 15% of Metal4's, so the vertical wires crowd Metal2. A global route trial with adjustments of 0.6 on Metal2 and 0.45 on Metal3 was still removing overflow after 10 minutes and was stopped.

Why routed timing is 2.1 ns worse than global routing
------------------------------------------------------

The worst path is inside the reciprocal: ``u_recip.digit_two[7]`` to ``u_recip.factor[14]``, 11.2 ns of data path, of which three cells take 5.4 ns::

     8    0.191    0.984    0.846    6.799 v place41214/X (sg13g2_buf_1)
     2    0.152    1.976    1.953    8.752 ^ _109123_/Y (sg13g2_a22oi_1)
     1    0.162    2.268    2.580   11.332 ^ _109126_/Y (sg13g2_xnor2_1)

Their nets are 620 to 680 um long though their pins are 245 um apart: the reciprocal's cells sit on both sides of the tone buffer's SRAM ``u_ram1`` (x 40 to 457 um, y 518 to 709 um), and a vertical wire can cross a row of SRAMs only in the 200 um gaps between them, since the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally. Global routing took the same detour (its guides for ``_045039_`` run along Metal5 to x 468 um, down Metal4 in the gap and back), so the difference is the extraction: the slow corner's capacitance is 12% above nominal, as sign-off reads it, and coupling between the long parallel wires comes on top, while the platform's layer values that placement, the tree and global routing use are nominal. The routed picture shows the gaps between SRAMs filled with vertical wiring.

ECO
---

``flow/eco.tcl`` ran on ``build/r1``. Its repairs on the routed parasitics took setup from -3.53 ns to -2.44 ns and TNS from -1,777 ns to -57 ns (91 endpoints left), by 1,657 upsized cells and 396 pin swaps, and mended hold with 335 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.526 |     -364.9 |    -1777.0 |   2346 | ...
    final |       0 |    1657 |        0 |      0 |   396 |    +0.3% |   -2.435 |      -59.5 |      -56.5 |     91 | u_filter.recip\[11\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 335 hold buffers.
  Cells added or resized: 1778
  Nets to route again: 3245

It was stopped during its detailed routing to give the cores to the routing of the new RTL (run 012), so these are the repair's own estimates, not sign-off figures. The GDS below has no ECO.

Sign-off
--------

``signoff run signoff/mdet.toml -D build=build/r1n`` ran at commit 3d16501 and ended ``SIGNOFF FAIL`` (24 passed; failed: equiv, rtl, slack, clocks, electrical, record). Its RTL is not the RTL of run 010's netlist (the lanes, the sequencer and the reciprocal changed in run 012), so the ``rtl`` check compares the layout with a different design and fails for that reason (2,289 of 12,456 registers' next states differ); ``gatesim`` passes, since both RTLs compute the same outputs. The other results hold for the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - fails: setup -3.526 ns (2,345 of 24,766 endpoints); hold -0.253 ns at the slow corner (40 endpoints), -0.155 ns fast (136), -0.180 ns typical (49), in both modes
     - long detoured nets with weak drivers (above); hold: no ECO
   * - electrical
     - fails: slew on 104 pins at the slow corner, worst 4.08 ns on the test enables (SCE) of clock gate copies; capacitance on 30 pins, worst 397 fF; SRAM data pins' slew 0.52 ns against 0.476 at typical
     - the copies of clock gates made after the tree were never buffered; no ECO
   * - clocks
     - fails at typical in both modes: clock slew 371 ps against 150 ps, 51 of 11,965 pins
     - leaves behind the gates that synthesis adds carry their registers unbuffered
   * - equiv
     - fails on 3 of 2,896 macro inputs: the clock pins of lane 3's W and H memories and lane 1's W memory
     - their early taps were hung above the lane's clock gate, or below a gate that synthesis added, so they see another clock than in the netlist; flow/cts.tcl now keeps each tap in its SRAM's own clock domain
   * - rtl
     - fails (see above)
     - RTL of a later commit
   * - record
     - error: no row in runs/signoff.csv
     - run without ``--record``
   * - lock, design, size, placement, bench, structure, grid, antenna, crossings, coverage, macros, parasitics, corners, gatesim, constrained, exceptions, sdc, mutants, power, routing, ir, lvs, drc, goals
     - pass
     - drc took 77 minutes, lvs 19; sign-off's power figure is 116 mW

Own checks on the final netlist of ``build/r1n``: ``scripts/scan_shift.sh`` passes (8 chains, 11,965 flops); ``scripts/xcheck.sh`` passes (``tin_ready``, ``tout_valid``, ``ring_out`` and ``scan_out`` known after reset). ``scripts/clock_report.tcl`` fails twice, at the slow corner in both modes, on the skew between the port registers::

  mode   corner   clock     registers   min_ns  mean_ns   max_ns ports port_skew  limit_ns   slew_ns  limit_ns
  func   slow     clk       11713    5.080    5.649    6.309   288     0.572     0.500     0.829      none
  func   slow     ring_clk    252    1.752    1.866    1.920    35     0.107     0.500     0.384      none
  func   fast     clk       11713    2.092    2.393    2.793   288     0.316     0.500     0.408      none
  func   fast     ring_clk    252    0.741    0.783    0.807    35     0.032     0.500     0.182      none
  func   typical  clk       11713    3.182    3.564    4.064   288     0.412     0.500     0.504      none
  func   typical  ring_clk    252    1.106    1.174    1.211    35     0.059     0.500     0.255      none

(the ``shift`` rows are the same). The SRAM clocks arrive 0.47 to 0.93 ns ahead of the mean register at typical, wider than the planned 0.7 to 0.8 ns, since the tree was balanced on estimated wires.
