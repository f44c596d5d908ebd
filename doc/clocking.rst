Clocks, resets and the register ring
=====================================

MDET runs on two clocks that have no phase relation. The core, from the tone input to the equalized output, runs on ``clk``. The register ring, through which you write the settings and read the status, runs on ``ring_clk``. The ring unit (``u_ring``) is the only block with logic in both domains, and it passes everything between them through two-stage synchronizers and a four-phase request and acknowledge. This page describes how the two domains start, how settings and status cross, and what happens when one domain is reset while the other keeps running.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 8.333 ns (120 MHz) in ``func``, 40 ns in ``shift``
     - every unit of the core, and the core side of the ring unit: staging and settings registers, event counters
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the 12-byte shift chain, the pending settings, the status totals

The handshake does not depend on the ratio of the two clocks, so it works in ``shift`` mode as well as in ``func``.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released through ``mdet_reset_sync``, a two-stage synchronizer on the domain's own clock, so the logic leaves reset two edges after the port rises. In scan mode (``scan_mode`` high) both synchronizers are bypassed and the tester drives the resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - the core, including its copy of the settings, which returns to the reset values of the ring map, and its uncounted status events
     - more than four ``ring_clk`` periods (167 ns in ``func``)
   * - ``ring_rst_n``
     - the shift chain, the pending settings and the status totals
     - four ``ring_clk`` periods or four ``clk`` periods, whichever is longer (160 ns in ``func``)

A reset of one domain leaves the other domain running. Each domain sees the other's reset as a level through its own ``mdet_sync``. Every control register in either domain is cleared asynchronously, and the registers without a reset hold only data behind a valid flag or a handshake, so a reset needs no edge of its own clock. Its minimum length is set by the other domain alone:

* The other domain sees the reset level within three of its own edges, two for the synchronizer and one for a first stage that resolves late. By the fourth edge it has dropped its side of any open transfer. After a core reset the ring drops its settings request, and after a ring reset the core drops its status request and clears its event counts.
* The reset domain's own synchronizers stay cleared until its reset synchronizer releases, at the second of its own edges after the port rises, and first sample the crossing at the third. That is more than two of its own periods after the port rises.

The fourth edge of the other domain must come before that third edge, so the reset must last longer than four periods of the other clock less two periods of its own. Otherwise the core can capture a settings request that the ring has dropped and raised again with new bytes, or the ring can add a batch that the core counted before the ring's reset. The reset level stays low for the reset plus two periods of its own clock, which also covers the commit check on the other side, because that check needs the level at the second of its edges after the reset begins. The minimums in the table are longer than that at every ratio of the two clocks. The bench holds each reset for its minimum at 120 and 25 MHz, 167 ns for ``rst_n`` and 160 ns for ``ring_rst_n``. Other clock ratios rest on this derivation and are not simulated.

A core reset alone:

* drops every tone in the core, and ``tin_ready`` stays low after the reset until the core has taken its settings again;
* makes the ring abandon an open settings transfer. The bytes stay pending and are sent again after the core's reset;
* loses the status events that the core had counted but not yet sent.

A ring reset alone:

* returns the shift chain and the pending settings to the reset values and clears the ``PACKETS`` and ``CLAMPS`` totals;
* leaves the core with the settings it holds. A transfer that the ring reset interrupts is discarded by the core;
* makes the core drop the status batch it is sending and the events it has counted, because the totals restart from zero. Events that occur while the core sees the ring in reset are dropped as well.

After ``ring_reset_n`` has risen, the ring ignores ``ring_shift`` and ``ring_update`` for three ``ring_clk`` cycles. Counted from the rise of the ``ring_rst_n`` port, the first shift or update that takes effect is the one at the sixth rising edge of ``ring_clk``. The ring's view of the core's reset level and of the core's reload request is cleared by the ring reset and takes up to three edges to show the true state. An update in those cycles would load a wrong ``STATUS`` byte, and the pause keeps every access out of the cycles in which the ring's state is still settling.

Register ring
-------------

The ring map, the shift and the update are defined in the interface page. At an update, bytes 0 to 8 of the chain are copied into the pending settings at once, and bytes 9 to 11 are loaded with the status. Shifting after the update changes the chain only, never the pending settings, so you can start shifting the next image immediately. A later update replaces pending settings that have not been sent yet, and the latest update wins.

.. list-table:: Status bytes, as loaded at an update
   :header-rows: 1

   * - Byte
     - Bit
     - Value
   * - 9 (``STATUS``)
     - 0
     - 1 while the ring sees the core in reset
   * - 9 (``STATUS``)
     - 1
     - 1 while settings are pending, a reload is asked for, or a settings transfer is open
   * - 10 (``PACKETS``)
     - 7:0
     - packets whose last word the demapper has taken since the ring's reset, modulo 256
   * - 11 (``CLAMPS``)
     - 7:0
     - factorizations that clamped a pivot, in the build and in every refresh, since the ring's reset, saturating at 255

The status is taken from the state just before the update's own edge, so bit 1 tells you whether the settings of your previous update had been taken by then. To check that settings have arrived, do a second update with the same bytes some time later and read bit 1 back. In ``func`` an update at rest closes its transfer at the eighth ``ring_clk`` edge after the update at the latest (see `Settings transfer`_).

Settings transfer
-----------------

The ring starts a transfer when settings are pending or the core asks for a reload, the ring sees the core out of reset, and no transfer is open. A transfer is open from the request until the ring sees the acknowledge fall again. A synchronizer shows a new level after the second edge of its clock, or the third when its first stage resolves late, and a register behind it acts at the edge after that. The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - Cycle
     - Action
   * - 1
     - ``ring_clk``
     - edge U
     - ``ring_update``: bytes 0 to 8 go to the pending settings
   * - 2
     - ``ring_clk``
     - U+1
     - the pending settings are copied into the transfer register and the request rises
   * - 3
     - ``clk``
     - third or fourth edge after the request rises
     - the core captures the transfer register into its staging register and raises the acknowledge
   * - 4
     - ``clk``
     - capture + 3
     - the core commits the staging register into its settings if the ring stayed out of reset
   * - 5
     - ``ring_clk``
     - third or fourth edge after the acknowledge rises
     - the ring drops the request
   * - 6
     - ``clk``
     - third or fourth edge after the request falls
     - the core drops the acknowledge
   * - 7
     - ``ring_clk``
     - second or third edge after the acknowledge falls
     - the ring sees the acknowledge low, and the transfer is closed

From the update to the commit takes at most one ``ring_clk`` period and seven ``clk`` periods (98.3 ns in ``func``), and one ``clk`` period less when the request's first stage resolves at once. In ``func`` each step on ``clk`` ends within four ``clk`` periods, before the next ``ring_clk`` edge, so the transfer closes at the sixth ``ring_clk`` edge after the update, or the eighth at the latest when the ring's two first stages resolve late. In RTL simulation no stage resolves late: a probe on the handshake in the bench's ``ring`` run (commit 8945cf8) gave 82.3 to 90.0 ns to the commit and the close at the sixth edge for all 38 updates made at rest. The ring holds the transfer register unchanged from step 2 until step 5, so the core samples it only while it is stable. The settings reach the lanes at the next packet, when its first tone leaves the tone buffer.

Staging and commit
~~~~~~~~~~~~~~~~~~

The core never writes the captured bytes straight into its settings. A ring reset is asynchronous and can arrive while the request, already high in the core's synchronizer, causes a capture. Bytes captured across the start of the reset cannot be trusted, and the ring itself has lost them. The core therefore commits the staging register only if its synchronized view of the ring's reset level stayed inactive for the three ``clk`` cycles after the capture, and otherwise discards it and keeps its settings. Three cycles cover the two synchronizer stages plus one cycle for a first stage that resolves late, so a reset that began before the capture edge is always seen in time. A capture in the three cycles before a ring reset is discarded as well, which costs nothing, because the ring loses those bytes anyway.

The status batches use the same rule in the other direction. The ring commits a batch into its totals only if it saw the core out of reset for the three ``ring_clk`` cycles after the capture.

Reload after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After its reset the core holds the reset values, and the ring may hold newer settings. The core therefore asks the ring for a reload as soon as it leaves reset and keeps ``accept_enable`` low, and with it ``tin_ready``, until the reload has been committed. The reload sends the bytes of the last update, or the reset values if there was none since the ring's reset. If the core sees the ring in reset, it starts at once with its reset values, which is what the ring would send. A packet can therefore never start on reset values while the ring holds other settings.

A single toggle per write, without reset levels and reload, would lose settings under a reset of one domain alone. A core reset would leave the core on the reset values or on an older configuration, depending on how many writes had happened before, and updates during the core's reset would be lost. With the four-phase handshake, the reload and the pending register, neither can happen. An update made while the core is in reset stays pending and is sent with the reload.

Status transfer
---------------

The core counts ``packet_done`` and ``clamp_event`` pulses in two event counters. When either is non-zero, the ring is out of reset and no status transfer is open, the core copies the counts into a batch register, restarts the counters with the events of that cycle, and raises its status request. The ring captures the batch, acknowledges, and adds it to its totals after the three-cycle check. The handshake runs exactly as for the settings, with the roles of the two domains swapped.

Events that occur while a transfer is open are counted and sent with the next one, so none is lost even at one event per ``clk`` cycle. A toggle per event would lose events that come closer together than the ring can sample (25 ns apart is already too close), and a count sent without a handshake could be captured with mixed bits. ``PACKETS`` adds the batch modulo 256. ``CLAMPS`` saturates at 255, both in the core's counter and in the ring's total.

Crossings
---------

Every signal that crosses between the domains is one of those below. A single-bit level goes straight from its source flip-flop to the first stage of an ``mdet_sync``, with no logic between. Multi-bit data is held by its source from the request until the acknowledge and is captured under an enable that follows from the synchronized request.

.. list-table::
   :header-rows: 1

   * - Source register
     - From
     - Received by
     - Kind
   * - ``ring_running``
     - ``ring_clk``
     - ``u_ring_level_sync``
     - level, the ring's reset
   * - ``settings_request``
     - ``ring_clk``
     - ``u_settings_request_sync``
     - level, request
   * - ``transfer_settings``
     - ``ring_clk``
     - ``staged_settings``
     - data, enabled by the synchronized ``settings_request``
   * - ``status_ack``
     - ``ring_clk``
     - ``u_status_ack_sync``
     - level, acknowledge
   * - ``core_running``
     - ``clk``
     - ``u_core_running_sync``
     - level, the core's reset
   * - ``reload_request``
     - ``clk``
     - ``u_reload_sync``
     - level, request
   * - ``settings_ack``
     - ``clk``
     - ``u_settings_ack_sync``
     - level, acknowledge
   * - ``status_request``
     - ``clk``
     - ``u_status_request_sync``
     - level, request
   * - ``packet_batch``, ``clamp_batch``
     - ``clk``
     - ``staged_packets``, ``staged_clamps``
     - data, enabled by the synchronized ``status_request``

Both reset levels are sent as "running" from a flip-flop that the domain's reset clears, and each synchronizer is cleared by the reset of its own domain, so a synchronizer reads "in reset" until it has settled. A ring that leaves reset therefore starts no transfer before it sees the core. A core that leaves reset raises its reload request in its second cycle, when its synchronizer shows the ring's true level, and only from then on takes its reset values if the ring is in reset.
