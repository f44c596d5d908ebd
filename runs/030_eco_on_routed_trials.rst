Run 030: the ECO on a routed database of the current flow, the lanes' shift source, the final level to global route
=====================================================================================================================

Run 029 left three things unmeasured on the current flow: detailed routing of trial B7 (the 4-bit bound of the kept carries), the ECO on any database of this flow, and the final level past placement. This run routes B7 in detail and runs the ECO on it (trial B8), takes run 029's final-level placement F7 through the tree and global route, and builds the RTL of commit 65be08b from synthesis to detailed routing (trial T1). All trials run at seven threads (placement at its four), setup at the slow corner and hold at the fast corner. Figures are lines of the stage logs and reports.

RTL and synthesis changes
-------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - 83bd9b7
     - each part of a lane's shift loads a one-hot shift source and the destination with ``p2_op``, and the amount is an AND-OR of the sources, each limited before the choice
     - N4's routed worst path (-0.383 ns): the decode of ``p2_op`` and ``p2_kind`` into the amount stood 1.1 ns of wire (six ``buf_4``) from the shifter
   * - 65be08b
     - synthesis keeps every register of the filter factorization apart (``setattr -set keep`` on ``u_factor``'s flops, as for the lanes)
     - the RTL's keep attribute did not reach every copy: ``norm_shift_im`` and ``early_post_im`` were merged into ``norm_shift`` and ``early_post``, and B7's worst path at the end of global route (-0.158 ns) ran from the merged ``norm_shift[1]`` through a buffer tree of five ``buf_1`` to the imaginary Gram entries
   * - 472f8d5
     - each lane loads a second copy of its stream for the output stage
     - T1's worst path at the end of global route (-0.182 ns): lane 3's stream register serves the slicer too, and stood 1.3 ns of wire (seven ``buf_16``) from the output scale multiplier

``make timing-change-compare`` gives 50 runs, 50 same on 83bd9b7 and on 472f8d5, each with its patch regenerated. The bench passes 15 of 15 items on 83bd9b7 with the same figures (16 cycles a tone, 8,803 cycles to filters ready, latency 13). Commit 65be08b changes synthesis only.

Trial T1: the RTL of 65be08b to detailed routing
------------------------------------------------

T1 builds commit 65be08b from synthesis: 90,689 logic cells, 1,368,436 um2, 51.2% at scan insertion. Compared with B7 (the same flow on the RTL of a7d5e0c):

.. list-table::
   :header-rows: 1

   * - Stage
     - B7 setup (ns), TNS (ns)
     - T1 setup (ns), TNS (ns)
   * - placement
     - -0.05, -0.27
     - -0.11, -0.28
   * - tree
     - -0.361, -9.37
     - -0.403, -10.3
   * - global route, after sizing
     - -0.017, -0.031
     - -0.328, -0.728
   * - global route, end
     - -0.158, -0.608 (hold -0.014)
     - -0.182, -0.295 (hold +0.022)
   * - detailed route, extracted
     - -0.380, -5.76 (hold -0.064)
     - -0.438, -4.16 (hold -0.163)

On T1's global routes the filter unit's ``norm_shift`` family is gone and so is the lanes' shift. The worst path at the end is lane 3's stream register into the output scale multiplier (``result_stream[3]`` to ``u_output.limited_value[11]``, -0.182 ns): 1.26 ns of wire through seven ``buf_16`` from the lane to the multiplier, then 4.6 ns of Booth recoding and carry-save sum. The register also feeds the lane's slicer, so placement keeps it in the lane. Commit 472f8d5 gives the output stage its own copy. It has not been laid out yet.

The final level to the end of global route
------------------------------------------

F7 (run 029's final-level placement on the RTL of a7d5e0c and the 4-bit bound) was taken through the tree and global route with the base flow's scripts and ``FLOW_BUILD=build/mdet_final``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Time (s)
   * - placement
     - -0.05
     - -0.17
     -
     - 447
   * - tree
     - -0.323
     - -3.92
     - +0.049
     - 504
   * - global route, after sizing
     - -0.040
     - -0.125
     - -0.332
     -
   * - global route, end
     - -0.028
     - -0.050
     - +0.022
     - 2,568

Global route wrote 10.13 m of wire. The worst paths at the end run from the tone buffer's ``head_valid`` into the sequencer's input record (``early_index``, ``early_op``), and the output scale multiplier has +0.001 ns. With the 8-bit bound the same level failed at the tree by 2.301 ns (F6, run 029). The final level has not been routed in detail.

Detailed routing of B7 and T1
-----------------------------

B7's global-route database was routed in detail by ``flow/route.tcl`` in a clone of commit 72e25c2 (trial B8; its synthesized netlist has the same content as that commit's), and T1's by the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - B8 (RTL of a7d5e0c)
     - T1 (RTL of 65be08b)
     - N4 (run 029)
   * - router violations left
     - 1 (Metal2 spacing)
     - 0
     - 0
   * - antennas left to the ECO
     - 22
     - 19
     - 31
   * - wire, vias
     - 8.30 m, 912,084
     - 7.88 m, 903,673
     - 7.63 m, 891,216
   * - router time, stage time
     - 2 h 18 min, 9,262 s
     - 1 h 38 min, 6,798 s
     - 1 h 46 min, 7,266 s
   * - setup, TNS (extracted)
     - -0.380 ns, -5.76 ns
     - -0.438 ns, -4.16 ns
     - -0.383 ns, -4.70 ns
   * - hold, TNS (extracted)
     - -0.064 ns, -1.01 ns
     - -0.163 ns, -10.1 ns
     - -0.294 ns, -0.78 ns
   * - give-back against the end of global route
     - 0.22 ns
     - 0.26 ns
     - 0.34 ns

The lanes' shift amount, N4's worst routed path, is not among the failing paths of T1. The worst routed paths of both trials are:

* ``inverse_select`` into a lane's ``entry_re`` or ``entry_im`` (B8 -0.380 ns, T1 -0.333 ns): the select register is a ``sdfrbpq_1`` with a 0.46 ns output slew, its decode drives the reciprocal mux through four ``buf_2``, and the chosen entry then travels 2.2 ns of wire through eight ``buf_4`` to lane 2.
* T1 only: lane 1's ``acc_re`` (named ``gain_re[44]`` in the netlist) into ``error_re`` (-0.438 ns), 14 logic stages of 1x cells with output slews up to 0.79 ns and an ``a21o_1`` that drives 0.117 pF at the end.
* B8 only: lane 0's ``a_from_track`` into ``product_ri`` (-0.273 ns), and the tone buffer's ``head_valid`` into lane 2's W memory address (-0.229 ns).

These are sizing and placement paths, which the ECO is meant to take.

The ECO on this flow
--------------------

``flow/eco.tcl`` ran on both routed databases as the next stage of each trial, at seven threads. A round repairs slew, capacitance, setup (sizing and pin swaps only) and hold on the routed parasitics, legalizes the new and resized cells with every other cell locked, routes the nets without wires, repairs antennas on the new routes, and extracts again.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - B8
   * - before: setup, TNS, hold
     - -0.438 ns, -4.16 ns, -0.163 ns
     - -0.380 ns, -5.76 ns, -0.064 ns
   * - round 1: cells added or resized, nets to route
     - 493, 477
     - 363, 337
   * - round 1 estimate: setup, hold
     - -0.036 ns, +0.050 ns
     - +0.010 ns, +0.050 ns
   * - round 1 detailed routing
     - 0 violations after 4 passes, then two antenna rounds (20 nets, then 1), 0 violations
     - 2,643 violations after the first pass, 54 after the sixth; the passes on guide tiles then ran on one thread for up to 23 minutes each; 2 violations stayed from the fourteenth pass on, and the stage was stopped in its 26th pass, about 2 h 20 min after the routing started
   * - round 1 routed: setup, TNS, hold
     - -0.186 ns, -1.42 ns, +0.047 ns (give-back 0.149 ns)
     - not reached
   * - round 2: cells added or resized, nets to route, estimate
     - 57, 9, -0.079 ns with 0.149 ns of margin
     -
   * - round 2 detailed routing
     - 0 violations after 2 passes; its antenna repair left 1 net, and after that net's diode and a full routing pass (3,195 violations after the first pass, 0 after the fourth) 4 nets; stopped in the second antenna pass
     -

T1's first round took 1 h 27 min. Its routed worst path is still lane 1's ``acc_re`` into ``error_re`` (-0.186 ns), then the sequencer's queue into its choice registers and the W memories (-0.13 to -0.10 ns). One antenna net is left (``net45335``, into an ``o21ai_1``). In round 2 the repair of one antenna net made the router rework the region and left four new antenna nets, so each antenna pass costs another 15 to 20 minutes of routing. Both ECO stages were stopped at that point to land this run, so round 2 has no routed figure. The round gave back 0.149 ns of its estimate, against 0.51 ns in run 017 and 0.65 ns in run 023, but not yet within the 50 ps that the stage aims at. The setup repair adds no buffers on a routed database, so paths of 1x cells that need a buffer keep their wire delay.

Testbench and mutants
---------------------

The bench held ``rst_n`` for 160 ns in every core reset, under the 167 ns minimum of the interface, which the requirement asks the resets to be tested at. Since commit c9f60b2 power-up holds both resets for 167 ns, and the reset runs hold ``rst_n`` for 167 ns and ``ring_rst_n`` for 160 ns, alone and together in the same random order and overlap. The bench passes 15 of 15 items with the same figures, and the final revision's bench 16 of 16 (its patch rebased on the new line numbers).

Survivors 94 and 103 had no test. The ``slot_work`` property (every slot start carries a tone or an open refresh) catches survivor 94, and ``hold_h_idle`` (every lane's H port idle through a take's hold, but for the update write of the slot before) catches survivor 103, each through its patch in tests/mutants. Survivor 94 turned out to change outputs: the lockstep comparison differs in 49 of 50 runs, in the cycles in which tones are taken and words leave, while every word and its order stay the same. Survivor 110 of the sign-off draw on c9f60b2 is the mutation of ``sequencer_828_lane_busy.patch``, which ``gate_idle`` catches. doc/verification.rst has the arguments and figures.

CI on commit 1124c78 (``sh .ci/run`` from a clean clone with an empty HOME, seven cores, about 13 minutes) gives 16 passed, 0 failed: 29 of 30 mutants and 17 of 20 in control logic, survivors 12, 94, 97 and 103, and 51.4% at scan insertion.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - T1, end of global route
     - -0.182
     - -0.295
     - +0.022
   * - T1, routed
     - -0.438
     - -4.16
     - -0.163
   * - T1, after ECO round 1
     - -0.186
     - -1.42
     - +0.047
   * - B8 (B7 routed)
     - -0.380
     - -5.76
     - -0.064
   * - F7 (final level), end of global route
     - -0.028
     - -0.050
     - +0.022

Open after this run: T1's ECO rounds to convergence and sign-off on its result; the ECO's antenna passes, which added antenna nets as they repaired them; B8's ECO detailed routing, whose passes on guide tiles ran on one thread; the stream copy of 472f8d5 laid out; the final level routed in detail; a clean ``make signoff`` of both levels.
