Run 015: ``make signoff`` with the port-register clock taps, stopped in detailed routing
========================================================================================

``make signoff ROUTE_START_WNS=-10`` in a fresh clone of commit 4a552c1, with an empty build folder, at the pinned 12 threads. It is the first pass with the tree stage's leaf clusters and port-register taps (commit 4a552c1) and with the first detailed routing limited to 24 passes (commit f6f306a). The global-route gate was lowered to -10 ns so that the pass would reach sign-off however far timing was missed. It was stopped in detailed routing, so it has no routed, extracted or sign-off figures.

Stages
------

Synthesis took 261 s (84,596 logic cells without buffers and ties, 1,285,314 um2). Two further synthesis runs and a CI run shared the machine with it. The floorplan and grid are those of run 012 (die 3,739.68 x 1,247.40 um, core 3,720.48 x 1,232.28 um, 47.9%).

Placement, 482 s::

  worst slack max -0.11
  tns max -0.80

Clock tree, 497 s::

  cts: setup WNS -1.432 ns TNS -106.004 ns (slow), hold WNS 0.046 ns TNS 0.000 ns (fast)

The port-register step found the groups behind the ``tin_`` and ``tout_`` ports between 0.189 ns early and 0.626 ns late against the mean ``clk`` arrival. After its second round every group was within 0.040 ns of the mean. These figures are the flow's estimate on placed wires::

  Round 0: 126 port registers on 1 pins at -0.189 ns from the clk mean 5.623 ns
  Round 0: 140 port registers on 4 pins at +0.626 ns from the clk mean 5.623 ns
  Round 1: 126 port registers on 1 pins at +0.034 ns from the clk mean 5.606 ns
  Round 1: 140 port registers on 4 pins at -0.028 ns from the clk mean 5.606 ns

Global route, 1,720 s, zero overflow::

  global_route_initial: setup WNS -4.648 ns TNS -1337.571 ns (slow), hold WNS -0.425 ns TNS -43.171 ns (fast)
  global_route: setup WNS -6.188 ns TNS -1116.485 ns (slow), hold WNS -0.313 ns TNS -2.296 ns (fast)

The worst path at the end of the stage runs from ``u_tone_buffer.head_valid`` to ``tone_count[8]``. One ``nand2_1`` on it (``_114059_``) drives 0.648 pF with a 6.0 ns slew. Its net joins four pins within 203 um of half perimeter in the lower channel, yet its global route runs over 1 mm east and up to y 871 um.

Why global route ends worse than it starts
-------------------------------------------

The stage was run again on the same tree database at 3 and 7 threads, with a timing and electrical report after each step, from scratch copies of flow/global_route.tcl that are not kept. The copy of the flow reproduced the stage's first and last figures exactly. Two variants replaced an incremental route with a complete one:

- A: the flow as it stands.
- B: a complete global route in place of the incremental route after the setup and hold repairs.
- C: as B, and a complete route in place of the incremental route after ``repair_design`` as well.

.. list-table:: Setup WNS at the slow corner (ns), and slew and capacitance violations, after each step
   :header-rows: 1

   * - After
     - A
     - B
     - C
   * - first global route
     - -4.648 (104)
     - -4.648 (104)
     - -4.648 (104)
   * - ``repair_design``
     - -2.395 (29)
     - -2.395 (29)
     - -2.395 (29)
   * - legalization and route
     - -2.423 (33)
     - -2.423 (33)
     - -3.799 (49)
   * - setup repair, sizing only
     - -1.241 (33)
     - -1.241 (33)
     - -1.369 (44)
   * - hold repair (4, 4 and 2 buffers)
     - -1.241 (33)
     - -1.241 (33)
     - -1.369 (44)
   * - legalization and route
     - -5.946 (90)
     - -6.071 (76)
     - -2.572 (53)
   * - antenna repair
     - -6.188 (108)
     - -6.491 (75)
     - -2.727 (56)

The repairs reach -1.24 ns, and each new route, incremental or complete, takes from 0.03 to 4.8 ns of it again. The legalization after the sizing moves cells 88,639 um in all (0.7 um on average, 62.5 um at most), which leaves many nets to route again, and some of those detour. Which nets detour changes from route to route, so the complete route helped in C and did not in B. Neither variant is taken into the flow.

``scripts/route_detours.py`` compares each net's global-route guides with its pins. On the stage's final database:

.. list-table:: Nets whose guides span more than their pins (of 121,977 signal nets)
   :header-rows: 1

   * - Database
     - Over 500 um
     - Over 1,000 um
     - Setup WNS (ns)
   * - run 015 (A)
     - 158
     - 21
     - -6.188
   * - B
     - 125
     - 8
     - -6.491
   * - C
     - 127
     - 5
     - -2.727

Of run 015's 158 nets, 131 have pins on both sides of the middle row (y 529 to 721 um) and detour to one of its gaps, the cause found in run 013. The other 27 lie within the lower channel, and they include the worst: ``_046648_`` and nets such as ``net51879``, whose pins lie within 5 um of height (y 463 to 467 um) and whose guides span 1.4 mm more than they. The global route's final usage is 47% on Metal2, 61% on Metal3, 15% on Metal4 and 32% on Metal5, so the horizontal layers carry most of the demand, and a net in the lower channel that the router takes up again can find the short path taken. The repair at global route cannot hold its gains while the lower channel stays this full. Fewer nets across the middle row and room in the lower channel are the next work, judged at global route by the slack and by these detour counts.

How full the channels are
-------------------------

The cell area grows from 1,285,461 um2 in the floorplan's netlist to 1,971,157 um2 at the end of global route, by 53%. Counted by the cells' kinds and names in the two databases:

.. list-table:: Standard-cell area (um2)
   :header-rows: 1

   * - Cells
     - Floorplan
     - Global route
   * - flip-flops (12,670), scan flip-flops after the scan stage
     - 620,688
     - 804,830
   * - logic
     - 608,998
     - 609,880
   * - buffers and inverters from synthesis
     - 55,760
     - 60,164
   * - tie cells (2, then 14,091)
     - 15
     - 102,267
   * - repair buffers (20,059)
     - -
     - 217,171
   * - clock tree buffers (3,971)
     - -
     - 127,601
   * - hold delay cells (2,977)
     - -
     - 48,613

Placement gives every tied pin a tie cell of its own: 11,832 of the 12,488 tie-high cells hold the reset pin of a register that has no reset. At global route the standard cells fill 74% of the free area in the lower channel (y 199 to 529 um) and 71% in the upper channel (y 721 to 1,048 um), against 23% in the band of the middle row and 10% in that of the north row, where blockages keep cells out of the gaps between the SRAMs and only the east ends take cells.

Detailed routing, stopped
-------------------------

Detailed routing followed the guides of A. Its first three passes took 19, 17 and 18 minutes, against about 10 in earlier runs, with the diagnosis trial on 3 threads beside it, and left::

  Number of violations = 63062.
  Number of violations = 31904.
  Number of violations = 30707.

The pass was stopped 1 hour 24 minutes into detailed routing, in its fourth pass. Its routes would have followed guides that detour by up to 1.4 mm, and at that pace the route, ECO, GDS and sign-off stages needed about seven more hours. ``make signoff`` therefore reached neither the ECO, the GDS nor sign-off, and the own checks were not run on this pass.

What was not run
----------------

- ``signoff run signoff/mdet.toml`` and the own layout checks: not reached. The latest full sign-off stays run 013's.
- Whether the port taps and leaf clusters meet sign-off's port skew and clock slew limits on a routed layout: not measured, since no layout was routed.
