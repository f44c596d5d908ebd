Run 025: the RTL of the preemptive slot schedule, through placement in the frozen outline
=========================================================================================

Commit 72d35ac changes the lanes, the sequencer and the output stage for design review case R5: a tone that comes in to an empty buffer during a slot is equalized at once, and the output stage scales the streams straight from the lanes, one register fewer on the latency path. The specification budgets that lane-to-output path at 7.82 of 8.333 ns at the slow corner from synthesis alone. Synthesis, floorplan, grid, scan and placement ran at seven threads in ``build/p2``::

  Logic cells without buffers and ties: 87562, standard-cell area: 1345224 um2
  Die 3739.68 x 1247.40 um, core 3720.48 x 1232.28 um, utilization 50.3%
  worst slack max -0.10
  tns max -0.83

.. list-table:: Frozen RTL against the preemptive schedule, slow corner after placement
   :header-rows: 1

   * - Figure
     - Run 017 (RTL of fff1d59)
     - Run 025 (RTL of 72d35ac)
   * - logic cells, cell area at synthesis (um2)
     - 84,596, 1,285,314
     - 87,562, 1,345,224
   * - utilization at scan insertion, frozen outline
     - 47.9%
     - 50.3%
   * - placement: WNS, TNS (ns)
     - -0.07, -0.62
     - -0.10, -0.83

The floorplan and scan targets pass (``make check-floorplan``). The worst paths are the factorization's accumulator and the Gram unit's pair sums, as before, and the new lane-to-output path appears third, from ``nsts`` to the output stage's ``scaled_value`` at -0.063 ns. The tree and global route then ran on this placement with the flow of commit e8f196a (clock gates at their loads, 800 um branches), at seven threads::

  clk insertion at the registers: 3.212 to 3.976 ns, mean 3.428 ns
  cts: setup WNS -0.280 ns TNS -20.604 ns (slow), hold WNS 0.050 ns TNS 0.000 ns (fast)
  global_route_initial: setup WNS -1.907 ns TNS -621.396 ns (slow), hold WNS -0.441 ns TNS -35.461 ns (fast)
  global_route: setup WNS -0.764 ns TNS -208.129 ns (slow), hold WNS 0.010 ns TNS 0.000 ns (fast)

The port register groups came within 0.10 ns of the mean ``clk`` arrival at the tree. The worst paths at the tree are the tone buffer's ``head_valid`` into the W memories' inputs, the sequencer's ``queue_done`` into the broadcast operand, and the factorization's normalization. Global route ends at -0.764 ns, TNS -208 ns, against -0.681 ns and -164 ns for the frozen RTL on run 017's placement at three threads (run 021), so the R5 netlist starts about 0.1 ns and 44 ns of TNS further from closure. Its worst paths run from lane 3's sequencer port copy (``slot_cycle``) into lane 3's operand selects, the crossing family of run 017. Detailed routing has not run on this netlist.
