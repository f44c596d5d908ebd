Run 020: the final level in the base level's floorplan, through placement
========================================================================

The first layout of the final revision (level ``mdet_final``), at commit a17c307. The base level was built first in the same clone with ``make scan FLOW_BUILD=build/mdet``, and its synthesized netlist, floorplan and grid came out byte for byte the same as run 017's. Then ``make final-level-place`` synthesized the patched copy, copied the base level's floorplan, rebuilt the grid with ``flow/pdn.tcl``, and ran scan insertion and placement with the base's scripts, all on two cores.

Both comparisons with the base level pass. The floorplan copy matches in die and core, 986 rows, the tracks of seven layers, 21 blockages, 293 pins and 12 macros, and the grid in all 20 groups of special wires by net and layer::

  ok    295 of 295 pins the same, 0 differ []
  ok    12 of 12 macros the same, 0 differ []
  ok    VDD Metal1: 491 shapes against 491, bounding box (9.60 11.12 3730.08 1236.28)
  ok    VSS via5_6_2200_440_1_2_840_840: 5465 shapes against 5465, bounding box (22.10 6.93 3728.70 1240.47)
  PASS: the same floorplan as the base

A base floorplan with ``tout_valid`` renamed stops the copy (``2 pins or macros without a partner in the base floorplan: {pin tout_spare} {pin tout_valid}``), and a database with H1 turned and ``tout_valid`` moved fails the comparison on exactly those two.

``make final-level-check-floorplan`` measures the starting utilization at 48.1%, and ``make test-final-level-check-floorplan`` fails a scan database filled to 60% with decap cells on 6 targets, the utilization among them (``MISS  utilization 60.0% against at most 56%``). After placement ``make final-level-check-placed`` passes the base's floorplan and scan check, with eight chains of 1,773 to 1,780 ``clk`` flops and 260 ``ring_clk`` flops.

.. list-table:: Run 017's base level against the final level
   :header-rows: 1

   * - Figure
     - Run 017 (``mdet``)
     - Run 020 (``mdet_final``)
   * - standard cells at scan insertion (um2)
     - 1,469,368
     - 1,474,688
   * - utilization at scan insertion
     - 47.9%
     - 48.1%
   * - scan flops
     - 12,670
     - 12,708
   * - placement: WNS, TNS (ns)
     - -0.07, -0.62
     - -0.08, -0.87
   * - standard cells after placement (um2)
     - 1,705,191
     - 1,720,342
   * - placement time (s)
     - 482
     - 594, on two cores

Synthesis took 248 s, the floorplan copy 5 s, the grid 11 s and scan insertion 3 s. The clock tree and later stages have not run on the final level, and sign-off has not judged its frozen outline and pins.
