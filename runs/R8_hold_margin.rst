R8: hold margin on the routed layout, and hand-off views that the chip can check
=================================================================================

Run R8 rebuilt every stage on a machine with an empty build folder, at the Makefile's pinned thread counts (8, and 14
for detailed route and the ECO), with the RTL of release 1.0 (a033aa2) and its synthesis, floorplan, power grid,
placement and clock tree scripts unchanged. The stages up to the tree gave release 1.0's figures: 97,739 cells at
synthesis, +55.7 ps of placed setup slack at SS, and after the tree 99,680 cells, 4,855 hold buffers, setup +10.0 ps
at SS and hold +9.0 ps at FF. The global and detailed route stages were built from the scripts of commit a71b846, the ECO and
finish stages from 983c507 (see below), and the views from 510b867, from a fresh clone of which the closing ``make
signoff`` ran on this build folder, with every stage up to date.

Where the hold margin went
--------------------------

Release 1.0 repaired hold with 10 ps to spare at global route, and detailed route took the worst FF hold from +9.9
to +2.1 ps. Run R8 set the global-route margin from that loss to 20 ps (the 10 ps that the block keeps plus R7's 7.8
ps). Global route then inserted 8,762 hold buffers (578 in R7) on 9,505 endpoints under the margin. RSZ-0064 left a
few unrepaired, and the legalization and incremental route after the repair took the worst FF hold to +3.6 ps, on
``u_sram_b0.u_macro/wd_in[125]``.

Each stage now lists its endpoints under 40 ps of hold with their class, and ``scripts/hold_loss.py`` sets the
routed list beside the global-route one:

.. code-block:: text

   corner class    routed groute  after   worst loss_max loss_mean arrival capture    hold
   ff     scan_si       2      0      0     7.8     13.8      12.4   -34.2   -21.5    -0.2
   ff     sram          4      2      0     1.4     23.0      10.2   -42.0   -32.8     0.0

Six endpoints lay under 10 ps on the routed extraction, all at FF: four SRAM inputs and two scan inputs. No
functional D input and no scan enable was under 10 ps, and none at SS or TT. ``scripts/hold_paths.tcl`` split their
paths at FF, one corner a session, on the global-route estimate and on the routed extraction:

.. list-table:: Hold at FF of the routed endpoints under 10 ps, ps, global route to routed
   :header-rows: 1

   * - endpoint
     - launching clock
     - data path
     - capturing clock
     - slack
   * - ``u_sram_a0.u_macro/ce_in``
     - 309.3 to 270.6
     - 49.7 to 37.5
     - 299.3 to 269.3
     - 27.1 to 4.1
   * - ``u_sram_a0.u_macro/wd_in[109]``
     - 270.3 to 245.8
     - 90.9 to 82.9
     - 299.3 to 269.3
     - 3.9 to 1.4
   * - ``u_sram_b0.u_macro/addr_in[1]``
     - 314.8 to 271.5
     - 41.1 to 32.0
     - 298.0 to 262.3
     - 24.2 to 5.6
   * - ``u_sram_b0.u_macro/wd_in[125]``
     - 267.1 to 244.6
     - 92.6 to 82.8
     - 298.0 to 262.3
     - 3.6 to 7.1
   * - ``u_track_a.g_lane2.u_lane2.taps_q[1]/SI``
     - 243.7 to 220.2
     - 74.5 to 65.7
     - 278.5 to 257.0
     - 26.9 to 16.2
   * - ``u_track_a.u_lane1.taps_q[13]/SI``
     - 243.7 to 220.2
     - 69.1 to 62.7
     - 275.7 to 254.1
     - 23.7 to 15.7

The margin goes in the global-route estimate against the extraction, not in detours or coupling of single nets. The
estimate puts the clock tree 20 to 45 ps slower than the extraction at FF, and unevenly: the launching registers of
the SRAM control inputs (``ce_in``, ``addr_in``) gain 7 to 9 ps more than the SRAM clock pins, and every data path
is 6 to 12 ps faster. Coupling was not separated from the extracted ground capacitance. The two scan inputs read 8
ps lower in the ECO's three-corner session than in these one-corner sessions. That difference was not traced; the
sign-off, one corner at a time, is the judge.

The same estimate cost setup. Detailed route took the worst setup at SS from +16.5 ps to -12.1 ps, on the
sequencer's beat count into the packer's staged output data (``u_seq.beat_count[0]`` to
``u_pack.out_staged_data[69]``), which was +61.4 ps on the estimate. Both clocks arrived about 40 ps earlier, and the
data path was 71 ps slower, 41 ps of it in one ``OAI22x1`` (RVT) whose routed load was 7.8 fF against 6.0 fF
estimated, so its output slew went from 112 to 148 ps. Whether the extra load is a detour or coupling was not traced.

ECO on the routed database
--------------------------

The ECO stage times the routed extraction at SS, TT and FF with the scan enable free, as sign-off does in its two
modes. It repairs hold to 10 ps and setup to 15 ps by threshold swaps, which keep every wire, and then puts a delay
cell in front of each endpoint still under the hold margin, legalizes the new cells with every other cell locked and
routes only their nets again, globally and in detail. The delay-cell mode replaces ``ECO_REPAIR=1``, which had failed
on run R2.

The first ECO of R8 (commit da5b628) swapped 11 cells for hold and left setup at -12.1 ps, because it had no setup repair. Commit
983c507 added threshold swaps for setup, kept only while hold stays at its margin, and the stage ran again:

.. code-block:: text

   before  setup_wns_ps    -12.1 hold_wns_ps      1.4 slew_cap_misses 0
   swaps   setup_wns_ps     15.2 hold_wns_ps     10.3 slew_cap_misses 0
   eco_vt_swaps 15 eco_delay_cells 0 eco_nets_routed 0 hold_endpoints_under_margin 0

Eleven swaps to a slower threshold (``place970``, ``place1020``, ``place2683`` and the launching registers of the
SRAM inputs among them) took hold from +1.4 to +10.3 ps, and four to a faster one (``_119757_``, ``_119758_``,
``_119768_``, ``_119779_``, RVT to LVT) took setup from -12.1 to +15.2 ps. No endpoint was left under either margin,
so no delay cell was added and no net was routed again. The delay-cell repair with its incremental route therefore
did not run on this layout. It ran on a small routed block (ORFS's gcd on ASAP7, outside the repository) with the
hold margin raised to 40 ps: 21 delay cells, 42 nets routed again, no router marker.

After the ECO, with the scan enable free, the worst hold is +21.9 ps at SS, +19.2 ps at TT and +10.3 ps at FF, and
the worst setup +15.2 ps at SS.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to tree
     - 40 min
     - as release 1.0
   * - global route
     - 76 min
     - 8,762 hold buffers, 108,984 cells; setup +16.5 ps at SS, hold +3.6 ps at FF; no overflow
   * - detailed route
     - 57 min (14 threads, 37.7 GB peak)
     - markers by iteration 21,558, 3,314, and 0 after the eighth; setup -12.1 ps, hold +1.4 ps
   * - ECO, finish
     - 3 min
     - 15 threshold swaps; setup +15.2 ps, hold +10.3 ps
   * - views
     - 7 min
     - SS and FF Liberty annotated, a hand-off SDC of each mode for each corner

Detailed route took 57 minutes against R7's 2 hours 34 minutes, with fewer markers after its first iteration.

Closing sign-off
----------------

``make signoff`` ran from a fresh clone of commit 510b867 with its build folder linked to this run's. Every stage
was up to date, so it ran the sign-off (``signoff run signoff/nilgiri_itic.toml --record -j 8``) and, beside it, the
project's checks and their failing cases, from 18:44 to 19:21 (37 minutes), with exit status 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 617 s
   PASS  electrical   13 of 13 items passed, 615 s
   PASS  clocks       10 of 10 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  routing      6 of 6 items passed, 1471 s
   SIGNOFF PASS nilgiri_itic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of sign-off, ps, run R8 against run R7
   :header-rows: 1

   * - check
     - R7
     - R8
   * - setup, SS, ``func``
     - +19.6
     - +15.2 (``u_seq.beat_count[0]`` to ``u_pack.out_staged_data[49]``)
   * - hold, SS, both modes
     - +10.5
     - +21.9
   * - hold, TT, both modes
     - +8.0
     - +19.2
   * - hold, FF, both modes
     - +3.0
     - +10.3 (``u_track_a.g_merge[0].upper[101]`` to ``u_sram_a0.u_macro/wd_in[113]``)
   * - setup, SS, ``shift``
     - +3,080
     - +3,110.8 (``scan_en`` to an SE pin)

The figures written to runs/signoff.csv changed from R7's in cell area (14,600 to 15,196.7 um2), setup (+19.6 to
+15.2 ps), hold (+3.0 to +10.3 ps), power (80.96 to 81.21 mW) and wire length (619,992 to 622,545 um). IR drop is
1.05% on VDD and 0.99% on VSS, as in R7. The final layout has 108,984 cells, taps, fill and macros aside, after
13,617 hold buffers were inserted (4,855 at the tree, 8,762 at global route), and SLVT is 10.25% of them.

Every project check and failing case passed. The new ones gave:

.. code-block:: text

   PASS view_budgets: every port group meets its setup and hold budget at SS and FF, and no view reads more than 1.0 ps of slack over the flat timing
   PASS abstract_lef: build/views/nilgiri_itic.lef matches build/final/nilgiri_itic.def
   PASS spef_nets ss annotated: 109993 nets with two or more pins all in the SPEF; 12 single-pin and 0 unconnected nets exempt (0 of them in the SPEF)
   PASS handoff_sdc func ff hold: worst slack +10.3 ps with the hand-off SDC, +10.3 ps in the layout's own timing
   PASS handoff_sdc shift ff inputs hold: worst slack +16.8 ps with the hand-off SDC, +16.8 ps in the layout's own timing

Clock skew on the final layout is 54.3, 43.6 and 39.4 ps at SS, TT and FF (R7: 47.6, 38.2 and 34.9), and the routed
group slack is +45.9 ps for ``enable`` and +702.0 ps for ``taps``.

What was not done
-----------------

- The delay-cell repair and its incremental route did not run on this layout, because the threshold swaps left no
  endpoint under either margin. It ran only on the small block named above.
- The setup threshold swaps repeat the loop of the hold swaps in ``flow/eco.tcl``. Merging the two would change the
  ECO stage's input and need the stage to run again, so it was left for the next change of that stage.
- The blocks that ``duplicates`` pairs between ``floorplan.tcl`` and ``check_floorplan.tcl``, ``common.tcl`` and
  ``place.tcl``, and ``clock.tcl`` and ``clock_skew.tcl`` were kept, so that the stages up to the tree stay those of
  release 1.0. The pair of ``droute.tcl`` and ``eco.tcl`` moved into ``flow/routing.tcl``.
- The 8 ps by which the ECO's three-corner session reads two scan inputs lower than a one-corner session was not
  traced.
