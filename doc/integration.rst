Integration notes
=================

MDET is delivered as a flat hard block of 3,739.68 x 1,247.40 um with its long axis east-west, its own supply grid on Metal5 and TopMetal1, and twelve SRAMs. You place it as a macro, feed its supply straps from TopMetal2, drive its clocks, and time its ports against the models it comes with. The ports and their protocol are described in MDET interface, the clock domains and resets in Clocks, resets and the register ring.

What the figures rest on
------------------------

The final revision keeps the base revision's outline, pin positions and pin layers, and its ports, ring map, resets and scan ports behave as the base revision's. It has not been laid out yet, so every layout figure on this page (pins, supplies, clock insertion delay, IR drop, power, scan chain lengths and the timing models) comes from the base revision's run 017. Run 017 is the base revision's full routed run, and it did not pass sign-off. Setup misses by 0.51 ns at the slow corner, the ``clk`` port registers are 0.67 ns apart against 0.5 ns, and 27 pins are over their slew limit. Figures marked *estimate* rest on the typical corner alone or on the kit's abstract SRAM views.

Views
-----

``make views`` writes the views of a routed build into ``views/`` in its build folder, that is ``build/mdet/views`` after ``make signoff`` for the base revision and ``build/final/flow/views`` for the final revision. ``make check-views`` then compares the abstract's pins with the layout and the routed database (``make final-check-views`` for the final revision).

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``mdet.lef``
     - abstract with the outline, 293 signal pins on Metal3, the VDD and VSS pins on TopMetal1, and obstructions on Metal1 to TopMetal1 over the whole outline, kept one minimum spacing clear of every pin
   * - ``mdet_slow.lib``, ``mdet_typical.lib``, ``mdet_fast.lib``
     - timing model of the functional mode for each corner, with VDD and VSS as power pins and the outline as area
   * - ``mdet.v``
     - netlist of the routed block, without supply connections
   * - ``mdet_slow.spef``, ``mdet_typical.spef``, ``mdet_fast.spef``
     - extracted parasitics for each corner
   * - ``mdet_func.sdc``, ``mdet_shift.sdc``
     - the block's constraints in each mode, as the timer resolved them
   * - ``mdet.gds``
     - the layout, with the kit's cell and SRAM layouts, pin shapes and labels

The timing models cover the functional mode only. Time the scan shift at the chip level on the netlist with its SPEF and ``mdet_shift.sdc``. Every timing view rests on the kit's SRAM timing models, which are abstract views of the macros, so its SRAM paths are *estimates*. Run 017's DRC treated the SRAMs as black boxes, so the chip's DRC is the first to see the block with the SRAMs' own layouts.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance against the kit's nominal extraction
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - +12%
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - as extracted
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - -12%

The kit has no SRAM view at -40 C, so the fast corner takes the -55 C view.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 8.333 ns (120 MHz)
     - 40 ns, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1

Both modes take 0.25 ns of setup and 0.05 ns of hold uncertainty, and derate cells and wires by 5% either way.

Port timing
-----------

The block was closed against the budgets below, which are the delays outside the block. Each counts from the mean arrival of its clock at the block's registers, so the chip's registers that talk to MDET must be clocked when MDET's are, about 5.47 ns after the edge at the ``clk`` pin at the slow corner (see `Clock insertion delay`_). Every input is driven by ``sg13g2_buf_4``, and every output drives 10 fF unless the table says otherwise.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Min
     - Load
   * - ``tin_`` inputs, ``tin_ready``
     - ``clk``
     - 3.3 ns
     - 0
     -
   * - ``tout_ready``
     - ``clk``
     - 4.2 ns
     - 0
     -
   * - ``tout_`` outputs
     - ``clk``
     - 4.2 ns
     - 0
     - 20 fF
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - 16 ns
     - 0
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 3.333 ns
     - 0
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 16 ns
     - 0
     -

In ``shift`` every one of these ports has 16 ns on its clock. The resets are not timed against a clock. Inside the block their release must reach the synchronizers within 8.333 ns of the pin, and paths between ``clk`` and ``ring_clk`` are bounded to 8.333 ns with no hold check.

Clock insertion delay
---------------------

Since commit 6309127 a ``buf_16`` 5 um inside the core drives the whole ``clk`` tree, so the pin sees one buffer input and a short wire. On placement estimates the tree then puts the ``clk`` registers 2.769 to 3.812 ns after the pin at the slow corner (run 028, trial T1); no layout with the buffer has been routed yet. The figures below are those of run 017, before that buffer and before the tree of run 021.

The own clock report of run 017 measures the ``clk`` registers at 5.262 to 6.825 ns after the ``clk`` pin at the slow corner, and the ``clk`` port registers at 5.415 to 6.450 ns. Sign-off puts the mean of the port registers at 5.468 ns. The ``ring_clk`` port registers lie at 2.485 to 2.720 ns. The SRAM clock pins are tapped 0.83 to 1.12 ns ahead of the mean ``clk`` register, so the timing models' shortest ``clk`` path is shorter than any register's. That report did not record the other corners. The timing models carry the whole tree, SRAM clock pins included, for every corner.

.. list-table:: Clock tree path in the timing models, rising edge (ns)
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Typical, min to max
     - Fast, min to max
   * - ``clk``
     - 4.40 to 6.50
     - 2.77 to 4.07
     - 1.86 to 2.70
   * - ``ring_clk``
     - 2.35 to 2.89
     - 1.48 to 1.85
     - 0.98 to 1.25

Drive both clocks into their pins on the west edge. The ``clk`` port registers spread over 1.03 ns at the slow corner in the clock report, against a target of 0.5 ns, so the chip must allow for that spread until a run passes sign-off.

Pins and obstructions
---------------------

All 293 signal pins are 0.8 x 0.2 um rectangles on Metal3 at the die edge. The ``tin_``, ``ring_`` and ``scan_`` pins, ``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n`` are on the west edge, and the ``tout_`` pins on the east edge. Their centres lie on a 0.42 um grid in y from the block's origin, which is the block's track pitch on every layer up to Metal5 (0.48 um in x). Place the block with its origin on the chip's tracks of the same pitch, so that a track runs through every pin.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, except for a ring of one minimum spacing around each pin (0.21 um on Metal3, 1.64 um on TopMetal1). Route to the signal pins on Metal3 from outside the outline. TopMetal2 belongs to the chip. The block holds no shape on it, and TopMetal2 is the only layer on which you may route over the block.

The abstract gives no antenna areas for its pins, so a chip-level antenna check cannot see the gates behind them. Keep the chip's wires into the input pins short or protect them with a diode outside the block.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Shapes
   * - ``VDD``
     - power, 1.08 to 1.32 V by corner
     - 49 north-south TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, from y = 7.34 to 1,240.06 um, and six shorter pieces, three at x = 14.04 um in the west pin strip and three along the south edge
   * - ``VSS``
     - ground
     - 50 north-south TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, from about y = 7 um to 1,240 um

The VDD and VSS straps alternate every 37.8 um. Connect them from TopMetal2 straps running east-west through TopVia2. Inside the block, the straps feed the Metal1 rails and the Metal5 straps over the SRAMs.

The static IR drop limit is 3% per rail. At the typical corner the block draws 122.1 mW on the ``workload`` run (about 102 mA at 1.2 V), and its own drop from the TopMetal1 straps to the cells is 0.16% on VDD and 0.20% on VSS, with every strap fed along its whole length. If the chip holds 3% from its pads to the cells, its grid can take 2.84% on VDD and 2.80% on VSS up to the straps. These figures are *estimates*, because they rest on the typical corner and on ideal feeding along every strap.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-stage synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - more than four ``ring_clk`` periods (167 ns in ``func``)
   * - ``ring_rst_n``
     - ``ring_clk``
     - four ``ring_clk`` periods or four ``clk`` periods, whichever is longer (160 ns in ``func``)

Both resets may be asserted together, in any order. The core leaves reset two ``clk`` edges after ``rst_n`` rises. The ring takes its first shift or update at the sixth ``ring_clk`` edge after ``ring_rst_n`` rises.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops. In run 017 the chains hold 1,768, 1,775 (chains 1 to 6) and 252 flip-flops, 12,670 in all, so a full load takes 1,775 shift cycles.

To shift the chains:

#. Hold ``rst_n`` and ``ring_rst_n`` high, because ``scan_mode`` bypasses the reset synchronizers and the resets then reach every flip-flop directly.
#. Raise ``scan_mode`` and ``scan_en``. The clock gates are held open while ``scan_en`` is high.
#. Run ``clk`` and ``ring_clk`` at 25 MHz. Change ``scan_in`` away from the rising edge, for example at the falling edge.
#. Each rising edge shifts every chain by one, and ``scan_out`` shows the new last bit after the edge.

The constraints time the shift and the functional mode only, so a capture with ``scan_mode`` high and ``scan_en`` low is not timed. In operation hold both low. Every chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset in the functional mode.
