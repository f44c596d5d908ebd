Run 028: legalization with free neighbours, slew repair in the rounds, a clk port buffer, register balancing
==========================================================================================================

Run 027's base-level trial L3 stopped at global route on DPL-0036, and no trial came within 0.3 ns of setup. This run takes the stage to its end on the base level and works on its worst paths. All trials run at seven threads, the slow corner for setup and the fast corner for hold. Every figure below is a line of the trial's own log or report, or of a probe in ``scripts/probes/``: ``families.tcl`` groups the failing endpoints by register family, ``register_sides.tcl`` gives the operand registers' places and slacks, and ``port_drive.tcl`` the clk pin buffer's controlled test.

ABC scripts at zero wire
------------------------

Run 027 named ABC's area recovery as the cause of the ripples in the filter unit and proposed other ABC scripts. ``scripts/probes/`` holds the probes used here: ``pre_abc.tcl`` writes the design as ABC gets it (the RTL of e648cb8), ``abc_script.tcl`` maps it with a given script, keeping ABC's buffers (``buffer -N 16``, ``upsize``, ``dnsize``), and ``zero_wire_sta.tcl`` times the netlist without wires, with the setup uncertainty raised to 3 ns so that only logic slower than about 5.1 ns fails. Reset recovery is left out, since the reset net has no buffers there.

.. list-table::
   :header-rows: 1

   * - ABC script (before the buffering)
     - Gates
     - Area with ABC's buffers (um2)
     - TNS (ns), failing endpoints
     - Worst filter family
   * - the flow's: ``strash; dch; map -B 0.9``
     - 73,480
     - 1,355,712
     - -1,328.9, 1,079
     - ``gn_re`` -0.403
   * - ``map -B 0.9 -r`` (no area recovery)
     - 153,708
     - 1,907,196
     - not timed
     - -
   * - ``&get -n; &st; &dch; &nf; &put``
     - 60,592
     - 1,322,992
     - -1,556.1, 1,257
     - ``gn_re`` -0.835
   * - ``map -B 0.9 -D 5300 -f``
     - 81,460
     - 1,399,133
     - -1,442.9, 1,208
     - ``gn_re`` -0.720
   * - Yosys's default liberty script (``dc2``, ``dretime``, ``&nf``)
     - 61,145
     - 1,321,309
     - -1,750.9, 1,337
     - ``acc_re`` -2.687
   * - ``&nf -p``
     - 59,959
     - 1,315,792
     - -1,574.3, 1,292
     - ``pivot`` -0.940

785 of the failing endpoints in every row are the SRAM read registers (down to -1.617 ns), which no mapping changes. The flow's script gives the fastest logic of those tried, so it stays. Without wires the filter's base registers (``base_re``, ``base_im``) are not among the failing endpoints at that budget; at global route their paths are 15 to 17 stages of ``nor2`` and ``inv`` whose wires add 0.05 to 0.1 ns to each stage. The cause of the remaining misses is where the cells stand and how their nets are routed, and the rest of this run works there.

Legalization with free neighbours
---------------------------------

Commit 5b935b4 lets the unchanged cells within 10 um of a changed cell shift during the legalizations of the global-route stage, where all unchanged cells were locked before; if a cell still finds no room, the reach doubles, up to twice. Trial G1 ran the stage on L3's tree and got through::

  legalize_changed: 334 changed cells, 11628 neighbours free within 10 um
  legalize_changed: 1101 unchanged cells moved, the farthest 66.66 um
  global_route_sized: setup WNS -1.170 ns TNS -16.239 ns (slow), hold WNS -0.328 ns TNS -26.716 ns (fast)
  global_route_repaired: setup WNS -0.943 ns TNS -29.231 ns (slow), hold WNS -0.180 ns TNS -1.910 ns (fast)
  global_route_setup_3: setup WNS -0.790 ns TNS -16.153 ns (slow), hold WNS -0.180 ns TNS -1.947 ns (fast)
  global_route: setup WNS -0.954 ns TNS -18.995 ns (slow), hold WNS -0.185 ns TNS -3.151 ns (fast)

The report of where far-moved cells started (commit b3060e6) shows the long moves in trials G2 and T2: repeaters that ``repair_design`` put on the middle macro row's line, inside the blocked gaps between its macros, moved 75 to 138 um, for example ``wire58329`` (``buf_4``) 137.6 um from (2487.84, 608.58), in the gap from 2425.6 to 2625.6 um.

Slew repair in every round
--------------------------

G1's worst path, ``u_filter.u_factor.l_im[3][0]`` to ``base_im[29]``, spends 2.19 ns in one ``nand3_1`` (the kit has no larger ``nand3``) driving 0.199 pF at 2.68 ns of slew after the reroute that followed the first legalization. Its load, ``_132220_``, stands 227 um away on the placement. The rounds of repair at the end of the stage only sized cells. Commit 7b661d9 runs ``repair_design`` to the 1 ns slew limit first in each round. Trial G2, the same stage on L3's tree::

  global_route_setup_1: setup WNS -0.718 ns TNS -14.178 ns (slow), hold WNS -0.180 ns TNS -2.095 ns (fast)
  global_route_setup_2: setup WNS -0.456 ns TNS -11.280 ns (slow), hold WNS -0.180 ns TNS -2.088 ns (fast)
  global_route_setup_3: setup WNS -0.427 ns TNS -10.767 ns (slow), hold WNS -0.180 ns TNS -2.088 ns (fast)
  global_route: setup WNS -0.629 ns TNS -14.134 ns (slow), hold WNS -0.185 ns TNS -3.347 ns (fast)

The antenna repair after the rounds (104 diodes and 64 jumpers in its first pass) takes the stage from -0.427 to -0.629 ns. G2's failing endpoints by family::

  -0.629   9  u_sequencer.equalize_step[] -> operand_im[]
  -0.502   4  u_sequencer.equalize_step[] -> operand_re[]
  -0.440   3  u_filter.u_factor.early_index[] -> u_filter.u_factor.base_re[]
  -0.347   3  u_sequencer.queue[][] -> operand_im[]
  -0.346   8  u_sequencer.queue[][] -> operand_re[]
  -0.336   8  gain_index[] -> u_lane1.shifted_re[]
  -0.301  50  u_filter.u_factor.norm_shift[] -> u_filter.u_factor.gn_im[][]
  -0.300   3  u_tone_buffer.stored_count[] -> u_tone_buffer.stored_count[]
  -0.298   5  u_filter.u_factor.post[] -> u_filter.u_factor.u_recip.digit_two[]
  -0.249   6  u_filter.u_factor.u_mac.accumulate_sum -> u_filter.u_factor.acc_re[]

A buffer at the clk port
------------------------

On L3's global routes the worst path of the sized stage, ``u_sequencer.queue[4][2]`` to ``operand_re[3]``, launched from the clock-gated H-tree and was captured on the free registers' branch, and the two branches split at the clk port. The constraints drive every input with a ``buf_4``, and the builder's root buffer stands at the middle of the die, 1.9 mm from the port on the west edge, so the port drove 0.588 pF at 0.912 ns of slew, 0.858 ns late and 0.514 ns early, with no reconvergence credit (``clock reconvergence pessimism 0.000``). Commit 6309127 puts a ``buf_16`` 5 um inside the core in front of both branches.

``scripts/probes/port_drive.tcl`` timed G2's final database as it is and then with the buffer (its two nets routed incrementally, one neighbour moved 3.78 um)::

  before_port_drive: setup WNS -0.629 ns TNS -14.135 ns (slow), hold WNS -0.185 ns TNS -3.347 ns (fast)
  after_port_drive: setup WNS -0.629 ns TNS -13.892 ns (slow), hold WNS -0.174 ns TNS -1.657 ns (fast)

The worst path lies within the free registers' branch, which got its credit at the port before, and keeps its slack. Its launch clock now reaches ``equalize_step[0]`` at 3.587 ns instead of 4.090 ns. Built behind the buffer on L3's placement (trial T1, and again T3), the tree gives the registers 2.769 to 3.812 ns of insertion, mean 3.116 ns, against 2.992 to 4.035 ns, mean 3.341 ns. Trial T2 ran the global route of commit 7b661d9 on T1's tree: -0.584 ns after sizing, -0.647 ns after the rounds and -0.722 ns, TNS -9.8 ns, at the end, against G2's -1.170, -0.427 and -0.629 ns (TNS -14.1 ns). The two trees differ in every latency, and the difference between T2 and G2 lies within what one legalization and its reroute moved in run 027.

Antennas ahead of the rounds
----------------------------

Since the antenna repair after the rounds cost G2 0.2 ns, trial T3 moved it ahead of the rounds, so that they would see its diodes and jumpers. On T1's tree it reported ``global_route_antennas: setup WNS -1.079 ns TNS -22.915 ns``, and the first round's ``repair_design`` then stopped with ``[ERROR EST-0104] inconsistent parasitics state``, although the parasitics had been estimated on the global routes after the repair. Trial G3, the same change on L3's tree, was stopped in its first sizing, before that point. The change was not kept, and the antenna repair stays at the end of the stage.

Antennas with diodes only
-------------------------

Trial G4 repeated G2 with ``repair_antennas -diode_only`` at the end. G4's log repeats G2's lines up to the end of the rounds (``global_route_setup_3``, -0.427 ns, TNS -10.8 ns), and then::

  global_route: setup WNS -0.449 ns TNS -12.796 ns (slow), hold WNS -0.331 ns TNS -8.132 ns (fast)

The repair inserted 249 diodes in five passes and no jumpers (G2: 111 diodes, and 69 jumpers on 62 nets), and one net (``net4513``) is left over its ratio on the global routes, for the ECO's antenna repair before its routing. Hold got worse in the filter's ``held_re`` to ``u_re`` paths (-0.331 ns against -0.185 ns), which the routed ECO repairs. Commit ea5e483 keeps diodes only.

Registers moved toward their input logic
----------------------------------------

In G2 the operand registers ``operand_re[3]`` and ``operand_im[9]`` stand at x = 764 and 785 um, and ``u_sequencer.equalize_step[0]``, which starts their worst path, at x = 1,477 um. The input side fails by 0.63 ns, while the output side, to the lanes' ``broadcast`` registers and lane 0's ``error_re``, has +2.6 to +3.4 ns. The placer pulls a register toward its output net, which has more pins. ``scripts/probes/register_balance.tcl`` moves each register whose D pin has less than 0.3 ns of slack and whose Q pin has 3 ns more half the way toward the cells of its worst input path, at most 400 um. Trial T4 called it in the placement stage after the first setup repair, before legalization, and built from synthesis to global route (the netlist is the same file as L3's)::

  Registers moved toward their input logic: 130, 47027 um in all
  T4 place: worst slack -0.16 ns, TNS -1.73 ns
  T4 cts: setup WNS -0.800 ns TNS -21.342 ns (slow), hold WNS 0.047 ns TNS 0.000 ns (fast)
  global_route_initial: setup WNS -2.298 ns TNS -472.188 ns (slow), hold WNS -0.563 ns TNS -71.795 ns (fast)
  global_route_sized: setup WNS -0.877 ns TNS -30.756 ns (slow), hold WNS -0.563 ns TNS -72.232 ns (fast)

The first global route needed 24 extra iterations to remove overflow (10 in L3), and the worst path after sizing is again the decision queue into ``operand_im[7]``: the register moved, but the last gates of its select (an ``and3_2`` driving 0.102 pF in 0.96 ns, then an ``o21ai_1``) stayed where they were, so the path kept its length. Against T2 on the same flow (-0.584 ns, TNS -17.1 ns after sizing) that is worse, and the trial was stopped in its hold repair. Moving a register without its input cone does not shorten the path; the change was not kept.

Trial T5 moved each register's input cone with it: the cells that drive only the next cell of the cone, up to eight levels back, by the register's own step (``BALANCE_CONE_DEPTH=8``), from L3's floorplan::

  Registers moved toward their input logic: 130, 47027 um in all, with 391 cells of their input cones
  T5 place: worst slack -0.39 ns, TNS -5.99 ns
  T5 cts: setup WNS -0.333 ns TNS -21.470 ns (slow), hold WNS 0.047 ns TNS 0.000 ns (fast)
  global_route_initial: setup WNS -3.149 ns TNS -631.084 ns (slow), hold WNS -0.804 ns TNS -281.923 ns (fast)
  global_route_sized: setup WNS -1.442 ns TNS -46.374 ns (slow), hold WNS -0.805 ns TNS -277.041 ns (fast)

It was stopped there and not kept. The worst paths of T5 were not read.

Trial F5 built the final level with the same probe in its placement and the global route of commit 7b661d9, in the base level's floorplan and grid (122 registers moved, 37,232 um in all): placement -0.17 ns, TNS -2.15 ns; tree -0.373 ns, TNS -15.0 ns; after sizing at global route -0.509 ns, TNS -9.7 ns. The rounds end at -0.550 ns, TNS -7.9 ns, and the stage at -0.589 ns, TNS -9.6 ns, hold -0.074 ns, against run 027's F4 (-0.556 ns, TNS -13.8 ns, hold +0.031 ns, without the register moves, the slew repair in the rounds and the clk pin buffer). Its worst paths at the end start at the decision queue (``u_sequencer.queue[1][0]``): into the tone buffer's ``stored_count[9]`` at -0.589 ns and into ``operand_re`` and ``operand_im`` from -0.478 ns.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow, start
     - Tree WNS / TNS (ns)
     - Global route after sizing (ns)
     - End of the rounds (ns)
     - End of global route (ns)
   * - L3 (run 027)
     - 2faa70d, synthesis
     - -0.735 / -27.4
     - -0.493 / -18.7
     - stopped on DPL-0036
     - -
   * - G1
     - 5b935b4, L3's tree
     - as L3
     - -1.170 / -16.2
     - -0.790 / -16.2
     - -0.954 / -19.0, hold -0.185
   * - G2
     - 7b661d9, L3's tree
     - as L3
     - -1.170 / -16.2
     - -0.427 / -10.8
     - -0.629 / -14.1, hold -0.185
   * - T1, T2
     - 6309127 tree on L3's placement, 7b661d9 global route
     - -0.735 / -26.0
     - -0.584 / -17.1
     - -0.647 / -19.2
     - -0.722 / -9.8, hold -0.153
   * - G4
     - ea5e483 (diodes only), L3's tree
     - as L3
     - -1.170 / -16.2
     - -0.427 / -10.8
     - -0.449 / -12.8, hold -0.331
   * - T3
     - T2 with the antenna repair ahead of the rounds
     - as T1
     - -0.584 / -17.1
     - stopped on EST-0104
     - -
   * - T4
     - register moves at placement, from synthesis
     - -0.800 / -21.3
     - -0.877 / -30.8
     - stopped
     - -
   * - T5
     - T4 with the input cones moved too, from L3's floorplan
     - -0.333 / -21.5
     - -1.442 / -46.4
     - stopped
     - -
   * - F5 (final level)
     - register moves at placement, from synthesis
     - -0.373 / -15.0
     - -0.509 / -9.7
     - -0.550 / -7.9
     - -0.589 / -9.6, hold -0.074

Nothing was routed in detail: no trial came within 0.3 ns of setup at the end of global route. What stays open: the operand registers' input paths, which need their select logic placed with them or nearer the sequencer; the filter unit's base, Gram and normalization paths (``early_index`` and ``l_im`` into ``base_re`` and ``base_im``, ``norm_shift`` into ``gn_im``); hold at global route (-0.331 ns in G4, left to the routed ECO); and the route, ECO and sign-off of both levels.
