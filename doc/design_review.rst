Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show. A second reading of the plan and the requirements added the cases R1 to R6, and the plan's later changes were reviewed again in the same way: the 16-cycle slot and the training sign gave the cases S1 to S12, and the move of the W computation into the lanes gave T1 to T5. The preemptive slot schedule, which answers R5, was reviewed from the requirements and the specification alone and gave P1 to P12. Every accepted finding was fixed in the specification, and no requirement was eased.

The last column names the test or run that covers each finding. Closed means that run exists and passes at commit dd11c6d (``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants``); a finding whose run does not exist yet, does not pass or does not show the case is marked open. R5 and P1 to P12 are judged at commit e001051 with ``signoff run signoff/mdet.toml --only design,bench,coverage,mutants`` and the ``latency_pair`` run.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 30 24 12

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Utilization counted with the macros takes 48% to only 49.2% with the final drop's 8% of logic, against the required 52%.
     - high
     - Utilization is standard-cell area over core area less macro area, on the netlist that enters the floorplan. The core is drawn from it, and the macros stand in three rows.
     - ``scripts/check_floorplan.py`` in CI, on the placed base
     - open
   * - 2
     - After the build about 450 tones wait. At 19-cycle slots the lanes gain only 10.6 tones a symbol, so a 10-symbol packet's last tone leaves about 7,000 cycles after it arrived.
     - high
     - Slots of 16 cycles with refresh in every data symbol (see R2), so the lanes gain 58 tones a symbol and the buffer drains in about eight symbols.
     - bench run ``short``: last tone's latency printed
     - closed
   * - 3
     - Four D-LTFs of +2,000 on one stream sum to 8,000, saturate a 12-bit entry at 2,047 and leave 512 after scaling. A separate scaling pass would cost 968 H-port cycles.
     - high
     - Two guard bits per component during the D-LTFs, and the 1/N_LTF scaling with rounding in the last D-LTF's write.
     - bench run ``corner`` (case ``fullscale``) against the model
     - closed
   * - 4
     - Per-packet controls through the ring apply only at the next packet start, so a 2-stream packet after a 4-stream one is despread with all four rows of P.
     - high
     - Packet-start fields on ``tin_``, valid with the packet's first tone.
     - bench run ``streams`` (N_STS 4, 1, 2, 3 in a row)
     - closed
   * - 5
     - A toggle from the ring to the core breaks under a reset of one domain: after a core reset alone the core runs on defaults or older settings depending on the parity of earlier writes.
     - high
     - Four-phase request and acknowledge, each domain's reset state seen by the other, a reload request when the core's reset ends, updates deferred while the core is in reset.
     - bench runs ``core_reset``, ``ring_reset``, ``both_resets``
     - closed
   * - 6
     - A clock trunk fed from the west edge puts the ``tout_`` registers 1.5 to 2.4 ns after the ``tin_`` registers, against 500 ps for port registers.
     - high
     - The clock is carried to the middle of the core and drives a tree with equal east and west arms.
     - sign-off clocks check and the project's skew script, after the clock tree
     - open
   * - 7
     - A rebuilt filter written in place serves the same symbol or the next depending on where the share lies, so the model and the RTL would disagree.
     - medium
     - Symbol s rebuilds tones with r mod M = s mod M, each after its own update, so a new filter first serves symbol s+1.
     - bench runs ``workload`` and ``refresh`` (case ``refresh16``) against the model
     - closed
   * - 8
     - In a 1- or 2-stream packet the absent columns keep the previous packet's channel, and phantom decisions corrupt the update.
     - medium
     - The first D-LTF writes, absent columns are written zero, absent decisions are zero and never update.
     - bench run ``streams``
     - closed
   * - 9
     - Status sent back by a toggle loses events 25 ns apart and can capture mixed bits.
     - medium
     - The same request and acknowledge as the settings, with counts collected in the core between transfers.
     - bench run ``ring``
     - closed
   * - 10
     - A 2x2 block of buffer macros (873 um wide) in lane 0's column (820 um) cut lane 0 in two on Metal1 to Metal4.
     - medium
     - Superseded by the three-row floorplan of finding 1, in which each lane's H and W memories face one channel.
     - global-route congestion map at the first floorplan
     - open
   * - 11
     - SRAM address and data inputs need 0.85 to 1.05 ns of hold at the slow corner, so a macro clocked 0.3 ns early leaves about 690 inputs short by 0.4 ns.
     - low
     - SRAM clock pins tapped about 0.7 to 0.8 ns ahead of their registers.
     - sign-off hold at the slow and fast corners
     - open
   * - 12
     - The operand registers took word 1 before the multiplier had used the second entry of word 0.
     - low
     - A second pair of operand registers for word 1. The latency table gives 11 of 13 cycles.
     - bench run ``latency``
     - closed
   * - R1
     - The D-LTF's per-tone training value is never removed. A tone with training value -1 stores H = -h, equalizes every point inverted, and tracking cannot see it because (-h)(-x) matches y.
     - high
     - ``tin_ltf_sign`` carries the training value, and the estimator multiplies y by it before accumulation. The model draws training values of both signs.
     - every bench case (half the tones have training value -1)
     - closed
   * - R2
     - Filters are not refreshed until the buffer empties. A demapper that takes one tone every 19 cycles delays refresh by about 43 symbols, and at exactly 242 tones a symbol forever.
     - high
     - Refresh in every data symbol. The slot is always 16 cycles with 4 refresh cycles, and M is 8 or 16, so a rebuilt tone has at least 32 cycles against 26.
     - bench runs ``workload`` and ``backpressure`` against the model
     - closed
   * - R3
     - A packet that starts in the 20 or so cycles after a core reset, before the reload arrives, runs entirely on reset values.
     - high
     - ``tin_ready`` stays low after a core reset until the reload has been committed, or starts at once with reset values if the ring is in reset.
     - bench run ``core_reset``
     - closed
   * - R4
     - A ring reset just before the core captures the settings clears the ring's bytes inside the capture window and leaves a torn configuration in the running core.
     - high
     - The core captures into a staging register and commits three cycles later only if the ring's reset level, as the core sees it, stayed inactive. Status does the same in the other direction.
     - bench run ``ring_reset``; the torn capture itself is not visible in RTL simulation
     - open
   * - R5
     - A tone accepted 10 cycles into a slot waits for the slot to end and leaves 20 cycles after its input although the buffer is empty.
     - medium
     - A tone that came in to an empty buffer is equalized at once in any cycle of a slot, which holds for the four cycles, and the output stage lost a register. Tones taken at once leave after 10 cycles, and a tone 1 to 3 cycles behind a take after 13 to 11. Two tones ahead (up to 25) and tones faster than 16 cycles a tone remain misses, stated in the specification.
     - bench run ``latency`` on commit 72d35ac: ``latency_cycles`` 13, offsets 1 to 16 give 13, 12, 11 and then 10, and every tone of the bursts matches the schedule; ``latency_pair`` gives 13, 12, 11, 10. The bursts found two sequencer faults of the first RTL (a refresh-only slot started for an empty buffer's stale record, and a row half written during a take's hold), corrected in that commit
     - closed
   * - R6
     - A deferred update copies the shift register when the core leaves reset, so bytes shifted in after the update pulse are applied.
     - medium
     - The ring copies its bytes into a pending register at the update pulse and defers only the transfer.
     - bench run ``ring`` (update during core reset, then more shifting)
     - closed
   * - S1
     - Every tone writes the four single-port buffer memories. A symbol sent on 242 consecutive cycles during D-LTF processing needs about 272 accesses in 242 cycles.
     - high
     - Writes take the memories first and no tone is lost. Reads wait for cycles without an arriving tone, so the lanes fall behind during a burst. The interface now states this and the input pacing that the budgets assume.
     - bench run ``backpressure`` (bursts at one tone a cycle)
     - open
   * - S2
     - With tones 19 cycles apart, a predict-and-update slot that starts in each gap delays the next tone to 24 cycles of latency.
     - medium
     - Within a packet a slot waits for the next tone. Predict-and-update slots run only after the packet's last tone.
     - bench run ``latency`` with tones 19 to 40 cycles apart
     - open
   * - S3
     - Pilot tones are sliced to the data constellation. A +1 pilot sliced as QPSK tracks the channel 35 to 40 degrees off on that tone.
     - medium
     - Tones marked ``tin_pilot`` are sliced as BPSK in both revisions, in the model and the RTL.
     - every bench case (pilot tones in every data symbol)
     - closed
   * - S4
     - At N_ST = 8 a rebuilt tone has 24 refresh cycles before it comes round again, against 26. Up to three rebuilt tones overlap at a symbol's end.
     - medium
     - The interface's minimum N_ST is 24. The sequencer serves rebuilt tones in order of their deadlines.
     - bench run ``streams`` (56 tones) and the model comparison of every case
     - closed
   * - S5
     - The last data symbol's rebuilt tones have no slots to run in, or would run on the next packet's channel and settings.
     - medium
     - Refresh-only slots after the packet's last tone, before the next packet's first tone leaves the buffer.
     - bench run ``streams`` (``CLAMPS`` compared with the model)
     - closed
   * - S6
     - H = diag(40, 1600, 1600, 1600) clamps its third pivot, and every gain of the tone is zero, although the channel is well conditioned.
     - medium
     - No fix. The pivot floor bounds the range of the 18-bit normalized Gram at about 30 dB between the strongest and the weakest stream of a tone. Such tones are sent with zero gains, which the demapper treats as erasures (0.12% of tones at 30 dB SNR). The specification states the limit.
     - ``model/study.py`` conditions; bench run ``corner`` (case ``singular``)
     - open
   * - S7
     - Budgets rest on an input pacing that the plan never states. D-LTFs sent as bursts delay the filter build past 9,600 cycles.
     - medium
     - The interface states that the budgets assume tones spread over the symbol time, and that D-LTF tones faster than one every 8 cycles delay the build.
     - bench run ``workload`` (D-LTFs at the symbol rate)
     - open
   * - S8
     - A ring reset while the core waits for its reload after its own reset could leave ``tin_ready`` low until the host updates again.
     - medium
     - The core's reload request is a level that the ring serves whenever it is out of reset, and a core that sees the ring in reset while waiting starts with its reset values.
     - bench run ``both_resets``
     - closed
   * - S9
     - The interface gave 0x0B8 for a 64-QAM point at 7/sqrt(42); the model gives 0x229.
     - low
     - Corrected in the interface.
     - none needed
     - closed
   * - S10
     - rnd(2047, 2) = 512 does not fit 10 bits, so a B-bit scaled input would wrap at full scale for B = 10 or 11.
     - low
     - The scaled input is carried with B+1 bits.
     - bench run ``corner`` (case ``fullscale``), at ENTRY_BITS 10
     - closed
   * - S11
     - The reset minimum was given as 160 ns and as 20 ``clk`` periods, which is 167 ns.
     - low
     - One rule for each reset in periods of both clocks, longer than the synchronizers need at every clock ratio (:doc:`clocking`): 167 ns for ``rst_n`` and 160 ns for ``ring_rst_n`` in ``func``.
     - bench runs ``core_reset``, ``ring_reset`` and ``both_resets`` at those lengths
     - open
   * - S12
     - The reciprocal's error is 2.42 LSB, not 2.4, and its result reaches 2^15.
     - low
     - Corrected in the specification.
     - none needed
     - closed
   * - T1
     - Gains from the diagonal of W H miss 1 - sigma^2 (G^-1)_kk by up to 169/256 on an unclamped, badly conditioned tone (B = 10, NOISE = 1), because the lanes' rounding of W is multiplied by the norms of W and h.
     - high
     - Partly fixed by T2, which keeps W's precision. The gain is now defined as the bias of the filter as stored, (W H)_kk, which is what the demapper sees, and the specification gives its distance from the exact reliability (2.2 steps rms, 41 at most over 3,000 random tones). Forming the exact value in the filter unit would need ten more products a tone in an engine that is already 86% busy.
     - bench, every case (gains compared bit for bit with the model)
     - closed
   * - T2
     - v has a fixed scale, so on tones with a weak pivot or a low input level it uses 4 to 7 of its 14 bits, and W loses up to 5 bits (stream SINR 3.3 dB exact against -20.1 dB).
     - medium
     - A per-tone headroom c = clamp(floor((2B - 1 - n_min - e) / 2), 0, 13) moves the v terms up and W's shift takes it back. The filter unit computes it; the lanes are unchanged.
     - bench, every case (headroom values 0 to 7 occur in the cases)
     - closed
   * - T3
     - At N_ST = 24 to 26 with M = 8 a symbol can need 120 refresh cycles against 104, so a rebuilt tone can miss the slot of its next use, and the plan neither gave the filter unit's latency nor said what a miss does.
     - medium
     - The specification states the latency (39 cycles) and that the sequencer holds a tone's slot until its rebuilt row is written, so a miss costs throughput, never a wrong result.
     - scratch runs with a slowed filter unit (up to 900 cycles of latency) matched the model; bench run ``streams`` at 56 tones
     - open
   * - T4
     - With sigma^2 = 4 NOISE squared H LSBs at B = 10 the settable SNRs jump from 36.1 dB to no noise.
     - low
     - NOISE now counts 16 squared input LSBs at every B (sigma^2 = NOISE << (2B - 20) squared H LSBs), so up to 42 dB can be set.
     - bench, every case (settings from the model)
     - closed
   * - T5
     - W's scale is tied to the input LSB, so it saturates on 1.2% of tones at 6 dB below nominal level and 4.8% at 12 dB below.
     - low
     - No fix. The specification states the input level that the receiver's gain control must hold. A per-tone exponent in W's spare bits would remove it, at the cost of a variable shift in the latency path.
     - none
     - open
   * - P1
     - A take at slot cycles 8 to 11 would let the prediction of tone t load the error register before the update of tone t-1 has read it in streams 1 to 3.
     - high
     - The update reads an error register of its own, loaded from the prediction error at the slot start, as the RTL already did. The specification now states it.
     - bench runs ``latency`` and ``latency_pair``, which take tones in every slot cycle, words compared with the model
     - closed
   * - P2
     - A head tone that waits for its rebuilt row stops the lanes for good, because no slot runs without a tone inside a packet.
     - high
     - While the head tone waits for its row, the sequencer starts slots that only refresh, as the RTL already did. The specification and the interface now state it.
     - bench runs ``workload``, ``streams`` and ``corner``, which start such slots
     - closed
   * - P3
     - A rebuilt tone needs 32 refresh cycles, not 30, so M = 8 runs at full load and misses deadlines at N_ST 24 to 29.
     - high
     - MDET uses M = 16 below 32 tones, in the RTL and the model. The budget now reads 32 cycles. M = 8 at full load still misses at N_ST of 33 to 36 when data tones arrive at the arrival rule's rate (up to 50 cycles for a tone whose rebuilt row is late, for example at N_ST 34 with two streams), and the specification and the interface state it.
     - none in the bench, which has no packet below 56 tones; scratch runs at 26 and 30 tones with random gaps matched the model, and scratch runs at 30 to 40 tones at the arrival rule's rate (commit 8945cf8) show the misses at 33 to 36
     - open
   * - P4
     - A tone waiting for the spacing rule loses its take when a later tone arrives, and leaves after 24 cycles with the buffer empty at its input.
     - medium
     - The buffer flags a head tone that came in to an empty buffer, and the sequencer takes it whatever waits behind it.
     - none in the bench, which never sends a third tone behind a waiting one
     - open
   * - P5
     - The latency table was keyed to the previous tone's input edge, so edges 0, 2 and 5 give 14 where it gave 12.
     - medium
     - The table is keyed to the previous take (wait 4 less the distance), and with P7 the worst wait gives 13.
     - bench runs ``latency`` and ``latency_pair`` for the pairs; the case with three tones is not sent
     - open
   * - P6
     - The bound with two tones ahead was given as 28 cycles.
     - medium
     - The bound is 15 cycles of wait after the input edge, now 25 cycles with the shorter output path.
     - none in the bench
     - open
   * - P7
     - A tone one cycle behind a tone taken at once leaves after 14 cycles, and the lane-to-output path had no budget.
     - high
     - The output stage scales the lanes' streams straight away. The specification budgets the path at 7.82 of 8.333 ns at the slow corner, with the scale timed in the synthesized netlist, so the tone leaves after 13 cycles.
     - bench runs ``latency`` (offset 1) and ``latency_pair`` (spacing 1) give 13; the path's timing is not yet checked after placement
     - open
   * - P8
     - The arrival rule, per-tone refresh readiness and ``tout_ready`` high narrow the requirement's condition. Tones every 12 cycles leave after 15, 19 and 23 cycles from the eighth on.
     - medium
     - The condition is kept as the requirement gives it. The specification and the interface list the misses with their numbers (14, 18 and 22 for the eighth to tenth tones, then 50 for the eleventh, which comes in behind the tenth, and 4 more for each later tone), and the input rule as a description of the input that meets the limit.
     - none in the bench
     - open
   * - P9
     - The outcome of data tones sent after a core reset in mid-packet was not given.
     - low
     - The interface states that each gives one word whose contents are undefined until the next ``tin_first``.
     - none in the bench, which sends the next case from its first tone
     - open
   * - P10
     - The take rule called a filter ready while its rebuilt row was still being computed.
     - low
     - Reworded: no rebuild of the tone has started without its row being written.
     - none needed
     - closed
   * - P11
     - The tables of a take during a slot disagreed for two takes four cycles apart.
     - low
     - The table now shows the slot's control, and a take in the fourth cycle after a take holds the slot for four more cycles.
     - bench run ``latency`` (offset 4, a take in the last cycle of the slot's own hold)
     - closed
   * - P12
     - The shortened refresh deadline was tied to two tones ahead, where it applies to every tone taken ahead.
     - low
     - Reworded: one slot less for the only tone ahead, two for the second.
     - none needed
     - closed
