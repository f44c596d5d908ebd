Run 019: scan-enable repair and repeated SRAM clock wires, judged at the tree and global route
=============================================================================================

Run 017's global route left two kinds of slew violation that reached sign-off. The scan-enable pins of the clock gates and of a few registers saw up to 4.4 ns against the kit's 2.51 ns, because the tree, global-route and ECO stages ran ``repair_design`` with the case analysis of ``scan_en`` and ``scan_mode`` in force, and the repair passes over nets that the constraints hold constant. The tone buffer's SRAM clock pins saw up to 0.79 ns against their 0.6 ns limit, because each hung on a single ``buf_8`` tap 1.2 to 2.1 mm away, high in the tree where the clock is early enough.

Commit 5763792 lifts the case analysis around ``repair_design`` in those three stages, as placement already did. Commit 11f0e01 repeats each SRAM's early wire every 300 um from its tap, and builds the repeaters again whenever the tap moves up the tree, so that the taps' rounds see their delay. A first version that added the repeaters after the rounds left the tone buffer's SRAMs only 0.11 to 0.17 ns ahead of their registers instead of 0.75 ns.

Both ran on run 017's placement, the tree at one thread (``build/c2``) and global route at three, beside run 017's sign-off::

  SRAM u_tone_buffer.u_ram0.u_macro: early wire of 2090 um repeated 6 times
  cts: setup WNS -0.275 ns TNS -10.843 ns (slow), hold WNS 0.047 ns TNS 0.000 ns (fast)
  global_route: setup WNS -1.175 ns TNS -215.343 ns (slow), hold WNS -0.068 ns TNS -0.069 ns (fast)

.. list-table:: Run 017 against the two changes, same placement
   :header-rows: 1

   * - Figure
     - Run 017
     - Both changes
   * - tree: WNS, TNS (ns)
     - -0.275, -11.30
     - -0.275, -10.84
   * - tree: slew and capacitance violations
     - 19
     - 0
   * - SRAMs within 0.06 ns of their clock target at the tree
     - 11 of 12 (lane 3's W memory 0.10 ns late)
     - 11 of 12 (lane 3's H memory 0.18 ns late)
   * - global route, first: WNS, TNS (ns)
     - -2.168, -489.5
     - -2.220, -601.2
   * - global route, last: WNS, TNS (ns)
     - -0.683, -92.0
     - -1.175, -215.3
   * - global route: slew and capacitance violations
     - 28
     - 1 (an SRAM data output, 0.08 against 0.06 pF)

The electrical violations are gone, but global route ended 0.49 ns and 123 ns worse. Its worst paths are the same family as run 017's, lane 2's sequencer port copy into lane 2's H memory and issue logic. The cause was not separated: the trial ran at three threads against run 017's twelve, and a scan-enable-only trial on the same placement was stopped after its first global route (-2.032 ns, TNS -640.4 ns) to free the cores. Both changes stay in the flow, because sign-off fails on those slews, and the next full pass measures them routed.
