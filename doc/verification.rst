Verification
============

The top-level testbench ``tb/mdet_tb.sv`` (module ``mdet_tb``) holds one ``mdet`` as ``dut`` and works only through its ports, as a receive FFT, a demapper and a host would. It is written from :doc:`interface`, and its expected outputs come from the reference model. Every run sends tones, writes and reads the register ring, and compares each word on ``tout`` bit for bit with the model's word for that tone. A run ends with ``BENCH PASS`` when every check held, and otherwise prints ``BENCH FAIL`` with the reason and stops.

Clocks and resets
-----------------

``clk`` runs at the period given by the plusarg ``+period_ns`` (8.333 ns when it is absent). ``ring_clk`` runs at 40 ns with a phase offset, so the two clocks drift against each other as they would on the chip. Every run starts by asserting ``rst_n`` and ``ring_rst_n`` together for 160 ns, the minimum length in :doc:`interface`. The checks are armed only after that reset, so a random start state (``+verilator+rand+reset+2``) is never judged.

The bench changes its inputs at the falling edge of each clock and samples the outputs at the rising edge, before the design's own registers update. It numbers the rising edges of ``clk``, and the figures below are counted in those edges.

Expected values
---------------

``model/gen_cases.py`` writes four files for each case *NAME* into ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.tin.hex``
     - one tone per line, 28 hex digits: ``tin_data`` in bits 95:0, then ``first`` (96), ``nsts`` (98:97), ``mod`` (100:99), ``tpilot`` (101), ``ltf_sign`` (102), ``pilot`` (103), ``pilot_value`` (107:104), ``sym_last`` (108), ``pkt_last`` (109)
   * - ``NAME.tout.hex``
     - one expected word per line, 35 hex digits: ``tout_data`` in bits 127:0, then ``tout_tone`` (135:128), ``tout_pilot`` (136), ``tout_sym_last`` (137), ``tout_pkt_last`` (138)
   * - ``NAME.ring.hex``
     - ring bytes 0 to 8, the settings that the case was computed with
   * - ``NAME.count.hex``
     - the number of tones, then the number of words, as 8 hex digits each; an optional third line gives the number of clamped factorizations

Before a case is sent, the bench checks that each file holds exactly the counted lines, finds the packets and their D-LTF symbols (1, 2, 4 or 4 for N_STS of 1 to 4), and checks that the data tones and the words agree in number and in their markers (tone index, pilot, symbol and packet ends). A missing or inconsistent file fails the run.

The bench writes the case's settings through the ring, polls ``STATUS`` until the core has taken them, and then sends the tones in file order. Because the outputs depend only on the tones and the settings, and never on the pacing of ``tin_valid`` and ``tout_ready``, one case file serves every pacing. A case can also be sent several times in a row, since each packet is estimated afresh from its own D-LTFs. The words must come out in the same order. The bench reports the first eight mismatches with the word's index, its tone, the expected and the received word and their difference, and fails. A word after the last expected one fails at once, and a missing word is caught by the watchdog.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - output words
     - a word differs from the case, or more words come than the case gives
   * - output hold
     - ``tout_valid`` falls, or any ``tout_`` output changes, before ``tout_ready`` takes the word
   * - output tail
     - any ``tout_`` output changes after the last word of a stream is taken and before the next tone goes in
   * - handshake timing
     - ``tin_ready`` or ``tout_valid`` changes between two clock edges while only the bench's inputs moved
   * - reset
     - ``tin_ready`` or ``tout_valid`` is high while ``rst_n`` is low, or does not fall at once with ``rst_n``
   * - dropped tones
     - ``tout_valid`` rises after a core reset before a data tone has been sent again (during each core reset the bench offers a junk packet start with ``tin_valid`` high, which must not go in)
   * - reload
     - ``tin_ready`` rises within 40 ns of the end of a core reset alone (the reload must cross to the ring and back through the synchronizers), or stays low for 20 us
   * - ring reset values
     - the first read after a ring reset differs from the reset values (bytes 0 to 11: ``00 01 05 04 00 40 40 40 40 01 00 00``), although the bench shifted and updated through the reset
   * - status counts
     - ``PACKETS`` differs from the packets completed since the ring's reset, or ``CLAMPS`` lies outside its bound
   * - watchdog
     - a run passes its edge budget, or no transfer happens on ``tin``, ``tout`` or the ring for 30,000 edges

Once the last word of a stream has been taken, the output register only follows a pipeline that no longer moves, although the lanes still write the refreshed filters of the last data symbol. Its outputs must therefore hold that word.

The bound on ``CLAMPS`` comes from the files. A clamped factorization gives a zero gain on every stream, so the number of distinct filters with all gains zero seen in the output, plus the tones that the last data symbol refreshes (whose filters are never used), is an upper bound. Where ``NAME.count.hex`` has a third line, the count must match it exactly.

The ring is accessed no earlier than the sixth ``ring_clk`` edge after ``ring_rst_n`` rises. The ring leaves reset at the second edge and then takes no shift and no update for three cycles, as :doc:`clocking` counts them. Whenever the bench resets the ring, it drives shifts and updates with random bytes on every edge from the start of the reset to the fifth edge after it, and then reads the ring at the sixth edge, which must show the reset values.

Runs
----

Plusargs select the run (``+test=NAME``) and the seed of the bench's own random numbers (``+seed=N``).

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - ``workload``
     - ``workload``
     - Four streams of 64-QAM on 242 tones, 4 D-LTFs and 16 data symbols. The D-LTF tones arrive 8 edges apart, and the data symbols with ``tin_valid`` always high, so the buffer stays full and the output runs at the slot rate. ``tout_ready`` is always high. Prints ``cycles_per_tone`` and ``filter_ready_cycles``, and its activity gives the power figure.
   * - ``latency``
     - ``fullscale``
     - Sends the D-LTFs and the first data tone, waits for its word (the filters are then ready), and sends each further data tone a random 64 to 127 edges after the previous word was taken, so the buffer is empty and the tones meet every phase of the work left in the lanes. Prints ``latency_cycles``, the largest latency over these tones, and lists each tone that took longer than the shortest.
   * - ``streams``
     - ``streams``
     - Packets with N_STS 4, 1, 2 and 3 in a row on 56 and 114 tones, sent with ``tin_valid`` always high, so each packet waits in the buffer behind the one before. Checks ``PACKETS``.
   * - ``short``
     - ``short``
     - A packet with two data symbols sent at the symbol rate. Prints the latency of its last data tone, which waits behind the filter build.
   * - ``backpressure``
     - ``pilots``, twice
     - Holds ``tout_ready`` low once the first word is out, until the buffer is full. Then random ``tout_ready`` with long low periods and random ``tin_valid`` gaps.
   * - ``core_reset``
     - ``refresh16``
     - ``rst_n`` alone for 160 ns in mid-packet, with words partly out, then at 60 offsets 7 ns apart from a ring update on, so that the reset falls in each ``clk`` cycle of the first 413 ns of the settings transfer. Finally the case is sent again with its first tone offered from the end of the reset, so it goes in at the first edge with ``tin_ready`` high, and must match in full.
   * - ``ring_reset``
     - ``pilots``, twice
     - ``ring_rst_n`` alone for 160 ns at 60 offsets after a ring update, while the first packet runs, each followed by a read at the first edge allowed. The second packet is sent without rewriting the settings and must match, so the core kept its settings through every ring reset.
   * - ``both_resets``
     - ``fullscale``
     - Starts from a random state. Both resets for 160 ns each, in random order and overlap, in mid-packet and at 60 offsets after a ring update. After each, the ring reads its reset values and ``tin_ready`` rises. The case then runs with its settings written again.
   * - ``ring``
     - ``singular``, ``fullscale``
     - Random settings written and read back with ``STATUS``, three updates in consecutive cycles (``STATUS`` bit 1 set), an edge with both ``ring_shift`` and ``ring_update`` (a shift only), an update during a core reset followed by twelve more shifts (the update's bytes must reach the core), and an update at 25 offsets across the reload transfer after a core reset. Checks ``PACKETS`` and ``CLAMPS``.
   * - ``corner``
     - ``fullscale``, ``singular``, ``overshoot``
     - Full-scale D-LTFs on one stream, a near-singular channel with clamped pivots and zero gains, and a prediction error at its negative limit. While the full-scale case's filters are built and its clamp counts cross to the ring, the ring is reset every 200 to 600 edges, so status transfers are cut and their counts lost. The core must keep its settings, and the singular and overshoot cases must then each add exactly their own count to ``CLAMPS``.
   * - ``refresh``
     - ``refresh16``, then ``pilots``
     - Refresh share 16 with settings other than the reset values, and a traveling-pilot packet, which the base revision equalizes and tracks from decisions. Both go in as one stream. The pilots case's settings are written while the first packet runs, so the first packet must keep its own settings, and the second, queued behind it in the buffer, must start on the new ones.

The ``overshoot`` case sends one 4-stream 64-QAM packet on 56 tones with ``MU`` at 2, the largest tracking step. For tone 9, ``model/gen_cases.py`` searches the samples of data symbol 0 that throw the tracked channel rows far off, and then those of data symbol 1 that meet the rows with the opposite sign, so the prediction error of lane 1 saturates at its negative limit. The refresh after data symbol 1 rebuilds the tone's filter from the tracked rows, and the saturated value shows in the tone's word of data symbol 2.

In the ``backpressure`` run the bench counts the tones accepted since the tone of the last word taken. Tones leave the buffer in order, so that count is at least the number waiting in the buffer, and at most that number plus the tones that are equalized and not yet taken (four output credits and the sequencer's registers, eight in all). ``tin_ready`` must not be low while the count is under 512, and once ``tin_ready`` has been low for 200 edges with ``tout_ready`` low, the count must not exceed 520.

In the ``ring`` run the updates across a reload carry junk in the pending settings and the case's settings in the update, so the case that follows shows whether the last update won. Status polls would write the settings again and hide a lost update, so the final step is followed by the case alone, and the earlier steps only check that the handshake completes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Counted as
     - Limit
   * - ``cycles_per_tone``
     - ``workload``
     - edges from the transfer of the first data word on ``tout`` to that of the last, divided by the number of words less one
     - 19
   * - ``filter_ready_cycles``
     - ``workload``
     - edges from the input transfer of the last D-LTF tone to the transfer of the first data word on ``tout``
     - 9,600
   * - ``latency_cycles``
     - ``latency``
     - for each spaced data tone, the first edge at which ``tout_valid`` is high for its word, less the edge of its input transfer, less one; the largest value
     - 13

The latency counts the input transfer edge as edge 0 and gives the number of the edge after which ``tout_valid`` is high, which is one less than the first edge at which the demapper could take the word. A design whose output register drives ``tout_`` after edge 11 prints 11.

The filter-ready limit is counted from the last D-LTF as it arrives on the air, about 20 edges a tone. The workload sends its D-LTF tones 8 edges apart, which is faster than that but slower than the channel estimator takes them (4 edges a tone), so they do not queue in the buffer. A slower estimator would let them queue, and the figure would then include the queue, so the spacing can only make the figure worse, never better.

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs each entry of ``bench.plusargs`` in ``design.json``:

.. code-block:: text

   +test=workload
   +test=latency
   +test=streams
   +test=short
   +test=backpressure +seed=1
   +test=core_reset +seed=2
   +test=ring_reset +seed=3
   +test=both_resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4
   +test=ring +seed=5
   +test=corner +seed=6
   +test=refresh +seed=7

Run them with ``signoff run signoff/mdet.toml --only design,bench``. A run's log stands in ``build/signoff/mdet/bench/``. To repeat one run by hand, start the built program from the project's root with its plusargs. ``+mismatches=N`` lets a run go on to N mismatches before it fails, and ``+watchdog=N`` changes its edge budget.

The bench does not exercise the scan ports, which it holds low. It does not reach the wrap of ``PACKETS`` at 256 or the saturation of ``CLAMPS`` at 255. The final revision's pilot tracking needs the final revision's cases.

Mutant survivors
----------------

The sign-off tool runs the bench on mutants of the RTL (``signoff run signoff/mdet.toml --only mutants``). The checks below were written for mutants that survived an earlier draw, and each now fails at least one run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``rtl/mdet_lane.sv:138``, the positive limit test of ``sat_error`` stuck at 1 in lane 1, so a negative saturation gives the positive limit
     - the ``overshoot`` case in the ``corner`` run
   * - ``rtl/mdet_lane.sv:253``, ``w_write`` stuck at 0 in ``w_read_last``, so a W write reloads a read register with the last read data
     - the output tail check in the ``workload``, ``streams``, ``ring`` and ``corner`` runs, because the refresh writes after the last word change the gain bytes that the idle output register shows

The survivors below cannot change any output, for the reasons given, within the limit stated for the last one. They stay survivors, because the tool's proof does not finish on them. For each one, every output was also compared at every clock edge with and without the mutant over the eleven runs and 24 further runs with other seeds, and no difference was found. These comparisons were run on the RTL of commit b5017fc. The filter unit, the lanes, the sequencer's port decode and the clock gates' enables have changed since, and they were not repeated. The line numbers are those of the draw on commit fff1d59.

``rtl/mdet_filter_factor.sv:439``, bit 11 of the negative limit of ``f_im``
   The F entries are entries of Schur complements of the normalized Gram matrix, which is Hermitian and positive semidefinite with every diagonal entry at most 2^17. A pivot floor only adds to a diagonal entry, so the matrix stays semidefinite, and every F entry stays within the geometric mean of two diagonal entries, 2^17. For the same reason an L entry never exceeds 32 in magnitude, which is its own limit. The rounding of L to 12 fractional bits and the error of the reciprocal add a few hundred LSB at most, so F never comes near its limit of 2^19, and neither limit value can reach an output. A random search over quantized channels with nearly collinear columns and the smallest ``NOISE`` found no F entry above 131,058.

``rtl/mdet_sequencer.sv:828``, ``mode == MODE_BUILD`` stuck at 1 in ``lane_busy``, and the terms before ``column_closing`` stuck at 1 there
   The mutant keeps the lane and filter clocks running. The lane and filter gates close only after seven cycles without a slot, a D-LTF, a build, a unit, an update tail or an open row, and only while no tone is offered, no slot stage is valid and the refresh queue is empty. Every lane register then either loads under an enable that is low, or follows sequencer outputs that hold their idle values (a zero operand, no issue and no memory access) through a pipeline shorter than those seven cycles. A filter value reaches a lane register only through a product with the operand, which is zero while idle. A running clock therefore loads every lane register with the value it already holds. This was checked register by register for the lanes. In the filter, the factorization's idle issue has a zero operand and no accumulation, so its multiplier and accumulator settle in the same way. The other filter registers were not checked one by one, and for them the comparison above is the only evidence.

An earlier draw also left two mutants of the W row write enable alive, argued as harmless in the same way. On the current RTL, where each lane decodes its memory ports from its own copy of the sequencer state, one of them survives again, in lane 0's copy (``rtl/mdet_sequencer.sv:1009``, ``slot_busy & (slot_cycle == 4'd8)`` stuck at 1 in the W row write). It was not compared edge by edge on this RTL, and no new test kills it.

The survivor below was argued only. It was not compared edge by edge as the others were.

``rtl/mdet_lane.sv:1041``, ``p1_valid`` stuck at 1 in lane 2 as the load enable of the accumulator and the second-stage fields
   The fields that the mutant loads in every cycle (``p2_op``, ``p2_index``, ``p2_last``, ``p2_kind``, ``p2_dest``, ``p2_save``, ``p2_inject``) are read only with ``p2_valid``, which is not mutated and follows ``p1_valid`` by one cycle, so in every valid cycle they hold what the correct design holds. The accumulator differs only if it loads in an idle cycle. In an idle cycle the operands are zero, so the two vectors of every product add up to the rows' constant offset, which ``PAIR_BIAS`` cancels, and the sum equals its start value. That start value is the previous sum or the accumulator itself, so the accumulator keeps its value, unless ``issue_first`` is high in a cycle without a valid issue, which the bench never produced. Whether the sequencer can produce it was not proved. The argument was written when each product was held as two vectors; products are now held as three, and it was not checked again for them.

