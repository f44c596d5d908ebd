Run 002: first placement of the full design
===========================================

Commit 8360cee (ENTRY_BITS 10, Booth multipliers, ripple-carry adders), ``make place`` in its own folder, slow corner with ideal clocks, 5% derates and 0.25 ns uncertainty. Synthesis gave 88,769 logic cells and 1,246,079 um2 of cells; the floorplan drew a core of 3,654.72 x 1,209.60 um at 47.99%.

The tool's lines after global placement and the first design repair::

  [INFO RSZ-0038] Inserted 18503 buffers in 9492 nets.
  [INFO RSZ-0094] Found 2435 endpoints with setup violations.
       0* | ... |   -7.095 |    -7927.0 |    -6696.8 |   2435 | u_lane2.product_rr\[0\]\[50\]$_DFF_P_/D

and after legalization, at the start of the second repair::

       0* | ... |  -10.984 |    -8186.3 |    -6385.4 |   2662 | u_lane1.error_im\[9\]$_DFFE_PP_/D

The run was stopped during the second repair, which made no progress at this size of violation. A synthesis-level check without wires put a 40-bit add at 6.0 ns: Yosys maps adders as ripple-carry chains, so every wide sum in the lanes' multiply-accumulate units and the filter unit's engine took most of the period.

Fix: synthesis maps adders as Han-Carlson prefix trees (3.7 ns for the same add, 91,459 logic cells in all), and the filter unit's multiply-accumulate engine was restructured (four-product sum, operands registered ahead). Run 003 measures the result.
