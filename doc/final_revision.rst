Final revision
==============

The final revision adds traveling-pilot tracking to the base revision. On the pilot positions of each data symbol, which advance from symbol to symbol, the lanes track the channel from the known pilot values instead of from their own decisions, with a step size of its own. Everything else, including the ports, the ring map, the memories, the lanes and the equalized output, is the base revision's. The final revision is signed off as the level ``mdet_final`` in the base revision's outline and pin positions.

The revision is kept as patches on the frozen base RTL and testbench, and make applies them to a copy. The reference model computes both revisions (``revision="final"`` in ``model/mdet_model.py``).

Pilot tracking
--------------

Pilot tracking is on for a packet whose first tone has ``tin_tpilot`` set and N_STS of 1 or 2. At 3 and 4 streams the flag is ignored, and pilot tones are tracked from their BPSK decisions as in the base revision. The flag, N_STS and ``PILOT_MU`` are taken at packet start with the other packet settings, so ``PILOT_MU`` written during a packet applies from the next one.

When pilot tracking is on, every data tone marked ``tin_pilot`` is equalized, sliced and sent as in the base revision. Its prediction and update, which follow in the next two slots, use the known pilot values in place of the sliced decisions:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - pilot decision
     - xhat_k = 512 if bit k of ``tin_pilot_value`` is 0, -512 if it is 1, with a zero imaginary part, for k < N_STS, and zero for the absent streams
   * - error
     - e_i = sat(rnd((y_i << (B - 3)) - sum_k H[i][k] xhat_k, 5), B + 6), as in the base revision
   * - update
     - H[i][k] = sat(H[i][k] + rnd(e_i conj(xhat_k), 13 + PILOT_MU), B) for k < N_STS

``PILOT_MU`` values outside 2 to 12 act as 12, as for ``MU``. Data tones that are not pilots keep the decisions and ``MU``. The filters that the refresh rebuilds come from the channel as tracked, so the pilot updates reach the output through the rebuilt filters of the following symbols.

Changes to the RTL
------------------

The patch changes the sequencer and connects the ring's ``PILOT_MU`` field to it in ``mdet``. The field was already in the ring, where the base revision only reads it back. No port, ring byte, memory or lane changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Contents
   * - ``packet_pilot_track``
     - 1
     - packet start
     - ``tin_tpilot`` of the first tone, cleared for N_STS of 3 and 4
   * - ``packet_pilot_shift``
     - 5
     - packet start
     - 13 + ``PILOT_MU``, or 25 where ``PILOT_MU`` lies outside 2 to 12
   * - ``flight_known``
     - 2 a take
     - tone taken
     - bit k set for a pilot tone with pilot tracking on, bit 1 only at N_STS 2, kept with the tone's other markers until its word
   * - ``flight_pilot_sign``
     - 2 a take
     - tone taken
     - bits 1:0 of ``tin_pilot_value``
   * - ``result_known``, ``result_pilot_sign``
     - 4
     - word to the output stage
     - the two fields above for the tone whose decisions enter the decision queue in the next cycle
   * - ``decided_known``
     - 1 an entry
     - decisions queued
     - bit 0 of ``result_known``, kept beside the tone's decisions
   * - ``predict_known``
     - 1
     - slot start
     - the tone in prediction is tracked from its pilots
   * - ``track_shift``
     - 5
     - slot start
     - rounding shift of the tone in update, ``packet_pilot_shift`` or ``packet_track_shift``

A tone's decisions enter the base revision's decision queue 9 cycles after its take, and the known values replace them there for streams 0 and 1, so the prediction and the update of that tone both use them, whether the tone was taken at its slot's start or ahead of it. The flags and signs travel with the tone's markers and are copied when its word goes to the output stage, because a take two later reuses the marker entry before the decisions are queued. The imaginary decisions need no change, because a pilot tone is sliced as BPSK and its imaginary decision is already zero. The replacement adds one AND-OR level in front of the queue's registers of the two real parts. ``track_shift`` was a wire from ``packet_track_shift`` and is now a register loaded at each slot start, so the lanes still see it from a flip-flop.

Building and checking
---------------------

The patches are ``eco/final_rtl.patch`` and ``eco/final_tb.patch``, and the targets below are in ``eco/final.mk``, which the Makefile includes.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make final``
     - copies ``rtl/`` and ``tb/`` to ``build/final`` and applies both patches with no fuzz
   * - ``make final-check-patch``
     - applies each patch to a fresh copy as a dry run, and fails on a reject, fuzz or offset
   * - ``make test-final-check-patch``
     - runs the same check on a copy of the RTL patch with one context line changed, which must fail
   * - ``make final-bench``
     - the final revision's twelve bench runs on the patched copy, ``signoff run signoff/mdet_final.toml --only design,bench``
   * - ``make test-final-bench``
     - the same runs on the unpatched RTL with the patched testbench, which must fail the four runs that send final cases and pass the other eight
   * - ``make final-cases``
     - writes the final cases again and compares them with ``tests/cases``, and checks that the final revision gives the base cases' words for every case without pilot tracking
   * - ``make final-synth``
     - synthesizes the patched copy with ``flow/synth.tcl`` in ``build/final/flow``
   * - ``make final-early``
     - synthesizes the patched copy and runs ``signoff run signoff/mdet_final.toml --early`` on its netlist (constraints and exceptions, no layout)
   * - ``make final-ci``
     - the patch, case and bench checks above and the early run in a row, each with its PASS or FAIL line (``make ci`` runs the same steps side by side)

Synthesis of the patched copy gives 85,036 logic cells (buffers and ties aside) and 1,290,087 um2 of standard cells, against 84,596 cells and 1,285,314 um2 for the base revision from the same script, so the revision adds 440 cells (0.5%) and 38 flip-flops. In the base level's floorplan, with scan flops in, the final revision starts at 48.1% utilization against the base's 47.9% (see Layout).

The sign-off configuration is ``signoff/mdet_final.toml``, with the locked limits of the final revision and ``design_final.json``, which lists the patched copy's files. Its ``[frozen]`` table keeps the outline, the pins and the pin order of the base revision's routed database (``build/mdet/final.odb``).

Layout
------

The final revision is laid out as a new implementation in the base level's floorplan. Its netlist is synthesized from the patched copy, its floorplan and power grid are taken from the base level, and placement, clock tree, routing, ECO, finish and the views run the base's scripts unchanged, in ``build/mdet_final``.

A functional ECO on the base level's routed layout was not chosen. The final drop changes the sequencer's update control and the update inputs of all four lanes, so the ECO would have to copy logic cones that cross the middle macro row through its gaps, and the nets through those gaps already limit the base level's setup. A new implementation keeps every flow script as it is, at the cost of a full layout run (about 3 h 50 min from synthesis to the views for the base level's run 017 at 12 threads).

The floorplan step reads the final netlist and copies the following from the base level's floorplan database (``build/mdet/floorplan.odb``), which you must have built first:

.. list-table::
   :header-rows: 1

   * - Item
     - Taken over
   * - outline
     - die and core area, the 986 rows and the routing tracks of every layer
   * - placement blockages
     - the 21 blockages of the row gaps and macro halos
   * - pins
     - every pin's layer, shapes and placement status, so the pin order is the base's
   * - macros
     - every SRAM's place, orientation and placement status (FIRM)
   * - power grid
     - rebuilt by ``flow/pdn.tcl`` on the copied floorplan, then held to the base's

The step stops if a pin or a macro on either side has no partner on the other. The pins are taken from the floorplan database rather than the routed one, because no later stage moves a signal pin (the 293 signal pins of run 017's floorplan and routed databases are identical) and because the floorplan database exists a few minutes into the base level's run. The routed database adds only the two supply pins, which the grid step makes again. The sign-off configuration's ``[frozen]`` table still judges the final layout against ``build/mdet/final.odb``.

The grid is built again rather than copied, because ``flow/pdn.tcl`` places its straps from the rows and the macro places alone. ``scripts/compare_floorplan.py`` then compares the final level's ``pdn.odb`` with the base's: outline, rows, tracks, blockages, pins and macros as above, and the special wires shape by shape for each net and each metal or via layer. A difference fails the step and removes the final level's ``pdn.odb``. On the final netlist both comparisons pass, for example::

  ok    295 of 295 pins the same, 0 differ []
  ok    12 of 12 macros the same, 0 differ []
  ok    VDD Metal5: 5174 shapes against 5174, bounding box (14.18 11.03 3690.76 1236.37)
  ok    VSS TopMetal1: 50 shapes against 50, bounding box (22.10 6.93 3728.70 1240.47)
  PASS: the same floorplan as the base

The starting utilization is measured by ``scripts/check_floorplan.py`` as standard-cell area over the core less the macros, on the scan database, where every flop is a scan flop:

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells (um2)
     - Core less macros (um2)
     - Utilization
   * - ``mdet``
     - 1,469,368
     - 3,064,974
     - 47.9%
   * - ``mdet_final``
     - 1,474,688
     - 3,064,974
     - 48.1%

The limit is 56% for both levels.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make final-level-synth``
     - synthesizes the patched copy into ``build/mdet_final/synth.v``
   * - ``make final-level-floorplan``
     - copies the base level's floorplan onto the final netlist and compares the two
   * - ``make final-level-pdn``
     - builds the grid with ``flow/pdn.tcl`` and compares it with the base level's
   * - ``make final-level-scan``, ``make final-level-place``
     - scan insertion and placement with the base's scripts
   * - ``make final-level-check-floorplan``
     - ``check_floorplan.py --scan`` on the final level: utilization, outline, macro rows, pins and layers, with the chains left to placement
   * - ``make test-final-level-check-floorplan``
     - the same check on a scan database with decap cells up to 60%, H1 turned and an output pin on the west edge, which must fail
   * - ``make final-level-check-placed``
     - the base's ``check-floorplan`` and ``test-check-floorplan`` on the final level's placement, chains included
   * - ``make final-level``
     - every stage from an empty ``build/mdet_final`` to GDS and the views (hours, outside CI)

Every stage of the final level runs in a sub-make with ``FLOW_BUILD=build/mdet_final``, the patched RTL and the copied floorplan marked as not to be remade. If you run a base target with ``FLOW_BUILD=build/mdet_final`` yourself, make stops with an error, because the base's rules would synthesize the base RTL into the final level and draw its floorplan again.

Verification
------------

The testbench patch points the runs that send the pilots case at ``final_pilots`` and adds a twelfth run, ``traveling``. The words of every final case come from the model with ``python3 model/gen_cases.py --revision final``.

.. list-table::
   :header-rows: 1

   * - Case
     - Packets
     - Settings
   * - ``final_pilots``
     - the tones of ``pilots`` (two streams, QPSK, 56 tones, four data symbols, traveling pilots)
     - ``MU`` 5, ``PILOT_MU`` 3
   * - ``final_traveling``
     - four packets with the traveling-pilot flag: N_STS 1 (QPSK, 114 tones, six data symbols, 15 dB, 600 Hz Doppler), 2 (16-QAM, 56 tones, six), 3 (QPSK, 56 tones, three) and 4 (16-QAM, 56 tones, three)
     - ``MU`` 6, ``PILOT_MU`` 2
   * - ``final_slow_pilots``
     - two streams, 64-QAM, 56 tones, four data symbols, traveling pilots
     - ``MU`` 3, ``PILOT_MU`` 0, which acts as 12

The ``traveling`` run sends ``final_traveling`` with random gaps on ``tin_valid`` and random ``tout_ready``, then ``final_slow_pilots`` with both held high, and checks ``PACKETS`` and ``CLAMPS`` after each. Its watchdog is 80,000 edges. The other cases send no packet with pilot tracking, so the final revision gives their words unchanged, and the eight runs that send only them are the base revision's runs.

Pilot tracking changes 7 of the 224 words of ``final_pilots`` and 51 of the 1,356 words of ``final_traveling`` against the base revision, all in the one- and two-stream packets. A model that also tracked the three- and four-stream packets from their pilots would change 3 words in each of them, so the case also shows that the flag is ignored there. The one-stream packet is sent at a low SNR and a high Doppler, because a known value given to the absent stream 1 moves its H column only by the prediction error, and at 25 dB and 200 Hz no word showed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Final revision
   * - ``cycles_per_tone``
     - 19
     - 16
   * - ``latency_cycles``
     - 13
     - 25, missed, as in the base revision (RTL of commit 8945cf8, ``signoff run signoff/mdet_final.toml --only design,bench,goals``)
   * - ``filter_ready_cycles``
     - 9,600
     - 8,803

All twelve runs pass on the patched copy, and they pass again with the patch rebased on the preemptive slot schedule (``make final-bench`` at commit e001051, 16 of 16 items), where the unpatched RTL still fails the ``backpressure``, ``ring_reset``, ``refresh`` and ``traveling`` runs and passes the other eight. Each of four changes to the new logic, made by hand in copies of the patched RTL, fails the ``traveling`` run: pilot tracking at every stream count, a known value for stream 1 at N_STS 1, the pilot step not used, and ``PILOT_MU`` taken without its range. On the unpatched RTL the ``backpressure``, ``ring_reset``, ``refresh`` and ``traveling`` runs fail at the first word after a pilot update has reached a rebuilt filter, and the other eight pass.

Before that rebase, ``signoff run signoff/mdet_final.toml --only coverage,mutants`` passed with 99.9% of lines (1,769 of 1,771) and 98.9% of branches covered, and 29 of 30 mutants caught over all modules and 16 of 20 in control logic. The default draw put no mutant in the new logic, and its five survivors were those of the base revision, argued in :doc:`verification` under Mutant survivors. Coverage and mutants have not been run on the rebased patch.
