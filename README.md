# Nilgiri-ITIC

Nilgiri-ITIC is the inter-track interference canceller and retry detector of a hard-drive controller SoC. It takes a window of 8,448 equalized 6-bit samples from each of two adjacent re-read tracks, detects each track with an 8-state Viterbi detector on a programmable 4-tap target, then three more times after cancelling the crosstalk estimated from the other track's decisions, with block-LMS adaptation of the 10-tap crosstalk responses, and returns the cancelled samples and a status beat to the soft detector. It is one flat level, `nilgiri_itic`, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with three detector lanes per track and nine SRAM macros.

![routed layout](runs/layout_R16.png)

The routed and filled design of run R16 (release 1.3, RTL c775e8f), drawn by `scripts/layout_png.py` from the finish stage's DEF. The sample memories stand in the north corners, the four decision memories on the centre line, and the tap memory at the south edge. The die is 254.880 x 170.640 um.

## Status

Release 1.3 is signed off at its targets, with the RTL of c775e8f: a window and a tap read finish, and a window saves its taps, only once the last output beat has transferred on `sd_data` (interface specification, sections "Packet decoder" and "Reset"). Releases 1.0 to 1.2 carry the RTL of a033aa2, in which a reset could let through a tap write queued behind a tap-read response that `sd_ready` held, or the tap save of a window whose status beat it cut. The window takes 13,713 cycles at `LANES` = 3 and 19,345 at `LANES` = 2 (`make sim`, `make sim-lanes2`). The floorplan keeps the core frozen with a033aa2's outline.

Run R15 (record runs/R15_packet_completion.rst), one `make signoff` from a fresh clone of 72dbd74 on an empty build folder, built the new netlist through detailed route with 0 markers and stopped in the ECO, whose incremental detailed route of its one delay cell ended on DRT-1231. From 05059ae on, the ECO routes the block again in detail from the global-route guides wherever it adds a delay cell, and times that route again with threshold swaps. Run R16 (record runs/R16_eco_reroute.rst), `make signoff` from a fresh clone of 05059ae on R15's build (the stages up to detailed route did not run again, since their inputs were equal), gave SIGNOFF PASS with 28 checks passed, and run V4 signed off release 1.3, commit ca65fc9, with `signoff run --release`: SIGNOFF PASS with 29 checks passed, `record` among them. R16 gave setup +15.0 ps at SS, hold +12.4 ps at FF, skew at most 44.7 ps, clock-pin slew 39.6 ps at TT, 101,914 cells, SLVT 0.94%. Every project check and failing case passed beside it except `estimate-correlation`, which misses its clock-arrival, setup-move and hold-move targets and stands in signoff/pending. A `make signoff` of 05059ae on an empty build folder did not run; R16's stages up to detailed route are R15's, built from an empty folder by 72dbd74's scripts, and 05059ae changes only the ECO.

Run R8 (record runs/R8_hold_margin.rst) built release 1.1 on an empty build folder. Its closing `make signoff`, from a fresh clone of commit 510b867 on that build, gave SIGNOFF PASS with 28 checks passed, and every project check and failing case passed beside it. The block keeps 10 ps of hold at every corner in both modes (+10.3 ps at FF, +19.2 at TT, +21.9 at SS) and 15 ps of setup at SS (+15.2 ps), and its views carry their derates and pin limits and are checked against the final layout. Run V2 (record runs/V2_release.rst) signed off release 1.1, commit 0053036, with `signoff run --release`: SIGNOFF PASS with 29 checks passed, `record` among them, and nothing open. Release 1.0 (runs R7 and V1) stays as it was signed off.

Release 1.2 builds from its own commit in the table below, and its flow is no longer release 1.1's. The wire model of placement, the tree and global route is fitted to the routed extraction (`scripts/wire_rc.py`, `flow/wire_rc.tcl`), every net between tree cells has a double-spacing rule, global route repairs slew to 176 ps (45% under the limit, for the fitted model's low reading of long nets' far-load slew) and hold once with 14 ps to spare, the scan chains are ordered by the hold skew of their hops, and a leakage recovery stage follows the ECO. Run R13 (record runs/R13_make_signoff.rst), one `make signoff` from a fresh clone of 51969be on an empty build folder, routed clean with no slew miss: 5,029 hold cells in all (R8: 13,617), 101,370 cells (R8: 108,984), hold +11.4 ps at FF and setup +15.1 ps at SS, skew at most 48.3 ps, clock-pin slew 36.5 ps at TT, SLVT 1.15%. Its sign-off failed only on the slew row that run R12 had left in signoff/pending, under which nothing failed. Commit 48914a4 removed that row, and run R14, `make signoff` from a fresh clone of 48914a4 on R13's build (no stage ran again, since every stage's inputs were equal), gave SIGNOFF PASS with 28 checks passed, and run V3 signed off release 1.2, commit de1b635, with `signoff run --release`: SIGNOFF PASS with 29 checks passed, `record` among them. Every project check and failing case passed beside it except `estimate-correlation`, which misses its clock-arrival and setup-move targets and stands in signoff/pending with its three attempts. A `make signoff` of the release commit on an empty build folder did not run after R13; R14's stages are R13's, built from an empty folder by the same scripts.

## Releases

A release is named by its commit. The repository carries no tags where it is handed over, so the table below is the record.

| release | commit | built by | signed off by | verdict |
|---|---|---|---|---|
| 1.0 | 98266f7 | run R7, one `make signoff` from a fresh clone of 6b5435f (record runs/R7_make_signoff.rst) | run V1, `signoff run --release` on R7's build (record runs/V1_release.rst) | SIGNOFF PASS, 29 checks passed, nothing open |
| 1.1 | 0053036 | run R8, every stage on an empty build folder, then `make signoff` from a fresh clone of 510b867 (record runs/R8_hold_margin.rst) | run V2, `signoff run --release` on R8's build (record runs/V2_release.rst) | SIGNOFF PASS, 29 checks passed, nothing open |
| 1.3 | ca65fc9 | run R15, one `make signoff` from a fresh clone of 72dbd74 on an empty build folder up to detailed route, then run R16, `make signoff` from a fresh clone of 05059ae on that build from the ECO on (records runs/R15_packet_completion.rst and runs/R16_eco_reroute.rst) | run V4, `signoff run --release` on R16's build (record runs/R16_eco_reroute.rst) | SIGNOFF PASS, 29 checks passed, nothing open in sign-off; the project's estimate-correlation check is open (signoff/pending, `project:` rows) |
| 1.2 | de1b635 | run R13, one `make signoff` from a fresh clone of 51969be on an empty build folder, then run R14, `make signoff` from a fresh clone of 48914a4 on that build with no stage run again (record runs/R13_make_signoff.rst) | run V3, `signoff run --release` on R13's build (record runs/R13_make_signoff.rst) | SIGNOFF PASS, 29 checks passed, nothing open in sign-off; the project's estimate-correlation check is open (signoff/pending, `project:` rows) |

Between 6b5435f and 98266f7 only documents, run records and project checks changed, and no flow stage or sign-off input reads them. Release 1.1 reruns the routing stages of release 1.0 on the same RTL, floorplan and placement. Between 510b867 and 0053036 only runs/signoff.csv, run records, documents and a report script changed. Between 51969be and 48914a4 only signoff/pending changed, and no stage reads it; between 48914a4 and de1b635 only runs/signoff.csv, run records and the run table. Release 1.1's `signoff/pending` had no row, so no target was open in it. From 48914a4 on, `signoff/pending` holds only the `project:` rows of the estimate correlation, which signoff does not judge (two in release 1.2, three in release 1.3). Between 05059ae and ca65fc9 only runs/signoff.csv, signoff/pending, run records, the run table, the layout picture, the README and the integration notes changed, and no stage reads them.

## Targets

Every figure is release 1.3's, from run R16 (`make signoff` of 05059ae on R15's build, record runs/R16_eco_reroute.rst) and, for the stages up to detailed route, run R15 (`make signoff` of 72dbd74 on an empty build folder, record runs/R15_packet_completion.rst), unless the row names another run; the sign-off figures are in runs/signoff.csv. Release 1.2's figures are in runs/R13_make_signoff.rst, release 1.1's in runs/R8_hold_margin.rst and release 1.0's in runs/R7_make_signoff.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the project's checks and their failing cases pass, except `estimate-correlation` (open, in signoff/pending) | R16, 05059ae (stages to detailed route of R15, 72dbd74) |
| window cycles (bench `workload`) | at most 14,100 | 13,713 | R16 sign-off `bench` |
| die area (goal of the locked limits) | at most 43,493 um2 | 43,492.7 um2 (die 254.880 x 170.640 um, core 250.560 x 166.320 um) | R15 |
| setup slack, sign-off, SS, TT and FF, both modes | at least 0; the block keeps 15 ps at SS | +15.0 ps at SS (`func`), +127.2 at TT, +183.6 at FF; `shift` +3,535.7 ps at SS | R16 |
| hold slack, sign-off, SS, TT and FF, both modes | at least 0; the block keeps 10 ps | +12.4 ps at FF, +23.4 at TT, +32.1 at SS, the same in both modes, after the ECO's 89 threshold swaps and one delay cell, its route from the guides (+9.1 ps), 10 more swaps and the leakage recovery | R16 |
| `scan_en` in `shift`, sign-off | setup and hold at least 0 | setup +3,535.7 ps at SS (to an SE pin), hold within the mode's +12.4 ps | R16 |
| clock skew over register and SRAM clock pins, final layout (`make clock-skew`, extracted) | at most 80 ps at SS, TT and FF | 44.7, 33.8 and 36.7 ps | R16 |
| clock-pin slew at TT (sign-off `clocks`) | at most 60 ps | 39.6 ps at `u_track_b.g_buffer[0].data[12]/CLK`, no pin over 60 | R16 |
| timing views against the port budgets and the flat timing (`make view-budgets`) | every port group meets its budget; no view reads more than 1 ps over the flat timing | pass at SS and FF | R16 |
| abstract, SPEF and hand-off SDCs against the final layout (`make abstract-lef`, `spef-nets`, `handoff-sdc`) | equal pins and shapes; every net annotated; slack within 1 ps | pass; 234 pins; 102,923 nets; every mode, corner and port group equal to 0.1 ps | R16 |
| routed setup slack of `enable` and `taps` at SS (`make group-slack`, extracted) | positive | +20.6 ps and +658.5 ps | R16 |
| setup and hold after global route | at least 0 | setup +23.2 ps at SS; hold -16.0 ps at FF at one SRAM data input that the hold repair left (RSZ-0064), mended by the ECO | R15 |
| placed setup slack at SS, all groups | at least -50 ps | +13.7 ps, TNS 0 (`enable` +140.7, `taps` +760.3) | R15 |
| slew and capacitance (sign-off `electrical`) | within the limits | pass, 13 of 13 items; worst slew 319.1 ps at SS, at a hold cell's output (`hold6456/Y`) | R16 |
| global-route overflow | none | none (3 extra iterations) | R15 |
| detailed-route markers | none | 0 in the detailed route stage (1 h 18 min on 14 threads, 37.5 GB peak, R15) and 0 in the ECO's route from the guides (1 h 12 min, 37.8 GB, R16) | R15, R16 |
| lvs, drc, routing, IR drop, power | pass | pass; 629,299 um of wire, 1,092,819 vias; 79.99 mW (46.4 mW in the macros); IR drop 1.05% on VDD and 0.99% on VSS | R16 |
| scan shift through the final netlist | 16 chains | 16 chains of 929 to 930 flops, 14,871 flops (`make scan-shift-final`) | R16 |
| four-state reset check | no unknown control output | pass (`make xcheck`) | R16 |
| SLVT share | at most 28% | 0.94% of 101,914 cells after the leakage recovery, 12.39% before (`make vt-share`, the recovery stage's report) | R16 |
| cells | about 50,000 placed (requirements' estimate), 100,000 (locked limits) | 98,176 at synthesis, 101,914 on the final layout | R15, R16 |
| hold buffers | at most 6,800, aiming at 5,433 | 0 at the tree, 5,167 at global route (hold margin 14 ps), 1 delay cell in the ECO | R15, R16 |
| starting utilization | 54% | 54.36% in the core frozen at RTL freeze | R15 |
| outline | 3:2, north edge long | core 250.560 x 166.320 um (1.5065:1) | R15 |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% and 70% of mutants | pass; 99.76% of lines, 99.43% of branches; 28 of 30 and 19 of 20 mutants caught, one proved equivalent, 3 survivors, proved unable to change an output under the conditions that the verification plan states (`make formal`, `make formal-gradient`, at 0bce016) | R16 sign-off |
| window cycles at `LANES` = 2 (project simulation) | none (2 lanes miss the target) | 19,345 | `make sim-lanes2`, c775e8f |
| `make ci` time | about 20 minutes | 8 min 27 s from a fresh clone of 37f72b6 on R8's machine (run C5); 19 min 54 s from a fresh clone on R7's (run C4) | C5, 37f72b6; C4, 3689c5c |

The requirements estimate about 50,000 placed cells. `LANES` = 3 is fixed by the throughput target, and the netlist has 98,176 cells at synthesis; the block specification, section "Planned size", gives the breakdown by unit. Run R16's final layout has 101,914 cells, taps, fill and macros aside, with 5,167 hold buffers of global route and one delay cell of the ECO (R13: 101,370 cells and 5,029 hold buffers; R8: 108,984 and 13,617). The block is one flat level, so its sign-off timing is already flat, and no hierarchical timing applies.

## Closed and open

Closed in runs R13 and R14, for release 1.2 (record runs/R13_make_signoff.rst; run R12's figures in runs/R12_make_signoff.rst):

- Hold cells. Hold is repaired once, at global route, with 14 ps to spare: 0 cells at the tree, 5,029 at global route and 0 in the ECO (R8: 4,855, 8,762 and 0), against the limit of 6,800 and under the aim of 5,433. By the class of the endpoints served: 2,869 SRAM inputs, 1,400 scan SI, 1,017 functional D, 3 scan enable. Sign-off: hold +11.4 ps at FF, +20.3 at TT, +34.9 at SS in both modes, setup +15.1 ps at SS. Cells 101,370 (R8: 108,984), cell area 14,731 um2 (15,197), power 79.8 mW (81.2).
- Clock routing plan. The nets between tree cells carry twice the default spacing on M4 to M7, and the leaf nets route as signals (block specification, section "Clocks, reset and test"); a clock pin over 45 ps of estimated slew at SS gets a leaf buffer of its own at global route. Skew on the final layout 48.3, 36.4 and 32.5 ps at SS, TT and FF; sign-off's clock-pin slew 36.5 ps at TT (R12: 58.0); mean arrival 385.6 ps at SS (R8: 407.3).
- Leakage recovery. The recovery stage made 28,957 threshold swaps: SLVT 11.08% to 1.15%, LVT 21.75% to 6.95%; standard-cell leakage 0.162 to 0.038 mW at TT and 1.259 to 0.392 mW at SS; total power by the stage's report 107.1 to 103.0 mW at TT and 94.3 to 87.4 mW at SS; setup went from +16.2 to +15.1 ps at SS and hold from +10.0 to +11.4 ps at FF.
- Slew. Run R12 failed `electrical` on 22 pins at FF, loads of long nets whose far-load slew the fitted wire model read up to 1.67 times low. Global route now repairs slew to 176 ps: R13 has no slew or capacitance miss at any corner, and the ECO's threshold swaps mended five hold cells' outputs that detailed route had left over the limit.

Closed in run R8:

- Hold margin. Global route repairs hold with 20 ps to spare, set from R7's loss between the estimate and the routed extraction, and the ECO repairs hold to 10 ps and setup to 15 ps on the routed database by threshold swaps, then delay cells. Hold is +10.3 ps at FF (+3.0 ps in R7). The loss lies in the global-route estimate of the clock tree and data paths against the extraction, at SRAM inputs and scan inputs (record runs/R8_hold_margin.rst).
- Liberty views. Each view's setup and hold arcs carry the block's derates, its clock-to-output arcs equal the flat timing of its own check, its comment gives the cell-delay derate of the other check, and every pin has its capacitance and limits. `make view-budgets` applies what the chip will apply and finds no port group reading more slack than the flat timing (integration notes, section "Port timing").
- The abstract, the SPEF and the hand-off SDCs are checked against the final layout by `make abstract-lef`, `spef-nets` and `handoff-sdc`, each with a failing case. The hand-off SDCs are now written for each corner, because a single SS file read FF port slack 2.6 to 3.1 ps off.
- Release naming. Releases are named by commit in the table above.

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

Closed in runs R15 and R16, for release 1.3 (records runs/R15_packet_completion.rst and runs/R16_eco_reroute.rst):

- Packet completion. The RTL of c775e8f is laid out in the frozen outline and signed off (SIGNOFF PASS, 28 checks), with the reset phases that fail on a033aa2's RTL in the bench.
- The ECO's route. Its incremental detailed route on the routed database stopped on DRT-1231 in R15, after 2,196 and 2,184 spacing violations over the die; it now routes the block again from the guides in a session of its own (0 markers in 1 h 12 min in R16) and times that route again.
- The integration notes give release 1.3's figures, from runs R15 and R16.

Open for release 1.3:

- Estimate correlation (`make estimate-correlation`), run R16: clock arrival 10.53% off the extraction at SS and 9.15% at FF at the 95th percentile (limit 2%), late by 34.9 ps on average at SS; worst setup moved -75.8 ps from global route to the detailed route stage's extraction (limit 5 ps) on the beat-counter paths to the packer's staging register, and the ECO restored +15 ps by threshold swaps; hold moved +11.5 ps (limit 5 ps) at the SRAM data input that global route's hold repair had left at -16.0 ps. Three plans were tried in releases 1.1 and 1.2: the tree on the signal layers with the fitted values (R8's layout 10.6%, R12 10.44%, R13 10.19%); the tree on M6 and M7 alone with its own capacitance (run R9: detailed route did not converge; the same values on R8's global routes read 3.8%); signals sharing M6 and M7 with the tree (run R10: global route did not end). Rows `project:estimate-correlation:clock`, `:setup` and `:hold` in signoff/pending (keyed `project:`, since signoff reads a row under the design's name as one of its own checks and stops with an error on any other).
- The release's closing `make signoff` ran on R15's build from its detailed route on, not on an empty folder at the release commit (see the status above). The check compares global route with the detailed route stage's extraction, not with the ECO's route, whose setup before its second swaps was +9.7 ps.
- Global route's hold repair does not keep the slew margin: 31 of its HB2xp67 cells came out of R15's detailed route over the 320 ps limit (up to 397.8 ps), and 3 out of R16's ECO route; the ECO's threshold swaps mend them, and the worst slew at sign-off is 319.1 ps.

Open for release 1.2 (kept as handed off; it carries the fault of packet completion):

- Estimate correlation, run R13: clock arrival 10.19% and 8.75%, setup move -43.2 ps (rows of release 1.2's signoff/pending).
- Its closing `make signoff` ran on R13's build, not on an empty folder at the release commit. Run V3, `signoff run --release` on that build at de1b635, gave SIGNOFF PASS with 29 checks passed.

Open:

- The mutant survivors `lane_select`, `done_a_seen` and `gradient_on` stay in the sign-off mutant figures. Each is proved unable to change an output, `lane_select` and `done_a_seen` by `make formal` and `gradient_on` by `make formal-gradient`. For `done_a_seen` the equal pass-done pulses of the two tracks are proved and the sequencer's step is read from its RTL. The `gradient_on` proof assumes that `adapt` and `pass_num` hold through a pass, which the sequencer's RTL meets (verification plan, section "Mutant survivors").
- The ECO's delay-cell repair has run on the block's layout once (R15, R16: one delay cell). Its route from the guides costs a full detailed route, about 1 h 12 min, however few cells it adds.
- Each view is exact for its own check, and its other check needs the wider derate in its comment. There is no TT view.
- The views, abstract, SPEF and SDCs are checked by the project's checks, not by sign-off.
- The leaf clock nets are routed as signals, mostly on M2 and M3, under the default rule, by choice (block specification, section "Clocks, reset and test"). The tree is balanced again on the global routes.
- `duplicates` still pairs `floorplan.tcl` with `check_floorplan.tcl`, `common.tcl` with `place.tcl` and `clock.tcl` with `clock_skew.tcl`, and now `eco_route.tcl` with `droute.tcl` (their routing checks, 14 lines). A shared procedure in `routing.tcl` would change the inputs of the detailed route stage and rerun it, so the pair waits for the next run from that stage. The ECO's setup and hold swap loops are one procedure now.

## Sustained load

The three `stalls` runs of the bench (`+test=stalls`, seeds 1, 2 and 3, at `LANES` = 3 and 2) are the sustained-load test: random input gaps (a quarter of the beats follow a single-cycle gap, and some gaps last up to 400 cycles) and output stalls (single cycles, short bursts and holds of up to 800 cycles), random data on `rb_data` between beats, and three windows of which the first two are back to back. Each run prints its figures as `FIGURE` lines and fails if a sample beat is lost or repeated. At `LANES` = 3 each seed passes 3 windows with 3,193 input and 3,190 output beats and 3,168 sample beats in and out, with input gaps on 23.7 to 24.2% of the cycles (795 to 824 single-cycle gaps), output holds on 42.0 to 43.9% of the output cycles (13 to 32 single-cycle holds), and no sample beat lost or repeated. The verification plan, section "Sustained load", gives every figure at both lane counts. Sign-off's `gatesim` runs the same three runs on the synthesised and the final netlist.

## Hand-off views

`make views` builds every stage that is not up to date and then the views, all under `build/`; in run R8 the stages took about 3 hours added up (4 hours 45 minutes in run R7, whose detailed route took 2 hours 34 minutes against R8's 57).

| view | file under `build/` |
|---|---|
| GDS (the SRAMs as empty cells) | `final/nilgiri_itic.gds` |
| abstract LEF | `views/nilgiri_itic.lef` |
| Liberty timing views at SS and FF, one session a corner | `views/nilgiri_itic_ss.lib`, `views/nilgiri_itic_ff.lib` |
| routed Verilog netlist, without and with supply pins and physical cells | `final/nilgiri_itic.v`, `final/nilgiri_itic.pwr.v` |
| SPEF at SS and FF | `views/nilgiri_itic.ss.spef`, `views/nilgiri_itic.ff.spef` |
| SDC of the `func` and `shift` modes for each corner, budgets resolved on the final layout | `views/nilgiri_itic.func.ss.sdc`, `views/nilgiri_itic.func.ff.sdc`, `views/nilgiri_itic.shift.ss.sdc`, `views/nilgiri_itic.shift.ff.sdc` |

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
| `make backend`, `make views` | clock tree, global and detailed route, the timing ECO on the routed database, leakage recovery, finish (fill, GDS, netlist), and the hand-off views |
| `make cts`, `make route`, `make eco`, `make recover`, `make final` | one stage and those before it; each stage saves its database under `build/` and reruns only when the content of its inputs changes |
| `make signoff` | every stage to GDS and the views, then the full `signoff` run with `--record` and, beside it, the project's own checks and their failing cases |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset check, skew, Vt share, utilization, outline, routed path-group slack, the views against the budgets and the flat timing, the abstract, SPEF and hand-off SDCs against the final layout, the global-route estimate against the extraction) and their failing cases, after `make views` |
| `make view-budgets`, `make abstract-lef`, `make spef-nets`, `make handoff-sdc`, `make estimate-correlation` | single checks of `make checks`, each with a `-bad` failing case |
| `make scan-chains` | each scan chain's flop count and the x range of its flops on the final layout, after `make final` (a report, without a verdict) |
| `make scan-en-report` | the scan enable's latest arrival and worst slew at SS in `shift` on the final layout, after `make views` (a report, without a verdict) |

Runs are pinned to `THREADS` (default 8), and detailed routing to `DROUTE_THREADS` (default 14).

The timing ECO's `ECO_REPAIR` is `hold` by default: endpoints under 10 ps of hold get threshold swaps, which keep the routed wires, and then delay cells. Where it adds a delay cell, the ECO routes its nets globally, removes every signal wire with the guides kept, routes the block again in detail from those guides in a session of its own (`flow/eco_route.tcl`), extracts it, and times it once more with threshold swaps alone; the routed wires are not patched in place. `vt` stops after the swaps, and `0` passes the routed database through.

## CI

CI runs `.ci/run`, which installs the Debian packages it needs, checks for the EDA tools and the ASAP7 platform, and runs `make ci` as two jobs of six threads each. Synthesis, floorplan and power grid are the release stages. The CI placement (`flow/place_ci.tcl`) is the release placement with global placement neither timing-driven nor routability-driven, and it is written to `build/place_ci`, which no later stage reads. Its slack is therefore not the release figure (-14.1 ps at SS against the release placement's +55.7 ps), and CI judges no placed slack. Run C4 (commit 3689c5c, from a fresh clone with an empty build folder and home, nothing else running) took 19 minutes 54 seconds, within the requirements' aim of 20, and run C3 at two threads a job took 21 minutes 13 seconds. Run P3, with the release placement and the parts one after another, took 65 minutes. Synthesis, on one thread, is 9.5 minutes of the critical path. CI does not run the tree, routing, the full sign-off or the project's checks on the final layout: those run in `make signoff`, 5 h 37 min from an empty build folder in run R7; in run R8 the stages and the closing sign-off added up to about 3 h 40 min.
