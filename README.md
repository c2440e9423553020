# Nilgiri-ITIC

Nilgiri-ITIC is the inter-track interference canceller and retry detector of a hard-drive controller SoC. It takes a window of 8,448 equalized 6-bit samples from each of two adjacent re-read tracks, detects each track with an 8-state Viterbi detector on a programmable 4-tap target, then three more times after cancelling the crosstalk estimated from the other track's decisions, with block-LMS adaptation of the 10-tap crosstalk responses, and returns the cancelled samples and a status beat to the soft detector. It is one flat level, `nilgiri_itic`, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with three detector lanes per track and nine SRAM macros.

![routed layout](runs/layout_routed.png)

The routed and filled design of run R5 (one `make signoff` from a fresh clone of commit 3df1fd5, RTL a033aa2), made by `scripts/layout_png.py` from the finish stage's DEF. The sample memories stand in the north corners, the four decision memories on the centre line with a 2.16 um gap between the pairs, and the tap memory at the south edge.

![placed layout](runs/layout_placed.png)

The placed design of run P3 (commit e4978c5): track A's sample memories in the north-west corner, track B's in the north-east, the four decision memories on the centre line and the tap memory at the south edge. The core is 249.7 um by 166.3 um.

## Status

The design is not signed off. The RTL is frozen at commit a033aa2 (see the specification, section "RTL freeze").

Run R5 (record runs/R5_make_signoff.rst) is one `make signoff` from a fresh clone with an empty build folder, at the Makefile's pinned thread counts: every stage from synthesis to GDS and the hand-off views, the full `signoff run --record` in both modes at SS, TT and FF, and the project's own checks with their failing cases. It took 5 hours 39 minutes. Sign-off passed 27 checks, among them lvs, drc, routing, electrical, slack (setup +10.4 ps, hold +4.1 ps at the worst corner and mode), gatesim, equiv, rtl, bench, coverage and mutants, and failed one:

- `clocks`: 4 of 14,871 register clock pins are over the 60 ps clock slew limit at TT, worst 68.5 ps at `u_track_a.u_lane0.magnitude_high[37]/CLK`. All four are on one leaf net behind a clock gate of track A's lane 0, whose route to them detours about 75 um, mostly on M3. The driver's own slew is 17.8 ps, so the ECO's threshold swaps cannot repair it; the tree or the clock routing must change, and the tree and both routes run again. The row is in `signoff/pending`.
- The project's clock skew check (`make clock-skew`) measures 84.9 ps at SS on the final layout, against 80 ps (72.4 ps at TT and 66.1 ps at FF pass); after the tree it was 40.4 ps. Several routed tree nets have 99 to 123 ps of slew at SS, which points to the same clock routing, though each net's route is not yet traced. The row is in `signoff/pending`. The other own checks (scan shift on the placed and final netlists, the four-state reset check, Vt share, utilization, routed path-group slack, outline and pins) pass.

Since record runs/S2_scan_enable.rst, the shift mode times `scan_en` against its port budget instead of holding it high. Sign-off's `slack` on R5's layout then fails hold in `shift` at SS, TT and FF (worst -24.6 ps at TT, at the SE pin that hangs on the scan enable's port buffer, and up to -2.1 ps at two SE pins on the next buffer), because the flow's repair sessions false-path `scan_en` for hold as well. The row is in `signoff/pending`. The scan enable reaches its last load 2.63 ns after the port at SS, through the port buffer and a chain of 22 more, with +3.2 ns of setup slack.

The ECO stage of R5 made two threshold swaps: one for hold (-3.3 to +4.1 ps) and one for slew, which took the hold buffer `hold4678` from 336 to 272 ps and cleared the last electrical miss of run R4. Runs R1 to R4 and their records in `runs/` show how the flow reached this point.

| target | limit | measured | run, commit |
|---|---|---|---|
| window cycles (bench `workload`) | at most 14,100 | 13,709 | bench, a033aa2 |
| window cycles at `LANES` = 2 (project simulation) | none (2 lanes miss the target) | 19,341 | `make sim-lanes2`, a033aa2 |
| placed setup slack at SS, all groups | at least -50 ps | +55.7 ps, TNS 0 (`enable` +139.3, `taps` +681.0) | R5, 3df1fd5 |
| clock skew over register and SRAM clock pins | at most 80 ps at SS, TT, FF | 40.4, 44.2, 47.6 ps after the tree; 84.9 (open), 72.4, 66.1 ps on the final layout (`make clock-skew`, extracted) | R5, 3df1fd5 |
| clock pin slew at TT | at most 60 ps | 40.2 ps after the tree; 68.5 ps on 4 of 14,871 pins at sign-off (open, see above) | R5, 3df1fd5 |
| setup and hold slack after global route | at least 0 | setup +20.3 ps at SS, hold +9.0 ps at FF, shift paths included | R5, 3df1fd5 |
| setup slack, sign-off, SS, TT and FF, both modes | at least 0 | +10.4 ps | R5, 3df1fd5 |
| hold slack, sign-off, SS, TT and FF, both modes | at least 0 | +4.1 ps after one threshold swap (-3.3 ps before the ECO) | R5, 3df1fd5 |
| hold slack of `scan_en` in `shift`, sign-off | at least 0 | -23.2, -24.6, -20.8 ps at SS, TT, FF (open, see above) | R5 layout, S2 constraints |
| setup slack of `scan_en` in `shift`, sign-off | at least 0 | +3,219 ps at SS | R5 layout, S2 constraints |
| slew, capacitance, sign-off (`electrical`) | at most 0.32 ns | pass, 13 of 13, after one slew swap (`hold4678/Y` 336 to 272 ps) | R5, 3df1fd5 |
| global-route overflow | none | none, 20.3% of M2 to M7 used | R5, 3df1fd5 |
| detailed-route markers | none | 0, 2 h 31 min on 14 threads, 37.2 GB peak | R5, 3df1fd5 |
| routed setup slack of `enable` and `taps` at SS | positive | +56.2 ps and +681.0 ps (`make group-slack`, extracted) | R5, 3df1fd5 |
| scan shift through the final netlist | 16 chains | 16 chains of 929 to 930 flops, 14,871 flops (`make scan-shift-final`) | R5, 3df1fd5 |
| four-state reset check | no unknown control output | pass (`make xcheck`) | R5, 3df1fd5 |
| SLVT share | at most 28% | 10.45% of 106,320 cells (`make vt-share`) | R5, 3df1fd5 |
| cells at synthesis | about 50,000 (requirements), 100,000 planned (locked limits) | 97,739 | P4, a033aa2; same in R5 |
| starting utilization | 54% | 54.18% | P4, a033aa2 |
| outline | 3:2, north edge long | core 250.560 x 166.320 um (41,673 um2), die 254.880 x 170.640 um (43,493 um2) | P4, a033aa2 |
| full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `clocks` fails on 4 clock pins (listed in `signoff/pending`) | R5, 3df1fd5 |
| lvs, drc, routing, IR drop, power | pass | pass; 628,246 um of wire, 81.3 mW | R5, 3df1fd5 |
| bench (9 runs), coverage, mutants | pass; 90% of lines and branches; 85% and 70% of mutants | pass; 99.8% of lines, 99.1% of branches; 28 of 30 and 18 of 20 mutants caught, 4 survivors listed in the verification plan | R5, 3df1fd5 |

The block is one flat level, so its sign-off timing is already flat, and no hierarchical timing applies.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | the Verilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench and the behavioural models of the macros and the clock-gate cell |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the `signoff` command installed on the build machine; it is the project's sign-off, and only its `SIGNOFF PASS` verdict signs the design off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. Python 3 with NumPy is needed only to regenerate the test cases.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through the CI placement (`make place-ci`), then `signoff run --early` on that database, the project's floorplan and scan check, its failing case, the failing cases of the stage constraint checks, and the `lane_select` proof (`make formal`) with its failing case |
| `make sim`, `make sim-lanes2` | the bench at `LANES` = 3 and 2 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, placement with scan |
| `make backend`, `make views` | clock tree, global and detailed route, the timing ECO on the routed database, finish (fill, GDS, netlist), and the hand-off views |
| `make cts`, `make route`, `make eco`, `make final` | one stage and those before it; each stage saves its database under `build/` and reruns only when the content of its inputs changes |
| `make signoff` | every stage to GDS and the views, the full `signoff` run with `--record`, then the project's own checks and their failing cases |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, skew, Vt share, utilization, outline, routed path-group slack) and their failing cases |

Runs are pinned to `THREADS` (default 8), and detailed routing to `DROUTE_THREADS` (default 14).

The timing ECO's `ECO_REPAIR` is `vt` by default (hold repair by threshold swaps, which keep the routed wires); `0` passes the routed database through, and `1` repairs with buffers and sizing and routes the changed nets again, which failed on run R2 and is kept only for study.

CI runs `.ci/run`, which installs the Debian packages it needs, checks for the EDA tools and the ASAP7 platform, and runs `make ci` as two jobs of two threads each. Synthesis, floorplan and power grid are the release stages. The CI placement (`flow/place_ci.tcl`) is the release placement with global placement neither timing-driven nor routability-driven, and it is written to `build/place_ci`, which no later stage reads. Its slack is therefore not the release figure (-14.1 ps at SS against R5's +55.7 ps), and CI judges no placed slack. Run C2 (commit 06a07ec, from a fresh clone with an empty build folder and home) took 21 minutes: 15 minutes of function checks beside 15 minutes of synthesis, floorplan, power grid and placement, then 6 minutes of early sign-off beside the floorplan checks. Run P3, with the release placement and the parts one after another, took 65 minutes.
