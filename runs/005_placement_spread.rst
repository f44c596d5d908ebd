Run 005: where placed timing is lost
====================================

Commit 0a84732, the CI placement (global placement and legalization, no repair) in ``build/ci/flow``, read again in OpenROAD at the slow corner. Nothing in the flow changed in this run. It decides where the next placement work goes.

Synthesis alone
---------------

The synthesized netlist was timed without wires: slow Liberty, the core clock with 0.25 ns of setup uncertainty and 5% late derate on cells, ``repair_design -pre_placement`` for fanout. Every register-to-register path meets the period::

  u_filter.u_factor.u_mac.product_xc[37]$_DFF_P_/D (sg13g2_dfrbpq_1)    7.89    7.50    0.40 (MET)

Of 2,128 endpoints under 1.78 ns of slack, 1,139 have less than 1 ns: 1,023 in the lanes (the first product stage, the W column terms and the ``column_im`` outputs), 58 in the filter unit's multiply-accumulate engine and its reciprocal, and 83 at the top (the lanes' output registers, which take the top-level net names).

The sign-off command's ``size`` and ``gatesim`` checks on the same netlist (``--only size,gatesim``): 91,750 cells, buffers and ties aside, against the ceiling of 93,000, and all eleven bench runs pass on the synthesized netlist from three random starts and from all ones. The final-netlist half of ``gatesim`` could not run, since no routed database exists (listed as an error by the command, as it must be).

Placed
------

The same netlist after timing-driven global placement and ``repair_design`` (19,111 buffers on 9,822 nets, on top of the 37,763 that timing-driven placement had left)::

  worst slack max -6.38
  tns max -5692.16

The worst paths are the same logic as in synthesis, now 12 to 14 ns long. About half of the added delay is in chains of ``wire`` and ``place`` buffers and the rest in size-1 gates driving 30 to 75 fF of wire. The registers of each lane are spread over most of the die:

.. list-table:: Register x positions after global placement (um, 10th / 50th / 90th percentile)
   :header-rows: 1

   * - Unit
     - Registers
     - p10
     - p50
     - p90
     - Its memories (x)
   * - lane 0
     - 1,172
     - 366
     - 774
     - 2,695
     - 657 to 1,441
   * - lane 1
     - 1,166
     - 1,355
     - 2,428
     - 3,023
     - 1,641 to 2,426
   * - lane 2
     - 1,166
     - 2,244
     - 3,276
     - 3,593
     - 2,626 to 3,410
   * - lane 3
     - 1,166
     - 405
     - 1,420
     - 3,106
     - 954 to 2,563
   * - filter unit
     - 2,273
     - 399
     - 894
     - 2,095
     - none

Lane 0's accumulator (``acc_re``, ``acc_im``, bits 21 to 34) and its prediction error sit 1.5 to 2 mm east of its memories, pulled toward the output stage at the east edge. The placer lets the logic between a lane's accumulator and the output stage stretch over the whole distance, so the wire lands inside multi-level logic paths instead of on the register-to-register hop into the output stage.

Diagnosis: the lost time is placement, not logic depth. Each lane has to be held between its own H and W memories, and the filter unit near the lanes' centre, so that only register-to-register hops cross the die.

Trials
------

Three ways of holding the lanes were tried on this database, each in its own session. The cells of each lane were found by tracing the logic from the lane's named registers and memories, forward and backward, and keeping every cell that reaches one lane only (53,447 logic cells). The boxes were 985 to 1,100 um by 300 um, between each lane's H and W memories, at 58 to 66% of their area.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - placer regions (``odb::dbRegion`` with groups) in global placement
     - failed: the placer charged every region with the macros' area (``Target density 0.6200 is too low ... adjusting to uniform density -0.1400``), the groups' overflow stayed at 1.17 to 1.20, and the session stopped without a message after 2,550 iterations
   * - lanes started at random places in their boxes, then global placement
     - no gain: the placer spread the lanes again (lane 0 from x 232 to 2,679), worst slack -6.39 ns after ``repair_design``
   * - lanes drawn into their boxes in their placed order, then legalization
     - the lanes are compact (lane 0's registers from x 535 to 1,481, lane 3's from 1,234 to 1,996); legalization took 411 s with an average displacement of 32 um. ``repair_design`` on this placement ran for over 20 minutes without finishing its first pass and the session then stopped without a message, so there is no slack figure. A second session on the legalized result, with gain-based buffering (``repair_design -buffer_gain 4.0``), stopped after 25 minutes with ``[ERROR EST-0104] inconsistent parasitics state``. The nets that the placer's buffers had split are whole again there: ``scan_en`` drives 10,198 pins and the core reset 10,146.

Not run: repair on the drawn placement, a box for the filter unit, the clock tree and routing.

Next
----

Keep the drawn lanes, give the filter unit its own box in the lower channel east of lane 3, keep the timing-driven placer's buffers out of the boxes' budget, and repair with the lanes held. The repair of an unbuffered netlist stalled, so the next trial should draw the lanes before timing-driven placement buffers the nets, or repair in a session that keeps those buffers.
