Run 004: clock tree and routing trials
======================================

The back-end stages (clock tree, global and detailed routing, ECO, fill, GDS and views) were written and tried on trial placements: a smaller stand-in netlist of 35,882 logic cells in the same outline and macro rows, and an earlier placement. None of them is a result of the real design.

.. list-table::
   :header-rows: 1

   * - Step (stand-in placement)
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow
     - Router violations
   * - after the clock tree, estimated
     - -0.159 / -0.575
     - +0.050
     - -
     - -
   * - global route without repair, estimated
     - -3.14 / -153
     - -1.23
     - 15,301
     - -
   * - detailed route, 4 iterations, extracted
     - -3.70 / -191
     - -0.69
     - -
     - 12,555

The clock tree carried ``clk`` from the west port through three ``sg13g2_buf_16`` stages to the middle of the core, with equal arms and four taps in each channel. At the slow corner, estimated, every register group arrived at 2.84 to 2.92 ns, and the SRAM clock pins led their registers by 0.70 to 0.83 ns. On a trial route of the earlier placement the own clock report measured the ``clk`` port registers 0.350 ns apart at slow, 0.226 ns at typical and 0.162 ns at fast, within the 0.5 ns that sign-off allows, and it failed as it must on a tree with ten extra buffers before the ``tout_valid`` register (0.964 ns). ``ring_clk`` port registers were 0.92 ns apart, because the ring's flip-flops spread over the whole die.

Diagnosis of the overflow: 5,611 of the 5,884 congested global-route cells lay over the middle macro row, which blocks Metal1 to Metal4, while 833 nets crossed it through three 40 um gaps, the west strip and a 10 um east end. Fix: the column gaps are 200 um in the outline of the full design (commit 8be16f8). Not yet judged by a global route.
