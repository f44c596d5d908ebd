Run 003: placement with prefix adders
=====================================

Commit dd11c6d (Han-Carlson adders, the filter unit's timing changes, 200 um column gaps), ``make place`` in its own folder, same conditions as run 002. Synthesis gave 91,459 logic cells; the floorplan drew a core of 3,680.64 x 1,220.94 um at 47.8%.

The tool's lines::

  [INFO GPL-0106] Timing-driven: worst slack -3.9012398e-09
  [INFO RSZ-0038] Inserted 19069 buffers in 9812 nets.
      final |     500 |    1887 |        0 |      0 |   807 |    +0.1% |   -3.738 |    -5049.5 |    -3830.8 |   2176 | u_lane0.product_ir\[0\]\[49\]$_DFF_P_/D
       0* |  ... |   -5.149 |    -5760.7 |    -4936.2 |   2631 | u_lane3.error_re\[4\]$_DFFE_PP_/D

The first line is the sizing repair on the global placement, the second the start of the repair after legalization. The run was stopped there to leave the machine to the CI run, so it has no final figure.

Diagnosis: the prefix adders halved the worst slack of run 002, but the lanes' first product stage (an 18 x 8 partial product behind an operand select from many sources) and the prediction error (accumulate, round, subtract and saturate in one cycle) still miss by 3.7 to 5 ns once placed, and legalization costs another 1.4 ns. A wire-free check of the lanes alone, with the broadcast strobes registered in each lane, the operand select decoded a cycle ahead and the accumulator in carry-save form, met 6.3 ns, but that rework adds about 1,750 cells a lane and would take the design over the 93,000-cell ceiling, so it is not merged. The filter unit's 19 x 19 single-cycle multiplies miss by 0.6 to 1.0 ns without wires and cannot take another stage within the 36-cycle cadence.

Not run: the clock tree, routing and sign-off on this placement.
