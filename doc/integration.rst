Integration notes
=================

MDET is delivered as a hard block with its own outline, pins and supply grid. This page tells you what the chip level must provide and what it can rely on. The ports and their protocol are in :doc:`interface`, the clock domains in :doc:`clocking`.

Outline and pins
----------------

The block is a 3:1 rectangle with its long axis east-west. Its core is drawn from the netlist that enters the floorplan, at 48% standard-cell utilization of the core area left by the twelve SRAMs, so the outline follows the RTL until the RTL is frozen. The figures of the latest run are in the README. The ``tin_``, ``ring_`` and ``scan_`` pins, ``clk`` and ``rst_n`` are on the west edge, the ``tout_`` pins on the east edge, all on Metal2 and Metal3. The final revision keeps the base revision's outline, pin positions and pin layers.

Supplies
--------

The block's supply pins are the TopMetal1 straps of VDD and VSS, which run north-south across the core. Connect them from TopMetal2, which the block leaves free. The block routes its signals on Metal1 to Metal5, and Metal5 also carries horizontal straps over each SRAM row. The static IR drop limit of 3% per rail is the block's whole budget, so the chip's share must come on top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 120 MHz
     - 25 MHz
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``
     - 25 MHz

Drive each clock from the west edge. Inside the block, ``clk`` is carried to the middle of the core before it branches, so the registers behind the west and east ports are clocked close together. The resets are asserted asynchronously and released through synchronizers inside the block. Hold each reset low for at least 167 ns.

Timing budgets
--------------

The constraints are ``constraints/mdet_func.sdc`` (functional) and ``constraints/mdet_shift.sdc`` (scan shift). Port delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``tin_``
     - 3.3 ns each way
   * - ``tout_``
     - 4.2 ns each way, 20 fF load
   * - ``ring_``
     - 16 ns each way
   * - ``scan_``
     - 40% of the clock period
   * - every port
     - driven by ``sg13g2_buf_4``, 10 fF load unless stated

Hand-off views
--------------

``make views`` writes the block's LEF abstract, a Liberty timing model for each corner (each in a session of its own), the final netlist, SPEF for each corner, the SDC and the GDS, under the build folder. Figures that rest on the SRAMs' own timing models are estimates of the kit's macros.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops. Raise ``scan_mode`` for test, which bypasses the reset synchronizers and opens the clock gates while ``scan_en`` is high, and shift at 25 MHz. Every chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset in the functional mode.
