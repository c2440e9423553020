# Nilgiri-ITIC

Nilgiri-ITIC is the inter-track interference canceller and retry detector of a hard-drive controller SoC. It takes a window of 8,448 equalized 6-bit samples from each of two adjacent re-read tracks, detects each track with an 8-state Viterbi detector on a programmable 4-tap target, then three more times after cancelling the crosstalk estimated from the other track's decisions, with block-LMS adaptation of the 10-tap crosstalk responses, and returns the cancelled samples and a status beat to the soft detector. It is one flat level, `nilgiri_itic`, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with three detector lanes per track and nine SRAM macros.

![routed layout](runs/layout_routed.png)

The routed and filled design of run R4 (flow commit 17b8b21 through detailed route and 3f4ca8a after it, RTL a033aa2), made by `scripts/layout_png.py` from the finish stage's DEF. The sample memories stand in the north corners, the four decision memories on the centre line with a 2.16 um gap between the pairs, and the tap memory at the south edge.

![placed layout](runs/layout_placed.png)

The placed design of run P3 (commit e4978c5): track A's sample memories in the north-west corner, track B's in the north-east, the four decision memories on the centre line and the tap memory at the south edge. The core is 249.7 um by 166.3 um.

## Status

The design is not signed off. The RTL is frozen at commit a033aa2 (see the specification, section "RTL freeze").

Run R3 (record runs/R3_threshold_eco.rst) took run R2's routed layout through the timing ECO's new default, hold repair by threshold swaps that keep every routed wire (flow commit 2287b41), then finish, the views, one full `signoff run --record` in both modes at SS, TT and FF, and the project's own checks, all by one `make signoff`. 25 checks passed; setup (+17.0 ps) and hold (+3.1 ps, from -17.9 in R2) passed at every corner. `slack` failed in that run only because its hold row in `signoff/pending` had nothing left to cover (the row was removed, and slack then passed), `electrical` was open on one pin of the single tie-low net (0.347 ns against 0.32 ns), and `lock` was N/A because that clone lay outside the project's own folder.

Run R4 (record runs/R4_clean_pass.rst) is the first pass from a fresh clone with an empty build folder, with a tie cell for each constant load (flow commit 17b8b21). Detailed route ended with 0 markers; the ECO stage made one hold swap. `signoff run --only lock,lvs,drc,slack,electrical,routing` on its final layout: lock, lvs (7 of 7), drc (3 of 3, on the deck's windows), slack (36 of 36: setup +10.4 ps, hold +4.1 ps at the worst corner and mode) and routing (6 of 6) passed, and electrical stayed open on its row (verdict SIGNOFF PARTIAL, as `--only` gives). What is open:

- `electrical`: one pin at SS, `hold4678/Y`, a hold buffer before an SRAM data input, at 0.336 ns against 0.32 ns (row in `signoff/pending`). The ECO stage now also repairs slew by threshold swaps (flow commit e6448c8); on R4's routed database it takes that pin to 0.272 ns with hold unchanged, which has not yet been through sign-off.
- The full sign-off has not run on R4's layout, and no single `make signoff` from a clean checkout has yet run from synthesis to the verdict: R4 ran as one invocation through detailed route and a second, in a fresh clone of the later flow, from the ECO stage on (the whole chain takes about 5 hours on this machine, sign-off included).

| target | limit | measured | run, commit |
|---|---|---|---|
| window cycles (bench `workload`) | at most 14,100 | 13,709 | bench, a033aa2 |
| window cycles at `LANES` = 2 (project simulation) | none (2 lanes miss the target) | 19,341 | `make sim-lanes2`, a033aa2 |
| placed setup slack at SS, all groups | at least -50 ps | +40.7 ps, TNS 0 | R1 (floorplan with the decision-macro gap), e31ee45 |
| clock skew over register and SRAM clock pins | at most 80 ps at SS, TT, FF | 39.5, 40.0, 42.9 ps after the tree; 55.6, 40.8, 33.3 ps on the final layout (`make clock-skew`, extracted) | R2, 08224f0 |
| clock pin slew at TT | at most 60 ps | 35.3 ps after the tree | R2, 08224f0 |
| setup slack at SS after global route | at least 0 | +20.2 ps (`enable` +55.6, `taps` +677.3) | R2, 08224f0 |
| hold slack at FF after global route | at least 0 | -7.9 ps, one SRAM data input, shift paths included | R2, 08224f0 |
| hold slack, sign-off, SS, TT and FF, both modes | at least 0 | +3.1 ps after 7 threshold swaps (R2: -17.9 ps at SS) | R3, 2287b41 |
| setup slack, sign-off, SS, TT and FF, both modes | at least 0 | +17.0 ps | R3, 2287b41 |
| global-route overflow | none | none, 20.3% of M2 to M7 used | R2, 08224f0 |
| detailed-route markers | none | 0, 2 h 33 min on 14 threads, 37.4 GB peak | R2, 08224f0 |
| routed setup slack of `enable` and `taps` at SS | positive | +78.2 ps and +683.6 ps (flow, extracted) | R2, 08224f0 |
| scan shift through the final netlist | 16 chains | 16 chains of 929 to 930 flops, 14,871 flops (`make scan-shift-final`) | R2, 08224f0 |
| four-state reset check | no unknown control output | pass (`make xcheck`) | R2, 08224f0 |
| SLVT share | at most 28% | 10.55% of 105,676 cells (`make vt-share`) | R2, 08224f0 |
| cells at synthesis | about 50,000 (requirements), 100,000 planned (locked limits) | 97,739 | P4, a033aa2 |
| starting utilization | 54% | 54.18% | P4, a033aa2 |
| outline | 3:2, north edge long | core 250.560 x 166.320 um (41,673 um2), die 254.880 x 170.640 um (43,493 um2) | P4, a033aa2 |
| full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack failed only on its stale hold row (removed since, then passed); electrical open on one tie-net pin; see above | R3, 2287b41 |
| slew on the tie-low net | at most 0.32 ns | 0.347 ns at `u_seq.state[4]/D` (R3); no tie-net pin over the limit after a tie cell for each load (R4) | R3, 2287b41; R4, 17b8b21 |
| slew, sign-off, all pins | at most 0.32 ns | one pin, `hold4678/Y`, 0.336 ns at SS (open); 0.272 ns after the ECO's slew swap, not yet through sign-off | R4, 3f4ca8a; swap e6448c8 |
| lock, lvs, drc, slack, routing on R4's layout | pass | pass; setup +10.4 ps, hold +4.1 ps, 628,250 um of wire (`signoff run --only`) | R4, 17b8b21 and 3f4ca8a |
| detailed-route markers, R4 | none | 0, 2 h 22 min on 14 threads, 37.4 GB peak | R4, 17b8b21 |
| bench (9 runs), coverage, mutants | pass; 90% of lines and branches; 85% and 70% of mutants | pass; 99.8% of lines, 99.1% of branches; 28 of 30 and 18 of 20 caught, 4 survivors listed in the verification plan | full run R2, 08224f0; passed again in R3 |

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
| `make backend`, `make views` | clock tree, global and detailed route, the timing ECO on the routed database, finish (fill, GDS, netlist), and the hand-off views |
| `make cts`, `make route`, `make eco`, `make final` | one stage and those before it; each stage saves its database under `build/` and reruns only when the content of its inputs changes |
| `make signoff` | every stage to GDS and the views, the full `signoff` run with `--record`, then the project's own checks and their failing cases |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, skew, Vt share, utilization, outline, routed path-group slack) and their failing cases |

Runs are pinned to `THREADS` (default 8), and detailed routing to `DROUTE_THREADS` (default 14).

The timing ECO's `ECO_REPAIR` is `vt` by default (hold repair by threshold swaps, which keep the routed wires); `0` passes the routed database through, and `1` repairs with buffers and sizing and routes the changed nets again, which failed on run R2 and is kept only for study.
