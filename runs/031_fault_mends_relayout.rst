Run 031: two RTL faults mended, both levels laid out again
==========================================================

Two faults in the RTL that both revisions share were found by the bench's own cases at other widths and with broken packets. This run mends them, adds the tests that catch them, corrects the sign-off latency figure, and lays out both levels again from synthesis with the flow of commit 8945cf8, each at seven threads side by side. Figures are lines of the stage logs and reports, setup at the slow corner and hold at the fast corner.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (commit 8945cf8)
     - Test
   * - At ``ENTRY_BITS`` 13 and 14 every negative W0 sum starts as a large positive number, so stream 0 comes out wrong with a zero gain
     - the lanes' prefix adders were fixed at 23 bits, which is ``ACC - 12`` only up to ``ENTRY_BITS`` 12; the resumed W0 sum was cut and zero-extended
     - ``PREFIX_BITS`` is the larger of ``ACC - 12`` and 23
     - ``make entry-bits``: the eleven bench runs and the two row 0 cases at 13 and 14, with cases written by the model at that width (in CI)
   * - A packet cut short after one of its data tones hangs the core, and no later packet comes out
     - the sequencer closed a packet only when it took the packet's last tone, so the last slots never ran and the next packet's first tone stayed at the buffer's head
     - a first tone waiting at the head in data mode also closes the packet (``packet_broken``)
     - the ``streams`` run sends packets cut after 1, 31, 32, 33 and 63 data tones, each followed by a whole packet and a third whose 64 words must match the model

Before the mends the row 0 cases give ``(-1566, 0)`` (case with two antennas) and ``(2047, 0)`` (one antenna, negative) with gain 0 where the model gives ``(512, 0)`` and ``(-512, 0)`` with gain 255, and every bench run fails at both widths (``make test-entry-bits``). The sequencer before the mend hangs after exactly N words for every cut N of 1, 16, 31, 32, 33, 36 and 63, and the ``streams`` run fails on it. At ``ENTRY_BITS`` 10 the lane elaborates to the same logic before and after: Yosys (``read_slang``, ``proc``, ``opt_clean``, source attributes removed) writes identical RTLIL for ``mdet_lane`` from both versions, 4,083 cells. The sequencer's mend changes the netlist at every width.

The ``streams`` run now also catches mutant 94, which hangs at the cut after one data tone.

Latency figure
--------------

The ``latency`` run printed ``latency_cycles`` from its spaced tones and pairs, before its bursts. It now prints the worst latency over every tone that found the filters ready and the buffer empty, the bursts included, which is 25 cycles in both revisions: the fourth tone of a burst 3 edges apart finds two tones equalized ahead. The goal ``bench_latency_cycles`` (at most 13) therefore fails, and stands in signoff/pending for both levels.

Both levels from synthesis
--------------------------

Both levels were built in a clone of commit 8945cf8 (the base level with ``make route FLOW_BUILD=build/mdet``, the final level through the final-level targets of eco/final.mk and then the same stages with ``FLOW_BUILD=build/mdet_final``), side by side at seven threads each, the base on cores 0 to 6 and the final level on 7 to 13. A local CI run shared cores 8 to 14 during the first router passes, which lengthened both routing stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base level (``mdet``)
     - Final level (``mdet_final``)
   * - synthesis: logic cells, area
     - 91,075, 1,375,292 um2
     - 90,870, 1,376,170 um2
   * - utilization at scan insertion
     - 51.4% (CI's floorplan check)
     - 51.5%
   * - placement: setup, TNS
     - -0.12 ns, -0.39 ns
     - -0.06 ns, -0.32 ns
   * - tree: setup, TNS, hold
     - -0.370 ns, -3.96 ns, +0.049 ns
     - -0.190 ns, -1.62 ns, +0.035 ns
   * - global route after sizing: setup, TNS
     - -0.131 ns, -0.688 ns
     - -0.130 ns, -0.175 ns
   * - global route after its three setup rounds
     - +0.004 ns
     - -0.014 ns
   * - global route, end: setup, TNS, hold
     - -0.045 ns, -0.151 ns, -0.008 ns
     - -0.291 ns, -1.527 ns, -0.132 ns
   * - global route: overflow, wire, stage time
     - 0, 9.94 m, 2,418 s
     - 0, 10.06 m, 2,447 s
   * - detailed route: router violations, antennas left to the ECO
     - 0 (after 5 passes), 9
     - 0 (after 6 passes), 17
   * - detailed route: wire, vias, stage time
     - 7.84 m, 904,787, 7,431 s
     - 7.97 m, 910,633, 8,664 s
   * - detailed route, extracted: setup, TNS, hold
     - -0.319 ns, -9.81 ns, -0.131 ns
     - -0.395 ns, -5.39 ns, -0.081 ns

The base level ends global route at -0.045 ns, the nearest to closure of any trial since the R5 change (T1 of run 030: -0.182 ns). The final level reached -0.014 ns after its setup rounds, and the diode repair at the end of the stage (17 nets) and its reroute took it to -0.291 ns, on the input register's tone index into lane 3's W memory (``in_record[99]``), the address path of the latency budget.

Detailed routing gave back 0.27 ns on the base level and 0.10 ns on the final level. The worst routed paths are:

* base: ``inverse_select`` into lane 2's ``entry_re`` (-0.319 ns), as in trials T1 and B8 of run 030. The select register (``sdfrbpq_1``, 0.49 ns of slew) fans out through two ``buf_1`` at 0.6 ns each, and the chosen entry travels 3.36 ns through ten buffers to lane 2. Next come the sequencer's ``equalize_step`` into the input record's ``early_index`` (-0.305 ns) and the tone buffer's count into lane 2's W memory (-0.302 ns).
* final: the sequencer's ``operand_queue_re`` into lane 2's broadcast register (-0.395 ns), ``in_record[99]`` into lane 3's W memory (-0.336 ns), and ``inverse_select`` into lane 2's ``entry_re`` (-0.252 ns).

All are paths of sizing and wire across the channels, which the ECO is meant to take.

The ECO on both levels
----------------------

``flow/eco.tcl`` ran one round on each routed database (``ECO_ROUNDS=1``), with the first round's setup margin now set to run 030's give-back of 0.15 ns and up to three antenna passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base level
     - Final level
   * - before: setup, hold, slew and capacitance violations, antenna nets
     - -0.319 ns, -0.131 ns, 2, 9
     - -0.395 ns, -0.081 ns, 2, 17
   * - cells added or resized, nets to route
     - 299, 237
     - 460, 411
   * - estimate: setup (with 0.15 ns of margin), hold
     - +0.150 ns, +0.050 ns
     - +0.157 ns, +0.050 ns
   * - antenna passes, nets left
     - three passes (11, 3, 2 nets), 1 net left (``inverse_recip[50]``)
     - one pass (20 nets), 0
   * - routed: router violations, setup, TNS, hold
     - 0, -0.114 ns, -0.663 ns, +0.048 ns (give-back 0.264 ns)
     - 0, -0.150 ns, -0.850 ns, +0.037 ns (give-back 0.306 ns)
   * - stage time
     - 7,432 s
     - 4,363 s

The final level's round routed its 411 nets and one antenna pass with no router violations, and fill and GDS followed (``make finish``, 39 s). ``signoff run signoff/mdet_final.toml --only timing`` on that database gives:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_lane0.u_h_mem.u_macro/A_DOUT[14] 65.39 fF (at most 64), u_lane2.u_w_mem.u_macro/A_DOUT[1] 65.38 fF (at most 64)
   PASS  corners      12 of 12 items passed
   FAIL  clocks       13 of 16 items passed
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.1495 ns (at least 0), u_tone_buffer.stored_count[0]$_DFFE_PN0P_/Q to u_lane3.u_w_mem.u_macro/A_ADDR[2]; 17 of 28615 endpoints miss, by 0.8498 ns in all

Sign-off's setup figure agrees with the flow's extraction (-0.150 ns) to the picosecond, and every hold item passes at every corner. The same run's clocks check fails on three of 284 ``clk`` port registers (worst ``in_record[48]`` at 4.002 ns against a mean of 3.494 ns, 0.508 ns against 0.5 ns, slow corner, func) and one clock pin's slew at the typical corner (``u_sequencer.predict_re[2][4]``, 175.5 ps against 150 ps, both modes). ``sdc``, ``constrained``, ``exceptions``, ``parasitics`` and ``corners`` pass. The round gave back 0.306 ns of its estimate, twice run 030's 0.149 ns, so the margin of 0.15 ns was not enough. The worst paths left are the tone buffer's count into lane 3's W memory address (-0.150 ns), the sequencer's ``build_next`` into ``early_index`` (-0.143 ns) and its ``operand_queue_re`` into lane 2's broadcast register (-0.129 ns), all across the channels. The two SRAM outputs over their capacitance were counted by the flow before and after its repair, which did not mend them, and why has not been read yet.

The base level's round ran three antenna passes, each a full routing pass of about 20 minutes, and left one antenna net (``inverse_recip[50]``). It ended at -0.114 ns, giving back 0.264 ns of its estimate. ``inverse_select`` is no longer among its failing paths. ``make finish`` (25 s) and ``signoff run signoff/mdet.toml --only timing`` followed:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_w_mem.u_macro/A_DIN[62] 0.609 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.u_ram1.u_macro/A_DOUT[29] 75.78 fF (at most 64)
   PASS  corners      12 of 12 items passed
   OPEN  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.11372 ns (at least 0), u_sequencer.build_next[6]$_DFFE_PN0P_/Q to early_index[6]$_DFF_PN1_/D; 11 of 28517 endpoints miss, by 0.6632 ns in all
         fail output_hold/func/fast_1p32V_m40C: -0.024617 ns (at least 0), tout_data[119]$_DFFE_PN0P_/Q to tout_data[119]; 50 of 157 endpoints miss, by 0.6338 ns in all

The same slew and capacitance items fail in ``shift``, and the capacitance item also at the typical corner (68.09 fF), as does the output hold in ``shift``. Sign-off's setup figure again matches the flow's extraction. The output hold at the ``tout_`` ports is new: the flow's own hold figure was +0.048 ns, while sign-off finds 50 of the 157 output paths short by up to 25 ps at the fast corner, and why the two differ has not been read yet. The base level's clocks check passes its port registers at every corner and fails on one clock pin at the typical corner (``u_ring.transfer_settings[0]``, 173.1 ps against 150 ps, both modes), and ``sdc``, ``constrained``, ``exceptions``, ``parasitics`` and ``corners`` pass (``SIGNOFF FAIL mdet``: clocks failed, slack and electrical open).

What was not run: the ECO's later rounds and every other sign-off check (DRC, LVS, antennas, the grid, IR drop, equivalence, gate-level simulation) on either level. No ``make signoff`` ran.

