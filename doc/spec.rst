MDET specification
==================

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point receiver. It takes the frequency-domain tones of S1G long-preamble packets with one to four spatial streams on four antennas, in channels up to 8 MHz (242 occupied tones per 40 us symbol). It estimates each tone's 4x4 channel from the D-LTFs, builds a minimum mean-square error (MMSE) filter for each tone, and equalizes every data tone into four streams with per-stream gains for the demapper. During the packet, decision-directed tracking updates the channel, and a rotating share of the filters is rebuilt in every symbol, so that the filters follow Doppler over long packets.

The top module is ``mdet``, in IHP SG13G2, clocked at 120 MHz and hardened flat. The ports, markers, register ring and crossing protocol are given in :doc:`interface`, the clock domains and resets in :doc:`clocking`. The bit-accurate reference model is ``model/mdet_model.py``, and where this page and the model differ, the model rules.

There are two revisions. The base revision is signed off as the level ``mdet``. The final revision adds traveling-pilot tracking and is signed off as the level ``mdet_final`` in the base's outline and pin positions. Its pilot tracking and the patch that adds it are described in :doc:`final_revision`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``mdet_tone_in``
     - input register, tone count within the symbol, ``tin_ready``
   * - Tone buffer
     - ``mdet_tone_buffer``
     - first-in first-out buffer of 512 tones in four 512x32 SRAMs, with a bypass when it is empty
   * - Channel estimator
     - ``mdet_chest``
     - D-LTF cover signs and count, first and last D-LTF, tone count N_ST
   * - Sequencer
     - ``mdet_sequencer``
     - packet state, settings of the running packet, slot schedule, equalization during a slot, refresh rotation, control of the lanes in lockstep
   * - Lane (four)
     - ``mdet_lane``
     - one complex multiply-accumulate unit with a second accumulator for equalization, H and W memories, slicer, tracking update, W column
   * - Filter unit
     - ``mdet_filter``, ``mdet_recip``
     - Gram sum, noise loading, LDL factorization with one shared reciprocal, U = L^-1, gain sum, column and decision exchange
   * - Output stage
     - ``mdet_output``
     - output scale, absent streams, four-word output buffer, ``tout_`` ports
   * - Register ring
     - ``mdet_ring``
     - 12-byte ring on ``ring_clk``, settings and status handshakes with the core

Every lane is the same module, and the four lanes run in lockstep under the sequencer. Lane *i* holds row *i* of the channel matrix H of every tone and row *i* of the filter matrix W of every tone, so lane *k* also computes stream *k*.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Tone buffer
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - SRAM *a* holds antenna *a*'s 24 data bits and a share of the 22 marker bits of each waiting tone
   * - H memory
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - lane *i*'s row of H: address {tone, half}, half 0 holds entries 0 and 1, half 1 entries 2 and 3
   * - W memory
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - lane *k*'s row of W, laid out as H, with stream *k*'s 8-bit gain in the spare bits of half 0

Channel and filter entries are stored with ``ENTRY_BITS`` (B) bits for I and for Q. B is set in ``mdet_pkg`` and may be 10 to 14. During the D-LTFs the H entries hold running sums of B+2 bits per component, so a word holds 4(B+2) bits, which fits 64 bits up to B = 14. The macros' ``A_DLY`` pins are tied to 1 and their BIST inputs are held inactive.

Operation
---------

Packet start
^^^^^^^^^^^^

The first tone of a packet carries the packet-start fields on ``tin_`` (N_STS, constellation, traveling-pilot flag). When that tone leaves the tone buffer, the sequencer latches these fields and the settings that the core holds (noise variance, step sizes, refresh share, output scales) for the whole packet. The first N_LTF symbols are D-LTFs (N_LTF = 1, 2, 4 and 4 for N_STS = 1 to 4), and the estimator counts the tones of the first one to learn N_ST.

D-LTFs
^^^^^^

For D-LTF *n* and tone *t*, lane *i* adds P[k][n] s_t y_i to its entry H[i][k] for every stream k < N_STS by a read-modify-write of its H memory. P is the 4x4 cover matrix of the standard (rows are streams), and s_t is the tone's training value from ``tin_ltf_sign``, which the estimator removes here so that a tone whose training value is -1 is not equalized inverted. The first D-LTF writes instead of adding and writes zero into the columns k >= N_STS. The last D-LTF divides by N_LTF with rounding and saturates to B bits, so there is no separate scaling pass. A D-LTF tone takes an 8-cycle slot.

Filter build
^^^^^^^^^^^^

After the last D-LTF tone, the filters of all tones are built in tone order. Each lane forms the ten products conj(H[i][j]) H[i][m] of its own row (j <= m), one per cycle. The filter unit sums them over the lanes into the Gram matrix, adds the noise variance to the diagonal, normalizes, and factors G = L D L^H with one shared reciprocal for the four pivots. A pivot below the floor is clamped to it, so a near-singular channel gives a finite filter, and every gain of that tone is set to zero. The filter unit forms U = L^-1 and hands U, the four reciprocals and their shifts to the lanes. Lane *i* computes column *i* of W = G^-1 H^H = U^H D^-1 U conj(h_i) from its own H row in 16 cycles (6 for U conj(h_i), 4 for D^-1, 6 for U^H), and 4 more cycles give its terms W[k][i] H[i][k] of the diagonal of W H. The filter unit transposes the columns so that lane *k* receives and writes row *k*, and sums the diagonal terms into the stream gains. In exact arithmetic the diagonal of W H equals 1 - sigma^2 (G^-1)_kk, the reliability of stream *k*. The gain is taken from the filter as stored, so it is the bias that the demapper actually sees. On badly conditioned tones the rounding of W moves it away from the exact reliability (over 3,000 random four-stream tones at 30 dB and B = 10: 2.2 steps of 1/256 rms, 5% of the gains more than 4 steps off, 41 at most).

The filter unit accepts a tone every 36 cycles. The first row is written 108 cycles after the build starts: 12 for the tone's three Gram units, 48 from the last of them to U (40 of them in the filter unit), 32 for its five W column units, which alternate with the next tone's Gram units, and 16 through the exchange to the row's second half. Each later row follows 36 cycles after the one before, so the last row is written 36 N_ST + 72 cycles after the build starts. The build starts 8 cycles after the input edge of the last D-LTF tone when that tone finds the estimator free, so the 242 filters of an 8 MHz packet are ready 8,792 cycles after that edge, against the 9,600 cycles of two symbol times. On commit 8945cf8 the builds of the bench's ``workload`` run (242 tones) and ``streams`` run (56 and 114 tones) end exactly 36 N_ST + 72 cycles after they start, and ``workload`` prints ``filter_ready_cycles`` 8,803, which adds the 11 edges from the last row to the transfer of the first word. Data tones that arrive meanwhile wait in the tone buffer, and equalization of the packet starts once every filter is ready.

Data symbols and the slot
^^^^^^^^^^^^^^^^^^^^^^^^^

The lanes work in slots, one slot per data tone. The slot of tone t+1 equalizes it, predicts tone t, updates tone t-1 and does one unit of refresh work, four multiplier cycles each. Lane *k* equalizes stream *k* (x_k = W[k] y), lane *i* predicts its antenna (yhat_i = H[i] xhat, and the error y_i - yhat_i) and updates its row (H[i][k] += mu e_i conj(xhat_k) for k < N_STS). A refresh unit is four Gram products or four steps of a W column. Cycle 0 is the cycle in which the sequencer takes the tone from the buffer's head, so a tone that finds the lanes idle is taken in the cycle after its input edge.

.. list-table:: Slot with its tone taken at the start
   :header-rows: 1

   * - Cycle
     - Multiplier
     - H memory
     - W memory
   * - 0
     - refresh unit of the previous slot, step 3
     - update write of tone t-2, half 0
     - equalization read of tone t+1, word 0
   * - 1
     - refresh unit of the previous slot, step 4
     - update write of tone t-2, half 1
     - equalization read, word 1
   * - 2 to 5
     - equalize tone t+1, entries 0 to 3
     -
     -
   * - 6 to 9
     - predict tone t, entries 0 to 3
     - 7 and 8: update reads of tone t-1
     - 8 and 9: write of a rebuilt W row, when one is ready
   * - 10 to 13
     - update tone t-1, streams 0 to 3
     - 10 and 11: reads of the refresh unit's tone
     -
   * - 14 and 15
     - refresh unit, steps 1 and 2
     - prediction reads of tone t+1, for the next slot
     -

The slot's own control runs slot cycles 4 to 15. The equalization in cycles 0 to 5 belongs to the take, and a take holds the slot's control for four cycles (see `Equalization during a slot`_), so a slot that takes its tone at its start lasts 16 cycles. A slot whose tone was equalized ahead of it, during an earlier slot, starts at slot cycle 4 and lasts 12 cycles. Slots that only predict and update, or only refresh, take no tone and also last 12 cycles.

The refresh unit is launched in cycle 9 and its last two steps run in cycles 0 and 1 of the next slot. The update of tone t-1 is written in the two cycles after the slot, which are cycles 0 and 1 of the next slot or cycles 4 and 5 of a 12-cycle slot. Each lane collects its four updated entries in an update register as they leave the rounding stage, so the write does not depend on when the results arrived. The prediction reads fetch the row of the tone that the next slot predicts, which is the tone that this slot equalized or took ahead. Its row stays in the lane's row register until the next slot's prediction, because only the update reads of that slot reload the register.

The update multiplies by the error of tone t-1, which each lane keeps in an update error register of its own (2(B+6) bits). It is loaded from the prediction error register at the start of the slot, and the prediction of tone t loads the prediction error register only at its end, so the two errors never share a register, whatever holds the slot.

Each lane slices its own stream to the packet's constellation, and a tone marked ``tin_pilot`` to BPSK, because pilots are BPSK whatever the data constellation. The four decisions are exchanged through the filter unit, and the sequencer keeps them in a three-entry decision queue until the tone's prediction. Decisions of absent streams are zero, and their columns of H are never updated. The H memory is accessed only in the slot cycles of the table, and the W memory's single port is shared as given in `Equalization during a slot`_.

A slot starts as soon as the previous slot has ended, no take's entries are issuing, the refresh queue has room and a tone has been equalized ahead, or is waiting at the buffer's head with its filter ready while the output stage has room. The refresh unit's last step comes in the cycle after the slot, so a take in the slot's last cycles holds that step, and the next slot waits for it. Within a packet a slot waits for the next tone rather than running without one, except when the head tone waits for its rebuilt row (see `Refresh`_). After the packet's last tone, its last two tones are finished in slots that only predict and update, followed by slots that only refresh until the last symbol's rebuilt tones are written. The next packet's first tone leaves the buffer after that.

At 16 cycles a tone, the lanes serve 300 tones in a symbol time against the 242 that arrive, so the tones that waited during the filter build are drained in about eight symbols, with refresh running all the time.

Equalization during a slot
^^^^^^^^^^^^^^^^^^^^^^^^^^

A data tone that arrives while a slot is running is equalized at once rather than after the slot. The sequencer takes it in any cycle of the slot, the first included, or of a take's hold after the slot has ended, when all of these hold:

* it came in while no tone was stored in the buffer;
* its filter is ready, that is, no rebuild of its tone has started without its row being written (see `Refresh`_);
* the output stage has room for its word;
* no tone was taken in the three cycles before;
* fewer than two tones are equalized ahead of their own slots, not counting the tone whose slot starts in that cycle.

The buffer flags its head tone when the tone came in to an empty buffer, and the flag stays while later tones arrive behind it, so such a tone is taken as soon as the other rules let it. Tones that came in behind others are taken only at slot starts, and never hold a slot.

The take uses the W port in the take cycle and the next, and the multiplier in the four cycles after those. The slot's control issues each multiplier step one cycle before the multiplier runs it, and in the four cycles after the take it issues the equalization's entries instead and stands still. Every action of the slot that falls in the cycle after the take or later therefore comes exactly four cycles later: the multiplier steps and their operands, the U entries, the H accesses, the refresh unit's launch, steps and release, the row write, the update's entry into the refresh queue and the start of the update write. Results that are already in flight in the take cycle, such as an H read, a product or a rounding, arrive on time and wait in their registers, which nothing else loads during the hold. A tone taken in the fourth cycle after a take holds the slot for four more cycles. In the table, c is the take cycle, the slot's control is at slot cycle s in it, and step n is the last slot step that the multiplier runs before the take.

.. list-table:: Tone taken in cycle c of a running slot
   :header-rows: 1

   * - Cycle
     - Multiplier
     - Slot control
     - H memory
     - W memory
   * - c
     - slot step n
     - slot cycle s, issues step n+1
     - access of slot cycle s
     - equalization read, word 0
   * - c+1
     - slot step n+1
     - holds, issues entry 0
     -
     - equalization read, word 1
   * - c+2
     - equalize, entry 0
     - holds, issues entry 1
     -
     - free for a row write
   * - c+3
     - equalize, entry 1
     - holds, issues entry 2
     -
     - free for a row write
   * - c+4
     - equalize, entry 2
     - holds, issues entry 3, may take again
     -
     - free for a row write
   * - c+5
     - equalize, entry 3
     - slot cycle s+1, issues step n+2
     - access of slot cycle s+1
     - free for a row write
   * - c+6
     - slot step n+2
     - slot cycle s+2, issues step n+3
     - access of slot cycle s+2
     - free for a row write

A slot that takes its tone at its start is the case s = 4 with the take in cycle 0, so its tone's entries run in cycles 2 to 5 and its own steps follow from cycle 6.

The slot's sums resume unchanged, because each lane has a second accumulator for equalization. The equalizer's four steps always run back to back, start from zero and forward their running sum, and the last one loads the equalization accumulator, which feeds the stream register. The slot accumulator loads only on the slot's own steps and keeps its running sum through the equalization. A slot step that is not the first of its sum forwards the result of the step before it when that step was the slot's own, and starts from the slot accumulator otherwise. A prediction, a Gram product or a W column sum can therefore be split at any step, and every result is the same as without the equalization. The slot's pipeline registers behind the multiplier (the rounding stages, the parked W0 sum, the terms, the prediction error and the update register) load only on the slot's own steps, so the equalization passes through them without changing them.

A tone's index and output markers travel with its equalization and reach the output stage 8 cycles after its take. Each lane keeps the gain from W word 0 at its last equalize step, because a take four cycles later reads the next tone's word into the same register. The slicer takes the pilot flag of the tone whose stream it slices, and the four decisions enter the decision queue 9 cycles after the take. Each lane keeps the samples of the last three tones taken, and at a slot start it picks the predicted tone's sample by the number of tones equalized ahead. The sequencer keeps the tone index, refresh flag and symbol parity of up to two tones ahead until their slots.

A rebuilt W row is written in slot cycles 8 and 9, half 0 and then half 1, moved by any hold. Only the two equalization reads of a take use the port otherwise, in the take cycle and the next, and they come first. A half that meets one of them is written in the next free cycle, and takes are at least four cycles apart, so each half waits at most two cycles.

A core reset during an equalization or a held slot clears the slot, its holds, the equalization and the queues at once. The held sums and queued samples need no reset, because nothing reads them without a valid step. Every tone in flight is dropped as in any other reset, and the lanes start idle.

Refresh
^^^^^^^

In data symbol *s* (counted from 0 at the packet's first data symbol), the tones *r* with r mod M = s mod M are rebuilt. M is the refresh share, 8 or 16 from the ring, and MDET uses 16 whenever N_ST is below 32. Tone *r*'s Gram starts after tone *r*'s own update in symbol *s*, and its new W row is written before tone *r* is equalized in symbol *s+1*. A rebuilt filter therefore always sees the updated channel, and first serves the next symbol. The filter unit delivers U 40 cycles after a tone's last Gram product. Up to three rebuilt tones can be in progress at once around the end of a symbol. The unit of gain terms follows the release of the tone's inverse, after which the filter unit may already hold the next tone's inverse, so it reads the H row of the tone whose W row is pending.

A rebuilt tone's refresh must finish within N_ST - 2 slots of its update. The deadline is one slot shorter when tone *r* of the next symbol is taken as the only tone ahead of its slot, and two slots shorter when it is taken as the second. A rebuilt row counts as written when its second half is. Until then the sequencer does not take its tone from the buffer, whether at a slot start or during a slot, and while that tone waits at the buffer's head the sequencer starts slots that only refresh, as after a packet, so the row is always written. Results therefore never depend on the timing. A missed deadline costs only throughput and the waiting tone's latency.

A rebuilt tone needs eight refresh units, 32 multiplier cycles: three units for its 10 Gram products and five for its 16 W column steps and 4 gain terms. With one unit a slot, M = 16 gives a rebuilt tone 64 cycles on average, and M = 8 gives it exactly the 32 it needs, with no unit to spare. At N_ST of 24 to 29 and M = 8, the symbols in which one tone more than N_ST/8 is rebuilt then miss deadlines (the design review counted misses with tones sent back to back at every N_ST from 24 to 29, and at 26 and 27 with tones spread over the symbol). The review counted no miss at N_ST of 30 or more with M = 8 in either pattern, nor at any N_ST with M = 16, and MDET uses M = 16 below 32. With M = 8 the deadline can also be missed at N_ST of 33 to 36 when tones arrive at the arrival rule's rate (see `Latency`_), and the tone then comes out up to 50 cycles after its input. On commit 8945cf8, packets of two 16-QAM streams and 20 data symbols, with the data held back until the filters were built and then each data tone sent at the earliest edge the rule allows, gave 4, 304, 277 and 2 words over 13 cycles at N_ST 33 to 36 (50 cycles at worst, at 34 and 35) and none at 30, 32, 37 and 40. These cases and their pacing ran in a scratch copy of the bench and are not kept. The last data symbol of a packet is refreshed like the others, in the refresh-only slots after the packet, and its filters are not used.

Output
^^^^^^

The output stage scales each present stream by its ``OUT_GAIN`` setting, rounds and saturates it to 12-bit I and Q, and sends the four streams with the four 8-bit gains as one 128-bit word. Absent streams are sent as zero with a zero gain. It scales the streams straight from the lanes' stream registers, and the saturation follows in front of the output register.

Numbers
-------

All arithmetic is on two's complement integers. rnd(v, s) adds 2^(s-1) and shifts right arithmetically by s (a negative s shifts left), and sat(v, w) clamps v to w signed bits. Complex products are exact. The table gives each step with its format. B is ``ENTRY_BITS``.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Result
   * - input scaling
     - yq = rnd(y, 12 - B) per component
     - B+1 bits (rnd(2047, 2) is 512 for B = 10)
   * - D-LTF sum
     - acc = sat(acc + P[k][n] s_t yq, B + 2), first D-LTF without acc
     - B+2 bits
   * - D-LTF end
     - H = sat(rnd(acc, log2 N_LTF), B)
     - B bits
   * - Gram
     - G[j][m] = sum over lanes of conj(H[i][j]) H[i][m], then G[j][j] += NOISE << (2B - 20)
     - exact
   * - normalization
     - e = bitlength(max_j G[j][j]) - 17, Gn = sat(rnd(G, e), 18)
     - 18 bits
   * - absent streams
     - Gn[k][k] = 2^16 for k >= N_STS
     -
   * - pivots
     - D_j = Gn[j][j] - rnd(sum_k<j Re(F[j][k] conj(L[j][k])), 12), clamped to [128, 2^18 - 1]
     - 18 bits
   * - reciprocal
     - 1/D ~ m 2^-(n+15), n = bitlength(D), m from a cubic in Horner form
     - 17 bits
   * - factor
     - F[i][j] = sat(G[i][j] - rnd(sum_k<j F[i][k] conj(L[j][k]), 12), 20), L[i][j] = sat(rnd(F[i][j] m_j, n_j + 3), 18)
     - L in Q5.12
   * - inverse factor
     - U = L^-1: U[i][j] = sat(-L[i][j] - rnd(sum_j<k<i L[i][k] U[k][j], 12), 18)
     - Q5.12
   * - lane reciprocals
     - n_min = min n_k, r_k = m_k >> 3 (13 bits), headroom c = clamp(floor((2B - 1 - n_min - e) / 2), 0, 13), v shift s_k = n_k - n_min + 13 - c, w = max(0, 33 + n_min + e - 3B + c)
     -
   * - lane, U conj(h)
     - z_k = sat(rnd((conj(H[i][k]) << 12) + sum_j<k U[k][j] conj(H[i][j]), B - 2), 18)
     - 18 bits
   * - lane, D^-1
     - v_k = sat(rnd(z_k r_k, s_k), 14)
     - 14 bits
   * - lane, U^H
     - W[a][i] = sat(rnd((v_a << 12) + sum_k>a conj(U[k][a]) v_k, w), B)
     - B bits
   * - gain
     - gain_a = clamp(rnd(sum over lanes of Re(W[a][i] H[i][a]), 2B - 16), 0, 255), or 0 if a pivot was clamped
     - 8 bits
   * - equalize
     - x_k = sat(rnd(sum_i W[k][i] y_i, B - 9 + W_SCALE), 12)
     - Q3.9
   * - decision
     - nearest point of the constellation with amplitude 512, 362, 162 or 79 (BPSK, QPSK, 16-QAM, 64-QAM), levels +-1, +-3, +-5, +-7 times it
     - Q3.9
   * - error
     - e_i = sat(rnd((y_i << (B - 3)) - sum_k H[i][k] xhat_k, 5), B + 6)
     - 4 fractional bits
   * - update
     - H[i][k] = sat(H[i][k] + rnd(e_i conj(xhat_k), 13 + MU), B)
     - B bits
   * - output
     - sat(rnd(x_k OUT_GAIN_k, 6), 12)
     - Q3.9

W_SCALE is 4, so a W entry holds 2^(B+4) times the filter in streams per input LSB. The pivot floor of 128 is 2^-10 of the largest normalized Gram diagonal. A tone on which the weakest stream is more than about 30 dB below the strongest therefore clamps and is sent with zero gains, as an erasure, even where the channel is not near-singular. In 20,000 random 4x4 channels this is 0.12% of the tones at 30 dB SNR and 0.77% at 42 dB. MU values outside 2 to 12 act as 12. W is scaled to the input LSB, so the input level must stay near its nominal 512 LSB rms per antenna: with four streams at 30 dB, W saturates on 0.2% of the tones at nominal level, 1.2% at 6 dB below and 4.8% at 12 dB below. The headroom c moves the lanes' v terms up on tones with a weak pivot or a low level, so they keep their 14 bits. NOISE counts 16 squared input LSBs at every B, so at B = 10 the highest settable SNR at nominal level is 42 dB.

The reciprocal normalizes its input to m' in [1, 2), takes the segment from the two bits below the leading one and a 15-bit position t within the segment, and evaluates c3, then c2 + rnd(acc t, 15), c1 + rnd(acc t, 15) and c0 + rnd(acc t, 15). The coefficients are a cubic minimax fit of 1/m' on each quarter of [1, 2), found by the Remez exchange in ``model/gen_recip.py`` and rounded to 16 fractional bits. This follows the Horner-form polynomial approximation of the reference thesis (Benbouchama, "Contribution à l'implémentation des réseaux de neurones artificiels sur hardware reconfigurable FPGA", section II.2.2 d). Its error against 1/D is at most 2.421 LSB of the result over every pivot from 128 to 2^18 - 1, reached at pivot 20,011, and the result lies in [2^15, 2^16 - 1].

.. list-table:: Reciprocal coefficients (16 fractional bits)
   :header-rows: 1

   * - Segment
     - c0
     - c1
     - c2
     - c3
   * - 0
     - 65535
     - -16346
     - 3890
     - -651
   * - 1
     - 52428
     - -10472
     - 2024
     - -290
   * - 2
     - 43690
     - -7276
     - 1182
     - -148
   * - 3
     - 37449
     - -5347
     - 749
     - -83

Word sizes
^^^^^^^^^^

The formats above come from a fixed-point study in the model, following the method of the same thesis (section II.3): each stage's range was bounded from the signal levels (input at 512 LSB rms per antenna, unit-energy constellations, the Gram normalized to an 18-bit mantissa) and the remaining quantization was measured against a double-precision receiver on the same received tones. ``model/study.py`` repeats the measurement. Its output, error vector magnitude in dB over six data symbols of 242 tones:

.. list-table::
   :header-rows: 1

   * - Condition
     - Double precision
     - B = 10
     - B = 11
     - B = 12
     - B = 13
     - B = 14
   * - 4 streams, 64-QAM, 30 dB, 60 Hz
     - -11.55
     - -11.44
     - -11.55
     - -11.58
     - -11.54
     - -11.58
   * - 4 streams, 16-QAM, 20 dB, 60 Hz
     - -7.64
     - -7.64
     - -7.65
     - -7.67
     - -7.67
     - -7.67
   * - 2 streams, 64-QAM, 30 dB, 200 Hz
     - -18.16
     - -17.92
     - -18.15
     - -18.24
     - -18.24
     - -18.25
   * - 1 stream, 64-QAM, 35 dB, 200 Hz
     - -25.19
     - -24.46
     - -25.06
     - -25.23
     - -25.33
     - -25.34

The double-precision receiver has no tracking, which is why the model can come out slightly better. At B = 12 the fixed-point receiver is within 0.1 dB of double precision in every condition, and B = 10 loses up to 0.7 dB on one stream at 35 dB. B is 10, the smallest size, because the first synthesis came out far above the planned cell count (see the run records). The lanes' 14-bit v and its shift of 13 were chosen from the same study: a shift two steps larger costs 0.36 dB with four streams at B = 12, and smaller shifts gain nothing. The four-stream figures are set by the random channels, whose worst tones are badly conditioned, and not by word size. W_SCALE was set from the same study: one step larger saturates W on weak tones and costs 2 dB with four streams.

Budgets
-------

Throughput
^^^^^^^^^^

A data tone costs 16 cycles, so a symbol of 242 tones takes 3,872 of its 4,800 cycles, against the limit of 19 cycles a tone. The filter build takes 36 cycles a tone. After the build about 440 tones are waiting, and the buffer holds 512.

A tone equalized during a slot holds that slot for exactly its four multiplier cycles, and its own slot then runs in 12 cycles, so such a tone also costs 16 cycles. While the buffer is never empty, a tone is waiting whenever a slot ends and is taken at the slot's start, and no slot is held by another tone.

Latency
^^^^^^^

Latency is counted from the edge at which ``tin_valid`` and ``tin_ready`` are both high to the edge after which ``tout_valid`` shows that tone, with the filters ready and the buffer empty. The buffer is empty when it holds no other tone at that edge, and a tone taken into the lanes at that edge does not count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - input register takes the tone and its tone index
   * - 1
     - W memories latch the word-0 address taken straight from the input register through the buffer's bypass, lanes register y
   * - 2
     - word 0 in its operand registers at the multiplier
   * - 3
     - word 1 in a second pair of operand registers, first product stage of entry 0
   * - 4 to 7
     - second product stage with accumulation in the equalization accumulator, entries 0 to 3
   * - 8
     - round and saturate into the lane's stream register
   * - 9
     - output stage scales the streams taken straight from the lanes (see `Lane to output stage`_)
   * - 10
     - output register drives ``tout_*``

That is 10 of the 13 allowed cycles, and a tone gets it whenever it is taken in the cycle after its input edge, whether the lanes are idle or in any cycle of a slot. A tone that is not taken at once is delayed by the cycles it waits. With the filters ready and the buffer empty it waits in two cases:

* a tone was taken less than four cycles before, and the tone waits until four cycles after that take, because the multiplier's four equalization cycles cannot be shared;
* two tones are already equalized ahead of their slots, and the tone waits for the running slot to end.

The first case gives the latency in the table, by the distance between the cycle after the tone's input edge and the previous take. A second tone sent one to three cycles after a tone that was taken at once is this case.

.. list-table::
   :header-rows: 1

   * - Cycles after the previous take
     - Waits
     - Latency
   * - 1
     - 3
     - 13
   * - 2
     - 2
     - 12
   * - 3
     - 1
     - 11
   * - 4 or more
     - 0
     - 10

The limit is missed in the cases below, all with the filters ready and the buffer empty. They are misses against the requirement and are stated here with their numbers.

.. list-table::
   :header-rows: 1

   * - Case
     - Latency
     - Cause
   * - A tone arrives while two tones are equalized ahead of their slots, such as the fourth of four tones with input edges 0, 4, 8 and 9 that arrive while no other tone waits.
     - up to 25
     - The tone waits for the running slot to end and is taken at the start of the next. The second tone ahead is taken at slot cycle 4 or later, so the tone waits at most 15 cycles after its input edge.
   * - Tones arrive faster than one every 16 cycles for a while, such as one tone every 12 cycles while ``tout_ready`` stays high.
     - 14, 18 and 22 for the eighth to tenth tones, then 50 for the eleventh, which finds the tenth still waiting, and 4 more for each later tone
     - The lanes need 16 cycles for every tone. Each tone taken ahead adds four cycles to the running slot, so two tones are soon equalized ahead and each later tone waits longer than the one before. The tenth still waits in the buffer at the eleventh's input edge, so the eleventh and every later tone come in behind another tone and are taken only at slot starts. The limit does not apply to them. On commit 8945cf8 a scratch copy of the ``latency`` run with its bursts set to 14 tones 12 edges apart (``fullscale`` case, 56 tones) gave 10 seven times, then 14, 18, 22, 50, 54, 58 and 62.
   * - ``tout_ready`` stays low while words are waiting.
     - grows by the cycles that ``tout_ready`` is low
     - A word is shown only after the words before it have been taken.

Two tones ahead is the depth that keeps every pair of tones within the limit. A deeper queue only moves the miss to a later tone, because tones that keep coming faster than 16 cycles a tone always overtake the lanes. Every tone stays within 13 cycles if tones arrive at least two cycles apart and no span of L cycles between two input edges holds more than 2 + L/16 tones, counting both, except at N_ST of 33 to 36 with M = 8, where a tone can wait for its rebuilt row (see `Refresh`_). Tones spread over the symbol time, as the interface asks, keep to it. This rule describes the input that meets the limit and does not narrow it.

Equalization during a slot adds registers to every lane: the equalization accumulator (two components of 35 bits at ``ENTRY_BITS`` 10), the update register (four entries, 80 bits), two more sample entries (48 bits) and the word's gain (8 bits). The sequencer adds the decision queue (three entries of four decisions, 288 bits), the entries of the two tones ahead and of the two equalizations in flight (about 50 bits), and the take counter with its copies in the four lane ports. The output stage loses its input register (171 bits). Synthesis gives 87,542 logic cells against 84,596 before the change, 3.5% more, about 900 cells more than the estimate of the registers and their multiplexers. The outline stays as frozen, so the utilization rises from 47.9% by about the same share, to about 49.6%, which the floorplan check measures at the next placement. The accumulator's start still chooses among the initial value, the running sum and the slot accumulator, with the choice made from registers, so the accumulator path gets no added level. The take decision gains terms from registers (the tones ahead, the take counter and the head tone's flag), and it already drives the W address through the bypass, so that path must be checked again after placement.

SRAM read
^^^^^^^^^

The macro's clock-to-output at the slow corner is 6.42 to 6.66 ns, 6.9 ns with the 5% derate. Of the 8.333 ns period, 0.25 ns goes to uncertainty and about 0.15 ns to setup, which leaves about 0.9 ns for the wire from a DOUT pin to its register. The operand registers therefore sit at the W memory's DOUT pins with no logic between, and the H memory's read registers sit at its own pins. The macros' address and data inputs need up to 1.05 ns of hold at the slow corner, so every SRAM clock pin is clocked about 0.7 to 0.8 ns before its registers, which also adds the same margin to the read path.

Lane to output stage
^^^^^^^^^^^^^^^^^^^^

The output stage scales the lanes' stream registers in the cycle after they are loaded, so the wire from each lane to the output stage and the 12 by 9 bit scale share one cycle. Lanes 0 to 2 sit in the upper channel and the output stage in the south-east corner, so the longest of these wires runs from lane 0's west end along the long axis and down across the middle row, about 3.1 mm east and 0.7 mm south. The table budgets that path at the slow corner with the 5% late derate. The register and scale figures come from the synthesized netlist of the whole block, timed without wires (commit e001051, worst path from lane 0's stream register to the scaled register). The wire figure assumes a ``sg13g2_buf_8`` every 300 um, each driving the 65 fF of its segment, 0.161 ns a stage in the kit's slow Liberty, about 13 stages.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - clock to output of the lane's stream register
     - 0.39
   * - output scale, multiply and round
     - 4.75
   * - repeated wire, 3.8 mm, derated
     - 2.21
   * - setup of the scaled register
     - 0.22
   * - setup uncertainty
     - 0.25
   * - total, against 8.333
     - 7.82

The path fits with about 0.5 ns to spare, which must also cover the skew between the lanes' and the output stage's clock branches and any detour around the SRAM rows, so it must be checked after placement. If it fails there, the scale can move into the lanes, which leaves only the saturation behind the long wire. The saturation to 12 bits lies between the scaled register and the output register, in the output stage. The output stage's previous input register, which held the streams for a cycle with only wire in front of it, is therefore left out.

Floorplan and clocking
----------------------

The die is a 3:1 rectangle with its long axis east-west, between the transmit baseband to the north and the host interface to the south. Data flows west to east. Utilization is the standard-cell area over the core area less the macros' area, measured on the netlist that enters the floorplan with scan flip-flops in place. The outline was drawn at 48% on the base netlist at RTL freeze, 3,739.68 by 1,247.40 um, and is fixed from then on, so a later netlist changes the utilization and not the die. The floorplan check allows at most 56%. The twelve macros stand in three rows with two logic channels between them.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Macros, west to east
   * - North, at the north edge
     - R0, pins south
     - TB0, H0, H1, H2
   * - Middle
     - MX, pins north
     - TB1, W0, W1, W2, each under its H
   * - South, at the south edge
     - MX, pins north
     - TB2, TB3, H3, W3

The upper channel holds the input stage and lanes 0 to 2, each between its H and W memory. The lower channel holds lane 3, the filter unit, the sequencer, the estimator and the ring, with the output stage in the south-east corner beside the ``tout_`` pins. The ``tin_``, ``ring_`` and ``scan_`` pins, ``clk`` and ``rst_n`` are on the west edge, the ``tout_`` pins on the east edge. Signals route on Metal1 to Metal5. The supply grid has Metal1 follow-pins, Metal5 straps over the SRAM rows that cross the macros' Metal4 supply pins, and TopMetal1 straps that are the block's supply pins. TopMetal2 is left to the chip.

``clk`` is carried to the middle of the core and drives a tree with equal east and west arms, so the ``tin_`` registers at the west edge and the ``tout_`` registers at the east edge are clocked within about 250 ps of each other. A tree fed from the west edge would put them 1.5 ns or more apart. ``ring_clk`` has its own small tree at the west end. Clock gates (``mdet_clock_gate``) stop each lane, the filter unit and the estimator when they are idle. Synthesis adds a clock gate in front of each group of eight or more registers that load under one enable, in place of the enable's feedback mux. The lanes' and the filter unit's registers therefore sit behind two levels of gates. The kit's only clock gate is a 1x cell, so before the tree is built each gate is placed in the middle of the loads that it drives and given one ``buf_8`` beside it to drive them, and the tree's buffers stand up to 800 um apart along a branch. Every branch is balanced to the deepest, and at the slow corner registers see the clock about 3.5 ns after the port, each unit gate up to 2.5 ns before its registers (tree stage, run 021). The unit gates' enables are therefore decoded from registers through a few gates only. A lane's gate opens whenever a tone is offered, a slot stage is valid, a refresh is open, the lanes are busy or the seven-cycle hold after busy runs, which covers every slot and D-LTF start, and the filter unit's gate opens with it.

Two steps follow the balanced tree. A leaf whose registers spread over more than 200 um, or lie more than 200 um from its driver, is split into clusters about 60 um across, each behind its own buffer, so that no register clock pin sits at the end of a long leaf wire. The registers behind the ``tin_`` and ``tout_`` ports are then brought to the mean clock arrival of all registers, because the port budgets count from that mean. A group of port registers that sees the clock more than 0.1 ns late is fed through a tap buffer from an earlier net of its own tree, and a group that sees it more than 0.1 ns early gets added delay in front of it.

Each SRAM clock pin hangs on its own tap buffer, taken from the latest net of its registers' tree that still reaches the pin 0.75 ns before their mean arrival. That net can lie high in the tree, up to 2 mm from the pin for the tone buffer's SRAMs, so the wire from the tap is repeated every 300 um to keep the pin's slew under the macro's 0.6 ns limit.

Scan has eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops, so no chain crosses domains. The chains are stitched in placed order after global placement, so that they add no pull between distant registers. In ``scan_mode`` the reset synchronizers are bypassed, and every clock gate, including those that synthesis adds, is held open by ``scan_en``.

RTL freeze
----------

The RTL is frozen at commit fff1d59. From then on an RTL change needs a reason from a report, a review or a failing test, and its commit message gives that reason. The freeze came after the first full pass to sign-off (runs 011 and 012), with the bench passing, coverage at 99.9% of lines and 98.9% of branches, and 96.7% of mutants killed; five mutants survive and are argued in :doc:`verification`, not killed by a test. Timing is not closed at the freeze, so changes for timing are expected, each with the report that calls for it.
