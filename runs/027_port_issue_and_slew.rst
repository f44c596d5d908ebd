Run 027: the sequencer ports' registered issue, the output stage's late clear and a tighter slew repair
======================================================================================================

Run 026's routed trial missed setup by 0.690 ns, worst from lane 3's sequencer port copy into the lane's operand selects::

  fail setup/func/slow_1p08V_125C: -0.68964 ns (at least 0), u_sequencer.g_lane[3].u_port.load_phase[0]$_DFF_PN0_/Q to u_lane3.b_from_term[3]$_SDFF_PN0_/D; 126 of 28086 endpoints miss, by 24.18 ns in all

The path spent 2.7 ns in the port's issue decode after its flip-flops (a ``nand3_1`` there drove 68 fF at 0.93 ns of slew), then crossed the middle macro row to the lane's step decode. Of the 126 failing endpoints, 45 were in this family.

The port's registered issue
---------------------------

Commit 70dec1a moves the port's issue decode ahead of its flip-flops. ``early_valid``, ``early_op``, ``early_index``, ``early_bank``, ``early_first`` and ``early_last`` are now decoded from the sequencer's next state and registered in the port, as the hub already does for ``inverse_select``, so the lane's decode starts at a flip-flop. The reset values are the decode of the reset state, so the outputs are the same in every cycle, and the port drops its copies of the unit state. The sign-off tool's function checks pass on that commit (every bench run, 99.9% of lines, 99.1% of branches, 29 of 30 mutants and 16 of 20 in control logic, the same five survivors), ``make mutant-properties`` and ``make test-mutant-properties`` pass, and the lockstep comparison with the RTL of a261c1e found no output difference in 50 runs.

Trial L1 built that RTL from synthesis to global route at seven threads (``make global_route``). The port family is gone from the failing paths, but the stage ends worse than run 026's trials on run 025's placement::

  cts: setup WNS -0.422 ns TNS -37.688 ns (slow), hold WNS 0.046 ns TNS 0.000 ns (fast)
  global_route_sized: setup WNS -0.863 ns TNS -38.138 ns (slow), hold WNS -0.385 ns TNS -47.129 ns (fast)
  global_route: setup WNS -0.922 ns TNS -54.094 ns (slow), hold WNS -0.103 ns TNS -0.147 ns (fast)

The failing endpoints at L1's global routes, by family (worst slack and endpoints within 0.05 ns of failing)::

  -0.922  36  nsts[] -> u_output.scaled_value[]
  -0.756  12  u_lane2.ltf_second -> u_lane2.ltf_running_im[]
  -0.556   9  u_filter.u_factor.u_mac.accumulate_sum -> u_filter.u_factor.acc_im[]
  -0.548  41  u_filter.u_gram.pair_im[][] -> u_filter.raw_im[]
  -0.441  30  u_filter.diagonal_or[] -> u_filter.u_factor.pivot[]
  -0.251  15  u_lane1.p2_op[] -> u_lane1.shifted_re[]

The output stage's late clear
-----------------------------

The worst family starts at the stream count. ``present[k]`` chose a zero scale for an absent stream ahead of the output multiplier, so the stream count's wire from the sequencer, 0.54 pF through three buffers, started the multiplier's path (8 ns of data path, launched 0.5 ns after its capture clock). A zero scale gives a zero rounded product, so commit e648cb8 clears the value after the product instead, with the same output in every cycle. The comparison with the RTL of a261c1e over both changes (``make timing-change-compare``) found no difference in 50 runs.

Slew repair to 1 ns
-------------------

The second family shows a cause common to several others: a gate that sizing cannot mend drives a long wire at a slew the kit allows. On L1's global routes ``_075311_`` (``a21oi_2``) drives 0.208 pF at 1.35 ns of slew and takes 1.06 ns; 547 pins exceed 1.2 ns, 1,166 exceed 1 ns and 2,833 exceed 0.8 ns, against the kit's limit of 2.5 ns (2.0 ns with the flow's 20% margin). Many of the worst are clock gates' enables, up to 2.02 ns at ``_139761_/GATE``. Commit 800d66f makes ``repair_design`` work to 1 ns (0.8 ns with its margin) in the placement, tree and global-route stages, while sign-off keeps the kit's limits. With that limit in the placement's first pass, together with its 300 um wire limit, the stage had not left ``repair_design`` after 20 minutes, so commit 2faa70d repairs to the kit's limits first and to 1 ns in a second pass (on L1's placement that pass took 48 s and buffered 333 nets).

Buffers for far clock-gate enables
----------------------------------

The tree stage moves each clock gate to the middle of its registers, so an enable wire can reach across the die. In run 026's final-level routing a 1x ``o21ai`` drove 0.13 pF to ``_140219_/GATE`` at 1.9 ns of slew (-0.601 ns). Commit 65719e9 puts one ``buf_8`` at the driver of each enable whose gate stands more than 150 um away (169 nets on run 025's placement, 178 on L1's). Trial L2 ran the tree and global route of that commit on L1's placement. It removes the slow enable slews (L1's worst gate enable has 1.03 ns of slew, L2's 0.07 ns), but on this netlist the gate enables were not among the worst paths either way (worst +0.041 ns in L1, -0.042 ns in L2), and L2 ended the stage at -0.992 ns, TNS -68.4 ns, against L1's -0.922 ns and -54.1 ns. The two trials differ in the legalization after 178 added cells, and the difference is within the spread of run 026's trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Tree WNS / TNS (ns)
     - Global route WNS / TNS (ns)
     - Hold at global route (ns)
   * - run 026, T7
     - 01b5010 on run 025's placement
     - -0.280 / -20.8
     - -0.814 / -22.9
     - +0.036
   * - L1
     - 70dec1a, from synthesis
     - -0.422 / -37.7
     - -0.922 / -54.1
     - -0.103
   * - L2
     - 65719e9 on L1's placement
     - -0.476 / -42.5
     - -0.992 / -68.4
     - -0.095

Trials L3 and F3
----------------

Trial L3 built the RTL of e648cb8 with the slew repair of 2faa70d from synthesis, and trial F3 the final level on L3's floorplan and grid, each at seven threads side by side. The second slew pass at placement buffered 349 nets with 389 buffers. The port's issue decode now starts from the sequencer's next state, and at L3's placement its worst path (``u_sequencer.equalize_step[1]`` to a port's ``early_index[0]``, through the take decision) is the worst of the level at -0.137 ns::

  L3 place: worst slack -0.14 ns, TNS -1.60 ns
  L3 cts: setup WNS -0.735 ns TNS -27.394 ns (slow), hold WNS 0.046 ns TNS 0.000 ns (fast)
  L3 global_route_sized: setup WNS -0.493 ns TNS -18.664 ns (slow), hold WNS -0.328 ns TNS -24.794 ns (fast)
  [ERROR DPL-0036] Detailed placement failed.

At L3's tree the worst path is ``u_filter.u_factor.early_index[1]`` into ``base_re``, 20 stages of ``nor2`` and ``inv`` in a ripple, which ABC's area recovery chooses (run 022). After sizing at global route the worst is the decision queue into the filter's operands and the tone buffer's ``stored_count``. The stage then stopped: after the hold repair, one cell (``wire45994``) found no room within 500 sites and 100 rows among the locked cells. The final level got through::

  F3 place: worst slack -0.07 ns, TNS -0.78 ns
  F3 cts: setup WNS -0.275 ns TNS -20.598 ns (slow), hold WNS 0.045 ns TNS 0.000 ns (fast)
  F3 global_route_sized: setup WNS -0.510 ns TNS -4.040 ns (slow), hold WNS -0.359 ns TNS -34.803 ns (fast)
  F3 global_route_repaired: setup WNS -0.543 ns TNS -22.846 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
  F3 global_route: setup WNS -0.898 ns TNS -16.305 ns (slow), hold WNS -0.037 ns TNS -0.111 ns (fast)

Against run 026's T10 on the same level (-0.648 ns and TNS -6.9 ns after sizing, -0.683 ns and -9.0 ns at the end), sizing now ends better, but the last repair and its reroute take the worst path to -0.898 ns: the Gram unit's ``taken_im[42]`` drives 0.151 pF from a 1x flip-flop at 0.95 ns of slew into a 25-bit ripple, and the sum then runs 1 ns through six wire buffers to ``pair_im``. The failing endpoints at F3's global routes, by family::

  -0.898   5  u_filter.u_gram.taken_im[] -> u_filter.u_gram.pair_im[][]
  -0.555   1  u_sequencer.queue[][] -> u_tone_buffer.stored_count[]
  -0.474  30  u_filter.diagonal_or[] -> u_filter.u_factor.pivot[]
  -0.364   9  u_filter.u_factor.u_mac.accumulate_sum -> u_filter.u_factor.acc_re[]
  -0.235   2  result_out_gain[] -> u_output.scaled_value[]
  -0.183  10  u_sequencer.queue[][] -> operand_im[]

Rounds of repair at the end of global routing
---------------------------------------------

Trial F4 repeated F3's global route with the last setup repair and its reroute in three rounds (``route_repair_rounds``). Each round gains on TNS, but the worst path moves with each reroute::

  global_route_setup_1: setup WNS -0.537 ns TNS -14.926 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
  global_route_setup_2: setup WNS -0.682 ns TNS -14.392 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
  global_route_setup_3: setup WNS -0.565 ns TNS -13.640 ns (slow), hold WNS 0.037 ns TNS 0.000 ns (fast)
  global_route: setup WNS -0.556 ns TNS -13.783 ns (slow), hold WNS 0.031 ns TNS 0.000 ns (fast)

The third round's repair estimated -0.514 ns before its reroute. Every legalization of the changed cells around the locked ones, in F4 and in L1 alike, moved some cell 170 to 350 um (``max displacement 190.1 u`` for the 20 cells of F4's third round): a cell that is upsized in a full row finds room only far away, and its nets then detour. Legalizing all cells after L3's failure instead (a first form of the fix, trial L4) moved enough cells that the reroute took setup from -0.493 to -2.531 ns, and it was stopped.

Trial L5 then put back each resized cell that the legalization moved more than 10 um, on L3's and F3's trees. That is not rare: after the hold repair, whose legalization also takes the sizing's resizes, 314 resizes were undone in the base level and 272 in the final level, and setup went to -1.583 and -1.534 ns. It was stopped and not kept.

Commit 76e366f kept the three rounds and let the legalization search the whole die for a cell that finds no room nearby (``detailed_placement -max_displacement {5000 500}``), which got L5 past L3's failure. Trial L6 ran that commit's global route on L3's tree::

  global_route_sized: setup WNS -0.493 ns TNS -18.664 ns (slow), hold WNS -0.328 ns TNS -24.794 ns (fast)
  Legalization around locked cells failed (DPL-0036), searching further
  global_route_repaired: setup WNS -2.372 ns TNS -78.362 ns (slow), hold WNS -0.158 ns TNS -0.172 ns (fast)
  global_route_setup_1: setup WNS -2.240 ns TNS -52.920 ns (slow), hold WNS -0.158 ns TNS -0.172 ns (fast)

The far search places the cell, but setup falls by 1.9 ns, so the next commit takes the search out again and the stage stops on DPL-0036 as before. Why one changed cell finds no room within 500 sites and 100 rows of the locked cells, in a layout at about 50% utilization, has not been found.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit, start
     - Tree WNS / TNS (ns)
     - Global route, after sizing (ns)
     - Global route, end (ns)
   * - L1
     - 70dec1a, synthesis
     - -0.422 / -37.7
     - -0.863 / -38.1
     - -0.922 / -54.1, hold -0.103
   * - L2
     - 65719e9, L1's placement
     - -0.476 / -42.5
     - -0.858 / -41.0
     - -0.992 / -68.4, hold -0.095
   * - L3
     - 2faa70d, synthesis
     - -0.735 / -27.4
     - -0.493 / -18.7
     - stopped on DPL-0036
   * - F3 (final level)
     - 2faa70d, synthesis
     - -0.275 / -20.6
     - -0.510 / -4.0
     - -0.898 / -16.3, hold -0.037
   * - F4 (final level)
     - three rounds, F3's tree
     - as F3
     - -0.510 / -4.0
     - -0.556 / -13.8, hold +0.031
   * - L6
     - 76e366f, L3's tree
     - as L3
     - -0.493 / -18.7
     - -2.240 / -52.9 after the first round (far search)

Nothing was routed in detail, since no trial came within 0.3 ns at global route. What stays open: the base level's legalization failure after the hold repair; the filter unit's deep paths (the Gram pair sums, the first pivot's normalization and the factorization's accumulator), which ABC maps as ripples; the decision queue's paths into the filter's operands and the tone buffer's count; and the worst path that each reroute moves. The base level's netlist of this run has 87,302 logic cells and 1,343,348 um2 at synthesis (final level 87,224 and 1,345,502 um2).
