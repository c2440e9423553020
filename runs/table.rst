Run table
=========

Placed timing is at SS with ideal clocks, 5% derates and 30 ps of setup uncertainty. Hold, global-route overflow and DRC are not measured before the clock tree and routing. From R1 on, setup is at SS and hold at FF with the built tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS, ps
     - TNS, ps
     - hold
     - overflow
     - DRC
     - core area, um2
     - record
   * - S1, P1
     - before 0545d83
     - global placement
     - 96,011
     - -80.8
     - -4,695
     - not run
     - not run
     - not run
     - 41,458
     - S1_first_synthesis, P1_first_placement
   * - P2
     - a090e33
     - global placement
     - 95,080
     - -9.3
     - -64.5
     - not run
     - not run
     - not run
     - 41,385
     - P2_second_placement
   * - P3
     - e4978c5
     - global placement, CI
     - 96,335
     - 36.3
     - 0.0
     - not run
     - not run
     - not run
     - 41,529
     - P3_ci_placement
   * - P4
     - a033aa2
     - global placement
     - 97,739
     - 11.4
     - 0.0
     - not run
     - not run
     - not run
     - 41,673
     - P4_header_check
   * - M1
     - before 0545d83
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - M1_yosys_reading
   * - R1
     - a033aa2, flow db05b36
     - global route
     - 104,024
     - 11.5
     - 0.0
     - +10.0 ps at FF
     - none
     - not run
     - 41,673
     - R1_first_routing
   * - R2
     - a033aa2, flow 08224f0
     - GDS, views, full sign-off
     - 105,676
     - 17.0 (routed, extracted)
     - 0.0
     - -7.2 ps at FF, -17.9 at SS (sign-off)
     - none
     - 0 router markers; sign-off drc failed on dropped router patches
     - 41,673
     - R2_full_pass
   * - R3
     - a033aa2, flow 2287b41 on R2's routed layout
     - ECO, GDS, views, full sign-off
     - 105,676
     - 17.0 (sign-off)
     - 0.0
     - +3.1 ps (sign-off, worst corner)
     - none
     - sign-off drc, lvs, routing pass
     - 41,673
     - R3_threshold_eco
   * - R4
     - a033aa2, flow 17b8b21 (ECO 3f4ca8a)
     - GDS, views, sign-off layout and timing checks
     - 106,320 after global route
     - 10.4 (sign-off)
     - 0.0
     - +4.1 ps (sign-off, worst corner)
     - none
     - 0 router markers; sign-off drc, lvs, routing pass
     - 41,673
     - R4_clean_pass
   * - R5
     - a033aa2, flow 3df1fd5
     - one ``make signoff`` from a fresh clone: GDS, views, full sign-off, own checks
     - 106,320 after global route
     - 10.4 (sign-off)
     - 0.0
     - +4.1 ps (sign-off, worst corner)
     - none
     - 0 router markers; sign-off drc, lvs, routing pass; clocks fails on 4 clock pins
     - 41,673
     - R5_make_signoff
   * - R6
     - a033aa2, flow a8110ef
     - one ``make signoff`` from a fresh clone: GDS, views, full sign-off, own checks
     - 100,800 on the final layout
     - 19.6 (sign-off)
     - 0.0
     - +3.0 ps (sign-off, worst corner)
     - none
     - 0 router markers; sign-off drc, lvs, routing pass; slack and clocks fail only on stale pending rows; the same layout signs off (R6b: SIGNOFF PASS, 28 checks, at 10e620a)
     - 41,673
     - R6_make_signoff, R6_clock_routing, R6_chain_order
   * - R7
     - a033aa2, flow 6b5435f
     - one ``make signoff`` from a fresh clone, the closing run: GDS, views, full sign-off, own checks
     - 100,800 on the final layout
     - 19.6 (sign-off)
     - 0.0
     - +3.0 ps (sign-off, worst corner)
     - none
     - 0 router markers; SIGNOFF PASS, 28 checks; every own check and failing case passes
     - 41,673
     - R7_make_signoff
   * - V1
     - a033aa2, R7's build, release commit 98266f7 (``v1.0``)
     - ``signoff run --release`` on R7's databases
     - 100,800 on the final layout
     - 19.6 (sign-off)
     - 0.0
     - +3.0 ps (sign-off, worst corner)
     - none
     - SIGNOFF PASS, 29 checks with ``record``; nothing open
     - 41,673
     - V1_release
   * - R8
     - a033aa2, flow a71b846 (routing), 983c507 (ECO), 510b867 (views, checks)
     - every stage from an empty build folder; ``make signoff`` from a fresh clone of 510b867 on that build
     - 108,984 on the final layout
     - 15.2 (sign-off)
     - 0.0
     - +10.3 ps (sign-off, worst corner)
     - none
     - 0 router markers; SIGNOFF PASS, 28 checks; every own check and failing case passes
     - 41,673
     - R8_hold_margin
   * - V2
     - a033aa2, R8's build, release commit 0053036
     - ``signoff run --release`` on R8's databases
     - 108,984 on the final layout
     - 15.2 (sign-off)
     - 0.0
     - +10.3 ps (sign-off, worst corner)
     - none
     - SIGNOFF PASS, 29 checks with ``record``; nothing open
     - 41,673
     - V2_release
   * - R9
     - a033aa2, flow 99f2036 (detailed route 4120e65)
     - global route; detailed route stopped after 44 passes with 40 markers on M6
     - 99,915 at global route
     - 21.2 (global route)
     - 0.0
     - +13.7 ps at FF (global route)
     - none
     - not finished
     - 41,673
     - R9_estimate
   * - R10
     - a033aa2, flow 9014ba4 (tree and global route 3bc60b6)
     - tree stage failed once (balancing did not settle in eight passes), passed with 3bc60b6; first global route stopped after 186 extra iterations against overflow
     - 94,597 after the tree
     - 11.0 (tree)
     - 0.0
     - -57.4 ps at FF (tree, before any hold repair)
     - not ended
     - not run
     - 41,673
     - R10_layer_plan
   * - R11
     - a033aa2, flow 3bc60b6
     - ``make signoff`` on an empty build folder, stopped in the first global route, as R10
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not ended
     - not run
     - 41,673
     - R10_layer_plan
   * - R12
     - a033aa2, flow e05bfa0
     - ``make signoff`` from a fresh clone on an empty build folder, to GDS, views and sign-off
     - 100,341 on the final layout (5,518 hold cells, all at global route)
     - 15.0 (sign-off)
     - 0.0
     - +10.7 ps (sign-off, worst corner)
     - none
     - 0 router markers; SIGNOFF FAIL, 27 checks passed, ``electrical`` failed on 22 slew misses at FF; every own
       check and failing case passes but ``estimate-correlation``
     - 41,673
     - R12_make_signoff
   * - R13
     - a033aa2, flow 51969be
     - ``make signoff`` from a fresh clone on an empty build folder, to GDS, views and sign-off
     - 101,370 on the final layout (5,029 hold cells, all at global route)
     - 15.1 (sign-off)
     - 0.0
     - +11.4 ps (sign-off, worst corner)
     - none
     - 0 router markers; SIGNOFF FAIL, 27 checks passed, ``electrical`` failed only on R12's slew row in
       signoff/pending, under which nothing failed; no slew miss; every own check and failing case passes but
       ``estimate-correlation``
     - 41,673
     - R13_make_signoff
   * - R14
     - a033aa2, flow 48914a4 (51969be's stages)
     - ``make signoff`` from a fresh clone on R13's build folder; no stage ran again
     - 101,370
     - 15.1 (sign-off)
     - 0.0
     - +11.4 ps (sign-off, worst corner)
     - none
     - 0 router markers; SIGNOFF PASS, 28 checks
     - 41,673
     - R13_make_signoff
   * - V3
     - a033aa2, R13's build, release commit de1b635
     - ``signoff run --release`` on R13's databases
     - 101,370 on the final layout
     - 15.1 (sign-off)
     - 0.0
     - +11.4 ps (sign-off, worst corner)
     - none
     - SIGNOFF PASS, 29 checks with ``record``; nothing open in sign-off
     - 41,673
     - R13_make_signoff
   * - R15
     - c775e8f, flow 72dbd74 (the core frozen at a033aa2's outline)
     - ``make signoff`` from a fresh clone on an empty build folder; stopped in the ECO's incremental detailed route
       on DRT-1231 (2,184 violations after two passes), with no sign-off
     - 98,176 at synthesis
     - -52.6 routed, +15.8 after the ECO's swaps (SS, extracted)
     - -186.7 routed
     - -4.5 ps routed at FF; +3.2 ps after the swaps, one delay cell not routed
     - none (3 extra iterations)
     - 0 router markers after detailed route
     - 41,673
     - R15_packet_completion
   * - R16
     - c775e8f, flow 05059ae (the ECO routes again from the guides)
     - ``make signoff`` from a fresh clone on R15's build (stages to detailed route R15's); SIGNOFF PASS, 28 checks
     - 98,176 at synthesis, 101,914 final
     - +15.0 (sign-off); +9.7 on the ECO's route before its second swaps
     - 0.0
     - +12.4 ps (sign-off, worst corner)
     - none (R15's global route)
     - 0 router markers after the ECO's detailed route
     - 41,673
     - R16_eco_reroute
   * - V4
     - c775e8f, R16's build, release commit ca65fc9
     - ``signoff run --release`` on R16's databases
     - 101,914 on the final layout
     - 15.0 (sign-off)
     - 0.0
     - +12.4 ps (sign-off, worst corner)
     - none
     - SIGNOFF PASS, 29 checks with ``record``; nothing open in sign-off
     - 41,673
     - R16_eco_reroute
   * - C1, C2, C3, C4
     - a033aa2, flow 3cb81bb, 06a07ec, a8110ef and 3689c5c
     - CI placement, neither timing-driven nor routability-driven (``make ci``; C4 at six threads a job, 19 min 54 s)
     - 97,739
     - -14.1 (CI placement, not a release figure)
     - -48.2
     - not run
     - not run
     - not run
     - 41,673
     - C1_ci_split
