Verification
============

The top-level testbench ``tb/mdet_tb.sv`` (module ``mdet_tb``) holds one ``mdet`` as ``dut`` and works only through its ports, as a receive FFT, a demapper and a host would. It is written from :doc:`interface`, and its expected outputs come from the reference model. Every run sends tones, writes and reads the register ring, and compares each word on ``tout`` bit for bit with the model's word for that tone. A run ends with ``BENCH PASS`` when every check held, and otherwise prints ``BENCH FAIL`` with the reason and stops.

Clocks and resets
-----------------

``clk`` runs at the period given by the plusarg ``+period_ns`` (8.333 ns when it is absent). ``ring_clk`` runs at 40 ns with a phase offset, so the two clocks drift against each other as they would on the chip. Every run starts by asserting ``rst_n`` and ``ring_rst_n`` together for 167 ns. The reset runs below hold ``rst_n`` for 167 ns and ``ring_rst_n`` for 160 ns, the minimums of :doc:`interface` at these clocks. The checks are armed only after that reset, so a random start state (``+verilator+rand+reset+2``) is never judged.

The bench changes its inputs at the falling edge of each clock and samples the outputs at the rising edge, before the design's own registers update. It numbers the rising edges of ``clk``, and the figures below are counted in those edges.

Expected values
---------------

``model/gen_cases.py`` writes four files for each case *NAME* into ``tests/cases``. Each file begins with a comment line that names the generator, which ``$readmemh`` skips, so the files must be written again with the script rather than edited.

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
     - Four streams of 64-QAM on 242 tones, 4 D-LTFs and 16 data symbols. The D-LTF tones arrive 8 edges apart, and the data symbols with ``tin_valid`` always high, so the buffer stays full and the output runs at the slot rate. ``tout_ready`` is always high. Prints ``cycles_per_tone`` and ``filter_ready_cycles``, and its activity gives the power figure. Checks that no slot is held by a take while tones wait (see below).
   * - ``latency``
     - ``fullscale``
     - Sends the D-LTFs and the first data tone and waits for its word, so the filters are ready. Spaced tones then go in a random 64 to 127 edges after the previous word was taken, so each finds the buffer empty and starts a slot. In three rounds every spaced tone is followed by a second tone exactly 1 to 16 edges later, each offset once a round in random order, and the last 15 tones go in spaced alone. Prints the latencies of the spaced tones and, for each offset, of the second tones, and lists each spaced tone that took longer than the shortest. The case is then sent again, and after its first word two rounds of twelve bursts go in, 3, 4 and 5 tones at spacings of 2, 3, 4 and 5 edges in random order, each burst a random 64 to 127 edges after the previous word, with the last 15 tones spaced alone. Every tone of both packets is checked against the slot schedule (see below). The run then prints ``latency_cycles`` over the tones of both packets that found the buffer empty, and fails if any tone missed the schedule.
   * - ``streams``
     - ``streams``, then ``broken``
     - Packets with N_STS 4, 1, 2 and 3 in a row on 56 and 114 tones, sent with ``tin_valid`` always high, so each packet waits in the buffer behind the one before. Checks ``PACKETS``. Then broken packets (see below): the first packet of ``broken`` is cut short after 1, 31, 32, 33 and 63 of its data tones in turn, each cut followed by the second packet whole and, once the output has settled, by the third packet, whose 64 words must match the case. Its watchdog is 120,000 edges.
   * - ``short``
     - ``short``
     - A packet with two data symbols sent at the symbol rate. Prints the latency of its last data tone, which waits behind the filter build.
   * - ``backpressure``
     - ``pilots``, twice
     - Holds ``tout_ready`` low once the first word is out, until the buffer is full. Then random ``tout_ready`` with long low periods and random ``tin_valid`` gaps.
   * - ``core_reset``
     - ``refresh16``, then ``fullscale``
     - ``rst_n`` alone for 167 ns in mid-packet, with words partly out, then at 60 offsets 7 ns apart from a ring update on, so that the reset falls in each ``clk`` cycle of the first 413 ns of the settings transfer. The case is then sent again with its first tone offered from the end of the reset, so it goes in at the first edge with ``tin_ready`` high, and must match in full. Finally ``fullscale`` is sent up to its first word, a spaced tone starts a slot and a second tone follows 4 to 12 edges later, and ``rst_n`` is asserted for 167 ns from 1 to 4 edges after the second tone's input edge, while that tone is taken and equalized. The next packet's first tone is on ``tin`` from the release on, ``tin_ready`` must be low at the first edge after the release, and the case must match in full. ``CLAMPS`` must rise by 20 to 40, because the interrupted packet's counts can be lost in part.
   * - ``ring_reset``
     - ``pilots``, twice
     - ``ring_rst_n`` alone for 160 ns at 60 offsets after a ring update, while the first packet runs, each followed by a read at the first edge allowed. The second packet is sent without rewriting the settings and must match, so the core kept its settings through every ring reset.
   * - ``both_resets``
     - ``fullscale``
     - Starts from a random state. Both resets at their minimum lengths (167 ns for ``rst_n``, 160 ns for ``ring_rst_n``), in random order and overlap, in mid-packet and at 60 offsets after a ring update. After each, the ring reads its reset values and ``tin_ready`` rises. The case then runs with its settings written again.
   * - ``ring``
     - ``singular``, ``fullscale``
     - Random settings written and read back with ``STATUS``, three updates in consecutive cycles (``STATUS`` bit 1 set), an edge with both ``ring_shift`` and ``ring_update`` (a shift only), an update during a core reset followed by twelve more shifts (the update's bytes must reach the core), and an update at 25 offsets across the reload transfer after a core reset. Checks ``PACKETS`` and ``CLAMPS``.
   * - ``corner``
     - ``fullscale``, ``singular``, ``overshoot``
     - Full-scale D-LTFs on one stream, a near-singular channel with clamped pivots and zero gains, and a prediction error at its negative limit. While the full-scale case's filters are built and its clamp counts cross to the ring, the ring is reset every 200 to 600 edges, so status transfers are cut and their counts lost. The core must keep its settings, and the singular and overshoot cases must then each add exactly their own count to ``CLAMPS``.
   * - ``refresh``
     - ``refresh16``, then ``pilots``, then ``refresh8``
     - Refresh share 16 with settings other than the reset values, and a traveling-pilot packet, which the base revision equalizes and tracks from decisions. Both go in as one stream. The pilots case's settings are written while the first packet runs, so the first packet must keep its own settings, and the second, queued behind it in the buffer, must start on the new ones. Then ``refresh8`` (four streams of 16-QAM on 24 tones, refresh share 8, 16 data symbols) goes in once its first word is out, with its data tones 1 to 4 edges apart at random and otherwise 12 to 51 edges apart, so that tones taken during slots meet the refresh units and the row writes. Every word must match, and the run fails when no tone goes in and no word comes out for 2,000 edges.

The ``overshoot`` case sends one 4-stream 64-QAM packet on 56 tones with ``MU`` at 2, the largest tracking step. For tone 9, ``model/gen_cases.py`` searches the samples of data symbol 0 that throw the tracked channel rows far off, and then those of data symbol 1 that meet the rows with the opposite sign, so the prediction error of lane 1 saturates at its negative limit. The refresh after data symbol 1 rebuilds the tone's filter from the tracked rows, and the saturated value shows in the tone's word of data symbol 2.

In the ``backpressure`` run the bench counts the tones accepted since the tone of the last word taken. Tones leave the buffer in order, so that count is at least the number waiting in the buffer, and at most that number plus the tones that are equalized and not yet taken (four output credits and the sequencer's registers, eight in all). ``tin_ready`` must not be low while the count is under 512, and once ``tin_ready`` has been low for 200 edges with ``tout_ready`` low, the count must not exceed 520.

In the ``latency`` run a spaced tone finds the lanes idle and leaves the buffer for its slot at once, so the second tone of a pair finds the buffer empty and meets the spaced tone's slot in each of its 16 cycles. ``tin_ready`` may be low only for a full buffer, so a second tone that does not go in at exactly its offset fails the run. The offsets are counted between the two input transfers, from the ports alone.

The bench predicts from the input edges alone when the schedule of :doc:`spec` (Equalization during a slot) takes each tone of a group, that is a spaced tone and the tones sent after it before the next spaced tone. A tone that came in while the buffer held no other tone is taken in any cycle of a slot once four cycles have passed since the last take and fewer than two tones are equalized ahead. Any other tone waits for a slot that takes it at its start. A slot lasts 16 cycles when it takes its tone at its start and 12 when its tone was taken ahead, and each take during it adds 4. The predicted latency is the take cycle less the input edge, plus 9, and each tone is judged as follows.

.. list-table::
   :header-rows: 1

   * - Tone
     - Check
   * - taken before the first slot of a tone taken ahead starts
     - exactly the predicted latency: 10 when taken at once, and 13, 12 or 11 when the last take was 1, 2 or 3 cycles before the cycle after its input edge
   * - came in to an empty buffer and taken later
     - at most 25 cycles
   * - came in while another tone waited
     - none

A slot for a tone taken ahead also waits for room in the refresh queue, which the ports do not show, so takes from that slot on are held only to the bound. The predictor gives the examples of :doc:`spec` (Latency): 13 cycles for a second tone one edge behind a spaced tone, 25 for the fourth of four tones with input edges 0, 4, 8 and 9, and 14, 18 and 22 for the eighth to tenth tones sent every 12 edges. Each burst is printed with its latencies beside the schedule's, for example ``cycles 10 11 12 25 62, schedule 10 11 12 <=25 (62)`` for five tones 3 edges apart, where a bare number is exact, ``<=25`` is the bound and a number in parentheses is the prediction for a tone that came in behind another, which is not checked.

In the ``workload`` run the bench judges every word whose tone went in at least 32 edges before the word ahead of it was taken. Such a tone is waiting when its slot starts, so it is taken at the start and no slot is held, and the word must follow the one ahead by at least 16 edges. ``cycles_per_tone`` must also be at most 16.00, so that together every step is exactly one slot. On commit 86ba6a0 all 3,871 judged words follow the one ahead by exactly 16 edges, ``cycles_per_tone`` is 16.00 and ``filter_ready_cycles`` is 8,803.

In the ``refresh`` run the ``refresh8`` case has every slot carry a refresh unit, and at 24 tones with share 8 a rebuilt row can miss its deadline, which must only delay its tone. The run prints the latencies after the first word, how many exceed 13, and how many words came less than 16 edges after the one before, which shows the takes during slots on the ports. On commit 86ba6a0 the latencies run from 10 to 93 cycles, 76 of the 383 words take more than 13, and 108 words come less than 16 edges after the one before, at 22.69 edges a word overall. Every word matches.

The ``latency_pair`` run is not in the sign-off list and is started by hand (see `Running the bench`_). It sends the ``fullscale`` case like the ``latency`` run, then four rounds of two tones 1, 2, 3 and 4 edges apart, each pair a random 64 to 127 edges after the previous word, and the rest of the case at full rate. For each pair it prints a line ``latency_pair_cycles spacing S first A second B`` with both latencies. These lines are not figures, so the sign-off tool ignores them.

The ``broken`` case holds three packets of two streams (QPSK, 32 tones, two D-LTFs and two data symbols, 30 dB, ``NOISE`` 20), and the bench sends its tones 20 edges apart with ``tout_ready`` high. :doc:`interface` (Tone input) leaves the words of a broken packet and of the packet after it undefined, so the bench only counts the words of the cut packet and the second packet. Once no word has come for 2,000 edges, it reads ``PACKETS`` and ``CLAMPS`` and sends the third packet. Its 64 words must match the model's words in full and in order, ``PACKETS`` must rise by one, and ``CLAMPS`` must stay within the case's count. The run fails if no word of the third packet comes for 4,000 edges after its last tone or the word before, since the core then hangs. The cuts fall after the first data tone, one tone short of the first data symbol's end, at that end, one tone after it, and one tone short of the packet's end. The generator checks that the model gives the third packet the same words whether the first packet is whole or cut after its first data tone, because each packet is estimated from its own D-LTFs.

On the RTL of commit 8945cf8 every cut passes, with 65, 95, 96, 97 and 127 words from the cut and the second packet, and the ``streams`` run ends at edge 88,023 (``signoff run signoff/mdet.toml -j 2 --only lock,design,bench,coverage,mutants``, and the same in the final revision's ``make final-bench``). With ``rtl/mdet_sequencer.sv`` of commit 9541111, the one before, in a scratch copy of the RTL, the first cut fails: the cut packet's one data tone gives its word, the second and third packets give none, and the run stops with ``BENCH FAIL broken packets: 0 of 64 words of the third packet after a cut after 1 data tones, none for 4000 edges, so the core hangs``. Run alone with ``+test=broken +cut=N``, that RTL hangs the same way at N of 1, 16, 31, 32, 33, 36 and 63, each time after exactly N words. A word of the third packet changed by one bit in a scratch copy of the case fails the run at that word.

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
     - the first edge at which ``tout_valid`` is high for a tone's word, less the edge of its input transfer, less one, taken as the largest over every data tone of both packets that went in after its packet's first word and found the buffer empty, the bursts included
     - 13

The latency counts the input transfer edge as edge 0 and gives the number of the edge after which ``tout_valid`` is high, which is one less than the first edge at which the demapper could take the word. A design whose output register drives ``tout_`` after edge 11 prints 11.

A tone found the buffer empty when the tone before it had left the buffer at or before the tone's own input edge, since a tone taken into the lanes at that edge no longer waits there. The ports do not show a take, so the bench places each take 10 edges before its word is first offered. That is the pipeline of the specification's Latency section, and it holds while ``tout_ready`` stays high, as it does throughout the run. For each packet the run prints how many tones found the buffer empty and the worst of them.

The latency limit applies to every tone that finds the filters ready and the buffer empty, including a tone that arrives while a slot is running. The lanes equalize such a tone at once and hold the running slot for the four cycles it takes, so only the four-cycle spacing between takes delays it. On the RTL of commit 86ba6a0 all 63 spaced tones take 10 cycles, and each offset gave the same latency in all three rounds:

.. list-table::
   :header-rows: 1

   * - Offset (edges)
     - 1
     - 2
     - 3
     - 4 to 16
   * - Latency (cycles)
     - 13
     - 12
     - 11
     - 10

On the RTL of commit 8945cf8 the run prints ``latency_cycles`` 25 against the limit of 13 (``signoff run signoff/mdet.toml --only design,bench,goals``), so the goal fails and stands open in the sign-off tool's pending list. In that run the goals check also reports an error for ``die_area_um2``, which has no figure without a layout. All 111 spaced and second tones of the first packet found the buffer empty, with 13 cycles at worst. Of the 111 tones of the second packet, 93 found the buffer empty, and the worst of them is the fourth tone of a burst at spacing 3, which arrives while two tones are equalized ahead and waits 25 cycles for the running slot to end, the case that the specification's Latency section gives. The third and later tones of a burst at spacing 2, and the fifth of a burst at the other spacings, came in behind another tone and are left out. The final revision's run prints the same figure. Before the preemptive slot schedule, the spaced and second tones gave 26 cycles at worst. The ``latency_pair`` run gives 10 cycles for the first tone of every pair and 13, 12, 11 and 10 for the second at spacings 1 to 4, the same in all four rounds and for the seeds 11 to 13.

The bursts gave the same latencies in both rounds, except for one burst of three at spacing 4. Each cell gives the latencies of the burst's tones in order:

.. list-table::
   :header-rows: 1

   * - Spacing (edges)
     - 3 tones
     - 4 tones
     - 5 tones
   * - 2
     - 10 12 38
     - 10 12 38 52
     - 10 12 38 52 66
   * - 3
     - 10 11 12
     - 10 11 12 25
     - 10 11 12 25 62
   * - 4
     - 10 10 10, and 10 10 16 once
     - 10 10 10 22
     - 10 10 10 22 58
   * - 5
     - 10 10 10
     - 10 10 10 19
     - 10 10 10 19 54

At spacing 2 the third tone comes in while the second still waits for its take, so it and the tones after it are not checked. At spacings 3 to 5 the fourth tone finds two tones equalized ahead and waits for the running slot to end, 19 to 25 cycles, within the bound, and the fifth comes in behind it. Of the 189 tones that the run checks, 188 agree with the schedule.

The miss is the third tone of the burst from edge 17872 (word 58, tone 2 of data symbol 1), which takes 16 cycles where the schedule gives 10. The burst is the first of its symbol. Its first tone finds the lanes idle under the specification and starts a slot with its take, the second is taken 4 cycles later as the first tone ahead, and the third 4 cycles after that as the second, each 10 cycles. The RTL instead starts a refresh-only slot every 12 cycles from edge 17807 on, with no tone in the buffer. Its condition ``refresh_block`` compares the refresh queue's head (tones 40 and 48 of data symbol 0) with ``head_tone``, the tone index of the buffer's empty head, which still shows 55, the last tone of symbol 0. The burst's first tone therefore meets the refresh-only slot started at edge 17867 and is taken ahead at edge 17873, the second is taken at 17877, and with two tones ahead the third waits until that slot ends. It is taken at edge 17887, together with the start of the first tone's slot. The specification starts a refresh-only slot within a packet only while the head tone waits for its rebuilt row (Data symbols and the slot, Refresh), so the check stays as it is and the run fails until the RTL is corrected.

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

Run them with ``signoff run signoff/mdet.toml --only design,bench``. A run's log stands in ``build/signoff/mdet/bench/``. To repeat one run by hand, start the built program from the project's root with its plusargs, for example ``build/signoff/mdet/bench/obj/bench +test=latency_pair``. The ``latency_pair`` run is left out of ``bench.plusargs`` because the tool takes at most twelve runs, and the final revision, which shares this bench, already has twelve (the design check fails a thirteenth with ``bench/runs: 13 runs (at most 12)``). For the same reason the broken packets run at the end of the ``streams`` run. ``+test=broken`` runs them alone, and ``+cut=N`` takes the one cut after N data tones. ``+mismatches=N`` lets a run go on to N mismatches before it fails, and ``+watchdog=N`` changes its edge budget.

The bench does not exercise the scan ports, which it holds low. It does not reach the wrap of ``PACKETS`` at 256 or the saturation of ``CLAMPS`` at 255. The final revision's cases and its twelfth run, ``traveling``, are described in :doc:`final_revision`.

Other entry widths
------------------

The netlist is built at ``ENTRY_BITS`` 10, and :doc:`spec` (Memories) allows 10 to 14. ``make entry-bits`` runs the bench at 13 and 14 through ``scripts/entry_bits.py``. For each width N the script copies the RTL files of ``design.json`` into ``build/entry_bits/N/rtl`` and sets ``ENTRY_BITS`` to N in the copy of ``rtl/mdet_pkg.sv``. The copy must differ from the package in exactly that line, and the line must read N, or the width fails before its build. The model then writes every case at that width (``python3 model/gen_cases.py --entry-bits N --out build/entry_bits/N/cases``), and the bench is built with Verilator as in ``make mutant-properties``: ``--binary --timing``, the kit's SRAM models, the clock gate model of ``scripts/mutant_compare.py`` and no C++ optimization. The eleven entries of ``bench.plusargs`` run with ``+cases=`` set to those cases, and so do the two row 0 cases below.

A run passes only when it prints ``BENCH PASS`` and exits with 0. A failed build or case file, a run without a verdict and a run past 600 s all count as failures. The script prints each run's verdict, with the first stream that differs in the first mismatch, and ends with ``ENTRY BITS PASS`` or ``ENTRY BITS FAIL``. The logs stand in ``build/entry_bits/N/runs/``, and you can repeat a run by hand from the project's root, for example ``build/entry_bits/14/obj/bench +test=short +cases=build/entry_bits/14/row0/row0_negative``. CI runs ``make entry-bits`` as one step.

The row 0 cases make the resumed W0 sum of stream 0 end negative. Each sends one BPSK packet at N_STS 1 on 24 tones, one D-LTF symbol and one data symbol, with no pilots and no noise, and the settings ``00 00 05 04 00 40 40 40 40`` (``NOISE`` 0). The sent value is the tone's training value on the D-LTF and +1 or -1 on the data tones, both drawn from the case's seed. Only the I part of each sample is set, and antennas 2 and 3 receive zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Antenna 0
     - Antenna 1
     - Stream 0 at 10, 13 and 14
   * - ``row0_mixed``
     - 512 times the sent value
     - -128 times the sent value
     - (512, 0) for +1 and (-512, 0) for -1, gain 255
   * - ``row0_negative``
     - -512 times the sent value
     - 0
     - (512, 0) for +1 and (-512, 0) for -1, gain 255

``model/gen_cases.py`` writes both with the other cases, and ``tests/cases`` holds them at ``ENTRY_BITS`` 10. The bench has no run that takes a case by name, so the script copies each row 0 case into a folder of its own under the file names of the ``short`` case and sends it with ``+test=short +cases=FOLDER``. That run paces the tones at the symbol rate, about 20 edges apart, with ``tout_ready`` high. The words do not depend on the pacing.

``make test-entry-bits`` shows the script failing on two bad inputs. A package whose line reads ``ENTRY_BITS=10`` cannot be set, so the width fails before its build. The lane of commit 8945cf8^ (written by ``git show 8945cf8^:rtl/mdet_lane.sv`` into ``build/entry_bits/bad``) must fail all four row 0 runs with differing words. Its prefix adders are 23 bits at every width, but the resumed W0 sum above its low 12 bits needs 24 bits at 13 and 25 at 14 (the lane's accumulator width less 12), so a negative sum comes out as a large positive one. The target fails if either input passes.

The table gives the runs on commit 28f3fce. The RTL columns come from ``make entry-bits ENTRY_BITS_JOBS=1``, which took 3 min 30 s on one job (each bench build about 1 min). The other columns come from ``python3 scripts/entry_bits.py 13 14 --replace FILE`` with FILE holding the lane of 8945cf8^ (1 min 48 s with ``-j 2``). The model expects (512, 0) for +1 and (-512, 0) for -1, gain 255, in both row 0 cases.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at 13
     - RTL at 14
     - Lane of 8945cf8^ at 13
     - Lane of 8945cf8^ at 14
   * - ``row0_mixed``
     - pass
     - pass
     - fails from word 0, stream 0 is (-1565, 0) for +1 and (1566, 0) for -1, gain 0
     - fails from word 0, stream 0 is (-1566, 0) for +1 and (1566, 0) for -1, gain 0
   * - ``row0_negative``
     - pass
     - pass
     - fails from word 0, stream 0 is (-2048, 0) for +1 and (2047, 0) for -1, gain 0
     - fails from word 0, stream 0 is (-2048, 0) for +1 and (2047, 0) for -1, gain 0
   * - the eleven bench runs
     - pass
     - pass
     - each fails from word 0 of its first case, at its eighth differing word
     - each fails from word 0 of its first case, at its eighth differing word

At ``ENTRY_BITS`` 10 both row 0 cases pass on the RTL and on the lane of 8945cf8^. That was a build of the bench at 10 by hand on commit 28f3fce, with each case sent by the ``short`` run as above. ``python3 scripts/entry_bits.py 11 12`` on the same commit passes all 26 runs at 11 and 12, which CI does not run.

The bench is the only check at 13 and 14. Synthesis, gate-level simulation, coverage and the mutants run at 10 only. The cases at 13 and 14 come from the same seeds as at 10 and change only through the model's width, so ``fullscale`` clamps 22 builds at 13, 21 at 14 and 20 at 10. No case was searched for the limits of other words at 13 or 14, apart from the ``overshoot`` case, whose search runs at each width.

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

The draw on commit 8f324d1 (RTL of commit fff1d59, default seed) catches 29 of 30 mutants over all modules and 16 of 20 in control logic; the tool proved one more in each group equivalent and replaced it. The five survivors below stay survivors because the tool's proof does not finish on them. No stimulus was found under which any of them changes an output, and the reasons are given for each. Line numbers are those of this draw.

The draw was repeated on commit f6f306a, whose RTL, bench and configuration are those of 8f324d1, with ``signoff run signoff/mdet.toml -j 2 --only design,bench,coverage,mutants``. It gave the same figures and the same five survivors (6, 91, 99, 107 and 109). The eleven runs took 5.4 s of simulation, coverage stayed at 99.9 % of lines and 98.9 % of branches, and the mutants check took 568 s on two cores.

On commit 86ba6a0 the sign-off tool gave no coverage or mutant figures, because the ``latency`` run failed on one burst tone. Commit 72d35ac corrects the two sequencer faults behind that tone and behind the ``row_write_slot`` failure (a refresh-only slot started for the stale record of an empty buffer, and a row half written during a take's hold). On commit 212b994 (the RTL of 72d35ac), ``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`` in CI passes every bench run with 99.9% of lines and 99.1% of branches covered, and catches 29 of 30 mutants over all modules and 16 of 20 in control logic. The survivors are 5, 94, 97, 103 and 109, the five described below under their numbers of earlier draws. Survivor 97 is argued as equivalent and has no test or proof.

The draw on commit e001051, after the preemptive slot schedule, catches 29 of 30 mutants over all modules and 17 of 20 in control logic, with two more proved equivalent and one set aside by the tool's rule and drawn again, and coverage stays at 99.7% of lines and 98.8% of branches (``signoff run signoff/mdet.toml --only design,bench,coverage,mutants`` on three cores, 680 s for the mutants check). The bench of that draw never started a slot with two tones equalized ahead, so the branch of ``mdet_lane`` that takes the predicted tone's sample from the third entry was not covered. The ``latency`` run's bursts now start such slots (at edge 17887, for example), but their coverage has not been measured. Two survivors are old ones under new numbers: 5 is the ``f_im`` limit (survivor 6 below) and 109 holds ``lane_busy`` high (survivors 107 and 109 below). Two are new, and a third appeared in the draw on commit 5aa84c0, whose RTL differs only in the operand select:

``rtl/mdet_sequencer.sv:292``, ``stage_e_valid`` inverted in the finishing-slot condition (survivor 94)
   While the packet is closed and both slot stages are empty, that is from reset on and after the finishing slots of every packet, the mutant starts a slot whenever the slot is free. The RTL starts a refresh-only slot there while a refresh is open, and otherwise none. The mutant's slot moves the stages (``advance``) but equalizes, predicts and updates nothing, and in slot cycle 9 it launches the refresh units that a refresh-only slot would. These slots follow each other with one free cycle between them, so the lane clocks keep running, and the next packet's first tone can leave the buffer only in that free cycle, up to 11 cycles later than in the RTL. The rest of the packet can move with it.

   The earlier argument here, that the mutant only keeps the lane clocks running, does not hold. In the lockstep comparison below, 49 of the 50 runs differ at the ports, in ``tin_ready``, ``tout_valid``, ``tout_pilot`` and the idle value of ``tout_data``, and every run passes the bench, which checks each word and its order but not the cycle in which a tone is taken or a word leaves. The other half of the mutation is a closed packet with only the equalization stage valid. That stage stays valid from a packet's first take on, so it is alone after the last take only when a packet ends after a single data tone, which a whole packet never does. There the mutant never predicts the last tone, and the next packet never starts. The broken packets of the ``streams`` run reach it with their first cut, after one data tone, and the mutant hangs there (see the draw below). The ``slot_work`` property below catches the mutant in the first slot after reset.

``rtl/mdet_sequencer.sv:711``, ``launch`` stuck at 0 in lane 0's copy of ``load_phase_next`` (survivor 97 on commit 5aa84c0, set aside on e001051)
   ``load_phase`` wraps from 3 to 0 at the end of every load and a launch never meets a load in flight, so the phase that a launch would set to 0 is already 0. The mutant is equivalent, and the tool's proof did not finish.

``rtl/mdet_sequencer.sv:1244``, ``!stall && slot_busy`` stuck at 1 in the prediction-read branch of lane 2's ``h_address`` (survivor 103)
   The earlier argument here took the mutation to lie in the logic of the address alone. In the netlist of the draw on commit c9f60b2, the mutated condition also drives the enable, the read enable and the read target of lane 2's H macro. Stuck at 1, the branch also fires while a take holds a slot that equalizes in slot cycle 14 or 15. An idle slot shows slot cycle 0, so the missing ``slot_busy`` adds no other case. Lane 2 then reads the prediction row of ``stage_e_tone`` in every cycle of the hold, as the RTL does once the hold ends, and its row register takes that half of the row (entries 0 and 1 in slot cycle 14, 2 and 3 in slot cycle 15) three cycles after the first such read. The word is the same as in the RTL's own read, because the update writes during a hold go to the update tone and no D-LTF runs during a data slot.

   The last reader of the half's old value is the update's rounding stage, which takes its entry of ``row_h_re`` no later than the first hold cycle, three cycles before the early value arrives. Nothing else reads the row register before the next slot's prediction, which sees the RTL's value. The mutant therefore changes lane 2's H port, its read registers and the cycle in which its row register takes the same value, and nothing that reaches an output. The lockstep comparison below gives 50 runs, 50 same. A scratch count over those runs found 488 extra reads in 100 holds, all in the ``latency`` and ``refresh`` runs, no write to a word between its early read and the RTL's, and no read of a row entry between its early value and the RTL's. The ``hold_h_idle`` property below tells the two apart on the H port enables.

The draw on commit 70dec1a, whose sequencer ports register the lanes' issue decoded from the next state, gives the same figures: every bench run passes, 99.9% of lines and 99.1% of branches are covered, and 29 of 30 mutants over all modules and 16 of 20 in control logic are caught, with two more proved equivalent (``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`` on four cores, 562 s for the mutants check). The survivors are the same five mutants under the numbers 6, 94, 97, 103 and 109, and survivor 103 now stands at ``rtl/mdet_sequencer.sv:1228``.

The RTL changes for timing since commit a261c1e must leave every output as it was: the sequencer ports' registered issue and the output stage's late clear of absent streams (run 027), and, in run 029, the operand chosen after its registers, with the queue candidate's choice registered from the slot's next state, the filter unit's per-part copies of shared control registers, its negations as prefix trees and its normalizations of the Gram entries and the first pivot as fixed structures (``rtl/mdet_normalize.sv``), the tone buffer's late pop and the lanes' copy of the destination for the shift. ``make timing-change-compare`` runs the lockstep comparison below on the RTL and a copy patched back to a261c1e (``tests/cases/rtl_before_timing_changes.patch``, in which ``rtl/mdet_normalize.sv`` stays, unused). On commit e648cb8 all 50 runs compared the same, and on the RTL of commits d59ba7a, 18a13b3 and a7d5e0c as well.

The draw on the RTL of commit 18a13b3, whose timing changes leave every output as it was (the lockstep comparison below gives 50 runs, 50 same), was run with ``signoff run signoff/mdet.toml -j 3 --only lock,design,bench,coverage,mutants``: every bench run passes, 99.9% of lines (1,894 of 1,896) and 99.1% of branches (805 of 812) are covered, and 29 of 30 mutants over all modules and 17 of 20 in control logic are caught, with two more proved equivalent (575 s for the mutants check on three cores). Survivors 94 and 103 are the ones above under the same numbers (``rtl/mdet_sequencer.sv:292`` and ``:1268``), and 110 holds ``lane_busy`` high (``rtl/mdet_sequencer.sv:1039``, survivors 107 and 109 below). Survivor 12 is new: ``rtl/mdet_normalize.sv:80``, ``next_ones[1]`` stuck at 0 in the first prefix level of the imaginary normalization's rounding, which moves the rounded Gram entry by two LSBs whenever the two bits below it are ones. The bench's outputs did not show it, so the ``normalize_exact`` property below checks every normalization against the function that the module replaced, and ``tests/mutants/normalize_80_round_carry.patch`` applies the same fault, in both parts' instances. Survivors 94 and 103 still have no test or proof. CI's draw on commit a7d5e0c (``make ci`` from a clean clone with an empty HOME) catches 29 of 30 over all modules and 17 of 20 in control logic, covers 99.9% of lines (1,901 of 1,903) and 99.1% of branches (809 of 816), and leaves survivors 12 and 94 as above, 97 (``rtl/mdet_sequencer.sv:777``, ``launch`` stuck at 0 in lane 0's ``load_phase_next``, the survivor 97 argued above) and 103 (``rtl/mdet_sequencer.sv:1294``).

The draw on the RTL and bench of commit c9f60b2 (``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants``, 1,628 s for the mutants check) passes every bench run, covers 100% of lines (1,913 of 1,913) and 99.3% of branches (812 of 818), and catches 29 of 30 mutants over all modules, with one more proved equivalent, and 17 of 20 in control logic. The tool set survivor 97 aside by its rule and drew another. Survivor 12 is the rounding fault of ``normalize_80_round_carry.patch``, now at ``rtl/mdet_normalize.sv:76``. Survivor 110 (``rtl/mdet_sequencer.sv:1065``, ``mode == MODE_BUILD`` stuck at 1 in ``lane_busy``) is the mutation of ``sequencer_828_lane_busy.patch``, which the ``gate_idle`` property catches. Survivors 94 and 103 are the two described above, at ``rtl/mdet_sequencer.sv:292`` and ``:1294``. The ``slot_work`` and ``hold_h_idle`` properties below now catch them, through ``sequencer_292_start_finish.patch`` and ``sequencer_1294_lane2_prediction_read.patch``. Survivor 94 changes outputs and survivor 103 does not.

The draw on the RTL of commit 8945cf8 with the broken packets in the ``streams`` run (``signoff run signoff/mdet.toml -j 2 --only lock,design,bench,coverage,mutants``, 720 s for the mutants check) passes every bench run, covers 100% of lines (1,914 of 1,914) and 99.3% of branches (812 of 818), and catches 29 of 30 mutants over all modules, with one more proved equivalent, and 18 of 20 in control logic. The ``streams`` run catches mutant 94 (``rtl/mdet_sequencer.sv:293``, the survivor 94 above): after the cut after one data tone no word of the second or third packet comes, and the run fails as a hang. Survivors 12 (``rtl/mdet_normalize.sv:76``), 97 (``rtl/mdet_sequencer.sv:782``) and 103 (``rtl/mdet_sequencer.sv:1299``) remain. The same draw on commit 4a320fa, whose bench has no broken packets, left survivor 94 as well, with 17 of 20 caught in control logic.

The arguments below were written for the draw on commit 8f324d1. Those for survivors 91 and 99 rest on the slot timing before the preemptive schedule (the equalizer's read in slot cycle 1, and no slot step without its first flag after a cycle without an issue). A take's W read can now move a first half from slot cycle 8 to the next free cycle, and a slot step that resumes after a take starts from the slot accumulator by design, so those two arguments no longer hold as written. Neither mutant is in the draws of commits 5aa84c0 and e001051.

No check on internal signals can catch these survivors in the tool's count. The design check fails a bench that names ``dut.`` or uses ``bind`` (item ``bench/inside``), and gate simulation runs the same bench on netlists. The mutants check simulates every bench, an ``[[extra_bench]]`` too, on one flattened Yosys netlist in which only memories keep their names (such as ``\u_filter.u_factor.f_im``). ``lane_busy``, ``w_row_write`` and ``acc_re`` do not exist there, so a reference such as ``dut.u_sequencer.lane_busy`` elaborates against the RTL but not against that netlist, where Verilator stops with ``Can't find definition of 'u_sequencer' in dotted scope/variable``. An extra bench does not count at a release either. The intended behaviour behind each survivor (lane 0 writes the first half of a refreshed row only in slot cycle 8, or behind a take's reads that meet it, the accumulator loads only with ``p1_valid``, the gate enables fall once the lanes idle, every slot carries a tone or a refresh, the H ports stay idle through a take's hold, and ``f_im`` saturates at its limits) can therefore be checked only outside the tool, on the RTL and the patches in ``tests/mutants``, and such a check leaves the tool's verdicts as they are. ``make mutant-properties`` is that check, described below.

Each survivor was also simulated against the RTL in lockstep with ``make mutant-compare``. A patch in ``tests/mutants`` applies the mutation by hand to a copy of the RTL, and the two copies run under one top driven by the bench, which sees the RTL's outputs. Every output is compared at both edges of ``clk`` and ``ring_clk``. The runs are the eleven bench runs and the same seeded runs with seeds 100 and 200 higher, each from all-zero and from all-one uninitialised registers, 50 runs in all. The bench's own random start in the ``both_resets`` run is left out there, because the two copies would draw different values. On commit 8f324d1 every patch compared the same in all 50 runs, over 3,015,676 edges each. ``make test-mutant-compare`` shows the comparison failing: a lane 0 copy that never writes a refreshed row differs in 48 of the 50 runs, all but the two ``latency`` runs, which have no refresh, and an unchanged copy compares the same. How often each mutation acted in these runs was counted with display statements in scratch copies of the patches, which are not kept. A run's log stands in ``build/compare/NAME/runs/``.

``rtl/mdet_filter_factor.sv:439``, bit 11 of the negative limit of ``f_im`` inverted (the tool's survivor 6)
   The F entries are entries of Schur complements of the normalized Gram matrix, which is Hermitian and positive semidefinite with every diagonal entry at most 2^17. A pivot floor only adds to a diagonal entry, so the matrix stays semidefinite, and every F entry stays within the geometric mean of two diagonal entries, 2^17. For the same reason an L entry never exceeds 32 in magnitude, which is its own limit. The rounding of L to 12 fractional bits and the error of the reciprocal add a few hundred LSB at most, so F never comes near its limit of 2^19, and neither limit value can reach an output. A random search over quantized channels with nearly collinear columns and the smallest ``NOISE`` found no F entry above 131,058. In the 50 runs of the lockstep comparison, ``quotient_im`` of the F writes stayed between -55,766 and 71,542, so the mutated limit was never selected, and no output differed.

``rtl/mdet_sequencer.sv:828``, ``mode == MODE_BUILD`` stuck at 1 in ``lane_busy`` (survivor 107), and the terms before ``column_closing`` stuck at 1 there (survivor 109)
   Both mutants hold ``lane_busy`` high, so one patch stands for both. The mutant keeps the lane and filter clocks running. The lane and filter gates close only after seven cycles without a slot, a D-LTF, a build, a unit, an update tail or an open row, and only while no tone is offered, no slot stage is valid and the refresh queue is empty. Every lane register then either loads under an enable that is low, or follows sequencer outputs that hold their idle values (a zero operand, no issue and no memory access) through a pipeline shorter than those seven cycles. A filter value reaches a lane register only through a product with the operand, which is zero while idle. A running clock therefore loads every lane register with the value it already holds. This was checked register by register for the lanes of the RTL of commit b5017fc, and the check was not repeated on the current lanes. In the filter, the factorization's idle issue has a zero operand and no accumulation, so its multiplier and accumulator settle in the same way. The other filter registers were not checked one by one, and for them and for the current lanes the lockstep comparison is the only evidence: in its 50 runs ``lane_busy`` of the RTL is low in 310,676 cycles, in which the mutant's clocks run on, and no output differed.

``rtl/mdet_sequencer.sv:1009``, ``slot_busy & (slot_cycle == 4'd8)`` stuck at 1 in lane 0's copy of the W row write (survivor 91)
   Lane 0 then writes the first half of a refreshed row in every cycle of ``ROW_READY`` that no W read takes, not only in slot cycle 8. The row stays in ``ROW_READY`` until slot cycle 8, and in that cycle both designs write, with the same data: a take needs an idle slot, and the equalizer's read falls in slot cycle 1, so no read displaces the write. Every early write is therefore overwritten before the row leaves ``ROW_READY``, and it matters only if the same address is read in between. The only read of a first half is the take of the buffer's head tone. The row in ``ROW_READY`` is the refresh at the head of the queue: ``refresh_block`` keeps every tone of the next symbol at or above it from being taken until ``ROW_SECOND``, and the tones of its own symbol up to it were taken before its update. ``row_tone`` changes only at an inverse release, and a release in ``ROW_READY`` would send the RTL's own write to the wrong tone; none occurred in the 50 runs. A write cycle loads no W operand register, since ``w_read_last`` stays low, and the memory keeps its read data through a write. In the 50 runs lane 0 wrote early in 3,662 cycles, in the ``latency`` runs and the ``refresh`` runs with seeds 107 and 207, though not in the bench's own ``refresh`` run, and no output differed.

``rtl/mdet_lane.sv:1041``, ``p1_valid`` stuck at 1 in lane 2 as the load enable of ``acc_re`` (survivor 99)
   The tool mutates the enable of ``acc_re`` alone, and ``acc_im`` and the second-stage fields keep theirs. ``acc_re`` is read only in cycles with ``p2_valid``, by the stream and error registers, the rounding stage, the parked W0 sum and the Gram and gain products, which the filter takes under the valid flags of lane 0 (identical to lane 2's), and by ``p1_start_re`` after a cycle with neither ``issue_first`` nor ``p1_valid``. In a cycle with ``p2_valid`` both designs loaded ``acc_re`` from the same products and ``p1_start_re``, so they differ only if ``p1_start_re`` took the accumulator before a valid issue, that is, if a valid issue without its first flag follows a cycle without a valid issue. The sequencer port clears the first flag only for equalizer steps in slot cycles 2 to 4, prediction steps in cycles 6 to 8 and column steps of count 1 to 3 (steps 1, 2, 5, 11 and 13). Each follows, in the cycle before, the step of the previous slot cycle or count, which the port issues through the same branch or through a slot branch of higher priority. Such an issue therefore never occurs, and the mutant's idle loads never reach an output. The earlier argument, that idle operands are zero and the sum keeps its value, does not hold: the first flag is high by default in idle cycles, so an idle load starts a new sum from zero, and the operand selects follow the default equalizer issue. In the 50 runs the idle loads changed lane 2's ``acc_re`` in 16,226 cycles, a valid issue without its first flag never followed an idle cycle, and no output differed.

Internal properties
~~~~~~~~~~~~~~~~~~~

``make mutant-properties`` (``scripts/mutant_properties.py``) checks on the RTL the intended behaviour behind each survivor. The checker modules in ``tb/checks/mdet_properties.sv`` are bound into ``mdet_lane``, ``mdet_sequencer`` and ``mdet_filter_factor`` (two checkers there) and read their internal signals, so the bench itself is unchanged. The script builds the bench with them as the sign-off tool does, with Verilator's ``--binary --timing`` and here also ``--assert``, without C++ optimization, and runs the eleven entries of ``bench.plusargs``. The F limits cannot be reached from the ports, so ``tb/checks/mdet_factor_tb.sv`` drives ``mdet_filter_factor`` alone, with the same checker bound into it, through 400 random Gram matrices that no channel gives: small diagonals and large off-diagonal entries drive L to its limit and F past 2^19 in both directions. It runs with seeds 1 and 2. The check fails when a property fails, when a run ends without its verdict (``BENCH PASS`` or ``FACTOR DONE``) or without the summary of each property, when a property is never checked, or when ``f_im`` does not pass both of its limits, and it fails on a ``BENCH FAIL`` of the RTL.

``make test-mutant-properties`` applies each patch in ``tests/mutants`` to a copy of the RTL in ``build/properties/patches/NAME/`` with the patch step of ``scripts/mutant_compare.py``, runs the same builds and runs, and prints a ``CAUGHT`` line with the first failure of the property named for the patch in the script, or a ``MISSED`` line. It fails unless every patch breaks its property in full runs. A patch without a named property counts as missed.

.. list-table::
   :header-rows: 1

   * - Property
     - Holds when
     - Catches
   * - ``accumulator_hold``, every lane
     - after a lane clock edge without ``p1_valid``, ``acc_re`` and ``acc_im`` still hold their values at the next edge
     - survivor 99, ``lane_1041_lane2_load.patch``
   * - ``row_write_slot``, every lane port
     - outside a build, the first half of a W row (``w_write`` with ``w_row_half`` low) is written in slot cycle 8, or in the first cycle after it without a take's W read when such a read met it, and the second half in the first cycle after the first half without a take's W read
     - survivor 91, ``sequencer_1009_lane0_row_write.patch``
   * - ``gate_idle``
     - once no tone is offered and there is no data or D-LTF slot, no build, no valid slot stage and no open refresh, ``lane_enable`` and ``filter_enable`` are low from the tenth such cycle on
     - survivors 107 and 109, ``sequencer_828_lane_busy.patch``, and survivor 110 of the draw on c9f60b2
   * - ``slot_work``
     - at every slot start, a slot that moves the slot stages equalizes, predicts or updates a tone, and a slot that leaves them has an open refresh
     - survivor 94, ``sequencer_292_start_finish.patch``
   * - ``hold_h_idle``, every lane port
     - in every cycle of a take's hold, the lane's H port is idle or writes the update of the slot before
     - survivor 103, ``sequencer_1294_lane2_prediction_read.patch``
   * - ``factor_limit``
     - each F write holds the real and imaginary parts of the quotient saturated to -524,288 and 524,287
     - survivor 6, ``filter_factor_439_f_im_limit.patch``
   * - ``normalize_exact``
     - in every cycle of a factorization, both Gram entries leaving ``mdet_normalize`` equal the filter unit's former ``normalize`` function of the same value and shift (a copy of it in the checker), and so does the first pivot in each start cycle (since commit a7d5e0c)
     - survivor 12 of the draw on 18a13b3, ``normalize_80_round_carry.patch``

Slot cycle 8 is the cycle in which a busy slot's ``slot_cycle`` shows 8 and no take holds the slot. While a take holds it, ``slot_cycle`` already shows the cycle that follows the hold, so a take in slot cycle 7 moves slot cycle 8 to five cycles after the take, as the specification moves every later action of the slot. A take's W reads fall in the take cycle and the next (``take_data`` and ``take_last``), so a half waits at most two cycles.

The bound of ``gate_idle`` counts the unit launched in slot cycle 9 of the last slot and the update tail, which both run two cycles past the slot, and the seven hold cycles. The longest idle stretch with a gate open was nine cycles in the ``core_reset`` run and seven in every other run.

On the RTL of commit 18a13b3 all five properties hold, and ``make test-mutant-properties JOBS=3`` catches all five patches, each by its named property. On commit a7d5e0c, whose ``normalize_exact`` also checks the first pivot, the same holds, with 136,188 checks of ``normalize_exact`` and none failed.

On the RTL of commit c9f60b2 all seven properties hold (``taskset -c 14 make mutant-properties JOBS=1``, 2 min 13 s). ``slot_work`` checks 9,215 slot starts, 46 of them slots that finish tones without a take and 229 refresh-only slots. ``hold_h_idle`` checks 35,758 hold cycles in each lane, 8,413 of them with an update write, and 80 in slot cycle 14 or 15 of a slot that equalizes, 24 in the ``latency`` run and 56 in the ``refresh`` run. ``taskset -c 14 make test-mutant-properties JOBS=1`` catches all seven patches in 17 min 37 s, each by its named property. The two new patches fail as follows.

.. list-table::
   :header-rows: 1

   * - Patch
     - First failure
     - Failures
   * - ``sequencer_292_start_finish``
     - ``slot_work``: a slot that moves the stages starts with no tone to equalize, predict or update and an empty refresh queue, at 187.5 ns of the ``workload`` run, the first free slot after reset
     - 3,097 of 12,082 slot starts, in all eleven runs
   * - ``sequencer_1294_lane2_prediction_read``
     - ``hold_h_idle``: lane 2's H port enabled during a hold in slot cycle 14, at 36,715 ns of the ``latency`` run
     - 80, all in lane 2, one in each hold cycle that the RTL counts in slot cycle 14 or 15 of a slot that equalizes

``scripts/mutant_compare.py`` with ``-j 1`` on the same two patches gives 49 of 50 runs differing for ``sequencer_292_start_finish`` (only the ``short`` run from all-zero registers compares the same), so ``make mutant-compare`` reports ``COMPARE FAIL`` for it, as it must for a mutant that changes outputs. For ``sequencer_1294_lane2_prediction_read`` it gives 50 runs, 50 same.

On commit 86ba6a0 ``make mutant-properties`` failed on ``row_write_slot`` at one row in all four lanes of the ``latency`` run, a row half written while a take held slot cycle 8. On commit 3c45322 all four properties hold (``row_write_slot`` checks 8,048 halves), and ``make test-mutant-properties`` catches all four patches, with the lane 0 row-write patches rebased on the corrected row write.

On commit 86ba6a0 the failing row came from a tone taken in slot cycle 7 at edge 8275, while ``slot_cycle`` already showed 8 during the hold and the sequencer counted that as the row's cycle. The table gives the run on commit 3c45322.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked
     - Failed
   * - ``accumulator_hold``
     - 368,948 lane clock edges
     - 0
   * - ``row_write_slot``
     - 8,048 row halves, 1,006 rows in each lane
     - 0
   * - ``gate_idle``
     - 39,685 cycles, the longest stretch with a gate open 9 cycles in the ``core_reset`` run and 7 in the others
     - 0
   * - ``factor_limit``
     - 11,349 F writes, 8,949 of them in the bench runs, all within the limits
     - 0
   * - ``normalize_exact`` (commit 18a13b3)
     - 132,405 cycles, in 1,178 of them the imaginary rounding carried past two ones
     - 0

The factorization bench took ``f_im`` past its negative limit 728 times and past its positive limit 755 times. ``make test-mutant-properties JOBS=2`` caught all four patches in 6 min 30 s, each by its named property. The RTL's own row failure and its ``latency`` miss show in every patch too.

.. list-table::
   :header-rows: 1

   * - Patch
     - First failure
     - Failures
   * - ``filter_factor_439_f_im_limit``
     - ``factor_limit``: F entry 2 is (-524288, -522240), expected (-524288, -524288), at 295 ns of the factorization run with seed 1
     - 728, every F write past the negative limit of ``f_im``
   * - ``lane_1041_lane2_load``
     - ``accumulator_hold``: lane 2, ``acc_re`` from 0 to 755580000 (hex) after an edge without ``p1_valid``, at 1,729 ns of the ``workload`` run
     - 4,949, in all eleven runs and only in lane 2
   * - ``sequencer_1009_lane0_row_write``
     - ``row_write_slot``: lane 0 writes a first half in slot cycle 12, at 656,648 ns of the ``workload`` run
     - 2,006 in lane 0, in all eleven runs
   * - ``sequencer_828_lane_busy``
     - ``gate_idle``: both enables high after ten idle cycles, at 254 ns of the ``workload`` run
     - 39,685, every idle cycle checked
   * - ``normalize_80_round_carry`` (commit 18a13b3)
     - ``normalize_exact``: (794444, 0) shifted by 20 gave (99304, 0), expected (99306, 0), at 18,614 ns of the ``latency`` run
     - 5,422, in the factorization runs and seven of the eleven bench runs

The ``lane_1041_lane2_load`` patch also fails the ``refresh`` run of the bench, with mismatches in the ``refresh8`` case from word 65 on (tone 17 of its symbol). On this RTL the mutant therefore changes outputs, as the remark on survivor 99 above expects. With ``lane_busy`` held high, the running lane clocks raised the edges checked by ``accumulator_hold`` to 540,976, and the accumulators still held at each of them, as argued for survivors 107 and 109. The logs stand in ``build/properties/rtl/runs/`` and ``build/properties/patches/NAME/runs/``.
