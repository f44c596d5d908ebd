Run 022: ABC's delay target, judged at synthesis
================================================

Run 017's worst path after the ECO was a 25-bit sum in the filter unit's exchange, ``gain_taken`` to ``gain_pair``: an ``xor2`` and then 35 gates of ``nand2``, ``a21oi`` and ``inv`` in a ripple, 7.7 ns at the slow corner. Synthesis maps adders as Han-Carlson prefix trees before ABC, so the ripple is ABC's own choice. ABC maps for the best delay of the whole network and then recovers area on every path that is faster than that, up to the same global required time. Its critical path is far longer than any register-to-register path should be, so short paths are slowed to match.

Three synthesis trials ran on the frozen RTL, each about four minutes on one core:

* ``map -D 5300``, the logic's share of the period (the period less uncertainty, setup, clock-to-output and skew, and a quarter for wires). ABC answered ``Cannot meet the target required times (5300.00). Continue anyway.`` and the netlist came out the same as before, 84,596 logic cells and 1,285,314 um2. The script's ``-D`` had never reached ``map``, since the flow's own ABC script has no ``{D}``.
* ``map -r``, no area recovery: 165,811 logic cells and 1,841,910 um2, 43% more area, which the frozen outline cannot take. Not kept.
* ``stime -p`` after ``map``, to read the critical path that ABC sees::

    ABC: WireLoad = "none"  Gates =  71745 ...  Delay = 10974.71 ps
    ABC: Path  1 --   34615 : 2  227 sg13g2_nor2_1  ...  Cout = 643.9 ff ...
    ABC: Path  2 --   34616 : 1   56 sg13g2_inv_1   ...  Cout = 159.8 ff ...

  ABC's longest path, 11.0 ns, runs through a ``nor2_1`` with 227 loads and an ``inv_1`` with 56, which the placer buffers later. Every other path may be slowed to that.

.. list-table:: Synthesis of the frozen RTL
   :header-rows: 1

   * - ABC script
     - Logic cells
     - Cell area (um2)
     - Kept
   * - ``map -B 0.9`` (flow)
     - 84,596
     - 1,285,314
     - yes
   * - ``map -D 5300 -B 0.9``
     - 84,596
     - 1,285,314
     - no, same netlist
   * - ``map -r -B 0.9``
     - 165,811
     - 1,841,910
     - no, 43% more area

The flow is unchanged. Mapping each unit in an ABC run of its own, so that the exchange's sums are slowed only to the exchange's own longest path, or buffering the high-fanout nets before ABC, are the next candidates. Neither has been tried.
