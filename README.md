# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization of the noise-regularized Gram matrix, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet from its own decisions. It is built in IHP SG13G2 at 120 MHz with twelve SRAMs, hardened flat.

![MDET after detailed routing](runs/layout_routed.png)

The picture is the routed layout of run 012 (commit fff1d59, no ECO), drawn by scripts/layout_picture.py: three rows of SRAMs with the logic channels between them, west edge on the left. The vertical wiring crowds the gaps between the SRAMs of the middle row.

The design is **not signed off**. The first full pass to GDS and `signoff run signoff/mdet.toml` has run on two netlists (runs 011 and 012); it misses setup by 2.77 ns at the slow corner, and run 012's final netlist failed the bench because of a clock-tree fault; the layout with the fixed tree passes the bench on its final netlist and the equivalence checks. Every failing check stands in signoff/pending. The RTL is frozen at commit fff1d59.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per tone, sustained | at most 19 | 16 | bench `workload`, commit fff1d59 |
| Latency, filters ready, buffer empty | at most 13 cycles | 11 | bench `latency`, commit fff1d59 |
| Filters ready after the last D-LTF | at most 9,600 cycles | 8,804 | bench `workload`, commit fff1d59 |
| Core clock, slow corner | 120 MHz (8.333 ns) | routed, sign-off: -2.77 ns, TNS -707 ns (placed -0.10 ns, global route -1.49 ns) | run 012, commit fff1d59 |
| Hold, all corners | met | sign-off: -0.17 ns slow, -0.13 ns typical, -0.11 ns fast (no ECO) | run 012, commit fff1d59 |
| Logic cells | about 31,000 (ceiling 93,000) | 84,919 at ENTRY_BITS 10 (sign-off `size`, buffers and ties aside) | run 012, commit fff1d59 |
| Utilization at the floorplan | 48% | 47.9% (core 3,720.48 x 1,232.28 um, die 3,739.68 x 1,247.40 um) | run 012, commit fff1d59 |
| Static IR drop | within 3% per rail | not measured: sign-off's `ir` needs the workload to pass on the final netlist | run 012 |
| Final revision | same outline and pins, at most 56% | not built yet | |

## Status

Closed:
- Specification, interface, clocking, verification and integration pages in doc/, and the review table in doc/design_review.rst.
- Bit-accurate reference model with its fixed-point study (model/), and the testbench cases it writes (tests/cases/).
- Full RTL (rtl/), with ENTRY_BITS set to 10 after the first synthesis, frozen at commit fff1d59 (doc/spec.rst, RTL freeze): from then on an RTL change gives the report, review or failing test that calls for it in its commit message.
- Testbench (tb/): eleven runs, all passing; `signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants` passes on commit fff1d59 with 99.9% of lines, 98.9% of branches and 96.7% of mutants (CI runs it on every commit).
- The flow from synthesis to GDS and the views: floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing with antenna repair, fill and GDS, and the timing views written one corner per session (flow/), run end to end in runs 011 and 012; the ECO stage is written but has not completed (see Open).
- Own checks, each shown to fail on a bad input: floorplan and scan targets (scripts/check_floorplan.py), scan shift through every chain and a four-state reset simulation on the final netlist (scripts/scan_shift.sh, scripts/xcheck.sh), clock skew and insertion delay at every mode and corner (scripts/clock_report.tcl).

Open:
- Timing. Routed and extracted, setup is 1.3 ns worse than at global route (run 012) and 2.1 ns worse on run 011's netlist: nets that cross a row of SRAMs can pass only through the 200 um gaps between them, and the placer, which sees half-perimeter lengths only, puts connected cells on both sides of a row (one net of 302 um half perimeter is 1,018 um routed). The worst paths run from the lanes' copies of the sequencer state into their operand selects and from the Gram unit's taken products into its pair sums (-2.77 ns). The clock tree is about 5 ns deep (two levels of gates), which with 5% OCV costs cross-die paths about 1 ns.
- Sign-off of run 012 (`signoff run signoff/mdet.toml -D build=build/r2n --record`): fails slack (setup, hold, recovery, output hold), electrical (slew, capacitance), clocks (port skew at the slow corner, clock slew at typical), gatesim on the final netlist, equiv and rtl on two SRAM clock pins, and errors in power and ir, which need the final netlist's workload; each still open has a row in signoff/pending. The bench failure on the final netlist comes from the tree stage of that run, which hung lane 3's W memory clock below a clock gate that synthesis added; flow/cts.tcl has kept each SRAM's tap in its own clock domain since commit 8dad99c. The same placement with a tree built that way (build c18, routed and finished without ECO) passes gatesim, final netlist included, and equiv, at setup -2.95 ns and hold -0.14 ns (sign-off `--only gatesim,equiv,slack`); rtl, power, ir and the other checks have not been run on it, so their rows stay in signoff/pending. DRC (86 minutes) and LVS pass; the verdict is SIGNOFF FAIL, since signoff/pending was written while the run was under way. runs/signoff.csv holds the figures that this run recorded.
- Own clock report on run 012 (scripts/clock_report.tcl, both modes): insertion delay of `clk` 5.15 to 6.54 ns at the slow corner (mean 5.72 ns), 2.20 to 2.79 ns fast, 3.25 to 4.13 ns typical, and of `ring_clk` 2.45 to 3.00 ns slow; the `tin_` and `tout_` port registers' clocks spread 1.19 ns at the slow corner, 0.52 ns fast and 0.77 ns typical, against 0.5 ns, so it fails in every mode and corner. Scan shift through all eight chains (12,670 flops) and the four-state reset simulation pass on run 012's final netlist.
- The ECO stage has not run to completion on a full design: on run 011 it took setup from -3.53 to -2.44 ns by its own estimate and was stopped during its routing; on run 012 it stopped in its first repair on a net that it could not rebuild from the stored global routes (RSZ-0074), also when the design was routed globally again first. Not yet understood.
- `make signoff` (every stage from a clean build folder) has not been run end to end: the passes of runs 011 and 012 ran the same scripts stage by stage from saved databases, with detailed routing started below the -0.3 ns gate.
- Mutants: five survivors are argued in doc/verification.rst, not killed by a test; the lane's survivor is argued only, and the edge-by-edge comparisons of the others were run on an earlier RTL.
- The cell count is 2.7 times the plan's estimate, 9% under the sign-off ceiling.
- The final revision (traveling pilots) is not built; the reference model already has it.
- Latency for a tone that arrives while a slot is running is up to 26 cycles (doc/design_review.rst, R5).

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make and bash, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, then the flow through global placement with the flow checks, early sign-off and the floorplan targets (about 20 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair, in build/flow |
| `make finish` | clock tree, global and detailed routing, ECO, fill and GDS |
| `make signoff` | every stage from a clean build folder to GDS, then `signoff run signoff/mdet.toml` and the own checks (hours) |
| `make signoff ROUTE_START_WNS=-3` | the same, routing in detail however far global routing misses timing (the flow stops below -0.3 ns otherwise) |
| `python3 model/gen_cases.py` | writes the testbench cases from the reference model |
| `python3 model/study.py` | the fixed-point study |

Build results go under `build/`, which may be a link to a cache folder. Each stage saves a database and reruns only when its inputs' content changes.
