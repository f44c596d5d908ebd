# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization of the noise-regularized Gram matrix, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet from its own decisions. It is built in IHP SG13G2 at 120 MHz with twelve SRAMs, hardened flat.

![MDET after detailed routing](runs/layout_routed.png)

The picture is the base level of run 031 (the RTL of commit 8945cf8) after detailed routing with no router violations, before its ECO, drawn by scripts/layout_picture.py: three rows of SRAMs with the logic channels between them, west edge on the left.

The design is **not signed off**. Run 033 ran sign-off on both levels (RTL of 8945cf8), each after one ECO round from run 031's routed database, with the back-end stages resumed rather than rebuilt by `make signoff` from a clean checkout. The base level's run ends in SIGNOFF FAIL. Setup misses by 0.083 ns on 7 endpoints, one antenna net is over its ratio and the latency goal is missed, and every other check passes, DRC, LVS, hold, electrical, clocks, gatesim, equivalence, power and IR drop included. Its other failures were pending rows under which nothing failed (electrical, clocks, record), which are now removed, and the antenna net is now a pending row. On the final level the run was stopped by the out-of-memory killer while DRC ran, after every other check had reported: setup misses by 0.200 ns on 9 endpoints and every other check passes, LVS, gatesim, equivalence, power and IR drop included. Its DRC, run again on its own, had not ended either. The last `make signoff` from a clean checkout is run 017. Every open check stands in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per tone, sustained | at most 19 | 16 | bench `workload`, CI on commit 36df5e1 |
| Latency, filters ready, buffer empty | at most 13 cycles | 25, **missed**, for a burst tone that finds two tones equalized ahead; 13 at worst for spaced tones and pairs, 10 for a tone taken at once | bench `latency`, CI on commit 36df5e1 |
| Filters ready after the last D-LTF | at most 9,600 cycles | 8,803 | bench `workload`, CI on commit 36df5e1 |
| Core clock, slow corner | 120 MHz (8.333 ns) | **missed** by 0.083 ns on 7 of 28,517 endpoints (TNS -0.270 ns) on the base level and by 0.200 ns on 9 of 28,615 endpoints (TNS -0.584 ns) on the final level, each after one ECO round, by sign-off's timing; a second ECO stage took the final level to -0.267 ns by the flow's extraction, because its hold repair put a 0.81 ns delay cell on the worst path | run 033 |
| Port registers, `clk` | within 0.5 ns of the mean | met at every corner on both levels after one ECO round (sign-off's clocks check). The own clock report, which holds them within 0.5 ns of each other, finds 0.777 ns (base) and 0.774 ns (final) at the slow corner | run 033 |
| Hold, all corners | met | met on both levels after one ECO round, in both modes at every corner (sign-off's timing) | run 033 |
| Logic cells | about 31,000 (ceiling 93,000) | 91,093 at ENTRY_BITS 10 by sign-off's `size` check on the RTL of 8945cf8 (buffers and ties aside) | run 033 |
| Utilization at the floorplan | outline drawn at 48%, then frozen | 47.9% on the frozen RTL (core 3,720.48 x 1,232.28 um, die 3,739.68 x 1,247.40 um); 51.4% at scan insertion on the current RTL | run 017; CI on commit 36df5e1 |
| Power | none set | 117.05 mW on the `workload` run, typical corner, base level | run 033 |
| Static IR drop | within 3% per rail | 0.12% VDD, 0.16% VSS on the base level, fed over all TopMetal1 pin shapes, not from the chip's feed points | run 033 |
| Final revision | same outline and pins, at most 56% | 51.5% at scan insertion in the base level's copied floorplan and grid; its twelve bench runs pass; RTL of 8945cf8 with the final patch. After one ECO round sign-off finds setup 0.200 ns short on 9 endpoints and passes every other check that reported (its frozen outline and pins, LVS, electrical and clocks included); its DRC had not ended | run 033 |

## Status

Closed:
- Specification, interface, clocking, verification and integration pages in doc/, the final revision's page, and the review table in doc/design_review.rst.
- Bit-accurate reference model with its fixed-point study (model/), and the testbench cases it writes (tests/cases/).
- RTL (rtl/), with ENTRY_BITS 10, frozen at commit fff1d59 (doc/spec.rst, RTL freeze). Every change since names its cause in its commit message: the preemptive slot schedule for review case R5 (695d0f7 to 72d35ac), changes for timing that leave every output as it was (run 027 to run 030; `make timing-change-compare` finds no difference in 50 lockstep runs on each), and the two mends of commit 8945cf8 (run 031): a packet cut short by the next packet's first tone is now closed, so the core no longer hangs, and the lanes' prefix adders follow ENTRY_BITS, so the W0 sums are right at widths 13 and 14. At ENTRY_BITS 10 the second mend leaves the lane's logic unchanged.
- Testbench (tb/): eleven runs, all passing in CI on commit 36df5e1 (`signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`): 100% of lines, 99.3% of branches, 29 of 30 mutants and 18 of 20 in control logic. The `streams` run sends packets cut after 1, 31, 32, 33 and 63 data tones. `make entry-bits` runs all eleven runs and two cases with negative row 0 entries at ENTRY_BITS 13 and 14 (in CI). The final revision's twelve runs pass on its patched copy.
- The flow from synthesis to GDS and the views (flow/), one script per stage with a saved database each, run end to end from a clean checkout by `make signoff` in run 017. The back-end stages run at a pinned seven threads, so that both levels fit the machine side by side.
- Own checks, each shown to fail on a bad input: floorplan and scan targets (scripts/check_floorplan.py), scan shift through every chain and a four-state reset simulation on the final netlist (scripts/scan_shift.sh, scripts/xcheck.sh), clock skew and insertion delay at every mode and corner (scripts/clock_report.tcl), the abstract's pins against the GDS and the routed database (scripts/check_views.py), the lockstep mutant comparison (scripts/mutant_compare.py), the internal properties behind the surviving mutants (scripts/mutant_properties.py), and the bench at other entry widths (scripts/entry_bits.py).

Open:
- Setup, both levels (runs/033_calibrated_eco_signoff.rst). After one ECO round from run 031's routed databases sign-off's timing finds the base level 0.083 ns short on 7 endpoints (TNS -0.270 ns), worst the sequencer's `build_next` into the input record's `early_index`, and the final level 0.200 ns short on 9 endpoints (TNS -0.584 ns), worst the sequencer's `operand_queue_re` into lane 2's `broadcast_re` over 7 ns of buffered wire. Hold is met on both. The rounds estimated +0.145 and +0.110 ns and gave back 0.227 and 0.310 ns once routed, because the repair times a resized cell's nets on their placement estimate, which on these long nets falls 20 to 25% short of the extraction. The ECO now scales its wire values to the extraction (commit fe078da) and reads the extraction again after each setup pass (commit fbbe107), which on the base level took one pass's +0.150 ns on the estimate from -0.027 ns to +0.071 ns on the extracted wires over three passes. On the final level stage `eco2` with those passes reached +0.099 ns on the extracted wires. Its hold repair then raised a met +0.030 ns to the 0.05 ns hold margin with eight delay cells, one of 0.81 ns after the input register `in_valid` on the worst path, and the stage ended at -0.267 ns by the flow's extraction. The hold repair now runs only where hold is missed (commit f9af608). Stage `eco2` of f9af608 on the base level read +0.097 ns on the extracted wires after its passes, left hold alone and resized 33 cells, and still ended at -0.169 ns (TNS -1.297 ns) once routed, worst the tone buffer's `stored_count` into `early_index`, with its antenna net mended. Sign-off's slack and antenna checks on that result agree (-0.169 ns on 18 endpoints, antennas pass). Its give-back of 0.265 ns with one net to route has no cause found yet.
- Antenna: one net of the base level (`inverse_recip[50]`, Metal2 ratio 232.53 against 200) after the ECO round's three antenna passes. The final level passes.
- Own clock report: the `clk` port registers are 0.777 ns (base) and 0.774 ns (final) apart at the slow corner, against the report's 0.5 ns between them, and 0.610 and 0.644 ns at the typical corner. Sign-off's clocks check, which holds each within 0.5 ns of the mean, passes on both levels. The input registers at the west edge come last, and the tree has not been rebalanced for them.
- Latency: the bench's `latency` run gives 25 cycles against 13 over every tone that found the buffer empty, its bursts included. The worst is a tone that finds two tones equalized ahead. The goal stands in signoff/pending for both levels, and the specification's latency section lists the arrival patterns that miss.
- Sign-off: run 033 resumed the stages from run 031's routed databases, so no `make signoff` from a clean checkout has run since run 017. runs/signoff.csv holds the base level's figures of run 033. The final level's run did not end, so it wrote none. A level's full path takes about 7 hours (detailed routing about 2 hours, an ECO round 1.2 to 2.4 hours, sign-off about 2 hours).
- Mutants: survivors 12, 97 and 103 in CI's draw on commit 36df5e1. The `normalize_exact` property catches 12 and `hold_h_idle` catches 103 through their patches in tests/mutants (`make test-mutant-properties`). Survivor 97 is argued equivalent in doc/verification.rst and has no test.
- The IR drop figure feeds the grid at every TopMetal1 pin shape, since the chip's feed points are not known to this block.
- The cell count is 2.9 times the plan's estimate and within the sign-off ceiling.

The block is flat, so flat timing across a hierarchy does not apply. No ECO script or metal-change patch of an earlier layout is kept outside the flow: both levels are rebuilt from synthesis by the stage scripts, and the ECO is flow/eco.tcl.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make 4.0 or later (for `--output-sync`) and bash, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the internal properties on the RTL and on each survivor's patch, the bench at ENTRY_BITS 13 and 14, then the flow through global placement with the flow checks, early sign-off and the floorplan targets, then the final revision's patch, bench and early checks. The steps run side by side, `JOBS` at a time (by default every core that make may use), and each step's output is printed whole when it ends. From a clean clone of commit a7d5e0c with an empty HOME it took 13 minutes on eight cores (16 passed, 0 failed), and of commit 36df5e1, with the `entry-bits` step, 70 minutes on seven cores shared with a detailed routing run, and of commit adf9bff 15 minutes on fourteen cores (17 passed, 0 failed each) |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair, in build/flow |
| `make finish` | clock tree, global and detailed routing, the ECO in two stages of one round each (`eco` from the routed database, `eco2` from the first stage's), fill and GDS (`FINISH_INPUT=eco` with `flow/finish.tcl` finishes from the first stage) |
| `make signoff` | every stage from a clean build folder to GDS, then `signoff run signoff/mdet.toml` and the own checks (hours) |
| `make signoff ROUTE_START_WNS=-3` | the same, routing in detail however far global routing misses timing (the flow stops below -0.3 ns otherwise) |
| `make check-views FLOW_BUILD=build/mdet` | compares the LEF abstract's pins with the GDS pin shapes and labels and with the routed database's pins, and the base revision's (`make test-check-views` shows it failing on a moved pin; `make final-check-views` runs it on the final revision's build/final/flow) |
| `make timing-change-compare` | the lockstep comparison of the RTL with the RTL before its changes for timing (`tests/cases/rtl_before_timing_changes.patch`), which must show no difference |
| `make mutant-compare` | the lockstep comparison of the RTL with each surviving mutant (`make test-mutant-compare` shows it failing on a mutant that changes outputs) |
| `make mutant-properties` | the internal properties behind the surviving mutants, bound into the lanes, the sequencer and the factorization, on the RTL over the eleven bench runs and a factorization bench (about a minute) |
| `make test-mutant-properties` | the same on a copy of the RTL with each patch in tests/mutants applied, failing unless each patch breaks its property (about 4 minutes) |
| `make entry-bits` | the eleven bench runs and the two row 0 cases at ENTRY_BITS 13 and 14, each on a copy of the RTL whose package sets that width, with every case written by the model at that width (3 min 30 s on one job at commit 28f3fce, all 26 runs passing; `make test-entry-bits` shows it failing on a package line it cannot set and on the lane of 8945cf8^, whose prefix adders were 23 bits; see Verification, Other entry widths) |
| `openroad -python -no_splash -exit scripts/fit_wire_rc.py ...` | fits the per-layer wire values of flow/wire_rc_fit.tcl to a routed layout's extraction (arguments in the script) |
| `openroad -python -no_splash -exit scripts/route_detours.py build/flow/global_route.odb` | counts the nets whose global routes reach far beyond their pins, and lists the worst |
| `python3 model/gen_cases.py` | writes the testbench cases from the reference model (`--revision final` the final revision's) |
| `make final-ci` | the final revision: both patches apply cleanly, its cases regenerate, its twelve bench runs pass on the patched copy and fail on the unpatched RTL, and the early sign-off of `mdet_final` passes on its synthesized netlist (targets in eco/final.mk; part of `make ci`) |
| `make final-synth` | synthesis of the final revision's patched copy, in build/final/flow |
| `make final-level` | the final revision's layout from an empty build/mdet_final to GDS and the views, in the base level's floorplan and grid (needs build/mdet; hours) |
| `make final-level-check-floorplan` | the final level's floorplan targets and starting utilization at scan insertion (`make test-final-level-check-floorplan` shows the check failing on a broken scan database) |
| `python3 model/study.py` | the fixed-point study |

Build results go under `build/`, which may be a link to a cache folder. Each stage saves a database and reruns only when its inputs' content changes.
