# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization of the noise-regularized Gram matrix, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet from its own decisions. It is built in IHP SG13G2 at 120 MHz with twelve SRAMs, hardened flat.

![MDET after detailed routing](runs/layout_routed.png)

The picture is the routed layout of run 030's trial T1 (the RTL and flow of commit 65be08b, routed in detail with no router violations, before its ECO), drawn by scripts/layout_picture.py: three rows of SRAMs with the logic channels between them, west edge on the left.

The design is **not signed off**. The latest full sign-off is run 017, the first `make signoff` to run end to end, from a clean checkout of commit 08723de with the RTL frozen at commit fff1d59: `signoff run signoff/mdet.toml` gives SIGNOFF FAIL, with slack, clocks and electrical open, the record check failing because runs/signoff.csv still holds run 013's figures, and every other check passing, gatesim on the final netlist, equiv, rtl, power, ir, DRC and LVS included. Every open check stands in signoff/pending with its figure and cause. Commits 5763792 and 11f0e01 change the flow for the electrical item after that run. Since then the RTL of the R5 change has been routed once as a trial (run 026, commit 01b5010's stages with two useful-skew rounds at global route, no ECO yet): there sign-off's clocks check passes at every corner, its electrical check fails on one flip-flop's capacitance, and setup misses by 0.690 ns. Run 029 changed the RTL at the causes of the worst paths without changing any output, and made synthesis keep its carry trees through ABC: on the RTL of commit a7d5e0c global route ends at -0.042 ns, TNS -0.119 ns, hold -0.246 ns (trial N4), the first global route within 0.1 ns since the R5 change, and after detailed routing with no router violations the extracted wires give -0.383 ns, TNS -4.70 ns, hold -0.294 ns before any ECO. With the 4-bit bound of the current flow (commit 25c5b7b) global route ends at -0.158 ns, TNS -0.608 ns, hold -0.014 ns (trial B7). Run 030 routed B7 in detail (-0.380 ns, TNS -5.76 ns, hold -0.064 ns, one router violation) and built the RTL of commit 65be08b from synthesis to detailed routing (trial T1: -0.182 ns at the end of global route, -0.438 ns, TNS -4.16 ns, hold -0.163 ns routed, no router violations), and ran the ECO on both for the first time on this flow. None of them has been through sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per tone, sustained | at most 19 | 16 | bench `workload`, commit 72d35ac |
| Latency, filters ready, buffer empty | at most 13 cycles | 25, missed, for a burst tone that finds two tones equalized ahead; 13 at worst for spaced tones and pairs, 10 for a tone taken at once | bench `latency`, RTL of commit 8945cf8 |
| Filters ready after the last D-LTF | at most 9,600 cycles | 8,803 | bench `workload`, commit 72d35ac |
| Core clock, slow corner | 120 MHz (8.333 ns) | routed, sign-off: -0.51 ns, 146 of 26,167 endpoints, TNS -21.7 ns; recovery met (run 017, frozen RTL). R5 RTL, routed before the ECO, sign-off's timing: -0.690 ns, 126 of 28,086 endpoints, TNS -24.2 ns (run 026). RTL of e648cb8 at the end of global route: -0.449 ns, TNS -12.8 ns (trial G4, run 028), and routed in detail: -1.444 ns, TNS -56.2 ns, hold -0.347 ns before the ECO (trial R1, run 029). RTL of a7d5e0c at the end of global route: -0.042 ns, TNS -0.119 ns, hold -0.246 ns, and routed in detail: -0.383 ns, TNS -4.70 ns, hold -0.294 ns before the ECO (trial N4, 8-bit bound of the kept carries); with the current flow's 4-bit bound at the end of global route: -0.158 ns, TNS -0.608 ns, hold -0.014 ns (trial B7). RTL and flow of 65be08b: -0.182 ns at the end of global route, -0.438 ns routed, -0.186 ns, TNS -1.42 ns, hold +0.047 ns after the first ECO round (trial T1) | run 017; run 026; runs 028 to 030 |
| Port registers, `clk` | within 0.5 ns of the mean | 0.283 ns slow, 0.289 ns typical, 0.252 ns fast (routed, before the ECO) | run 026 |
| Hold, all corners | met | sign-off: +0.060 ns slow, +0.049 ns typical, +0.033 ns fast, in both modes | run 017 |
| Logic cells | about 31,000 (ceiling 93,000) | 84,919 at ENTRY_BITS 10 (sign-off `size`, buffers and ties aside) on the frozen RTL; 90,583 at synthesis (the flow's own count, buffers and ties aside) on the RTL and flow of a7d5e0c, 90,689 on 65be08b | run 017, commit fff1d59; runs 029 and 030 |
| Utilization at the floorplan | outline drawn at 48%, then frozen | 47.9% on the frozen RTL (core 3,720.48 x 1,232.28 um, die 3,739.68 x 1,247.40 um, 4,664,877 um2); 51.4% at scan insertion on 1124c78 (CI's floorplan check) | run 017; CI on 1124c78 |
| Power | none set | 122.1 mW on the `workload` run, typical corner | run 017 |
| Static IR drop | within 3% per rail | 0.16% VDD, 0.20% VSS, fed over all TopMetal1 pin shapes (not from the chip's feed points) | run 017 |
| Final revision | same outline and pins, at most 56% | RTL patch in eco/, all twelve bench runs pass; on the R5 RTL 87,544 logic cells at synthesis and 50.6% at scan insertion in the base level's copied floorplan and grid; routed once as a trial before any ECO: sign-off's timing -0.601 ns (46 endpoints, TNS -4.0 ns), hold -0.036 ns, port registers within 0.292 ns, one clock pin at 170 ps of slew; at the end of global route on the RTL of e648cb8 with run 028's flow and the register moves that were not kept: -0.589 ns, TNS -9.6 ns, hold -0.074 ns (trial F5); on a7d5e0c 90,695 logic cells at synthesis, 51.2% at scan insertion, placement -0.88 ns and tree -2.30 ns, on narrow exponent adds in series (trial F6, 8-bit bound of the kept carries); with the 4-bit bound of 25c5b7b 90,831 logic cells, 51.2%, placement -0.05 ns, TNS -0.17 ns (trial F7), not taken further | run 026; run 028; run 029 |

## Status

Closed:
- Specification, interface, clocking, verification and integration pages in doc/, and the review table in doc/design_review.rst.
- Bit-accurate reference model with its fixed-point study (model/), and the testbench cases it writes (tests/cases/).
- Full RTL (rtl/), with ENTRY_BITS set to 10 after the first synthesis, frozen at commit fff1d59 (doc/spec.rst, RTL freeze): from then on an RTL change gives the report, review or failing test that calls for it in its commit message. The changes since are the preemptive slot schedule for design review case R5 (latency at every arrival phase), reviewed before its RTL (doc/design_review.rst), in commits 695d0f7 to 72d35ac, and changes for timing that leave every output as it was: the sequencer ports register the lanes' issue decoded from the next state (70dec1a) and the output stage clears an absent stream's value after its product (e648cb8) in run 027; in run 029 the operand is chosen after its registers, with the queue candidate's choice registered from the slot's next state, the filter unit has per-part copies of its shared control registers, prefix-tree negations and fixed-structure normalizations (rtl/mdet_normalize.sv), the tone buffer's pop comes last, and each lane's shift has its own copy of the destination (d59ba7a, 18a13b3, a7d5e0c). `make timing-change-compare` compares the RTL with the RTL before all of them in lockstep over 50 runs, with no difference on e648cb8, d59ba7a, 18a13b3 and a7d5e0c.
- Testbench (tb/): eleven runs, all passing, with each reset held for its own minimum length (167 ns for `rst_n`, 160 ns for `ring_rst_n`) since commit c9f60b2; `signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants` passes on commit 70dec1a with 99.9% of lines, 99.1% of branches and 96.7% of mutants, the same figures and survivors as on commit 212b994, and in CI on commit a7d5e0c with 99.9% of lines, 99.1% of branches and 29 of 30 mutants (17 of 20 in control logic) (CI runs it on every commit). The five surviving mutants are each compared with the RTL output by output at every clock edge over 50 runs (`make mutant-compare`, doc/verification.rst), with no difference.
- The flow from synthesis to GDS and the views: floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing with antenna repair, ECO, fill and GDS, and the timing views written one corner per session (flow/), run end to end in runs 011 to 013, and from a clean checkout by `make signoff` in run 017. Synthesis maps every carry of 4 bits or more as a Han-Carlson tree whose stages are kept through ABC (flow/lcu_kept.v; commit e4b6fb0 with an 8-bit bound, 25c5b7b with 4 bits), since ABC's area recovery had folded different adders into ripples in each netlist (run 029). Trial N4's figures are on the 8-bit bound; with 4 bits both levels place at -0.05 ns and the base level's global route ends at -0.158 ns (trial B7). Wire estimates use per-layer values fitted to the extraction of run 013's routed layout (scripts/fit_wire_rc.py, flow/wire_rc_fit.tcl) since commit 8f324d1. The back-end stages run at a pinned 7 threads since commit e8f196a (12 before), so that both levels fit the machine's 15 cores side by side, and synthesis writes the same netlist in every run since commit c2892b5. scripts/probes/ holds the probes behind the findings of runs 028 and 029 (ABC scripts at zero wire, the clk pin buffer test, failing-endpoint families, register moves, worst paths with each cell's place, register places); they are not part of the flow.
- Hold and recovery in both modes at every corner, DRC, LVS, antennas, the grid and IR drop at sign-off of run 017 (worst hold +0.033 ns, fast corner).
- Own checks, each shown to fail on a bad input: floorplan and scan targets (scripts/check_floorplan.py), scan shift through every chain and a four-state reset simulation on the final netlist (scripts/scan_shift.sh, scripts/xcheck.sh), clock skew and insertion delay at every mode and corner (scripts/clock_report.tcl), the pins of the LEF abstract against the GDS and the routed database (scripts/check_views.py), the lockstep mutant comparison (scripts/mutant_compare.py), the internal properties behind the surviving mutants (scripts/mutant_properties.py), and the bench at ENTRY_BITS 13 and 14 (scripts/entry_bits.py).

Open:
- Setup at the slow corner: -0.51 ns on 146 of 26,167 endpoints, TNS -21.7 ns, at sign-off of run 017 (runs/017_make_signoff.rst). Run 029: on the RTL and flow of a7d5e0c global route ends at -0.042 ns, TNS -0.119 ns, hold -0.246 ns (trial N4), and detailed routing (no router violations, 2 h 1 min at seven threads) gives -0.383 ns, TNS -4.70 ns, hold -0.294 ns on extracted wires, worst in lane 1's shift-amount decode; no ECO has run on it. With the 4-bit bound of commit 25c5b7b global route ends at -0.158 ns, TNS -0.608 ns, hold -0.014 ns (trial B7). Run 030 (runs/030_eco_on_routed_trials.rst): the RTL and flow of commit 65be08b, whose lanes take the shift amount from registered one-hot sources, end global route at -0.182 ns and detailed routing at -0.438 ns, TNS -4.16 ns, hold -0.163 ns (trial T1), and the first ECO round on this flow gives -0.186 ns, TNS -1.42 ns, hold +0.047 ns on its extracted wires, 0.149 ns short of its own estimate; its later rounds and a sign-off on its result have not run. The worst paths there are lane 1's error sum, built of 1x cells, and the sequencer's queue into its choice registers; the output stage's own copy of the lanes' streams (commit 472f8d5) has not been laid out. The ECO's routing on B7's database (trial B8) ran its passes on guide tiles on one thread, up to 23 minutes each, and was stopped after about 2 h 20 min with 2 violations left. T1's second ECO round was stopped in its antenna passes, which added antenna nets as they repaired them. The final level on the 4-bit bound ends global route at -0.028 ns, TNS -0.050 ns, hold +0.022 ns (trial F7) and has not been routed in detail. Run 028's G4 routed in detail (trial R1) lost 1.0 ns against its global-route estimate on one ripple that the new RTL no longer has (-1.444 ns); its ECO has not run. The final level on the new synthesis placed at -0.88 ns and reached -2.30 ns at the tree, on the output stage's scale multiplier and on narrow exponent adds in series that the 8-bit bound of the kept carries left to ABC (trial F6); with the 4-bit bound of commit 25c5b7b both levels place at -0.05 ns (trials B7, F7); the final level has not been taken through the tree or global route. The rest of this item describes the frozen RTL. The worst paths are the filter unit's exchange and lane 0's issue logic from its sequencer port copy. Nets between the two channels must pass the middle macro row through one of its gaps, and placement does not see that detour (54 nets detour by over 0.5 mm at run 017's global route). Holding the port copies at their lanes moved the crossing onto longer paths and was worse (run 018). The ECO sizes and swaps pins on the routed wires and then reroutes the moved nets, which gave back 0.51 ns of its estimated repair in run 017. It cannot buffer for setup, because buffer moves follow the global routes kept in the routed database, which no longer reach the antenna diodes (RSZ-0075, RSZ-0074). The ECO now repairs in rounds until its estimate and the routed result agree; on run 017's routes its first round gave back 0.65 ns of its estimate (-0.648 ns routed), and the rounds have not yet been seen to converge (run 023). The exchange's worst path is a 25-bit sum that ABC mapped as a 36-gate ripple, because ABC slows every path to its own 11 ns critical path through high-fanout nets (run 022); no ABC script that fixes it within the frozen outline has been found yet. All of these figures are on the frozen RTL; the RTL since the R5 change (commit 72d35ac, 87,542 logic cells at synthesis) has not been laid out.
- Slew and capacitance: run 017's sign-off found 25 pins over their slew limit, the clock gates' scan-enable pins up to 4.56 ns against 2.51 ns and two tone-buffer SRAM clock pins at 0.46 ns against 0.38 ns at the fast corner. Commits 5763792 and 11f0e01 repair those nets in the flow, and sign-off's electrical check on run 026's routed trial (before its ECO) passes both; one flip-flop output there, a sequencer port copy, drives 311.6 fF against 300 fF at the slow corner, before the ECO's repair.
- Clocks: passes at every corner in both modes by sign-off's clocks check on run 026's routed trial (before its ECO): the `clk` port registers within 0.283 ns of the mean at the slow corner against 0.5 ns (0.674 ns in run 017), clock slew 91 ps against 150 ps, mean `clk` arrival 3.595 ns at the slow corner. That comes from the tree of commit e8f196a (each clock gate at its loads, driving them through one `buf_8`, branch buffers up to 800 um apart) with the port registers brought to the mean of all registers (commit 01b5010). The clocks row has left signoff/pending; a full sign-off has yet to confirm it. The own clock report has not run on the new tree.
- `make signoff` ran end to end for the first time in run 017 (about 6 h from synthesis to the sign-off verdict; it fails on that verdict and on the own clock report). Since commit 212b994 it builds both levels, the final level beside the base once the base's grid exists, at seven threads each, and signs both off side by side with `--record`; that has not run yet. The route stage now routes once and leaves the antennas to the ECO, which routes anyway: 6,600 s at seven threads on run 017's global routes against 7,490 s at twelve (run 023). DRC at sign-off took 2 h 11 min in run 017, so a level's run still takes over 4 h.
- Mutants: CI's draw on commit 1124c78 leaves survivors 12 (the new normalization's rounding, caught by the `normalize_exact` property through tests/mutants/normalize_80_round_carry.patch), 94, 97 and 103. Since commit 1124c78 the `slot_work` property catches survivor 94, which changes the cycles in which tones are taken and words leave but no word, and the `hold_h_idle` property catches survivor 103, which changes lane 2's H port only (doc/verification.rst). Survivor 97 is argued equivalent and has no test. No test in the sign-off tool's count kills the five survivors (5, 94, 97, 103 and 109 in the draw on commit 212b994, the RTL of 72d35ac); each stands argued in doc/verification.rst, with the lockstep comparison as evidence for the survivors of the earlier draw. The lockstep comparison of survivor 94 differs at the ports in 49 of 50 runs and that of survivor 103 in none (commit 1124c78); survivor 97 has no lockstep comparison. The intended behaviour behind each is checked outside the tool on internal signals (`make mutant-properties`), and each patch in tests/mutants breaks its property (`make test-mutant-properties`).
- The IR drop figure feeds the grid at every TopMetal1 pin shape; the chip's real feed points are not known to this block.
- The cell count is 2.7 times the plan's estimate, 9% under the sign-off ceiling.
- The final revision (traveling pilots) is a patch on the frozen RTL and testbench in eco/, with its cases from the model and its own sign-off configuration, signoff/mdet_final.toml (doc/final_revision.rst). Its bench passes. Its floorplan and grid are copied from the base level and compare equal to it. On the R5 RTL it starts at 50.6% utilization and has been routed once as a trial, without its ECO (run 026): setup -0.601 ns into a clock gate's enable, hold -0.036 ns, one clock pin at 170 ps of slew and one output at 301.8 fF by sign-off's checks. Sign-off has not yet judged its frozen outline and pins, which need a full run.
- The RTL since the R5 change places at -0.10 ns, TNS -0.83 ns, with 87,562 logic cells at 50.3% utilization in the frozen outline (run 025); its new lane-to-output path is at -0.063 ns there. With the new tree, global route ended at -0.764 ns, TNS -208 ns, because its repair worked on the worst of 1,005 failing endpoints only. Since commit 01b5010 the stage repairs every endpoint, keeps the buffers, and legalizes only the cells it changes: on the same placement that gives -0.282 ns, TNS -1.5 ns after sizing, but the reroutes after the hold and last setup repairs end the stage between -0.34 and -0.81 ns (TNS -6.6 to -22.9 ns) in two trials that differ only in a step that changes few cells (run 026). The worst paths were then lane 3's operand selects fed from its sequencer port copy, a cone that crosses the middle macro row three times; the incremental global route routes the repaired nets again after all others, through the crowded gaps. Run 027 took that family off the failing paths by registering the port's issue (commit 70dec1a), and the stream count's path into the output multipliers by clearing absent streams after the product (e648cb8). With repair_design working to 1 ns of slew (800d66f, 2faa70d), built from synthesis, setup after sizing at global route is -0.493 ns, TNS -18.7 ns, in the base level and -0.510 ns, TNS -4.0 ns, in the final level. Three rounds of setup repair at the end of the stage (76e366f) end the final level at -0.556 ns, TNS -13.8 ns, hold +0.031 ns (one round: -0.898 ns). In run 027 the base level's stage stopped on DPL-0036 after the hold repair. Since commit 5b935b4 the unchanged cells within 10 um of a changed cell may shift during those legalizations, and the stage runs to its end; since commit 7b661d9 each round also repairs slew and capacitance with buffers, since a rerouted net can detour beyond what sizing mends. On run 027's base tree that ends the rounds at -0.427 ns, TNS -10.8 ns, and the stage, after its antenna repair, at -0.629 ns, TNS -14.1 ns, hold -0.185 ns (run 028, trial G2). Since commit 6309127 a buffer beside the `clk` pin drives the tree, so that the two branches of the tree share a pin after the port's driver: the registers' insertion falls to 2.769 to 3.812 ns, mean 3.116 ns, at the tree, and a controlled test on G2's routes changed TNS from -14.135 to -13.892 ns and hold TNS from -3.347 to -1.657 ns, with the same worst path. Built behind that buffer from run 027's placement, the stage ends at -0.722 ns, TNS -9.8 ns (trial T2). Since commit ea5e483 the antenna repair at the end of the stage inserts diodes only, without jumpers: on run 027's tree the stage then ends at -0.449 ns, TNS -12.8 ns, with hold at -0.331 ns and one antenna left for the ECO (trial G4). The worst paths left are the sequencer's decisions and samples into the filter's operand registers, which the placer puts 700 um from that logic, and the filter unit's base, Gram and normalization paths. Other ABC scripts gave slower logic at zero wire, antenna repair ahead of the rounds stopped with EST-0104, and moving registers toward their input logic at placement, alone or with their input cones, took setup after sizing from -0.584 to -0.877 and -1.442 ns; none was kept (run 028). Useful skew at global route and a timing-driven first global route were tried and not kept (run 026). The clock tree stage brought the port registers to the mean of the 238 registers outside the clock gates until commit 01b5010; it now takes the mean of all 13,362 (3.019 to 4.042 ns at the tree, mean 3.401 ns, on run 025's placement).
- Latency: a tone that arrives while a slot is running is equalized at once, but the bench's `latency` run gives 25 cycles against 13 over every tone that found the buffer empty, its bursts included, on the RTL of commit 8945cf8. The worst is a burst tone that finds two tones equalized ahead, and spaced tones and pairs stay within 13 cycles. The goal stands open in signoff/pending for both revisions. The specification's latency section lists the misses: a tone that finds two tones equalized ahead (up to 25 cycles), tones sent faster than one every 16 cycles (14, 18 and 22 cycles from the eighth, a pattern that no bench run sends), and `tout_ready` held low. The lane-to-output path that this needs is budgeted but not yet timed after placement, and synthesis gives 87,542 logic cells against 84,596 before. The independent bench found two more sequencer faults in that RTL (spurious refresh-only slots with the buffer empty, and a row write during a take's hold), fixed in commit 72d35ac, after which every bench run and `make mutant-properties` pass.

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make 4.0 or later (for `--output-sync`) and bash, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the internal properties on the RTL and on each survivor's patch, the bench at ENTRY_BITS 13 and 14, then the flow through global placement with the flow checks, early sign-off and the floorplan targets, then the final revision's patch, bench and early checks. The steps run side by side, `JOBS` at a time (by default every core that make may use), and each step's output is printed whole when it ends. From a clean clone of commit 58c763f it took 25 minutes on three cores, against 42 minutes with the steps in a row at commit 2c2a0d0, from a clean clone of commit 0e7b5cb with an empty HOME 12 minutes on eight cores (16 passed, 0 failed), and from a clean clone of commit a7d5e0c with an empty HOME 13 minutes on eight cores (16 passed, 0 failed) |
| `make place` | synthesis, floorplan, power grid, scan and placement with timing repair, in build/flow |
| `make finish` | clock tree, global and detailed routing, ECO, fill and GDS |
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
