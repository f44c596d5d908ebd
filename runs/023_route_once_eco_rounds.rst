Run 023: one detailed routing, and the ECO in rounds, on run 017's global routes
================================================================================

Run 017's route stage took 7,490 s at twelve threads, about an hour of it in three antenna rounds that each routed the whole design again, and its ECO estimated +0.002 ns on the routed parasitics but ended at -0.510 ns once the changed nets were routed. Commit 13b659e routes once and reports the antennas, leaves their repair to the ECO, whose router runs anyway, and makes the ECO repair in rounds until its estimate and the routed slack agree within 50 ps.

Both stages ran at seven threads on run 017's global-route database (``build/r1``), with the antenna repair of the global routes repeated at the new margin first (it found no violation on the stored routes, so that margin was not exercised)::

  Antenna violations left to the ECO: 22
  Router violations: 0
  route: setup WNS -1.132 ns TNS -136.723 ns (slow), hold WNS -0.068 ns TNS -2.368 ns (fast)
  ECO round 1 estimate: setup 0.001 ns with 0.000 ns of margin, hold 0.050 ns
  ECO round 1: cells added or resized: 408
  eco_round_1: setup WNS -0.648 ns TNS -32.422 ns (slow), hold WNS 0.028 ns TNS 0.000 ns (fast)
  ECO round 1: estimate 0.001 ns, routed -0.648 ns, give-back 0.649 ns

Detailed routing took 94 minutes at seven threads and gave the same 7,507,594 um of wire as run 017's first routing at twelve. The first two ECO attempts placed the antenna diodes before routing, and the router stopped on ``[ERROR DRT-1231] Pin _065046_/A2 does not have access point``, a cell that the ECO had not touched, also after its nets' wires were dropped. The diodes now go in after each routing, as in run 017, and the router is run again with a cell's nets dropped if DRT-1231 comes back.

.. list-table:: Route and ECO on run 017's global routes
   :header-rows: 1

   * - Figure
     - Run 017 (twelve threads)
     - Run 023 (seven threads)
   * - route stage (s)
     - 7,490, four routings
     - 6,600, one routing
   * - route: WNS, TNS (ns)
     - -1.140, -134.0
     - -1.132, -136.7
   * - antenna violations after the route stage
     - 0
     - 22, left to the ECO
   * - ECO round 1: estimate, routed WNS (ns)
     - +0.002, -0.510
     - +0.001, -0.648
   * - ECO round 1: routed TNS (ns), hold WNS (ns)
     - -21.6, +0.033
     - -32.4, +0.028
   * - ECO round 1: routings, time
     - three, 3,368 s
     - three, about 90 minutes with the repair
   * - antenna violations after ECO round 1
     - 0
     - 3

The second round started from -0.648 ns with 0.3 ns of setup margin and was still running when the trial had to end, so the rounds have not been seen to converge. One round costs about 90 minutes at seven threads, most of it in three routings, because every antenna repair on detailed routes means another routing of the whole design's first passes. The give-back is the estimate of the re-routed nets: resizing a cell drops the wires of its nets, and those nets are then estimated on their placement, without the detours that the middle macro row forces. Estimating them on their global routes needs RSZ-0074 solved first. The route stage's hour is saved, but the ECO now carries the antenna rounds that the route stage had.
