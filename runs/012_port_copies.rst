Run 012: per-lane port decode, shorter lane and reciprocal paths, and a second full pass
======================================================================================

The RTL of commit fff1d59 changes three units, each against failing classes of run 010's global route (slow corner, after the tree and the repair there):

.. list-table::
   :header-rows: 1

   * - Class at run 010's global route
     - Endpoints, worst (ns)
     - Change
   * - sequencer state into the lanes' memory ports and operand selects
     - about 280, -1.35
     - each lane decodes its H port, W port and early issue from its own copy of the sequencer state (``mdet_sequencer_port``, one per lane, loaded with the master's next state); ``inverse_select`` is registered
   * - tone buffer head into the W memories' data pins
     - about 230, -1.34
     - the W write half is chosen by a row-state bit (``w_row_half``) in place of the address bit, which came through ``take_data``
   * - the channel estimator's ``ltf_shift`` and ``ltf_negate`` into the lanes
     - about 140, -1.04
     - one copy per lane
   * - accumulator into the stream and error registers
     - about 140, -1.40
     - saturation tested on the bits above the kept width, a 12-bit increment for the stream's rounding, kept Kogge-Stone adders for the error, the resumed sum and the rounding stage
   * - lane operand and product stages
     - about 400, -1.22
     - products held as three vectors with the last 3:2 step in the second stage
   * - reciprocal's Horner step
     - 341, -1.34
     - kept Kogge-Stone carry network, the sign constant folded into the addend, the factor and the Booth digits copied for each half of a row

Synthesis keeps the sequencer's and the channel estimator's registers apart (``flow/synth.tcl``), since it merged lane 3's copy with the master. The bench passes bit for bit (16 cycles a tone, latency 11, filters ready after 8,804 cycles), coverage is 99.9% of lines and 98.9% of branches, and 96.7% of mutants are killed (sign-off ``lock, design, bench, coverage, mutants`` on commit fff1d59, ``build/fn16``).

Placement and tree
------------------

``make place`` on commit fff1d59 (``build/s18``): 84,596 logic cells (run 010's netlist had 78,771), die 3,739.68 x 1,247.40 um, core 3,720.48 x 1,232.28 um at 47.9%::

  worst slack max -0.10
  tns max -2.86

The clock tree stage first read -4.85 ns: synthesis had merged the lane and filter clock gates' enables into one net, and once the tree builder moved each gate to the middle of its registers, a ``nand3_1`` drove it across the die (0.48 pF, 6.5 ns slew). With ``repair_design`` ahead of the tree's timing repair (commit 3d16501)::

  cts: setup WNS -1.032 ns TNS -163.908 ns (slow), hold WNS 0.046 ns TNS 0.000 ns (fast)

The worst paths after the tree run from the tone buffer's head into the W memories and a clock gate of synthesis (-1.03 ns) and from lane 0's copy of the load phase into its operand selects (-0.98 ns).

Global route
------------

``make global_route``, zero overflow, 824 s::

  global_route_initial: setup WNS -2.034 ns TNS -542.587 ns (slow), hold WNS -0.309 ns TNS -19.467 ns (fast)
  global_route: setup WNS -1.491 ns TNS -184.769 ns (slow), hold WNS -0.007 ns TNS -0.012 ns (fast)

Against run 010's second pass the worst slack is 0.09 ns lower and the TNS a quarter (-185 ns against -806 ns). The worst path is lane 2's copy of the load phase to ``u_lane2.issue_last`` (-1.49 ns), then the Gram unit's taken products into its pair sums (-1.02 ns) and lane 1's copy of the slot cycle into its W operand select (-0.95 ns). The flow stopped at its -0.3 ns gate.

Detailed route and sign-off
---------------------------

The database the gate stopped on was routed in detail with ``flow/route.tcl`` (``build/r2``), as in run 011: 54,161 violations on the first pass, 23,421 on the third, 1,889 on the fourth, none after the stubborn-tile passes, and one round of antenna repair (14 diodes), 71 minutes in all::

  Router violations: 0
  route: setup WNS -2.771 ns TNS -722.278 ns (slow), hold WNS -0.278 ns TNS -1.783 ns (fast)

The routed timing is 1.3 ns worse than at global route, as in run 011, and for the same reason: nets that cross a row of SRAMs detour through the gaps between the SRAMs. On lane 1's worst path, from its copy of the slot cycle to its W operand select (-2.77 ns routed, -0.95 ns at global route), an ``a21oi_1`` drives a net whose pins span 302 um (half perimeter) with 1,018 um of wire; its load grew from 0.148 pF on the global routes to 0.245 pF routed, and its delay from 1.51 to 2.40 ns. Over a sample of 302 nets the routed wire capacitance is half the global routes' estimate, so the estimate is pessimistic for short nets and optimistic only for long detoured ones. The placer sees half-perimeter wire length and no blockage, so it puts connected cells on both sides of an SRAM row.

The ECO stage stopped in its first repair on a net whose global route it could not rebuild::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_106514_/Y' and net '_039839_' at grid (2833200, 766800): found route to 1 pins, expected 7

The net's eight pins lie within 20 um. Routing the design globally again ahead of the repair gave the same error, and that change was not kept. The GDS below has no ECO (``build/r2n``).

``signoff run signoff/mdet.toml -D build=build/r2n --record`` at commit 8dad99c ended ``SIGNOFF FAIL`` (21 passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks, electrical; ``record`` wrote its 15 figures to runs/signoff.csv). signoff/pending, which lists each of these failures, was written while the run was under way:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - fails: setup -2.771 ns at the slow corner (1,209 of 26,167 endpoints, TNS -707 ns), met at typical and fast; recovery -0.599 ns (38 endpoints, the core reset into ``result_out_gain``); hold -0.166 ns slow (28 endpoints), -0.131 ns typical (34), -0.114 ns fast (33), the same in ``shift``; output hold -0.0005 ns on ``scan_out[6]`` at the fast corner
     - detoured nets (above); no ECO
   * - electrical
     - fails: slew on 53 pins at the slow corner (worst 5.53 ns), capacitance on 24 (worst 412 fF); one SRAM clock pin's slew 0.385 ns against 0.38 at the fast corner
     - long detoured nets; no ECO
   * - clocks
     - fails: port registers 0.593 ns from their mean at the slow corner (203 of 286 over 0.5 ns); clock slew 314 ps against 150 ps at 39 pins at typical, in both modes
     - tree balanced on estimated wires; leaves behind the gates of synthesis
   * - gatesim
     - fails: the final netlist fails all seven runs from the first output word; the synthesized netlist passes
     - the tree stage hung lane 3's W memory clock below a clock gate that synthesis added (``_136762_``), so the memory misses clock edges; lane 2's W memory hangs below the filter unit's gate
   * - equiv, rtl
     - fail on the clock pins of lane 2's and lane 3's W memories (rtl also on 623 registers' next states)
     - the same
   * - power, ir
     - errors: the workload fails on the final netlist
     - the same
   * - drc
     - pass (86 minutes)
     -
   * - lock, design, size, bench, placement, structure, grid, antenna, crossings, macros, coverage, parasitics, corners, mutants, exceptions, constrained, sdc, routing, lvs
     - pass
     -

Worst register-to-register slack by mode and corner (ns), from sign-off's timing tables:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -2.771
     - +1.172
     - +2.176
     - -0.166
     - -0.131
     - -0.114
   * - shift
     - +7.356
     - +7.750
     - +7.952
     - -0.166
     - -0.131
     - -0.114

The tree-stage fault was found by these checks and is fixed in ``flow/cts.tcl`` (commit 8dad99c): an SRAM's early tap now comes only from the nets of its own clock domain, below its own gate and above any other. Run 011's layout had the same fault on three SRAMs, but there the wrong domains were the filter unit's gate and the ungated clock, which are open whenever the lane is, so its bench passed. A tree built with the fix on this placement (``build/c18``) has all twelve SRAM clocks in their own domains, reads -1.032 ns after its repair (hold +0.035 ns), and routes globally with zero overflow at -1.334 ns (TNS -199 ns, hold +0.031 ns). It was then routed in detail (no router violations, two rounds of antenna repair) and finished to GDS without the ECO stage, and ``signoff run signoff/mdet.toml --only gatesim,equiv,slack -D build=build/c18`` judged it: gatesim passes all 22 runs, the final netlist's seven included, and equiv passes every item but the one that asks to remove the now empty ``mdet:equiv`` and ``mdet:gatesim`` rows of signoff/pending, which were removed. Slack on that layout: setup -2.954 ns at the slow corner (1,229 endpoints, TNS -676 ns), recovery -0.950 ns, hold -0.140, -0.091 and -0.072 ns at the slow, typical and fast corners. The other checks have not been run on it.

Own checks on the final netlist: ``scripts/scan_shift.sh`` passes (8 chains, 12,670 flops) and fails on the netlist with chain 3 cut (``make test-scan-shift``; the fault injector had to be taught to follow the buffers on the port first), ``scripts/xcheck.sh`` passes and fails on the netlist with a reset tied off (``make test-xcheck``). ``scripts/clock_report.tcl`` fails in every mode and corner on the spread of the port registers' clocks::

  mode   corner   clock     registers   min_ns  mean_ns   max_ns ports port_skew  limit_ns   slew_ns  limit_ns
  func   slow     clk       12418    5.149    5.718    6.541   286     1.191     0.500     0.826      none
  func   slow     ring_clk    252    2.446    2.510    3.000    35     0.077     0.500     0.407      none
  func   fast     clk       12418    2.195    2.415    2.790   286     0.524     0.500     0.397      none
  func   fast     ring_clk    252    1.023    1.060    1.310    35     0.046     0.500     0.263      none
  func   typical  clk       12418    3.246    3.594    4.133   286     0.766     0.500     0.503      none
  func   typical  ring_clk    252    1.536    1.579    1.923    35     0.036     0.500     0.314      none

(the ``shift`` rows are the same). Its port skew is the spread from the earliest to the latest port register; sign-off's is the largest distance from the mean.
