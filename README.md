# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization of the noise-regularized Gram matrix, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet from its own decisions. It is built in IHP SG13G2 at 120 MHz with twelve SRAMs, hardened flat.

![MDET after detailed routing](runs/layout_routed.png)

The picture is the routed layout of run 013 (run 012's placement with the fixed clock tree, no ECO), drawn by scripts/layout_picture.py: three rows of SRAMs with the logic channels between them, west edge on the left. The vertical wiring crowds the gaps between the SRAMs of the middle row.

The design is **not signed off**. The latest full sign-off is run 013 (run 012's placement with the fixed clock tree, routed and finished without ECO; flow of commit 8a584b9, RTL frozen at commit fff1d59): `signoff run signoff/mdet.toml` gives SIGNOFF FAIL, with slack, clocks and electrical open and every other check passing, gatesim on the final netlist, equiv, rtl, power, ir, DRC and LVS included. Every open check stands in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per tone, sustained | at most 19 | 16 | bench `workload`, commit fff1d59 |
| Latency, filters ready, buffer empty | at most 13 cycles | 11 | bench `latency`, commit fff1d59 |
| Filters ready after the last D-LTF | at most 9,600 cycles | 8,804 | bench `workload`, commit fff1d59 |
| Core clock, slow corner | 120 MHz (8.333 ns) | routed, sign-off: -2.95 ns, 1,229 endpoints, TNS -676 ns; recovery -0.95 ns | run 013 |
| Hold, all corners | met | sign-off: -0.14 ns slow, -0.09 ns typical, -0.07 ns fast (no ECO) | run 013 |
| Logic cells | about 31,000 (ceiling 93,000) | 84,919 at ENTRY_BITS 10 (sign-off `size`, buffers and ties aside) | runs 012 and 013, commit fff1d59 |
| Utilization at the floorplan | 48% | 47.9% (core 3,720.48 x 1,232.28 um, die 3,739.68 x 1,247.40 um) | run 012, commit fff1d59 |
| Power | none set | 121.7 mW on the `workload` run, typical corner | run 013 |
| Static IR drop | within 3% per rail | 0.15% VDD, 0.17% VSS, fed over all TopMetal1 pin shapes (not from the chip's feed points) | run 013 |
| Final revision | same outline and pins, at most 56% | RTL patch in eco/, all twelve bench runs pass; 85,036 logic cells at synthesis against the base's 84,596; not laid out | |

## Status

Closed:
- Specification, interface, clocking, verification and integration pages in doc/, and the review table in doc/design_review.rst.
- Bit-accurate reference model with its fixed-point study (model/), and the testbench cases it writes (tests/cases/).
- Full RTL (rtl/), with ENTRY_BITS set to 10 after the first synthesis, frozen at commit fff1d59 (doc/spec.rst, RTL freeze): from then on an RTL change gives the report, review or failing test that calls for it in its commit message.
- Testbench (tb/): eleven runs, all passing; `signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants` passes on commit fff1d59 with 99.9% of lines, 98.9% of branches and 96.7% of mutants (CI runs it on every commit). The five surviving mutants are each compared with the RTL output by output at every clock edge over 50 runs (`make mutant-compare`, doc/verification.rst), with no difference.
- The flow from synthesis to GDS and the views: floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing with antenna repair, ECO, fill and GDS, and the timing views written one corner per session (flow/), run end to end in runs 011 to 013. Wire estimates use per-layer values fitted to the extraction of run 013's routed layout (scripts/fit_wire_rc.py, flow/wire_rc_fit.tcl) since commit 8f324d1. The back-end stages run at a pinned 12 threads, and synthesis writes the same netlist in every run since commit c2892b5.
- Own checks, each shown to fail on a bad input: floorplan and scan targets (scripts/check_floorplan.py), scan shift through every chain and a four-state reset simulation on the final netlist (scripts/scan_shift.sh, scripts/xcheck.sh), clock skew and insertion delay at every mode and corner (scripts/clock_report.tcl), the lockstep mutant comparison (scripts/mutant_compare.py), and the internal properties behind the surviving mutants (scripts/mutant_properties.py).

Open:
- Timing, setup. Two causes were found (runs/013_fixed_tree_signoff.rst). First, the platform's wire values gave long nets about half their extracted capacitance, so global route read -1.33 ns where extraction gives -2.95 ns; with fitted values the same global routes read -2.17 ns and TNS -723 ns against -711 ns extracted, and the flow now uses them. Second, nets between cells on both sides of the middle macro row detour to one of its gaps, 940 um apart: one 292 um net was routed globally over 3.3 mm. Repair cannot mend that; a fence holding the lanes in the upper channel did not place (GPL-0302: global placement computes the region's free area as negative), and sorting cells between the channels after global placement took the placement stage from -0.10 to -2.25 ns. The worst paths are the Gram unit's pair sums, whose long nets keep drivers that have no larger size, and the lanes' issue logic from the sequencer's port copies.
- Hold (-0.14 ns) and recovery (-0.95 ns, core reset into the output gain registers) at the slow corner, and slew and capacitance on 45 and 26 pins: the ECO stage mends most of hold and total slack, not the worst paths.
- The ECO stage (flow/eco.tcl) runs end to end since commit 654f61e, on the routed parasitics, sizing and swapping pins for setup and buffering for hold. It cannot buffer for setup: every buffer move follows the global routes kept in the routed database, which no longer reach the antenna diodes (RSZ-0075, RSZ-0074). The router then routes every net again. On run 013's layout it took setup TNS from -711 to -145 ns and hold from -0.143 to -0.013 ns, and the worst slack from -2.95 to -3.82 ns (flow extraction, not sign-off).
- Clocks: sign-off measures the `clk` port registers 0.62 ns from their mean at the slow corner against 0.5 ns, and 39 clock pins see up to 317 ps of slew at typical against 150 ps (run 013). The own clock report on run 013 fails in every mode and corner (port registers spread 1.23 ns slow, 0.78 typical, 0.53 fast) and measures insertion delays of `clk` of 5.15 to 6.37 ns at the slow corner. Scan shift (8 chains, 12,670 flops) and the four-state reset simulation pass on run 013's final netlist.
- Since commit 4a552c1 the tree stage brings the port registers to the mean `clk` arrival with tap buffers and added delay, and splits far-flung leaves into clusters of their own. At run 015's tree stage the port groups moved from 0.19 ns early and 0.63 ns late to within 0.04 ns of the mean, by the flow's estimate on placed wires. No routed layout with these steps has been signed off yet, so the sign-off figures above are still run 013's.
- Mutants: no test in the sign-off tool's count kills the five survivors; each stands argued in doc/verification.rst, with the lockstep comparison as evidence. The intended behaviour behind each is checked outside the tool on internal signals (`make mutant-properties`), and each patch in tests/mutants breaks its property (`make test-mutant-properties`).
- `make signoff` has not run end to end. Run 014 (commit 8f324d1) stopped in detailed routing with one violation left. Run 015 (commit 4a552c1, the port-register taps) reached global route at -6.19 ns, TNS -1,116 ns, and was stopped in its fourth pass of detailed routing (runs/015_make_signoff.rst). Its global-route stage repairs to -1.24 ns, and each new route after a repair takes up to 4.8 ns of that again: 158 nets then detour by over 0.5 mm, 131 of them across the middle row and the rest within the lower channel. `scripts/route_detours.py` counts the detours in a global-routed database. Since commit 057fb18, neighbouring tied pins share a tie cell: on run 015's scan database that removed 10,196 of 14,091 tie cells, and global route then ended at -2.46 ns, TNS -785 ns, hold -0.08 ns, with 73 nets detouring by over 0.5 mm and none within the lower channel (run 016, not routed in detail). The remaining detours all cross the middle row, and the worst path, lane 2's issue logic, crosses it too.
- The IR drop figure feeds the grid at every TopMetal1 pin shape; the chip's real feed points are not known to this block.
- The cell count is 2.7 times the plan's estimate, 9% under the sign-off ceiling.
- The final revision (traveling pilots) is a patch on the frozen RTL and testbench in eco/, with its cases from the model and its own sign-off configuration, signoff/mdet_final.toml (doc/final_revision.rst). Its bench passes; it has not been laid out, so its frozen outline and pins are not judged yet.
- Latency for a tone that arrives while a slot is running is up to 26 cycles (doc/design_review.rst, R5).

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make and bash, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the internal properties on the RTL and on each survivor's patch, then the flow through global placement with the flow checks, early sign-off and the floorplan targets, then the final revision's patch, bench and early checks (about 35 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair, in build/flow |
| `make finish` | clock tree, global and detailed routing, ECO, fill and GDS |
| `make signoff` | every stage from a clean build folder to GDS, then `signoff run signoff/mdet.toml` and the own checks (hours) |
| `make signoff ROUTE_START_WNS=-3` | the same, routing in detail however far global routing misses timing (the flow stops below -0.3 ns otherwise) |
| `make mutant-compare` | the lockstep comparison of the RTL with each surviving mutant (`make test-mutant-compare` shows it failing on a mutant that changes outputs) |
| `make mutant-properties` | the internal properties behind the surviving mutants, bound into the lanes, the sequencer and the factorization, on the RTL over the eleven bench runs and a factorization bench (about a minute) |
| `make test-mutant-properties` | the same on a copy of the RTL with each patch in tests/mutants applied, failing unless each patch breaks its property (about 4 minutes) |
| `openroad -python -no_splash -exit scripts/fit_wire_rc.py ...` | fits the per-layer wire values of flow/wire_rc_fit.tcl to a routed layout's extraction (arguments in the script) |
| `openroad -python -no_splash -exit scripts/route_detours.py build/flow/global_route.odb` | counts the nets whose global routes reach far beyond their pins, and lists the worst |
| `python3 model/gen_cases.py` | writes the testbench cases from the reference model (`--revision final` the final revision's) |
| `make final-ci` | the final revision: both patches apply cleanly, its cases regenerate, its twelve bench runs pass on the patched copy and fail on the unpatched RTL, and the early sign-off of `mdet_final` passes on its synthesized netlist (targets in eco/final.mk; part of `make ci`) |
| `make final-synth` | synthesis of the final revision's patched copy, in build/final/flow |
| `python3 model/study.py` | the fixed-point study |

Build results go under `build/`, which may be a link to a cache folder. Each stage saves a database and reruns only when its inputs' content changes.
