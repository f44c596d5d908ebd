Run 033: the ECO's estimate against the extraction, and sign-off of both levels after one ECO round
====================================================================================================

Runs 031 and 032 gave back 0.26 to 0.58 ns of each ECO round's estimate once the changed nets were routed. This run reads why, scales the estimate to the extraction, runs the ECO again from run 031's routed databases (RTL of 8945cf8), and then runs the full sign-off on both levels. It ran in a clone of the repository, at seven threads a level (base level on cores 0 to 6, final level on 7 to 13), with the ECO of commits fe078da (final level) and 32a6226 (base level).

Cause of the give-back
----------------------

An OpenROAD session on run 031's routed base level (``route.odb`` with the extracted SPEF of each corner) compared the extraction with the placement estimate that the ECO's repair uses for every net it changes:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack
     - ``early_index[7]`` path
   * - extracted
     - -0.319 ns (TNS -9.81 ns)
     - -0.295 ns
   * - every net estimated on its placement
     - +0.030 ns (TNS 0)
     - +0.505 ns

On that path the buffered wires carry 20 to 25% less capacitance on the estimate (``net45413`` 73.4 fF against 95.7 fF, ``net45411`` 73.7 fF against 97.0 fF), and the data path reads 6.80 ns against 7.54 ns. A cell that the repair resizes has its nets estimated, so each resize also gained what the estimate leaves out of the routed wire. Swapping cells by ``replace_cell`` and back, with the extraction loaded, left the timing unchanged, so the gap is the estimate itself.

Over all signal nets the extraction has 11% more wire capacitance than the estimate (1,496.84 against 1,345.14 pF on the base level, 1,523.80 against 1,362.91 pF on the final level). Commit fe078da scales every layer's wire values by that ratio in the ECO, reads the extraction again, and takes the setup margin to 0.15 ns. Commit 32a6226 puts a buffer beside any driver of a pin over its slew or capacitance limit, since a resize after that calibration stops the next repair on EST-0104 (the base level's first attempt stopped there).

The ECO from the routed databases
---------------------------------

``make eco`` on run 031's ``route.odb`` of each level, figures from the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base level
     - Final level
   * - before: setup, TNS, hold
     - -0.319 ns, -9.81 ns, -0.131 ns
     - -0.395 ns, -5.39 ns, -0.081 ns
   * - wire values scaled by
     - 1.113
     - 1.118
   * - mends
     - buffers beside ``_115041_`` (into ``u_lane1.u_w_mem`` ``A_DIN[62]``), ``u_tone_buffer.u_ram1`` ``A_DOUT[29]`` and ``u_ring.transfer_settings[0]`` ``CLK``; latest port register 0.401 ns after the mean
     - buffers beside two SRAM outputs and ``u_sequencer.predict_re[2][4]`` ``CLK``; 13 port registers moved off nine leaf buffers
   * - estimate: setup (0.15 ns margin), hold; cells added or resized; nets to route
     - +0.145 ns, +0.050 ns; 416; 339
     - +0.110 ns, +0.050 ns; 458; 407
   * - routed and extracted: setup, TNS, hold
     - -0.083 ns, -0.270 ns, +0.041 ns (give-back 0.227 ns)
     - -0.200 ns, -0.584 ns, +0.030 ns (give-back 0.310 ns)
   * - stage time
     - 8,550 s
     - 4,289 s

The scaled estimate did not remove the give-back. The final level's worst path after the round is the sequencer's ``operand_queue_re[6]`` into lane 2's ``broadcast_re[6]``, 7 ns of buffered wire across the die with an ``o21ai_1`` driving 46 fF at 0.73 ns of slew, which no size of that cell mends. The repair moved that endpoint from -0.395 ns to +0.110 ns on the estimate with 57 resizes and 39 pin swaps, and the routed wires took 0.31 ns of it back. The mean ratio of 1.11 is too small for these long nets, whose detours are larger.

Timing the resizes on the routed wires
--------------------------------------

The same session on the base level ran the ECO's setup repair (sizing and pin swaps, 0.15 ns margin, wire values scaled by 1.113) and read the extraction again after each pass, so that the resized cells' nets were timed on their routed wires:

.. list-table::
   :header-rows: 1

   * - Pass
     - On the estimate
     - On the extracted wires
   * - 1
     - +0.150 ns
     - -0.027 ns
   * - 2
     - +0.106 ns
     - +0.040 ns
   * - 3
     - +0.130 ns
     - +0.071 ns

Each reading of both corners' SPEF took about 4.5 minutes. Commit fbbe107 makes the ECO do this, up to three passes, stopping once the extracted wires show the margin. Pin swaps move pins between nets, so the SPEF names some pins on their old nets (STA-1651), and those pins are then left out of their nets' wires.

Stage eco2 on the final level
-----------------------------

Stage ``eco2`` of fbbe107 ran on the final level's ``eco.odb`` in a build folder of its own (the sign-off run below reads the ``eco`` result):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
   * - start (extracted)
     - -0.200 ns, hold +0.030 ns, no slew, capacitance or antenna miss
   * - setup pass 1, 2, 3 (on the extracted wires)
     - -0.063, +0.009, +0.099 ns (estimate +0.004, +0.153, +0.153 ns)
   * - after hold repair (estimate)
     - +0.026 ns, hold +0.050 ns, 8 delay cells, 49 cells added or resized, 21 nets to route
   * - routed and extracted
     - -0.267 ns, TNS -0.697 ns, hold +0.030 ns (3 antenna nets on the first routing, mended with 4 diodes)

The worst path after the stage runs from the input register ``in_valid`` through two delay cells, ``hold57664`` (0.68 ns, from stage ``eco``) and ``hold58512`` (0.81 ns, added by this stage), into lane 3's W memory address. The hold repair raised a met +0.030 ns to its 0.05 ns margin and, judged on estimated wires, took the setup of that path. Commit f9af608 runs the hold repair only where the extracted wires miss hold. It ran once, on the base level (below).

Sign-off after one ECO round
----------------------------

Finish (fill and GDS, ``FINISH_INPUT=eco``) on each level's ``eco.odb``, then ``signoff run signoff/LEVEL.toml -j 7 --record``. Stage ``eco2`` did not run before these sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Base level
     - Final level
   * - slack
     - setup -0.083 ns at the slow corner in func, 7 of 28,517 endpoints, TNS -0.270 ns, worst ``u_sequencer.build_next[6]`` to ``early_index[0]``; every hold, recovery and removal item passes
     - setup -0.200 ns at the slow corner in func, 9 of 28,615 endpoints, TNS -0.584 ns, worst ``u_sequencer.operand_queue_re[6]`` to ``u_lane2.broadcast_re[6]``; every hold, recovery and removal item passes
   * - antenna
     - 1 net, ``inverse_recip[50]`` on Metal2 at ``wire50226/A``, ratio 232.53 against 200
     - passes
   * - electrical, clocks
     - pass (the pending rows of run 031's misses now fail as empty and are removed)
     - pass (the same)
   * - lvs, ir, grid, routing, placement, equiv, gatesim, power, crossings, coverage, mutants, bench, rtl and the rest
     - pass
     - pass, frozen outline and pins included
   * - drc
     - passes (3 of 3 items, 9,303 s into the run)
     - run again alone from 19:52 at two jobs, and had not ended when this record was written
   * - verdict
     - SIGNOFF FAIL on antenna, clocks, electrical and record, open on slack and the latency goal. The clocks, electrical and record failures are pending rows under which nothing failed, since removed, and the antenna net now has a pending row. The run wrote its figures to runs/signoff.csv (setup -0.083 ns, hold +0.041 ns, 91,093 cells, 117.05 mW)
     - none: the run was stopped by the out-of-memory killer (exit 137) while DRC ran, after every other check had reported. A second ECO stage and the base level's sign-off ran beside it on the 47 GB machine. DRC then ran alone (``--only drc``)


Own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Base level
     - Final level
   * - views, check-views, test-check-views
     - pass
     - pass
   * - clock-report
     - **fails**: clk port registers 0.777 ns apart at the slow corner and 0.610 ns at typical, against 0.5 ns (fast passes)
     - **fails**: 0.774, 0.533 and 0.644 ns apart at the slow, fast and typical corners
   * - test-clock-report
     - pass
     - pass
   * - check-floorplan
     - pass
     - pass
   * - scan-shift, test-scan-shift
     - pass (8 chains, 13,828 flops)
     - pass (8 chains, 13,877 flops)
   * - xcheck, test-xcheck
     - pass
     - pass


What was not run: ``make signoff`` from a clean checkout (the stages were resumed from run 031's routed databases), the end of the final level's DRC, and any sign-off check on the final level's stage eco2 result. Stage ``eco2`` of f9af608 started on the base level's ``eco.odb`` at 20:19. Its three setup passes read +0.097, +0.057 and +0.097 ns on the extracted wires, it left hold alone (+0.041 ns), and it resized 33 cells. Routed and extracted it gave back about as much as the final level's stage: -0.169 ns, TNS -1.297 ns, hold +0.041 ns, no antenna net, worst ``u_tone_buffer.stored_count[1]`` into ``early_index[0]``. Only one net had lost its wires, so the 0.265 ns it gave back come from the router's work around the resized cells and the antenna pass, and this has not been read further. After finish, ``signoff run signoff/mdet.toml --only slack,antenna`` on that result gives setup -0.169 ns on 18 of 28,517 endpoints (TNS -1.297 ns), hold +0.041 ns, and passes antennas.
