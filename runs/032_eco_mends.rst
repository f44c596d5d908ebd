Run 032: causes of run 031's sign-off misses, mends in the ECO, and a routed database that cannot be routed again
================================================================================================================

Run 031 left both levels after one ECO round with setup misses, and sign-off's timing checks found output hold, slew, capacitance, clock pin slew and port register misses whose causes had not been read. This run reads each cause on run 031's ECO databases, adds a mend for each to ``flow/eco.tcl``, tries a second ECO stage on those databases, and runs the ECO again from the routed databases. It ran in the clone of run 031 (the RTL of 8945cf8), at seven threads a level, the base level on cores 0 to 6 and the final level on 7 to 13.

Causes
------

Each was read in an OpenROAD session on run 031's ``eco.odb`` with its extracted SPEF of each corner loaded.

.. list-table::
   :header-rows: 1

   * - Miss at sign-off (run 031)
     - Cause
     - Mend in ``flow/eco.tcl`` (commit 349b62f)
   * - output hold at 50 of 157 ``tout_`` ports, -0.025 ns at the fast corner (base)
     - the ECO read the SDC before the SPEF, so the port budgets counted from the mean clock arrival on estimated wires; it judged the ports at +0.048 ns. With the SDC read after the SPEF the same session reads -0.023 ns at ``tout_data[119]``
     - the SDC is read again after each read of extracted parasitics
   * - slew 0.609 ns at ``u_lane1.u_w_mem.u_macro/A_DIN[62]`` against 0.595 ns (base)
     - a ``nor2b_1`` 57 um from the pin, 29 fF of extracted load; ``repair_design`` judges a net on its placement estimate, which stayed under the limit
     - a pin over a slew or capacitance limit on the extracted wires gets its driver one size up (here ``nor2b_2``)
   * - capacitance 75.8 fF at ``u_tone_buffer.u_ram1.u_macro/A_DOUT[29]`` (base), 65.4 fF at two SRAM outputs (final)
     - the SRAM output drives one ``buf_2`` 204 um away, 73 fF of wire (base); the same estimate gap
     - an SRAM output over its limit gets a ``buf_4`` beside the pin
   * - clock pin slew 173.1 ps (base) and 175.5 ps (final) against 150 ps at the typical corner
     - each register sits on a branch net of the tree, not a leaf: ``clknet_3_0_0_clock_gate_drive_30_net``, a ``buf_8`` driving 0.40 pF over 1.1 mm to four leaf buffers (base), and ``clknet_3_2_0_clock_gate_drive_143_net``, 0.48 pF over 1 mm (final). The final level's pin reads 0.35 ns at the slow corner and 0.18 ns at the typical one
     - a register clock pin over 0.25 ns at the slow corner gets a ``buf_4`` beside it
   * - port register skew 0.508 ns against 0.5 ns, 3 of 284 (final)
     - the input registers ``in_record[48]``, ``[66]`` and ``[116]`` hang behind ``buf_4`` leaf buffers of 0.22 ns each at the end of a long branch. The flow's measure (the mean arrival of ``at_mean_arrival``) gives 0.508 ns for ``in_record[48]``, as sign-off does, and 0.402 ns for the base level's latest, sign-off's 0.402 ns
     - a port register over 0.45 ns after the mean at the slow corner moves to its leaf buffer's input net, and a leaf buffer left with no load goes

A session that applied the mends to run 031's databases (the ECO's own procedures, ahead of any repair) left no pin over a slew or capacitance limit on either level, the changed nets estimated on their placement, no register clock pin over 0.25 ns at the slow corner, and moved 13 port registers of the final level, 0.457 to 0.508 ns after the mean, off nine leaf buffers. On the base level none passed 0.45 ns.

A second ECO stage on run 031's databases
-----------------------------------------

The ECO became one round a stage, with a stage ``eco2`` that starts from ``eco.odb``, at a setup margin of 0.3 ns (run 031's rounds gave back 0.264 and 0.306 ns). On run 031's databases its repair, sizing only, reached:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base level
     - Final level
   * - before: setup, hold
     - -0.114 ns, -0.023 ns (the outputs, now read as sign-off reads them)
     - -0.150 ns, +0.037 ns
   * - mends
     - ``_115041_`` to ``nor2b_2``, a buffer at ``u_ram1`` ``A_DOUT[29]``, a buffer at ``u_ring.transfer_settings[0]``
     - buffers at two SRAM outputs and at ``u_sequencer.predict_re[2][4]``, 13 port registers moved, 9 leaf buffers removed
   * - estimate: setup (0.3 ns margin), hold; cells added or resized
     - +0.125 ns, +0.051 ns; 195
     - +0.140 ns, +0.050 ns; 94

Neither database could be routed again. The router stopped on DRT-1010 (a wire it reads as non-orthogonal) at 89 and 91 nets on SRAM pins and ports, naming only those in the regions it had reached. Such a wire is a path that turns into a pin's extended end point, which the router itself never writes: ``route.odb`` has none, and run 031's ``eco.odb`` has 1,452 (base) and 1,471 (final), all 171 nets that the router named among them. The ECO wrote ``eco.odb`` after its extraction, and the extraction had rewritten the wires. With those nets' wires dropped, detailed routing started at 1,643,018 and 1,705,309 violations and fell by under 0.5% in three passes, so both runs were stopped. The same holds for a second round within one session, which routes after the first round's extraction.

So the ECO now runs one round a stage, its result is the round's database as the router wrote it (written before extraction; finish fills the rows), and a stage refuses an input with rewritten wires. Run 031's ``eco.odb`` files, and the GDS that finish streamed from them, have such wires; no DRC ran on them.

The ECO again from the routed databases
---------------------------------------

``make eco`` on run 031's ``route.odb`` of each level, with the ECO of commit e0f795b (mends, budgets read on the extracted wires, 0.3 ns of margin), figures from the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base level
     - Final level
   * - before: setup, hold, slew and capacitance violations, antenna nets
     - -0.319 ns, -0.131 ns, 2, 9
     - -0.395 ns, -0.081 ns, 2, 17
   * - mends
     - as in stage ``eco2`` above; latest port register 0.401 ns after the mean, none moved
     - as in stage ``eco2`` above; latest port register 0.505 ns after the mean
   * - estimate: setup (0.3 ns margin), hold; cells added or resized; nets to route
     - +0.300 ns, +0.050 ns; 454; 339
     - +0.171 ns, +0.050 ns; 509; 412
   * - routed and extracted: setup, TNS, hold
     - -0.137 ns, -0.613 ns, +0.046 ns (give-back 0.437 ns)
     - -0.405 ns, -1.561 ns, +0.029 ns (give-back 0.575 ns)
   * - stage time
     - 7,314 s
     - 4,513 s

The larger margin made the repair touch more cells, and the give-back grew with them (0.437 and 0.575 ns, against 0.264 and 0.306 ns at 0.15 ns in run 031). The base level's setup is 0.023 ns worse than run 031's round and the final level's 0.255 ns worse, so sizing on the routed database with a margin does not close these paths: the give-back comes from the rerouted nets of the resized cells. Hold at the outputs, now judged as sign-off judges it, is met by the flow's measure on both levels. Finish and sign-off were not run on these databases.

What was not run: stage ``eco2`` on the new ECO results, and every sign-off check other than timing, on either level. No ``make signoff`` ran.
