MDET interface
==============

MDET sits between the receive FFT, which sends it frequency-domain tones, and the demapper, which takes its equalized streams. A host writes its settings and reads its status through an 8-bit register ring on a clock of its own. This page gives what you see at every port and register, and what happens wherever two requests can meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 120 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk``
   * - ``ring_clk``
     - in
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``ring_clk``

Every input is sampled and every output launched on the rising edge of its clock. The ``tin_`` and ``tout_`` ports belong to ``clk``, the ``ring_`` ports to ``ring_clk``.

Each reset clears only its own domain. The other domain goes on running and sees the reset as a synchronized level. The minimum low times below are derived in :doc:`clocking`.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - more than four ``ring_clk`` periods (167 ns in ``func``)
     - the ring must see the core's reset level through its two-stage synchronizer and drop an open settings request before the core's synchronizers sample it again
   * - ``ring_rst_n``
     - four ``ring_clk`` periods or four ``clk`` periods, whichever is longer (160 ns in ``func``)
     - the core must see the ring's reset level through its two-stage synchronizer, discard a capture in progress and clear its status request before the ring's synchronizers sample it again

Both resets may be asserted together, in any order and at any time, including during a tone or ring transfer. After ``rst_n`` rises the core takes two ``clk`` edges to leave reset. After ``ring_rst_n`` rises the ring takes two ``ring_clk`` edges to leave reset and then ignores shift and update for three more cycles, so the first edge of ``ring_clk`` at which a shift or an update takes effect is the sixth after ``ring_rst_n`` rises.

Tone input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tin_valid``
     - 1
     - a tone is offered
   * - ``tin_ready``
     - 1
     - MDET takes the tone at this edge if ``tin_valid`` is high
   * - ``tin_data``
     - 96
     - antenna *a* at bits 24a+23:24a, I in the low 12 bits and Q in the high 12 bits, two's complement
   * - ``tin_first``
     - 1
     - first tone of a packet, which is the first tone of its first D-LTF; the packet-start fields below are valid with it
   * - ``tin_nsts``
     - 2
     - packet start: number of space-time streams minus one (N_STS = 1 to 4)
   * - ``tin_mod``
     - 2
     - packet start: constellation of every stream, 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM
   * - ``tin_tpilot``
     - 1
     - packet start: traveling pilots are in use
   * - ``tin_ltf_sign``
     - 1
     - D-LTF tones: the training value of this tone, 0 for +1 and 1 for -1
   * - ``tin_pilot``
     - 1
     - data tones: this tone is at a pilot position of its symbol
   * - ``tin_pilot_value``
     - 4
     - pilot tones: the known pilot value of stream *k* in bit *k*, 0 for +1 and 1 for -1
   * - ``tin_sym_last``
     - 1
     - last tone of a symbol
   * - ``tin_pkt_last``
     - 1
     - last tone of the packet, given with ``tin_sym_last``

A transfer takes place at each rising edge of ``clk`` at which ``tin_valid`` and ``tin_ready`` are both high. The marker and field ports are sampled with ``tin_data`` and are ignored where the table says they do not apply. ``tin_ready`` does not depend on ``tin_valid``. You may raise ``tin_valid`` at any time and may drop it between tones; once raised it must stay high, with data and markers unchanged, until the transfer.

You may send tones on consecutive cycles. The tone buffer's memories take one access a cycle, so while tones arrive on every cycle the lanes get only the tones already read ahead, and the budgets of the specification assume that the tones of a symbol are spread over the symbol time (242 tones in 4,800 cycles). D-LTF tones sent faster than one every 8 cycles delay the filter build by the difference.

A packet is a run of symbols that starts with a tone marked ``tin_first`` and ends with a tone marked ``tin_pkt_last``. Its first N_LTF symbols are D-LTFs, with N_LTF = 1, 2, 4 and 4 for N_STS = 1, 2, 3 and 4. The remaining symbols are data symbols, of which there must be at least one. Every symbol of a packet must hold the same number of tones N_ST, which MDET counts in the first D-LTF. N_ST is 56, 114 or 242 for the 2, 4 and 8 MHz channels and must lie between 24 and 256, because a rebuilt filter must be written before its tone comes round again. Tone *t* of a symbol is the *t*-th tone sent in it, counting from 0, and you must send the tones of every symbol in the same order. Within a packet, a tone with ``tin_first`` high, or a symbol of another length, breaks the packet, and the outputs of that packet and the next are then undefined.

``tin_ready`` is low:

* while the core is in reset, and until the first configuration after the core's reset has been taken (see `Register ring`_);
* while 512 tones are waiting for equalization, the one in the input register included.

Equalized output
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tout_valid``
     - 1
     - an equalized tone is offered
   * - ``tout_ready``
     - 1
     - the demapper takes the tone at this edge if ``tout_valid`` is high
   * - ``tout_data``
     - 128
     - stream *k* at bits 24k+23:24k, I in the low 12 bits and Q in the high 12 bits; the 8-bit gain of stream *k* at bits 96+8k+7:96+8k
   * - ``tout_tone``
     - 8
     - tone index *t* within its symbol
   * - ``tout_pilot``
     - 1
     - the tone was marked ``tin_pilot``
   * - ``tout_sym_last``
     - 1
     - last tone of a symbol
   * - ``tout_pkt_last``
     - 1
     - last tone of the packet

MDET sends one word for every data tone, in the order the tones came in, and none for D-LTF tones. Once ``tout_valid`` is high it stays high, with every ``tout_`` output unchanged, until the demapper takes the word. ``tout_valid`` does not depend on ``tout_ready``. Stream *k* of a packet with N_STS at most *k* is sent as zero with a zero gain.

The stream values are two's complement with 9 fractional bits, so a 64-QAM point of unit average energy at 7/sqrt(42) is 0x229 (553) after an ideal channel with ``NOISE`` at zero. The gain is an unsigned fraction in 1/256 steps. It is the bias of the stream's filter on that tone, (W H)_kk, for the filter W as stored, which approximates the reliability 1 - sigma^2 (G^-1)_kk where G is the tone's regularized Gram matrix. It is zero on a tone whose factorization had to clamp a pivot.

``tout_ready`` may stay low for any time. The buffer then fills, and ``tin_ready`` falls once 512 tones are waiting. No tone is lost or reordered.

Tone output timing
^^^^^^^^^^^^^^^^^^

A data tone whose filters are ready and that finds no other tone waiting in the buffer is shown on ``tout_`` after the 10th edge from its input edge, counting the input edge as 0, while the lanes are idle and at any cycle of their work on earlier tones. It waits, and comes out later by the same number of cycles, in these cases:

* the cycle after its input edge comes one to three cycles after the previous tone was taken into the lanes, and it then comes out 13, 12 or 11 cycles after its input, so a second tone sent one to three cycles after a tone that found the lanes free comes out within 13 cycles;
* two tones are already equalized ahead of the lanes' other work, and it then waits for that work to reach the next tone, up to 25 cycles after its input;
* tones keep arriving faster than one every 16 cycles, for example one every 12 cycles, and the eighth to tenth such tones then come out 14, 18 and 22 cycles after their input. The eleventh finds the tenth still waiting in the buffer and comes out 50 cycles after its input, and each later tone 4 cycles more;
* ``tout_ready`` is low while earlier words wait, and the word then waits for them.

Every tone comes out within 13 cycles if tones arrive at least two cycles apart, no span of L cycles between two input edges holds more than 2 + L/16 tones, counting both, and ``tout_ready`` takes every word when it is offered, except at N_ST of 33 to 36 with ``REFRESH`` 0, where a tone can wait for its rebuilt filter. Tones spread over the symbol time keep to this. A tone that arrives while the buffer holds others, or before its filter has been built or rebuilt, waits in the buffer for its turn at 16 cycles a tone.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ring_in``
     - 8
     - byte shifted into the ring
   * - ``ring_out``
     - 8
     - byte shifted out of the ring, the ring's byte 0
   * - ``ring_shift``
     - 1
     - shift the ring by one byte at this edge
   * - ``ring_update``
     - 1
     - apply the ring's setting bytes and load its status bytes at this edge

The ring is a chain of 12 bytes, numbered 0 to 11. At an edge of ``ring_clk`` with ``ring_shift`` high, byte *i* takes byte *i+1*, byte 11 takes ``ring_in``, and ``ring_out`` shows the new byte 0. MDET is one link of the chip's daisy chain, so you write it by shifting in 12 bytes, byte 0 first, and you read it by shifting 12 times while watching ``ring_out``. Each shift is one ``ring_clk`` cycle.

At an edge with ``ring_update`` high and ``ring_shift`` low:

* bytes 0 to 8 are copied into the ring's pending settings, which replace any that have not been sent to the core yet;
* bytes 9 to 11 are loaded with the current status, so that the next 12 shifts read it out.

An edge with both high shifts and ignores the update. Bytes 0 to 8 of the chain keep what you shifted in, so reading the ring after an update returns the settings you wrote.

.. list-table:: Ring map (the same in both revisions)
   :header-rows: 1

   * - Byte
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - ``NOISE_LO``
     - 7:0
     - 0x00
     - noise variance sigma^2, low byte
   * - 1
     - ``NOISE_HI``
     - 7:0
     - 0x01
     - noise variance sigma^2, high byte; sigma^2 per antenna is 16 times the 16-bit value, in squared input LSBs
   * - 2
     - ``MU``
     - 3:0
     - 0x5
     - tracking step size 2^-MU, MU from 2 to 12; other values act as 12
   * - 2
     - ``MU``
     - 7:4
     - 0x0
     - not used, reads back
   * - 3
     - ``PILOT_MU``
     - 3:0
     - 0x4
     - traveling-pilot step size 2^-PILOT_MU, used by the final revision; the base revision reads it back only
   * - 3
     - ``PILOT_MU``
     - 7:4
     - 0x0
     - not used, reads back
   * - 4
     - ``REFRESH``
     - 0
     - 0
     - refresh share M, 0 for 8 and 1 for 16; MDET uses 16 for packets with N_ST below 32
   * - 4
     - ``REFRESH``
     - 7:1
     - 0x00
     - not used, reads back
   * - 5 to 8
     - ``OUT_GAIN0`` to ``OUT_GAIN3``
     - 7:0
     - 0x40
     - output scale of stream 0 to 3 in 1/64 steps (0x40 is unity)
   * - 9
     - ``STATUS``
     - 0
     - 1
     - core in reset (synchronized level)
   * - 9
     - ``STATUS``
     - 1
     - 0
     - settings not yet taken by the core
   * - 9
     - ``STATUS``
     - 7:2
     - 0
     - zero
   * - 10
     - ``PACKETS``
     - 7:0
     - 0
     - packets whose last word the demapper has taken since the ring's reset, modulo 256
   * - 11
     - ``CLAMPS``
     - 7:0
     - 0
     - factorizations that clamped a pivot, in the build and in every refresh, since the ring's reset, saturating at 255

The shift chain, the pending settings and the status counters are cleared by ``ring_rst_n`` to the values in the table. The core holds its own copy of the settings, which ``rst_n`` sets to the same values.

Settings reach the core by a four-phase request and acknowledge, with the request and acknowledge each passing a two-stage synchronizer. The ring holds the bytes stable from its request until it sees the acknowledge. A transfer starts when settings are pending, the core is out of reset as the ring sees it, and no transfer is open. The core captures the bytes into a staging register and commits them three ``clk`` cycles later if the ring's reset level, as the core sees it, has stayed inactive; otherwise it discards them and keeps its settings. Status counts cross the other way by the same handshake, with the same check on the core's reset level at the ring.

A packet runs with the settings that the core holds when its first tone reaches the channel estimator, which is when it leaves the tone buffer. Settings that arrive later take effect at the next packet.

When ``rst_n`` rises, the core asks the ring for its current settings (bytes 0 to 8 of the last update, or the reset values if there was none) and keeps ``tin_ready`` low until they have been taken. If the ring is in reset at that time, the core starts with its reset values at once.

Status events cross from the core in batches. Events that occur while a transfer is open are counted in the core and sent with the next one, so none is lost.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - shift the scan chains
   * - ``scan_mode``
     - 1
     - test mode: reset synchronizers bypassed, clock gates held open by ``scan_en``
   * - ``scan_in``
     - 8
     - chain inputs; chains 0 to 6 hold ``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops
   * - ``scan_out``
     - 8
     - chain outputs

Hold ``scan_en`` and ``scan_mode`` low in operation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A new packet's first tone arrives while the buffer still holds data tones of the previous packet
     - The new packet's tones wait in the buffer behind them. Tones leave the buffer in order, so the previous packet is equalized and sent in full first. The new packet takes the settings that the core holds when its first tone leaves the buffer.
   * - ``tout_ready`` held low
     - Equalized tones wait in the output stage, then in the buffer. ``tin_ready`` falls when 512 tones are waiting, the one in the input register included, and rises again one cycle after the lanes take a tone.
   * - ``ring_update`` while settings are still pending or a transfer is open
     - The new bytes replace the pending settings, so the latest update wins. An open transfer completes with the bytes it started with, and the new ones follow in the next transfer.
   * - ``ring_update`` while the core is in reset
     - The bytes wait as pending settings and are sent when the core leaves reset. Bytes shifted in after the update do not change them.
   * - Settings committed in the middle of a packet
     - The running packet keeps its settings. The new ones apply from the next packet's first D-LTF.
   * - ``rst_n`` asserted during a tone transfer, while tones are in flight, or during a settings transfer
     - The core drops every tone it holds and sends nothing more from them. ``tin_ready`` and ``tout_valid`` fall asynchronously. The ring abandons the open transfer, keeps its pending settings and sends them again after the core's reset, together with the reload. After the reset, send the next packet from its ``tin_first`` tone. A data tone sent before that tone is equalized with whatever filter the W memory holds, under the reset settings, and gives one word whose contents are undefined.
   * - ``ring_rst_n`` asserted during a settings transfer
     - The core discards the capture and keeps its settings. The ring's pending settings return to their reset values, which the core takes only if it is reset too.
   * - ``ring_rst_n`` asserted during a status transfer
     - The ring loses its counts. The core clears the counts it sent once it sees the ring in reset.
   * - Both resets together
     - Each domain returns to its reset state. The core starts with reset values if the ring is still in reset when the core leaves reset, and otherwise reloads the ring's values.
   * - A data tone arrives while the lanes are working on earlier tones
     - The tone is equalized at once, and its word is shown after the 10th edge from its input edge. The lanes hold their other work for the four cycles the equalization uses and then resume it with the same results. The tone waits instead if the previous tone was taken less than four cycles before, or if two tones are already equalized ahead of the lanes' other work (see `Tone output timing`_). A tone that came in while the buffer held another is taken only when the lanes reach it.
   * - A tone's single-port memories
     - The sequencer gives each H access a fixed cycle of the slot, and an equalization during a slot moves the slot's later accesses by four cycles together. The equalization's two W reads take precedence over the write of a rebuilt filter row, whose halves each follow within two cycles. See the specification's slot schedule.
   * - Refresh write of a tone's filter against the equalize read of the same tone
     - The refresh of tone *r* in symbol *s* writes the new filter after tone *r* has been equalized in symbol *s* and before it is equalized in symbol *s+1*, so symbol *s* uses the old filter and symbol *s+1* the new one. Tone *r* of symbol *s+1* is not taken from the buffer until both halves of its row are written. While it waits at the buffer's head, the lanes run refresh work alone until the row is written, so the wait always ends.
   * - Tracking update of a tone against the Gram read of the same tone
     - The Gram read of a refreshed tone comes after that tone's update in the same symbol, so the filter is built from the updated channel.
