Run 029: RTL changes on the worst paths, carry trees kept through ABC, a routed trial of G4
============================================================================================

Run 028 ended with no trial within 0.3 ns of setup at the end of global route. This run reads where the cells of the worst families stand, changes the RTL at those causes without changing any output, finds that ABC's mapping of adders changes from one netlist to the next, fixes that in synthesis, and routes run 028's trial G4 in detail to see what global route's figures are worth. All trials run at seven threads, setup at the slow corner and hold at the fast corner. Figures are lines of the trials' logs and reports, or of the probes named.

Where the worst paths run
-------------------------

On G4's global routes (the RTL of e648cb8), ``scripts/probes/families.tcl`` groups the failing endpoints as::

  -0.449   6  u_sequencer.equalize_step[] -> operand_im[]
  -0.449   3  u_filter.u_factor.early_index[] -> u_filter.u_factor.base_re[]
  -0.377   6  u_sequencer.queue[][] -> operand_im[]
  -0.313  50  u_filter.u_factor.norm_shift[] -> u_filter.u_factor.gn_im[][]
  -0.301   6  gain_index[] -> u_lane1.shifted_re[]
  -0.298   5  u_filter.u_factor.post[] -> u_filter.u_factor.u_recip.digit_two[]
  -0.257   2  u_sequencer.queue[][] -> u_tone_buffer.stored_count[]
  -0.250   6  u_filter.u_factor.u_mac.accumulate_sum -> u_filter.u_factor.acc_re[]

The worst path of each family, with each cell's place (x, y in um; the die is 3,740 um wide; ``scripts/probes/paths.tcl``), and the places of the registers of each family (``scripts/probes/where.tcl``) show three causes:

* The operand path crosses the die twice. ``equalize_step`` at (1499, 782) decodes the select, which travels east through six ``buf_4`` to the decision, prediction and track registers at x = 3,100 to 3,500 um, where the mux stands (3,323, 215), and the chosen value travels back west through a ``buf_16`` and an ``and3_2`` that drives 0.085 pF in 0.770 ns, to the operand register at (688, 866): 4.2 mm of wire in one cycle.
* The filter unit's real and imaginary parts are placed up to 1 mm apart (``acc_re`` at mean x = 460 um, ``acc_im`` at 1,474 um; ``base_re`` at 842 um, ``base_im`` at 1,440 um), and a control register that both parts read stands with the imaginary part: ``accumulate_sum`` at x = 1,515 um, ``early_index`` at 1,536 um, ``norm_shift`` at 1,745 um, ``post`` near 1,320 um while the reciprocal stands at x = 10 to 310 um. Each of the real part's paths starts with 0.5 to 1.6 ns of wire and buffers.
* After the wire, the logic is a ripple: the negation of ``l`` for the unit bases is 17 stages of ``nor2`` and ``inv`` (4.6 ns), and the normalization of a Gram entry 26 gates from the shift register (5.3 ns).

RTL changes that leave every output as it was
---------------------------------------------

Commits d59ba7a, 18a13b3 and a7d5e0c change the RTL at those causes. ``make timing-change-compare`` runs the bench's eleven runs and their seeded copies, 50 runs, on the RTL and on a copy patched back to commit a261c1e, and compares every output at every edge of both clocks: 50 same on each of the three. The bench passes 15 of 15 items with the same figures (16 cycles a tone, 8,803 cycles to filters ready, latency 13).

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - the operand is chosen after its registers: three select registers, a register for each source (the tone record, the samples, the queue's decisions or the slot's predictions and tracks), and the choice made in front of the lanes (d59ba7a); the queue candidate's choice registered from the slot's next state (a7d5e0c)
     - the decision crossed the die to the sources and back
   * - kept per-part copies of ``early_post``/``early_index``, ``norm_shift`` and ``accumulate_sum`` (d59ba7a), and of the pivot decode for the reciprocal (18a13b3)
     - one register for two parts placed 1 mm apart
   * - the negated sources of the negated bases selected first and negated by a five-level prefix OR with kept levels (18a13b3)
     - a 17-stage ripple
   * - ``rtl/mdet_normalize.sv``: the normalization as five kept shifter levels, kept four-input reductions for the saturation and a kept prefix AND for the rounding, for both Gram parts (18a13b3) and the first pivot (a7d5e0c)
     - 26 gates from the shift register
   * - the tone buffer's pop chooses between two counts made from the registers (d59ba7a)
     - the pop arrived from across the die and then went through 11 gates
   * - a lane's shift takes its own copy of the destination register (18a13b3)
     - the copy that drives the gain port stood 300 um from the shifter behind a buffer tree

The sign-off draw of mutants on the RTL of 18a13b3 left one new survivor in the new normalization; ``tb/checks`` now checks every normalization against the function it replaced (``normalize_exact``, doc/verification.rst).

ABC's lottery
-------------

Trial N2 built the RTL of 18a13b3 from synthesis: 88,022 logic cells, 1,351,537 um2. Placement ended at -1.93 ns, TNS -120.9 ns (-9.4 ns before its repair), on the Gram unit's 27-bit sum ``pair_im`` to ``raw_im``, which no change touched: ABC had mapped it as 45 gates in a row. The flow's ABC script times with the kit's ``200k`` wire-load model (``stime -c``), and each of the ten synthesis logs read here reports an ABC delay of 0.5 to 1.4 us (``Delay =897362.69 ps`` in N2, ``1376451.12 ps`` in trial N1); ``map`` takes its own critical path as the required time of every output and recovers area on all faster paths, so which prefix adders it folds back into ripples changes from one netlist to the next. This fits the ripples of run 022 (a 25-bit sum as 36 gates), the base negation above, and N2.

``flow/lcu_kept.v`` maps every carry at or above a width bound (every ``$lcu`` behind an add, subtract or compare) as the Han-Carlson stages of Yosys's own choice, with each combining node a kept wire, so that ABC maps one stage at a time. The synthesis script releases all kept wires after ABC. Four versions were tried on the same RTL:

.. list-table::
   :header-rows: 1

   * - Version
     - Logic cells, area at synthesis
     - Placement
   * - none (N2)
     - 88,022, 1,351,537 um2
     - -1.93 ns, TNS -120.9 ns (Gram sum)
   * - whole stage words kept, 16 bits and more, never released
     - 93,760, 1,492,451 um2: every kept alias of a merged node behind a feedthrough buffer
     - stopped in the repair after global placement: ``[CRITICAL RSZ-2008] buffering pin _132343_/Y: wire step options empty``, an ``inv_1`` driving 14 such buffers
   * - combining nodes kept, 16 bits and more, never released
     - 92,897, 1,402,231 um2, with 2,599 ``buf_1`` (N2: 444)
     - stopped in timing-driven global placement on RSZ-2008 again, at a ``nor2_1`` driving 11 such buffers
   * - combining nodes kept, 16 bits and more, released after ABC
     - 89,034, 1,355,891 um2, 16 ``buf_1``
     - -1.40 ns, TNS -38.9 ns: a lane's negate, add and saturate of ``ltf_running_re``, 30 gates
   * - combining nodes kept, 8 bits and more, released after ABC (N3, commit e4b6fb0)
     - 90,251, 1,364,041 um2, 16 ``buf_1``
     - -0.22 ns, TNS -1.19 ns (run 027's L3: -0.14 ns, TNS -1.60 ns)

Releasing the kept wires also removed the feedthrough buffers that the lanes' own kept prefix wires had left (444 ``buf_1`` in N2's netlist).

Trial N3: global route of the RTL of 18a13b3
---------------------------------------------

N3 took the third version on to the tree and global route. The tree ended at -0.878 ns, TNS -36.5 ns, worst from ``u_sequencer.queue_push`` into lane 3's W memory. The first global route needed 19 extra iterations to clear overflow (run 027's L3: 10), and routed 11.71 m of wire (L3: 10.68 m)::

  global_route_initial: setup WNS -5.932 ns TNS -963.686 ns (slow), hold WNS -1.334 ns TNS -419.197 ns (fast)
  global_route_sized: setup WNS -0.873 ns TNS -15.476 ns (slow), hold WNS -1.333 ns TNS -316.030 ns (fast)

Hold failed by 1.33 ns in lane 1's ``error_re`` to ``track_error_re``: the capture clock's subtree behind one clock gate took 0.708 ns in a ``buf_16`` and 0.856 ns in a ``buf_4`` at the fast corner on its global routes. The trial was stopped in its hold repair. On its tree (``scripts/probes/paths.tcl`` with ``PARASITICS=placement``) the operand's queue candidate register stood at x = 1,727 um: its choice, decoded from ``equalize_step`` at x = 1,553 um, crossed the die to the mux at x = 3,404 um and the value crossed back (-0.368 ns). Commit a7d5e0c registers that choice from the slot's next state and sends the first pivot through ``mdet_normalize`` as well (diagonal_or to pivot was -0.116 ns at N3's placement).

Trial N4: the RTL of a7d5e0c to the end of global route
-------------------------------------------------------

N4 built the RTL and flow of commit a7d5e0c from synthesis: 90,583 logic cells, 1,365,846 um2. Placement with 6.09 m of legalized HPWL (L3: 6.66 m, N3: 7.15 m)::

  worst slack max -0.19
  tns max -0.89
  cts: setup WNS -0.267 ns TNS -2.476 ns (slow), hold WNS 0.048 ns TNS 0.000 ns (fast)
  global_route_initial: setup WNS -1.910 ns TNS -252.556 ns (slow), hold WNS -0.444 ns TNS -26.411 ns (fast)
  global_route_sized: setup WNS -0.074 ns TNS -0.090 ns (slow), hold WNS -0.453 ns TNS -28.010 ns (fast)
  global_route_repaired: setup WNS -0.168 ns TNS -1.112 ns (slow), hold WNS -0.248 ns TNS -0.248 ns (fast)
  global_route_setup_1: setup WNS -0.130 ns TNS -0.164 ns (slow), hold WNS -0.248 ns TNS -0.248 ns (fast)
  global_route_setup_2: setup WNS -0.015 ns TNS -0.015 ns (slow), hold WNS -0.248 ns TNS -0.249 ns (fast)
  global_route_setup_3: setup WNS 0.000 ns TNS 0.000 ns (slow), hold WNS -0.248 ns TNS -0.249 ns (fast)
  global_route: setup WNS -0.042 ns TNS -0.119 ns (slow), hold WNS -0.246 ns TNS -0.270 ns (fast)

The first global route needed 9 extra iterations and routed 9.71 m of wire, Metal4 at 11.1% of its resource (L3: 17.8%). The stages took 194 s (synthesis), 532 s (placement, at its four threads), about 8 minutes (tree) and 2,173 s (global route). The tree's worst path was the input record into the sequencer's ``early_index`` (-0.267 ns). On N4's global routes the queue candidate registers stand at x = 2,660 to 2,750 um and their worst input path has +2.682 ns; at the end of global route ``scripts/probes/families.tcl`` lists ``tout_ready`` into ``packet_done`` (-0.138 ns on the probe's own estimate), lane 0's ``p2_op`` into ``shifted_re`` (-0.042 ns) and nothing else below -0.03 ns. The stage's log repeats the diode-only antenna repair's cost seen in run 028 (0.000 to -0.042 ns). This is the first global route within 0.1 ns of setup since the R5 change; it is above the flow's own limit for starting detailed routing (-0.3 ns), so the stage would have written its database without the trial's ``ROUTE_START_WNS=-20``.

``runs/layout_placed.png`` is N4's global-route database, drawn by ``scripts/layout_picture.py``.

Trial R1: run 028's G4 routed in detail
---------------------------------------

R1 ran ``flow/route.tcl`` of commit b4f73af on G4's global routes (the RTL of e648cb8, -0.449 ns at the end of global route), at seven threads::

  Antenna violations left to the ECO: 22
  Router violations: 0
  route: setup WNS -1.444 ns TNS -56.239 ns (slow), hold WNS -0.347 ns TNS -11.116 ns (fast)

Detailed routing converged in 14 passes (63,403 violations after the first, 41 after the twelfth and the thirteenth, 0 after the fourteenth), 8.56 m of wire and 927,247 vias, in 2 h 56 min of router time, 3 h 13 min for the stage with extraction. On the extracted wires the worst path is again ``early_index`` into ``base_re``: the 17-stage negation ripple gave back 1.0 ns against its global-route estimate, the same path that commit 18a13b3 replaces. The ECO was started and stopped after a minute, so that N4 could use the cores; it has not run on this database. ``runs/layout_routed.png`` is R1's routed database.

The final level on the new synthesis
------------------------------------

Trial F6 built the final level from the base files of N4 with ``make final-level-check-floorplan`` and ``make final-level-place``: 90,695 logic cells at synthesis, and the floorplan and scan targets met with a starting utilization of 51.2% against at most 56% (the base level in CI: 51.0%). Placement ends at -0.88 ns, TNS -10.8 ns, in the output stage's scale multiplier (``result_out_gain`` into ``scaled_value`` and ``limited_value``), and the tree at -2.301 ns, TNS -106.3 ns, in a chain of 28 ``nand2_1`` and ``o21ai_1`` from ``norm_shift`` into ``u_hold.shift_held``: small exponent adds in series, each under the 8-bit bound of ``flow/lcu_kept.v``. Its global route was still removing overflow after 34 extra iterations in 35 minutes (N4 needed 9, L3 10), and was stopped there.

A 4-bit bound
-------------

Commit 25c5b7b lowers the bound of ``flow/lcu_kept.v`` from 8 to 4 bits. Trials B7 (base level) and F7 (final level, on N4's floorplan and grid) ran the RTL of a7d5e0c from synthesis to placement with it, at placement's four threads:

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells, area at synthesis
     - Utilization at scan insertion
     - Placement (ns)
   * - base, 8 bits (N4)
     - 90,583, 1,365,846 um2
     - 51.0% (CI on a7d5e0c)
     - -0.19 / -0.89
   * - base, 4 bits (B7)
     - 90,528, 1,365,983 um2
     - 51.1%
     - -0.05 / -0.27
   * - final, 8 bits (F6)
     - 90,695, 1,368,558 um2
     - 51.2%
     - -0.88 / -10.83
   * - final, 4 bits (F7)
     - 90,831, 1,369,635 um2
     - 51.2%
     - -0.05 / -0.17

F7 has not been taken through the tree or global route (B7 has, below). F6's global route was stopped after 34 extra iterations of overflow removal to free the cores for them. N4's figures, and its detailed routing, are on the 8-bit bound.

N4 routed in detail, and B7 to the end of global route
-------------------------------------------------------

After the record above had landed, N4's route stage and B7's tree and global route finished::

  N4  Antenna violations left to the ECO: 31
  N4  Router violations: 0
  N4  route: setup WNS -0.383 ns TNS -4.697 ns (slow), hold WNS -0.294 ns TNS -0.777 ns (fast)
  B7  cts: setup WNS -0.361 ns TNS -9.367 ns (slow), hold WNS 0.039 ns TNS 0.000 ns (fast)
  B7  global_route_sized: setup WNS -0.017 ns TNS -0.031 ns (slow), hold WNS -0.320 ns TNS -25.930 ns (fast)
  B7  global_route_setup_2: setup WNS 0.000 ns TNS 0.000 ns (slow), hold WNS -0.013 ns TNS -0.061 ns (fast)
  B7  global_route: setup WNS -0.158 ns TNS -0.608 ns (slow), hold WNS -0.014 ns TNS -0.078 ns (fast)

N4's detailed routing converged in 16 passes (53,271 violations after the first, 3 after the sixth, 0 after the last), 7.63 m of wire and 891,216 vias, in 1 h 46 min of router time and 7,266 s for the stage with extraction, against R1's 3 h 13 min. On the extracted wires setup gave back 0.34 ns against the end of global route (R1: 1.0 ns). The worst paths are lane 1's ``p2_op`` into ``shifted_re`` and ``shifted_im`` (-0.383 ns), the shift amount's decode ahead of the barrel shifter, and the ring domain's ``scan_in[7]`` port into ``u_ring.pending_settings`` (-0.226 ns). No ECO has run on N4's database.

B7 is HEAD's flow (the 4-bit bound): after its rounds reach 0.000 ns, the diode-only antenna repair takes the stage to -0.158 ns, TNS -0.608 ns, with hold at -0.014 ns. Its stages took 443 s (placement), 587 s (tree) and 2,397 s (global route).

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL, flow
     - Synthesis (logic cells, um2)
     - Placement (ns)
     - Tree (ns)
     - End of global route (ns)
   * - G4 (run 028)
     - e648cb8, run 028's flow
     - 87,302 (L3); 1,343,348
     - -0.14 / -1.60 (L3)
     - -0.735 / -27.4 (L3)
     - -0.449 / -12.8, hold -0.331; routed (R1): -1.444 / -56.2, hold -0.347
   * - N2
     - 18a13b3
     - 88,022; 1,351,537
     - -1.93 / -120.9
     - stopped
     - -
   * - N3
     - 18a13b3, e4b6fb0's synthesis
     - 90,251; 1,364,041
     - -0.22 / -1.19
     - -0.878 / -36.5
     - after sizing -0.873 / -15.5, hold -1.333; stopped
   * - N4
     - a7d5e0c
     - 90,583; 1,365,846
     - -0.19 / -0.89
     - -0.267 / -2.48
     - -0.042 / -0.119, hold -0.246; routed: -0.383 / -4.70, hold -0.294
   * - B7
     - a7d5e0c, 25c5b7b's synthesis
     - 90,528; 1,365,983
     - -0.05 / -0.27
     - -0.361 / -9.37
     - -0.158 / -0.608, hold -0.014
   * - F6 (final level)
     - a7d5e0c
     - 90,695; 1,368,558
     - -0.88 / -10.83
     - -2.301 / -106.3
     - stopped in its first global route after 34 extra iterations of overflow removal

Open after this run: an ECO and a sign-off on a routed database of the current flow; the lanes' shift-amount path (-0.383 ns routed); the final level on the 4-bit bound through the tree and global route, its output scale multiplier among them; the ECO's behaviour on a routed database of the new flow; and a clean ``make signoff`` of both levels.
