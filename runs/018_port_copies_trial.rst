Run 018: sequencer port copies held at their lanes, judged at global route
=========================================================================

At run 016's global route the worst paths ran from the sequencer's port copies to the lanes of the upper channel, and a reload of that database with a summary of every failing endpoint grouped them so (slow corner):

.. list-table:: Failing endpoints at run 016's global route, by start and end
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
     - TNS (ns)
   * - factorization
     - factorization
     - 352
     - -0.97
     - -186.7
   * - port copy of lane 2
     - lane 2 registers
     - 55
     - -2.46
     - -98.7
   * - port copy of lane 2
     - lane 2 H memory
     - 57
     - -1.96
     - -52.1
   * - port copy of lane 1
     - lane 1 H memory
     - 50
     - -1.66
     - -45.3
   * - port copy of lane 0
     - lane 0 registers
     - 46
     - -1.36
     - -43.9

The placer had put each port copy near the sequencer rather than its lane. The copy of lane 0 (156 registers) had its mean at x = 2,378 um, with lane 0's registers at x = 939 um, and the copies of lanes 0 to 2 were split between the two channels. Their decoded outputs crossed the middle macro row, and on one of them a ``nand2_1`` behind lane 2's ``slot_busy`` drove 0.28 pF with 2.6 ns of slew.

The trial held each port copy's registers on a grid (10 columns, 30 um by 11.34 um) around the centre of its lane's registers after the first global placement, placed globally a second time around them, and released them for legalization. The step was a scratch change to flow/place.tcl and is not kept. It ran on run 017's scan database (``build/p1``), so run 017 is the reference, placement at 4 threads, tree and global route at 3 threads against run 017's 12::

  Port copy of lane 0: 156 registers held around (991, 874) um
  Port copy of lane 1: 155 registers held around (2205, 868) um
  Port copy of lane 2: 155 registers held around (3249, 833) um
  Port copy of lane 3: 155 registers held around (2576, 248) um
  global_route: setup WNS -1.081 ns TNS -162.128 ns (slow), hold WNS -0.010 ns TNS -0.012 ns (fast)

.. list-table:: Run 017 against the held port copies, same scan database
   :header-rows: 1

   * - Figure
     - Run 017
     - Held copies
   * - placement WNS, TNS (ns)
     - -0.07, -0.62
     - -0.15, -0.65
   * - tree WNS, TNS (ns)
     - -0.275, -11.3
     - -0.663, -13.8
   * - global route, first: WNS, TNS (ns)
     - -2.168, -489.5
     - -2.272, -616.1
   * - global route, last: WNS, TNS (ns)
     - -0.683, -92.0
     - -1.081, -162.1
   * - hold at global route (ns)
     - -0.078
     - -0.010
   * - nets detouring over 0.5 mm
     - 54
     - 90
   * - global-route wire length (m)
     - 9.52
     - 9.93

The crossing moved to the copies' inputs, as intended, but those paths are longer than the outputs were. At the first global route the worst path ran from the input stage's tone record at the west end through the sequencer's next-state logic in the lower channel into the port copy of lane 3, and the copies of lanes 0 to 2 followed it. The wire length rose by 4%, and the last global route ended 0.40 ns and 70 ns worse, with the Gram pair sums as its worst paths. The step was not kept.

What was not tried: holding only the registers that feed the lanes' issue logic (``slot_busy``, ``load_phase``), or a copy of those registers alone at each lane, which would need an RTL change.
