Run 016: shared tie cells, judged at global route
=================================================

Run 015 found the channels 71% and 74% full at global route, with 14,091 tie cells among their cells. Placement gave every tied pin a tie cell of its own, and 11,832 of the 12,488 tie-high cells held the reset pin of a register that has no reset. Commit 057fb18 lets neighbouring tied pins share a tie cell after global placement: the ties are grouped in squares of 25 um, and each kept tie takes up to eight pins, the kit's fanout limit.

The trial ran flow/place.tcl, flow/cts.tcl and flow/global_route.tcl of that commit on run 015's scan database (``build/t1``), the tree and global route at 10 threads. Placement reported::

  Tie cells sg13g2_tiehi: 8952 removed, pins share ties within 25 um, at most 8 a tie
  Tie cells sg13g2_tielo: 1244 removed, pins share ties within 25 um, at most 8 a tie
  worst slack max -0.06
  tns max -0.33

Tree and global route::

  cts: setup WNS -1.849 ns TNS -89.503 ns (slow), hold WNS 0.046 ns TNS 0.000 ns (fast)
  global_route_initial: setup WNS -3.569 ns TNS -931.838 ns (slow), hold WNS -0.252 ns TNS -12.183 ns (fast)
  global_route: setup WNS -2.460 ns TNS -784.527 ns (slow), hold WNS -0.079 ns TNS -0.202 ns (fast)

.. list-table:: Run 015 against the trial, same scan database
   :header-rows: 1

   * - Figure
     - Run 015
     - Shared ties
   * - tie cells
     - 14,091
     - 3,900
   * - standard-cell area after placement (um2)
     - 1,791,927
     - 1,717,981
   * - lower and upper channel fill after placement
     - 66%, 65%
     - 63%, 62%
   * - placement WNS, TNS (ns)
     - -0.11, -0.80
     - -0.06, -0.33
   * - tree WNS, TNS (ns)
     - -1.432, -106.0
     - -1.849, -89.5
   * - global route, first: WNS, TNS (ns)
     - -4.648, -1,337.6
     - -3.569, -931.8
   * - global route, end: WNS, TNS (ns)
     - -6.188, -1,116.5
     - -2.460, -784.5
   * - global route, end: hold (ns)
     - -0.313
     - -0.079
   * - lower and upper channel fill at global route end
     - 74%, 71%
     - 71%, 68%
   * - nets detouring over 500 um, over 1,000 um
     - 158, 21
     - 73, 0
   * - of those over 500 um, within the lower channel
     - 27
     - 0
   * - global routing time of the first route
     - 6 min 13 s
     - 3 min 45 s

The usage at the end of global route is 46% on Metal2, 61% on Metal3, 12% on Metal4 and 31% on Metal5, with zero overflow. Every remaining detour over 500 um crosses the middle row. The worst path is now lane 2's issue logic, from the sequencer's lane 2 copy of ``slot_busy`` to ``u_lane2.b_from_term[3]``, which crosses the middle row as in run 013. Recovery from the core reset into the ``tout_data`` registers reads -0.26 ns.

Routing results move from route to route (run 015), so one trial does not fix the size of the gain. Every figure after placement improved, though, and the detours inside the lower channel, which gave run 015 its worst paths, are gone. The change is kept. Detailed routing was started on the trial's global route at 8 threads (flow/route.tcl) and stopped after two passes, so the trial has no routed timing. Its passes left fewer violations than run 015's, though each took longer at 8 threads than run 015's at 12::

  Number of violations = 53118.
  Number of violations = 25387.

against 63,062 and 31,904 in run 015, in 26 and 25 minutes against 19 and 17. Sign-off has not judged shared ties yet.
