# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization of the noise-regularized Gram matrix, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet from its own decisions. It is built in IHP SG13G2 at 120 MHz with twelve SRAMs, hardened flat.

![MDET after detailed routing](runs/layout_routed.png)

The picture is the base level of run 031 (the RTL of commit 8945cf8) after detailed routing with no router violations, before its ECO, drawn by scripts/layout_picture.py: three rows of SRAMs with the logic channels between them, west edge on the left.

The design is **not signed off**. The last full sign-off is run 017 (`make signoff` from a clean checkout of commit 08723de, RTL frozen at fff1d59): SIGNOFF FAIL on slack, clocks, electrical and record, with every other check passing, gatesim, equivalence, power, IR drop, DRC and LVS included. Since then the RTL has changed for the R5 slot schedule, for timing without changing any output, and for the two faults mended in commit 8945cf8, and both levels have been laid out again from synthesis (run 031). Sign-off's timing checks have judged both levels after one ECO round each, and no full sign-off has run on either level. Every open check stands in signoff/pending with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per tone, sustained | at most 19 | 16 | bench `workload`, CI on commit 36df5e1 |
| Latency, filters ready, buffer empty | at most 13 cycles | 25, **missed**, for a burst tone that finds two tones equalized ahead; 13 at worst for spaced tones and pairs, 10 for a tone taken at once | bench `latency`, CI on commit 36df5e1 |
| Filters ready after the last D-LTF | at most 9,600 cycles | 8,803 | bench `workload`, CI on commit 36df5e1 |
| Core clock, slow corner | 120 MHz (8.333 ns) | **missed** by 0.114 ns on 11 of 28,517 endpoints, TNS -0.663 ns, by sign-off's timing of the base level after one ECO round (RTL of 8945cf8); the flow's own extraction: global route -0.045 ns, routed -0.319 ns before the ECO | run 031 |
| Port registers, `clk` | within 0.5 ns of the mean | base level after one ECO round: met at every corner; final level after one ECO round: 0.508 ns at the slow corner, **missed** on 3 of 284 port registers (sign-off's clocks check) | run 031 |
| Hold, all corners | met | base level after one ECO round: every register path met, output hold at the `tout_` ports **missed** by 25 ps on 50 of 157 endpoints at the fast corner; final level after one ECO round: met at every corner in both modes (sign-off's timing) | run 031 |
| Logic cells | about 31,000 (ceiling 93,000) | 84,919 at ENTRY_BITS 10 by sign-off's `size` check on the frozen RTL; 91,075 at synthesis by the flow's own count on the RTL of 8945cf8 (buffers and ties aside in both) | run 017; run 031 |
| Utilization at the floorplan | outline drawn at 48%, then frozen | 47.9% on the frozen RTL (core 3,720.48 x 1,232.28 um, die 3,739.68 x 1,247.40 um); 51.4% at scan insertion on the current RTL | run 017; CI on commit 36df5e1 |
| Power | none set | 122.1 mW on the `workload` run, typical corner (frozen RTL) | run 017 |
| Static IR drop | within 3% per rail | 0.16% VDD, 0.20% VSS, fed over all TopMetal1 pin shapes, not from the chip's feed points (frozen RTL) | run 017 |
| Final revision | same outline and pins, at most 56% | 51.5% at scan insertion in the base level's copied floorplan and grid; its twelve bench runs pass; RTL of 8945cf8 with the final patch, the flow's own extraction: global route -0.291 ns, routed -0.395 ns, TNS -5.39 ns, hold -0.081 ns before its ECO. After one ECO round sign-off's timing gives -0.150 ns on 17 of 28,615 endpoints (TNS -0.850 ns) with every hold item met, its electrical check finds two SRAM outputs at 65.4 fF against 64 fF, and its clocks check three port registers 0.508 ns from the mean against 0.5 ns and one clock pin at 175.5 ps of slew against 150 ps. Sign-off has not judged its outline and pins on a full run | run 031 |

## Status

Closed:
- Specification, interface, clocking, verification and integration pages in doc/, the final revision's page, and the review table in doc/design_review.rst.
- Bit-accurate reference model with its fixed-point study (model/), and the testbench cases it writes (tests/cases/).
- RTL (rtl/), with ENTRY_BITS 10, frozen at commit fff1d59 (doc/spec.rst, RTL freeze). Every change since names its cause in its commit message: the preemptive slot schedule for review case R5 (695d0f7 to 72d35ac), changes for timing that leave every output as it was (run 027 to run 030; `make timing-change-compare` finds no difference in 50 lockstep runs on each), and the two mends of commit 8945cf8 (run 031): a packet cut short by the next packet's first tone is now closed, so the core no longer hangs, and the lanes' prefix adders follow ENTRY_BITS, so the W0 sums are right at widths 13 and 14. At ENTRY_BITS 10 the second mend leaves the lane's logic unchanged.
- Testbench (tb/): eleven runs, all passing in CI on commit 36df5e1 (`signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`): 100% of lines, 99.3% of branches, 29 of 30 mutants and 18 of 20 in control logic. The `streams` run sends packets cut after 1, 31, 32, 33 and 63 data tones. `make entry-bits` runs all eleven runs and two cases with negative row 0 entries at ENTRY_BITS 13 and 14 (in CI). The final revision's twelve runs pass on its patched copy.
- The flow from synthesis to GDS and the views (flow/), one script per stage with a saved database each, run end to end from a clean checkout by `make signoff` in run 017. The back-end stages run at a pinned seven threads, so that both levels fit the machine side by side.
- Own checks, each shown to fail on a bad input: floorplan and scan targets (scripts/check_floorplan.py), scan shift through every chain and a four-state reset simulation on the final netlist (scripts/scan_shift.sh, scripts/xcheck.sh), clock skew and insertion delay at every mode and corner (scripts/clock_report.tcl), the abstract's pins against the GDS and the routed database (scripts/check_views.py), the lockstep mutant comparison (scripts/mutant_compare.py), the internal properties behind the surviving mutants (scripts/mutant_properties.py), and the bench at other entry widths (scripts/entry_bits.py).

Open:
- Setup and hold, both levels (runs/031_fault_mends_relayout.rst, runs/032_eco_mends.rst). Run 032 ran the ECO again from the routed databases with mends for every cause below, the SDC read on the extracted wires and 0.3 ns of margin (commit e0f795b): by the flow's own extraction the base level ends at -0.137 ns and the final level at -0.405 ns, hold met on both, with give-backs of 0.437 and 0.575 ns, so sizing on the routed database does not close these paths. It also found that a database written after extraction cannot be routed again (1.6 million router violations), so the ECO now runs one round a stage from the router's own database; run 031's eco.odb files have such rewritten wires. On the RTL of 8945cf8 the base level ends global route at -0.045 ns and detailed routing at -0.319 ns, TNS -9.81 ns, hold -0.131 ns, with no router violations. The final level ends at -0.291 ns and -0.395 ns, TNS -5.39 ns, hold -0.081 ns. One ECO round takes the final level to -0.150 ns on 17 of 28,615 endpoints, TNS -0.850 ns, by sign-off's own timing, worst the tone buffer's count into lane 3's W memory address, with every hold item met. It gave back 0.31 ns of its estimate on the rerouted nets. One ECO round takes the base level to -0.114 ns on 11 of 28,517 endpoints, TNS -0.663 ns, by sign-off's timing, worst the sequencer's `build_next` into the input record's `early_index`, with one antenna net left, and 50 of the 157 output paths miss hold by up to 25 ps at the fast corner. Before the ECO the worst routed path of the base level is the filter unit's `inverse_select` into lane 2's entry registers, whose chosen entry travels 3.4 ns of buffered wire to lane 2, and the ECO's sizing takes it off the failing paths. Both rounds gave back 0.26 to 0.31 ns of their estimates on the rerouted nets, so further rounds are needed. Before this run the last sign-off timing of a base-level database gave -0.690 ns (run 026).
- Clocks: on the final level after its ECO round, sign-off's clocks check finds three `clk` port registers 0.508 ns from the mean against 0.5 ns at the slow corner (worst `in_record[48]`) and one clock pin at 175.5 ps of slew against 150 ps at the typical corner. On the base level after its ECO round the port registers pass at every corner, and one clock pin has 173.1 ps of slew against 150 ps at the typical corner (`u_ring.transfer_settings[0]`).
- Slew and capacitance: on the final level after its ECO round, sign-off's electrical check finds two SRAM outputs driving 65.4 fF against 64 fF, which the ECO's repair left in place because it judges a net on its placement estimate; the ECO now mends such pins on the extracted wires (run 032, not yet judged by sign-off). On the base level after its ECO round, one SRAM input has 0.609 ns of slew against 0.595 ns and one tone buffer SRAM output drives 75.8 fF against 64 fF.
- Latency: the bench's `latency` run gives 25 cycles against 13 over every tone that found the buffer empty, its bursts included. The worst is a tone that finds two tones equalized ahead. The goal stands in signoff/pending for both levels, and the specification's latency section lists the arrival patterns that miss.
- Sign-off: no `make signoff` has run since run 017, so runs/signoff.csv still holds run 013's figures and no level has a full sign-off verdict on the current RTL. A level's full run takes over 6 hours (detailed routing about 2 hours, an ECO round about 1.5 hours, DRC about 2 hours).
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
| `make finish` | clock tree, global and detailed routing, the ECO in two stages of one round each (`eco` from the routed database, `eco2` from the first stage's), fill and GDS |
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
