R5: one make signoff from a fresh clone
=======================================

Run R5 is the whole chain in one invocation of ``make signoff``, in a fresh clone of commit 3df1fd5 directly under
the project's work folder, with an empty build folder and the Makefile's pinned thread counts (8, and 14 for detailed
route). It built synthesis, the floorplan, the power grid, placement, the tree, global and detailed route, the timing
ECO, finish and the views, then ran the full sign-off with ``--record`` and the project's own checks with their
failing cases.

While detailed route ran, the clone was fast-forwarded to commit 2d7be0d, whose only change removes the slew row from
``signoff/pending``. No stage reads that file, and make found every stage up to date by the content of its inputs.
The row had to go because a run on R4's routed database (below) left nothing under it, and sign-off fails a row under
which nothing fails.

Slew swap on R4's database
--------------------------

Before R5 reached its ECO stage, ``make eco final views`` of the same flow ran in a separate clone on a copy of run
R4's routed database (4 threads), followed by ``signoff run --only lock,electrical,slack``. The ECO moved the hold
buffer ``hold4678`` from RVT to LVT, and electrical then failed only on its own pending row:

.. code-block:: text

   hold4678    HB2xp67_ASAP7_75t_R   HB2xp67_ASAP7_75t_L   4.1   4.1   10.4  slew at hold4678/Y, ps: 336.1 to 272.4
   after   setup_wns_ps     10.4 hold_wns_ps      4.1 slew_cap_misses 0

   FAIL  electrical   13 of 14 items passed, 734 s
           fail pending/slew/*: nothing fails under the pending row nilgiri_itic:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 736 s

Stages
------

Synthesis, the floorplan, the power grid, placement and the tree gave databases byte for byte equal to run R4's
(``cmp``), so the flow repeats at the pinned thread counts. Global route's database differed from R4's in 2,553 bytes
of its 108 MB, with the same log apart from run times and the same reports; detailed route then took the same number
of markers at every iteration (33,631, 4,010, 2,593, 57, 12, 12, 0).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 10 min
     - 97,739 cells
   * - floorplan, power grid
     - 3 min
     - core 250.560 x 166.320 um, 54.18% utilization
   * - placement
     - 37 min
     - setup +55.7 ps at SS, 13 tie cells
   * - tree
     - 22 min
     - skew 40.4, 44.2 and 47.6 ps at SS, TT and FF over register and SRAM clock pins
   * - global route
     - 36 min
     - no overflow, setup +20.3 ps, hold +9.0 ps, 1,048 hold buffers
   * - detailed route
     - 2 h 31 min (14 threads, 37.2 GB peak)
     - 0 markers, no antenna violation, no unrouted net
   * - ECO
     - 4 min
     - 2 threshold swaps, hold -3.3 to +4.1 ps, slew misses 1 to 0
   * - finish, views
     - 5 min
     - 592,343 fill cells, 168 MB GDS, SS and FF Liberty one corner a session
   * - sign-off
     - 44 min
     - SIGNOFF FAIL: 27 passed, clocks failed
   * - own checks and failing cases
     - 26 min
     - clock skew fails at SS (84.9 ps), the rest pass; every failing case fails as expected

The ECO stage's lines:

.. code-block:: text

   before  setup_wns_ps     10.4 hold_wns_ps     -3.3, slew and capacitance misses 1
   ECO: 2 threshold swaps, 0 endpoints left under the 3.0 ps hold margin
   u_pack.rb_data_q[90]$_DFF_P_   SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R    -3.3   16.1   10.4
   hold4678                       HB2xp67_ASAP7_75t_R   HB2xp67_ASAP7_75t_L    4.1    4.1   10.4  slew at hold4678/Y, ps: 336.1 to 272.4
   after   setup_wns_ps     10.4 hold_wns_ps      4.1 slew_cap_misses 0

Global route's 1,048 hold buffers against R2's 559 follow from the placement: its hold repair started at -36.9 ps
(TNS -3,014 ps over 968 endpoints), mostly scan-shift paths into the SI pins of the survivor registers in track A's
lanes, where R2's started at -17.7 ps over 528 endpoints. The tie cells added in R4 moved the placement; nothing else
in the flow changed between the two.

Sign-off
--------

The full run, ``signoff run signoff/nilgiri_itic.toml --record -j 8``, in both modes at SS, TT and FF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 975 s
   PASS  electrical   13 of 13 items passed, 1091 s
   PASS  slack        36 of 36 items passed, 1099 s
   PASS  gatesim      18 of 18 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1680 s
   FAIL  clocks       8 of 10 items passed, 1743 s
           fail slew/func/TT: 68.505 ps (at most 60), u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK; 4 of 14871 pins over
           fail slew/shift/TT: 68.505 ps (at most 60), u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK; 4 of 14871 pins over
   PASS  mutants      2 of 2 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  routing      6 of 6 items passed, 2582 s
   PASS  rtl          7 of 7 items passed, 2586 s
   SIGNOFF FAIL nilgiri_itic (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks are size, design, structure, bench, coverage, crossings, grid, equiv, placement,
parasitics, corners, macros, power, exceptions, constrained, sdc and goals. Setup is +10.4 ps and hold +4.1 ps at the
worst corner and mode, with 628,246 um of wire and 81.3 mW; these figures are in runs/signoff.csv. The rtl check left
110 of 46,062 compare points to 20,000 random cycles, and drc ran the deck on 94 of the die's 468 windows, as its
notes say.

The clock slew miss
-------------------

Run R3 passed clocks on R2's layout; R4's and R5's placement differs through the tie cells, and neither R4's partial
sign-off nor the ECO stage timed clock-pin slew against its own 60 ps limit. All four pins hang on one leaf net behind
lane 0's metric clock gate in track A, ``clknet_3_3_0_u_track_a.u_lane0.metric1_clk``: a ``BUFx12_ASAP7_75t_L`` at
(36.8, 105.6) um with 8 sinks, four of them near the buffer and four 20 to 27 um to its east. Timed at TT alone on
the ECO's database:

.. code-block:: text

   clkbuf_3_3_0_u_track_a.u_lane0.metric1_clk/A            32.2 ps
   clkbuf_3_3_0_u_track_a.u_lane0.metric1_clk/Y            17.8 ps
   u_track_a.u_lane0.clipped[12]$_DFF_P_/CLK               19.0 ps   (near sinks: 18.7 to 19.0)
   u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK        68.5 ps
   u_track_a.u_lane0.magnitude_high[40]$_DFF_P_/CLK        67.5 ps
   u_track_a.u_lane0.magnitude_high[44]$_DFF_P_/CLK        63.0 ps
   u_track_a.u_lane0.magnitude_high[46]$_DFF_P_/CLK        62.4 ps

The routed net (finish stage's DEF) reaches the far sinks by an M3 wire 23 um south from the buffer, an M4 wire 20 um
east at y = 82 um, and M3 wires 18 um and 13 um north again: about 75 um of wire to cover 27 um, 54 um of it on M3, below
the clock layers (M4 to M7) that global and detailed route are given. The driver's output slew is 17.8 ps, so the miss
is the wire's, and a faster threshold for the driver cannot repair it. The ECO's swaps touched neither this net nor
its cells. The fix belongs before routing: a tree whose leaf clusters stay within a smaller diameter, or a clock net
that global route is held to its own layers, and both need the tree and both routes to run again. The miss is listed
in ``signoff/pending`` with these figures.


Own checks
----------

``make -k checks checks-bad`` on the final database:

.. code-block:: text

   PASS scan_shift: 16 chains of 929 to 930 flops shift 1924 cycles at 10 ns, 14871 flops in all
   PASS xcheck: control outputs known in every cycle from reset to cycle 200, tap read returned
   FAIL clock_skew ss: 84.9 ps, latency 356.6 ps (u_pack.rb_data_q[29]$_DFF_P_/CLK) to 441.5 ps (u_track_a.u_lane1.z_history[35]$_DFF_P_/CLK), 140.1 ps from earliest early to latest late
   PASS clock_skew tt: 72.4 ps
   PASS clock_skew ff: 66.1 ps
   PASS vt_share: SLVT 10.45% of 106320 cells (LVT 21508, RVT 73703, SLVT 11109, 597749 macros and physical cells left out), limit 28%
   PASS utilization: 54.18% (cells 13905.1 um2, macros 8674.3 um2), 52.75% with the placed netlist cells
   PASS group_slack enable: worst setup slack 56.2 ps at SS over 2008 endpoints, ending at u_pack.u_cg_staged.u_icg/ENA
   PASS group_slack taps: worst setup slack 681.0 ps at SS over 622 endpoints, ending at u_track_b.u_lane0.taps_q[30]$_DFF_P_/D
   PASS outline: core 250.560 x 166.320 um (1.5065:1), die margins 2.16 to 2.16 um
   PASS pins: north 98, east 99, south 35

The scan shift passed on the placed and on the final netlist. Clock skew fails at SS: after the tree it was 40.4 ps,
and run R2's final layout read 55.6 ps. Tracing the latest and the earliest sink back to the root at SS shows tree
nets with far more slew than the tree builder's estimate, such as 99.4 ps at the clock gate input
``u_track_a.u_lane1.u_history_gate.u_icg/CLK`` and 123.4 ps at ``clkbuf_leaf_19_clk_regs/A``, against 10 to 40 ps
elsewhere on the same paths. That points to routed clock wires much longer or thinner than the tree assumed, as on
the leaf net of the clocks miss, but the routes of these nets have not been traced one by one. The row is in
``signoff/pending``.

Every failing case (``checks-bad``: scan shift, four-state reset check, clock skew, Vt share, utilization,
routed path-group slack and outline) failed as expected. The whole ``make signoff`` ran from 03:30 to 09:09, 5 hours
39 minutes, and exited with an error because sign-off and the clock skew check failed.

What this run leaves to the next
--------------------------------

- The clock routing. The tree is built with M5's resistance (``set_wire_rc -clock -layer M5``) and global and
  detailed route are given M4 to M7 for clock nets, yet the leaf net of the clocks miss runs 54 um on M3. The routed
  clock nets should be listed by layer and length against their tree estimate before the next tree and route run.
- Both misses need the tree and both routes again, about 3.5 hours on this machine.
