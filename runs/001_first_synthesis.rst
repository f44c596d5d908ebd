Run 001: first synthesis at full size
=====================================

The first synthesis of the complete RTL (commit 02ade1b, bench passing bit for bit at ENTRY_BITS = 12) was run with the flow's script (``flow/synth.tcl``: flat, delay-oriented ABC, ABC buffers removed) and, per unit, with plain ``synth -flatten`` and ABC on the slow Liberty. The counts exclude buffers and tie cells.

.. list-table:: Whole design, flow script
   :header-rows: 1

   * - ENTRY_BITS
     - Multipliers
     - Logic cells
     - Standard-cell area (um2)
   * - 12
     - array
     - 104,619
     - 1,404,865
   * - 10
     - array
     - 100,742
     - 1,347,660
   * - 10
     - Booth
     - 91,923
     - 1,270,729

.. list-table:: Per unit, plain ABC, ENTRY_BITS = 12
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Plan
   * - Filter unit
     - 35,771
     - 4,054
     - 7,000
   * - Lane (each of four)
     - 10,916
     - 1,012
     - 4,500
   * - Output stage
     - 6,882
     - 892
     - 2,000
   * - Sequencer
     - 2,245
     - 624
     - 1,200
   * - Register ring
     - 1,044
     - 417
     - 700
   * - Tone buffer
     - 1,019
     - 269
     - 800
   * - Input stage
     - 304
     - 129
     - 1,000
   * - Channel estimator
     - 107
     - 22
     - 1,500

The design came out at three times the planned 31,000 cells, and at ENTRY_BITS = 12 above the 93,000 logic cells that sign-off allows for the specification's ceiling of 62,000. The filter unit was the main cause. Forming G^-1 in the filter unit and W = G^-1 H^H in the lanes needs 124 real products of 18 to 20 bits a tone, which at one tone every 36 cycles takes two complex multiply-accumulate engines.

Fix: the lanes now form W = U^H D^-1 U conj(h) from the factor U and the reciprocals, in 16 of their own multiply cycles, and the gains come from the diagonal of W H (4 more cycles), so the filter unit's inversion engine is gone. The model and the study were updated first: the error vector magnitude is unchanged within 0.05 dB. The filter unit went from 29,755 to 18,537 cells (Booth, ENTRY_BITS = 10). ENTRY_BITS is set to 10, the value nearest the planned count, at a cost of up to 0.7 dB on one stream at 35 dB SNR. The synthesis uses Booth multipliers.

Not done: the lanes' eight half-width multipliers (about 5,750 cells a lane) and the output stage's eight 12x8 multipliers were left as they are, because the slot schedule needs one complex product a cycle in each lane and the latency leaves no cycle to share the output multipliers.
