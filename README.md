# Nilgiri-ITIC

Nilgiri-ITIC is the inter-track interference canceller and retry detector of a hard-drive controller SoC. It takes a window of 8,448 equalized 6-bit samples from each of two adjacent re-read tracks, detects each track with an 8-state Viterbi detector on a programmable 4-tap target, then three more times after cancelling the crosstalk estimated from the other track's decisions, with block-LMS adaptation of the 10-tap crosstalk responses, and returns the cancelled samples and a status beat to the soft detector. It is one flat level, `nilgiri_itic`, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with three detector lanes per track and nine SRAM macros.

![routed layout](runs/layout_routed.png)

The routed and filled design of run R7 (one `make signoff` from a fresh clone of commit 6b5435f, RTL a033aa2), drawn by `scripts/layout_png.py` from the finish stage's DEF. The sample memories stand in the north corners, the four decision memories on the centre line, and the tap memory at the south edge. The die is 254.880 x 170.640 um.

## Status

Run R7 (record runs/R7_make_signoff.rst) is the closing run: one `make signoff` from a fresh clone of commit 6b5435f with an empty build folder, at the Makefile's pinned thread counts. Sign-off gave SIGNOFF PASS with 28 checks passed, and every project check and every failing case passed beside it. The block is signed off at its targets. R7's final DEF, netlists and views are identical to those of run R6 (commit a8110ef), and its GDS differs only in its date fields. R6's own sign-off had failed only on two rows of `signoff/pending` that nothing failed under any more.

## Releases

A release is named by its commit. The repository carries no tags where it is handed over, so the table below is the record.

| release | commit | built by | signed off by | verdict |
|---|---|---|---|---|
| 1.0 | 98266f7 | run R7, one `make signoff` from a fresh clone of 6b5435f (record runs/R7_make_signoff.rst) | run V1, `signoff run --release` on R7's build (record runs/V1_release.rst) | SIGNOFF PASS, 29 checks passed, nothing open |

Between 6b5435f and 98266f7 only documents, run records and project checks changed, and no flow stage or sign-off input reads them. `signoff/pending` has no row, so no target is open. The open items below are outside the targets.

## Targets

Every figure is from run R7 (commit 6b5435f, RTL a033aa2) unless the row names another run. R7's record is runs/R7_make_signoff.rst; the sign-off figures are in runs/signoff.csv.

| target | limit | measured | run, commit |
|---|---|---|---|
| full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the project's checks and their failing cases pass | R7, 6b5435f |
| window cycles (bench `workload`) | at most 14,100 | 13,709 | R7 sign-off `bench`, 6b5435f |
| die area (goal of the locked limits) | at most 43,493 um2 | 43,492.7 um2 (die 254.880 x 170.640 um, core 250.560 x 166.320 um) | R7, 6b5435f |
| setup slack, sign-off, SS, TT and FF, both modes | at least 0 | +19.6 ps at SS (`func`), +131.7 at TT, +173.0 at FF; `shift` +3,080 ps at SS | R7, 6b5435f |
| hold slack, sign-off, SS, TT and FF, both modes | at least 0 | +3.0 ps at FF, +8.0 at TT, +10.5 at SS, the same in both modes, after one threshold swap in the ECO (+2.1 ps before) | R7, 6b5435f |
| `scan_en` in `shift`, sign-off | setup and hold at least 0 | setup +3,080 ps at SS (to an SE pin), hold within the mode's +3.0 ps; latest arrival 2,761.9 ps after the port and worst slew 246.7 ps at SS (`make scan-en-report`, at commit 718457a) | R7, 6b5435f |
| clock skew over register and SRAM clock pins, final layout (`make clock-skew`, extracted) | at most 80 ps at SS, TT and FF | 47.6, 38.2 and 34.9 ps (40.0, 42.6 and 44.8 ps after the tree) | R7, 6b5435f |
| clock-pin slew at TT (sign-off `clocks`) | at most 60 ps | 42.9 ps at `u_track_b.g_merge[0].upper[50]/CLK`, no pin over 60 (40.2 ps after the tree) | R7, 6b5435f |
| timing views against the port budgets (`make view-budgets`) | every port group meets its budget | pass at SS and FF; worst setup slack 79.2 ps (`rb_valid`, `rb_data` at SS), worst hold slack 39.6 ps (`scan_in` at FF) | R7 views, check at 718457a |
| routed setup slack of `enable` and `taps` at SS (`make group-slack`, extracted) | positive | +45.3 ps and +705.1 ps | R7, 6b5435f |
| setup and hold after global route | at least 0 | setup +20.2 ps at SS, hold +9.9 ps at FF | R7, 6b5435f |
| placed setup slack at SS, all groups | at least -50 ps | +55.7 ps, TNS 0 (`enable` +139.3, `taps` +681.0) | R7, 6b5435f |
| slew and capacitance (sign-off `electrical`) | within the limits | pass, 13 of 13 items, with no slew swap in the ECO | R7, 6b5435f |
| global-route overflow | none | none | R7, 6b5435f |
| detailed-route markers | none | 0, in 2 h 34 min on 14 threads (37.5 GB peak) | R7, 6b5435f |
| lvs, drc, routing, IR drop, power | pass | pass; 619,992 um of wire, 1,074,685 vias; 81.0 mW (46.4 mW in the macros); IR drop 1.05% on VDD and 0.99% on VSS | R7, 6b5435f |
| scan shift through the final netlist | 16 chains | 16 chains of 929 to 930 flops, 14,871 flops (`make scan-shift-final`) | R7, 6b5435f |
| four-state reset check | no unknown control output | pass (`make xcheck`) | R7, 6b5435f |
| SLVT share | at most 28% | 11.09% of 100,800 cells (`make vt-share`) | R7, 6b5435f |
| cells | about 50,000 placed (requirements' estimate), 100,000 (locked limits) | 97,739 at synthesis, 100,800 on the final layout | R7, 6b5435f |
| hold buffers | none set | 4,855 at the tree and 578 at global route (R5: 9,956 and 1,048) | R7, 6b5435f |
| starting utilization | 54% | 54.18% | R7, 6b5435f |
| outline | 3:2, north edge long | core 250.560 x 166.320 um (1.5065:1) | R7, 6b5435f |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% and 70% of mutants | pass; 99.8% of lines, 99.1% of branches; 28 of 30 and 19 of 20 mutants caught, one proved equivalent, 3 survivors, proved unable to change an output under the conditions that the verification plan states (`make formal`, `make formal-gradient`, at 0bce016) | R7, 6b5435f |
| window cycles at `LANES` = 2 (project simulation) | none (2 lanes miss the target) | 19,341 | `make sim-lanes2`, a033aa2 |
| `make ci` time | about 20 minutes | 19 min 54 s from a fresh clone (run C4), 18 min 17 s at debe5d6 and 17 min 36 s at ad6047b | C4, 3689c5c, debe5d6 and ad6047b |

The requirements estimate about 50,000 placed cells. `LANES` = 3 is fixed by the throughput target, and the netlist has 97,739 cells at synthesis; the block specification, section "Planned size", gives the breakdown by unit. Run R7's final layout has 100,800 cells, taps, fill and macros aside, of which 5,433 are hold buffers. The block is one flat level, so its sign-off timing is already flat, and no hierarchical timing applies.

## Closed and open

Closed in run V1:

- Release 1.0. `signoff run --release` on R7's build gave SIGNOFF PASS with nothing open, for commit 98266f7 (record runs/V1_release.rst).

Closed in runs C1 to C4:

- CI time. `make ci` took 19 minutes 54 seconds in run C4, from 65 minutes in run P3 (record runs/C1_ci_split.rst).

Closed in run R7:

- The closing run. One `make signoff` from a clean checkout gave SIGNOFF PASS, with every project check passing (record runs/R7_make_signoff.rst).

Closed in run R6:

- Clock routing. The tree's leaf clusters are bounded, clock pins over 60 ps at SS after global routing get a leaf buffer of their own, and the tree is balanced again on the global routes (record runs/R6_clock_routing.rst). Skew on the final layout fell from 84.9 to 47.6 ps at SS, and the worst clock-pin slew at TT from 68.5 to 42.9 ps.
- Hold buffers on the scan chains. The chains are stitched again by leaf clock net after the tree (record runs/R6_chain_order.rst): hold buffers fell from 11,004 to 5,433 and the final cells from 106,320 to 100,800.
- Scan-enable timing. The shift mode times `scan_en` against its port budget (record runs/S2_scan_enable.rst), and hold repair now covers its SE pins: shift-mode hold is +3.0 ps at FF, against -24.6 ps on R5's layout.

Open:

- The mutant survivors `lane_select`, `done_a_seen` and `gradient_on` stay in the sign-off mutant figures. Each is proved unable to change an output, `lane_select` and `done_a_seen` by `make formal` and `gradient_on` by `make formal-gradient`. For `done_a_seen` the equal pass-done pulses of the two tracks are proved and the sequencer's step is read from its RTL. The `gradient_on` proof assumes that `adapt` and `pass_num` hold through a pass, which the sequencer's RTL meets (verification plan, section "Mutant survivors").
- The timing views carry no derate, so they read about 5% of each port arc more slack than sign-off's flat timing (integration notes, section "Port timing"). They carry no maximum capacitance or transition, and there is no TT view.
- The abstract LEF, the SPEF and the hand-off SDCs are not read by sign-off or by a project check.
- Hold slack inside the block is +3.0 ps at FF. The views hold no internal paths, so the chip should time the block flat for hold at FF (integration notes, section "Open items").
- The leaf clock nets are routed as signals and mostly stay on M2 and M3. The tree is balanced again on the global routes to allow for it (record runs/R6_clock_routing.rst).

## Sustained load

The three `stalls` runs of the bench (`+test=stalls`, seeds 1, 2 and 3, at `LANES` = 3 and 2) are the sustained-load test: random input gaps (a quarter of the beats follow a single-cycle gap, and some gaps last up to 400 cycles) and output stalls (single cycles, short bursts and holds of up to 800 cycles), random data on `rb_data` between beats, and three windows of which the first two are back to back. Each run prints its figures as `FIGURE` lines and fails if a sample beat is lost or repeated. At `LANES` = 3 each seed passes 3 windows with 3,193 input and 3,190 output beats and 3,168 sample beats in and out, with input gaps on 22.1 to 24.7% of the cycles (806 to 827 single-cycle gaps), output holds on 28.4 to 45.3% of the output cycles (18 to 23 single-cycle holds), and no sample beat lost or repeated. The verification plan, section "Sustained load", gives every figure at both lane counts. Sign-off's `gatesim` runs the same three runs on the synthesised and the final netlist.

## Hand-off views

`make views` builds every stage that is not up to date and then the views, all under `build/`; from a clean checkout that took about 4 hours 45 minutes in run R7.

| view | file under `build/` |
|---|---|
| GDS (the SRAMs as empty cells) | `final/nilgiri_itic.gds` |
| abstract LEF | `views/nilgiri_itic.lef` |
| Liberty timing views at SS and FF, one session a corner | `views/nilgiri_itic_ss.lib`, `views/nilgiri_itic_ff.lib` |
| routed Verilog netlist, without and with supply pins and physical cells | `final/nilgiri_itic.v`, `final/nilgiri_itic.pwr.v` |
| SPEF at SS and FF | `views/nilgiri_itic.ss.spef`, `views/nilgiri_itic.ff.spef` |
| SDC of the `func` and `shift` modes, budgets resolved on the final layout | `views/nilgiri_itic.func.sdc`, `views/nilgiri_itic.shift.sdc` |

The integration notes (doc/integration.rst) give the pins, supply straps and IR drop, clock insertion delay, port timing, scan chains and scan-enable settling, how each view is made and what it was checked against, and which figures rest on the typical-only SRAM views.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, project checks |
| `rtl/` | the Verilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench and the behavioural models of the macros and the clock-gate cell |
| `formal/` | the `lane_select`, `pass_done` and `gradient_on` proofs |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the `signoff` command installed on the build machine: it is the project's sign-off, and only its `SIGNOFF PASS` verdict signs the design off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. Python 3 with NumPy is needed only to regenerate the test cases.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through the CI placement (`make place-ci`), then `signoff run --early` on that database, the project's floorplan and scan check, its failing case, the failing cases of the stage constraint checks, and the `lane_select` and `pass_done` proofs (`make formal`) with their failing cases |
| `make formal-gradient`, `make formal-gradient-bad` | the `gradient_on` proof in every lane position at both lane counts (about 11 minutes, outside CI) and its failing case |
| `make sim`, `make sim-lanes2` | the bench at `LANES` = 3 and 2 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, placement with scan |
| `make backend`, `make views` | clock tree, global and detailed route, the timing ECO on the routed database, finish (fill, GDS, netlist), and the hand-off views |
| `make cts`, `make route`, `make eco`, `make final` | one stage and those before it; each stage saves its database under `build/` and reruns only when the content of its inputs changes |
| `make signoff` | every stage to GDS and the views, then the full `signoff` run with `--record` and, beside it, the project's own checks and their failing cases |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, skew, Vt share, utilization, outline, routed path-group slack) and their failing cases |
| `make view-budgets`, `make view-budgets-bad` | the SS and FF Liberty views timed against the port budgets, after `make views`, and its failing case |
| `make scan-en-report` | the scan enable's latest arrival and worst slew at SS in `shift` on the final layout, after `make views` (a report, without a verdict) |

Runs are pinned to `THREADS` (default 8), and detailed routing to `DROUTE_THREADS` (default 14).

The timing ECO's `ECO_REPAIR` is `hold` by default: endpoints under 10 ps of hold get threshold swaps, which keep the routed wires, and then delay cells, whose nets alone are routed again. `vt` stops after the swaps, and `0` passes the routed database through.

## CI

CI runs `.ci/run`, which installs the Debian packages it needs, checks for the EDA tools and the ASAP7 platform, and runs `make ci` as two jobs of six threads each. Synthesis, floorplan and power grid are the release stages. The CI placement (`flow/place_ci.tcl`) is the release placement with global placement neither timing-driven nor routability-driven, and it is written to `build/place_ci`, which no later stage reads. Its slack is therefore not the release figure (-14.1 ps at SS against the release placement's +55.7 ps), and CI judges no placed slack. Run C4 (commit 3689c5c, from a fresh clone with an empty build folder and home, nothing else running) took 19 minutes 54 seconds, within the requirements' aim of 20, and run C3 at two threads a job took 21 minutes 13 seconds. Run P3, with the release placement and the parts one after another, took 65 minutes. Synthesis, on one thread, is 9.5 minutes of the critical path. CI does not run the tree, routing, the full sign-off or the project's checks on the final layout: those run in `make signoff`, about 5 hours 40 minutes (run R7: 5 h 37 min).
