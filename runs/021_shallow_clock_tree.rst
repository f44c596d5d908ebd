Run 021: clock gates at their loads and longer tree branches, judged at the tree and global route
==================================================================================================

Run 017 clocked its registers 5.26 to 6.83 ns after the ``clk`` port at the slow corner. The path to a register of the filter unit shows why::

  clkbuf_leaf_0_clk          sg13g2_buf_8    (966,733)
  u_filter_gate.u_cell       sg13g2_slgcp_1  (1873,514)   0.973 ns, slew 0.810 ns
  delaybuf_162_clk .. 168    sg13g2_buf_16   seven in series, 0.10 ns each
  clkbuf_1_1_0 .. 1_1_3      sg13g2_buf_8    four in series, 200 um apart
  ... eight more levels to the leaf

The registers outside any gate were padded with up to 29 ``buf_16`` delay buffers (3.1 ns) to match the deepest gated branch. That branch was deep for two reasons. The kit's only clock gate is a 1x cell, and the builder left each gate where placement had put it, near the logic of its enable, up to 370 um from the root of its subtree, so a 1x gate drove long wires and ``buf_16`` inputs (0.97 ns for the filter unit's gate, 1.5 ns of slew on the input stage's). And the builder's branches had a buffer every 200 um, four in series across a unit.

Three trees were built on run 017's placement at three threads, and two of them routed globally. Run 019's tree and global route on the same placement (``build/c2``, the flow before these changes) are the reference.

* ``c3``: the gates moved to their loads after the tree was built. The builder's balance no longer held, and setup got worse (-0.419 ns at the tree). Not kept.
* ``c4``: the gates moved to the middle of their loads before the tree, and the branches' buffers up to 800 um apart.
* ``c5``: as ``c4``, and each gate with more than one load drives them through one ``buf_8`` beside it.

::

  c5 cts: clk insertion at the registers: 3.133 to 3.867 ns, mean 3.535 ns
  c5 cts: setup WNS -0.169 ns TNS -4.870 ns (slow), hold WNS 0.049 ns TNS 0.000 ns (fast)
  c5 global_route: setup WNS -0.681 ns TNS -164.377 ns (slow), hold WNS 0.014 ns TNS 0.000 ns (fast)

.. list-table:: Tree and global route on run 017's placement, three threads, slow corner, placement parasitics at the tree
   :header-rows: 1

   * - Figure
     - Run 019 (``c2``)
     - ``c3``
     - ``c4``
     - ``c5``
   * - clk insertion at the registers, tree (ns)
     - not measured
     - 4.75 to 5.89
     - 3.96 to 5.57
     - 3.13 to 3.87
   * - filter unit's gate ahead of the latest register, tree (ns)
     - not measured
     - 4.02
     - 3.51
     - 2.51
   * - tree: WNS, TNS (ns)
     - -0.275, -10.84
     - -0.419, -19.04
     - -0.321, -13.87
     - -0.169, -4.87
   * - global route, first: WNS, TNS (ns)
     - -2.220, -601.2
     - not run
     - -2.400, -603.1
     - -1.615, -494.1
   * - global route, last: WNS, TNS (ns)
     - -1.175, -215.3
     - not run
     - -0.715, -125.8
     - -0.681, -164.4
   * - global route: hold WNS (ns)
     - -0.068
     - not run
     - -0.095
     - +0.014
   * - global route: slew and capacitance violations
     - 1
     - not run
     - 0
     - 2

The port register groups came within 0.06 ns of the mean ``clk`` arrival at the tree in ``c5`` (0.16 ns in ``c4``), and the SRAM clocks 0.63 to 0.80 ns ahead of their registers against 0.75. In ``c4`` the input stage's gate drove four subtree roots with 0.242 pF at 1.5 ns of slew and lay on the worst path at global route. ``c5`` removes that.

``c5``'s worst paths at global route are a clock gate's enable in the tone buffer (the enable net grew with the gate's move, 1.76 ns of slew from an ``o21ai_1``), lane 0's shift from ``gain_index``, and the filter unit's normalization. The two slew violations are a clock gate's scan enable and its driver, 2.76 against 2.51 ns. None of these trees was routed in detail, and the port-register skew and insertion delay after extraction are not measured yet. The flow keeps ``c5``'s tree.
