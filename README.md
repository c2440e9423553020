# Nilgiri-ITIC

Nilgiri-ITIC is the inter-track interference canceller and retry detector of a hard-drive controller SoC. It takes a window of 8,448 equalized 6-bit samples from each of two adjacent re-read tracks, detects each track with an 8-state Viterbi detector on a programmable 4-tap target, then three more times after cancelling the crosstalk estimated from the other track's decisions, with block-LMS adaptation of the 10-tap crosstalk responses, and returns the cancelled samples and a status beat to the soft detector. It is one flat level, `nilgiri_itic`, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with three detector lanes per track and nine SRAM macros.

![routed layout](runs/layout_routed.png)

The routed and filled design of run R1 (flow commit db05b36, floorplan before the decision-macro gap), made by `scripts/layout_png.py` from the finish stage's DEF. The sample memories stand in the north corners, the decision memories on the centre line and the tap memory at the south edge.

![placed layout](runs/layout_placed.png)

The placed design of run P3 (commit e4978c5): track A's sample memories in the north-west corner, track B's in the north-east, the four decision memories on the centre line and the tap memory at the south edge. The core is 249.7 um by 166.3 um.

## Status

The design is not signed off. The RTL is frozen at commit a033aa2 (see the specification, section "RTL freeze"). The flow has run through detailed routing and the finish stage (fill, final netlist, GDS) on that netlist (run R1), and meets its timing targets through global routing and in the routed path-group check. Detailed routing left two M4 spacing markers where the upper decision macros abut the lower ones, which no route can clear. The floorplan now leaves a 2.16 um gap between them. Its placement gave +40.7 ps at SS (run R1's record), and its clock tree and routing have not run yet. The hand-off views and the full `signoff` run have not run; what has and has not run is listed below.

| target | limit | measured | run, commit |
|---|---|---|---|
| window cycles (bench `workload`) | at most 14,100 | 13,709 | bench, a033aa2 |
| window cycles at `LANES` = 2 (project simulation) | none (2 lanes miss the target) | 19,341 | `make sim-lanes2`, a033aa2 |
| placed setup slack at SS, all groups | at least -50 ps | +11.4 ps, TNS 0 | P4, a033aa2 |
| clock skew over register and SRAM clock pins | at most 80 ps at SS, TT, FF | 39.5, 38.7, 40.5 ps after the tree | R1, db05b36 |
| clock pin slew at TT | at most 60 ps | 37.1 ps after the tree | R1, db05b36 |
| setup slack at SS after global route | at least 0 | +11.5 ps (`enable` +38.5, `taps` +670.7) | R1, db05b36 |
| hold slack at FF after global route | at least 0 | +10.0 ps, shift paths included | R1, db05b36 |
| global-route overflow | none | none, 20.2% of M2 to M7 used | R1, db05b36 |
| detailed-route markers | none | 2 (M4 spacing at the decision-macro abutment), 2 h 35 min on 14 threads, 37 GB peak | R1, db05b36 |
| routed setup slack of `enable` and `taps` at SS | positive | +30.3 ps and +708.0 ps (`make group-slack`, extracted) | R1, db05b36 |
| scan shift through the final netlist | 16 chains | 16 chains of 929 to 930 flops, 14,871 flops (`make scan-shift-final`) | R1, db05b36 |
| cells at synthesis | about 50,000 (requirements), 100,000 planned (locked limits) | 97,739 | P4, a033aa2 |
| cells after the tree and hold repair | | 104,024, SLVT 10.6% | R1, db05b36 |
| starting utilization | 54% | 54.18% | P4, a033aa2 |
| outline | 3:2, north edge long | core 250.560 x 166.320 um, die 254.880 x 170.640 um (43,493 um2) | P4, a033aa2 |
| scan chains | 16 | 16 of 928 to 929 flops | P3, e4978c5 |
| equivalence of the global-route netlist with the synthesized one | proved | proved (sign-off `equiv`, scan_en held low) | R1, db05b36 |
| bench (9 runs), coverage, mutants | pass; 90% of lines and branches; 85% and 70% of mutants | pass; 99.8% of lines, 99.1% of branches; 28 of 30 and 18 of 20 mutants caught, 4 survivors listed in the verification plan | `signoff run --only lock,design,bench,coverage,mutants`, e31ee45 |
| early sign-off (constraints and taps) | pass | pass | P3, e4978c5 |
| routed timing of all groups, IR drop, power, DRC, LVS, the hand-off views, the full `signoff` run | sign-off | not run yet | |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's floorplan and scan check with its failing case |
| `make sim`, `make sim-lanes2` | the bench at `LANES` = 3 and 2 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, placement with scan |
| `make backend`, `make views` | clock tree, global and detailed route, finish (GDS, netlist), and the hand-off views |
| `make signoff` | every stage to GDS and the views, the full `signoff` run with `--record`, then the project's own checks and their failing cases |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, skew, Vt share, utilization, outline, routed path-group slack) and their failing cases |

Runs are pinned to `THREADS` (default 8), and detailed routing to `DROUTE_THREADS` (default 14).
