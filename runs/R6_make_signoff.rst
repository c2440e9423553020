R6: one make signoff from a fresh clone, with the clock and scan changes
========================================================================

Run R6 is the whole chain in one invocation of ``make signoff``, in a fresh clone of commit a8110ef directly under the
project's work folder, with an empty build folder and the Makefile's pinned thread counts (8, and 14 for detailed
route). Against run R5 (commit 3df1fd5) the flow changed only after placement:

- the tree stage bounds its leaf clusters and restitches the scan chains by leaf clock net (records R6_clock_routing
  and R6_chain_order);
- the global-route stage gives clock pins over 60 ps at SS a leaf buffer of their own, balances the tree again on the
  global routes, and false-paths only the setup from ``scan_en``, so that hold repair covers the SE pins (records
  R6_clock_routing and S2_scan_enable);
- the ECO stage false-paths only the setup from ``scan_en`` as well;
- the views stage writes the shift mode's SDC in a session of its own.

The shift constraints time ``scan_en`` against its port budget since record S2. The RTL is a033aa2, as in R5.

Stages
------

Synthesis, floorplan, power grid and placement gave the figures of R5 (97,739 cells at synthesis; placed setup +55.7
ps at SS, ``enable`` +139.3 ps, ``taps`` +681.0 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 7 min
     - 97,739 cells
   * - floorplan, power grid
     - 3 min
     - core 250.560 x 166.320 um, 54.18% utilization
   * - placement
     - 36 min
     - setup +55.7 ps at SS
   * - tree
     - 17 min
     - skew 40.0, 42.6 and 44.8 ps at SS, TT and FF; clock-pin slew 40.2 ps at TT; 79 delay buffers of the stage's
       balancing; chains restitched (leaf changes 10,875 to 2,299); 4,855 hold buffers; 99,680 cells; setup +10.0 ps at
       SS, hold +9.0 ps at FF
   * - global route
     - 37 min
     - tree at global-route parasitics 69.2 ps at SS, 4 clock pins over 60 ps; 1 leaf buffer, 94 delay buffers, then
       39.9 ps at SS and 39.6 ps at FF, worst clock-pin slew 59.8 ps at SS; no overflow; setup +20.2 ps, hold +9.9 ps;
       578 hold buffers
   * - detailed route
     - 2 h 26 min (14 threads, 37.0 GB peak)
     - markers by iteration 32,809, 3,903, 2,347, 71, 14, 14, 0; no antenna violation, no unrouted net; setup +19.6 ps,
       hold +2.1 ps
   * - ECO
     - 8 min
     - 1 threshold swap (``u_track_a.macro_addr[2]``, LVT to RVT), hold +2.1 to +3.0 ps, setup +19.6 ps, no slew or
       capacitance miss
   * - finish, views
     - 12 min
     - 605,733 fill cells; SS and FF Liberty, one corner a session; SDC of both modes
   * - sign-off
     - 53 min
     - SIGNOFF FAIL: 26 passed; slack and clocks failed only on their stale pending rows
   * - own checks and failing cases
     - 20 min
     - clock skew, Vt share, utilization, routed path-group slack, outline and pins pass; scan shift and the reset
       check stop before they run (see below)

The stage times are read from the times of the databases and logs.

Sign-off
--------

``signoff run signoff/nilgiri_itic.toml --record -j 8`` inside the run, in both modes at SS, TT and FF:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 1253 s
           fail pending/hold/shift/*: nothing fails under the pending row nilgiri_itic:slack:hold/shift/*: remove the row
   FAIL  clocks       10 of 11 items passed, 1920 s
           fail pending/slew/*: nothing fails under the pending row nilgiri_itic:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 2285 s
   PASS  rtl          7 of 7 items passed, 2869 s
   PASS  routing      6 of 6 items passed, 3157 s
   SIGNOFF FAIL nilgiri_itic (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench, coverage, crossings, equiv, grid, placement, lvs,
power, gatesim, electrical, parasitics, corners, macros, ir, mutants, exceptions, constrained, sdc and goals. The two
failures are the rows that run R5's clock-pin slew miss and the shift-mode hold miss of record S2 had put in
``signoff/pending``. R6 mended both, and sign-off fails a row under which nothing fails. In run R5 such a row was
removed while detailed route ran; here it was not, and sign-off reads the list once, when it starts.

The items of the design in those two checks:

.. code-block:: text

   pass setup/func/SS 0.019587 ns (at least 0), u_seq.beat_count[0]$_SDFFE_PP0P_/QN to u_pack.out_staged_data[68]$_DFF_P_/D
   pass hold/func/FF 0.003038 ns (at least 0), u_track_a.u_lms.accumulator[140]$_DFF_P_/QN to u_taps.u_macro/wd_in[76]
   pass setup/shift/SS 3.0803 ns (at least 0), scan_en to u_track_a.g_merge[1].upper[57]$_DFF_P_/SE
   pass hold/shift/FF 0.003038 ns (at least 0), u_track_a.u_lms.accumulator[140]$_DFF_P_/QN to u_taps.u_macro/wd_in[76]
   pass slew/func/TT 42.928 ps (at most 60), u_track_b.g_merge[0].upper[50]$_DFF_P_/CLK; 0 of 14871 pins over
   pass port_skew/func/SS/clk 0.021838 ns (at most 0.05), u_track_b.u_lane0.window[13]$_DFF_P_/CLK at 0.3846, mean 0.4064; 0 of 233 port registers over

Hold in the shift mode is the functional figure at each corner (+10.5, +8.0 and +3.0 ps at SS, TT and FF): the SE
pin on the scan enable's port buffer that missed by up to 24.6 ps on R5's layout was the first endpoint of global
route's hold repair here. The figures of the run (setup +19.6 ps, hold +3.0 ps, 619,992 um of wire, 1,074,685 vias,
81.0 mW with 46.4 mW in the macros, IR drop 1.05%, 100,800 placed cells, 14,600 um2 of cells, mutants 28 of 30 and 19
of 20 with survivors ``lane_select``, ``gradient_on`` and ``done_a_seen``) are in runs/signoff.csv. The rtl check
left 111 of 46,062 compare points to 20,000 random cycles, and drc ran the deck on 94 of the die's 468 windows, as
their notes say.

Own checks
----------

``make -k checks checks-bad`` inside the run, at commit a8110ef, on the final database:

.. code-block:: text

   FAIL scan_shift: verilator stopped, see build/checks/scan_shift/build.log
   FAIL scan_shift: verilator stopped, see build/checks/scan_shift_final/build.log
   FAIL xcheck: iverilog stopped, see build/checks/xcheck/compile.log
   PASS clock_skew ss: 47.6 ps, latency 382.4 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 430.0 ps (u_track_a.g_buffer[0].data[50]$_DFF_P_/CLK), 105.4 ps from earliest early to latest late
   PASS clock_skew tt: 38.2 ps, latency 279.2 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 317.4 ps (u_track_a.u_lane1.z_history[50]$_DFF_P_/CLK), 79.9 ps from earliest early to latest late
   PASS clock_skew ff: 34.9 ps, latency 218.7 ps (u_pack.out_staged_data[42]$_DFF_P_/CLK) to 253.7 ps (u_sram_a0.u_macro/clk), 67.0 ps from earliest early to latest late
   PASS vt_share: SLVT 11.09% of 100800 cells (LVT 21537, RVT 68087, SLVT 11176, 611139 macros and physical cells left out), limit 28%
   PASS utilization: 54.18% (cells 13905.1 um2, macros 8674.3 um2), 52.75% with the placed netlist cells
   PASS group_slack enable: worst setup slack 45.3 ps at SS over 2009 endpoints, ending at u_track_b.u_lane1.en_q$_DFF_P_/D
   PASS group_slack taps: worst setup slack 705.1 ps at SS over 603 endpoints, ending at u_track_b.u_lane0.taps_q[92]$_DFF_P_/D
   PASS outline: core 250.560 x 166.320 um (1.5065:1), die margins 2.16 to 2.16 um
   PASS pins: north 98, east 99, south 35

The failing cases of the scan shift and reset checks stopped the same way (``scan-shift-bad`` and ``xcheck-bad``
exit with an error, since the line that they expect never came); the other failing cases failed as expected. The
whole ``make signoff`` ran from 12:17 to 18:06, 5 hours 50 minutes, and exited with an error.

The scan shift checks and the four-state reset check stopped before they ran: their harness compiled the macro
models without the package ``itic_access_pkg``, which the models use since commit 29632d5 to count accesses for the
bench's idle memory check. Verilator stopped on the missing package; Icarus cannot assign a package variable at all.
Commit 77515bd compiles the package for the scan shift check and gives the reset check run-time copies of the two
counting models without their counter line. ``make -k checks checks-bad`` at that commit, in a separate clone with
its own check folder, on R6's databases:

.. code-block:: text

   PASS scan_shift: 16 chains of 929 to 930 flops shift 1924 cycles at 10 ns, 14871 flops in all
   PASS scan_shift: 16 chains of 929 to 930 flops shift 1924 cycles at 10 ns, 14871 flops in all
   PASS xcheck: control outputs known in every cycle from reset to cycle 200, tap read returned
   PASS clock_skew: 47.6 ps at most over 14871 register and 9 SRAM clock pins, parasitics from .../clock_skew/nilgiri_itic.spef, limit 80 ps
   PASS vt_share: SLVT 11.09% of 100800 cells (LVT 21537, RVT 68087, SLVT 11176, 611139 macros and physical cells left out), limit 28%
   PASS utilization: 54.18% (cells 13905.1 um2, macros 8674.3 um2), 52.75% with the placed netlist cells
   PASS group_slack enable: worst setup slack 45.3 ps at SS over 2009 endpoints, ending at u_track_b.u_lane1.en_q$_DFF_P_/D
   PASS group_slack taps: worst setup slack 705.1 ps at SS over 603 endpoints, ending at u_track_b.u_lane0.taps_q[92]$_DFF_P_/D
   PASS outline: core 250.560 x 166.320 um (1.5065:1), die margins 2.16 to 2.16 um
   PASS pins: north 98, east 99, south 35

and every failing case failed as expected (scan shift, four-state reset check, clock skew, Vt share, utilization,
routed path-group slack, outline). The scan shift checks passed on the placed and on the final netlist.

Sign-off again with the rows removed
------------------------------------

With the three rows removed (commit 10e620a: the clocks and slack rows, and the project's own clock skew row), the
full sign-off ran again on R6's build folder from a clone of that commit, ``signoff run signoff/nilgiri_itic.toml
--record -j 6 --out build/signoff/full2``, beside the end of the run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1257 s
   PASS  clocks       10 of 10 items passed, 1950 s
   PASS  routing      6 of 6 items passed, 3189 s
   PASS  mutants      2 of 2 items passed, 3191 s
   PASS  drc          3 of 3 items passed, 3240 s
   PASS  rtl          7 of 7 items passed, 3589 s
   SIGNOFF PASS nilgiri_itic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This run is called R6b below and in the README. Its figures equal those of R6's own sign-off line for line
(runs/signoff.csv written by both is the same file). It took 60 minutes on 6 threads, beside the end of R6. It is a
sign-off of R6's layout, not the closing run: the layout comes from commit a8110ef, and the pending list and check
harness from later commits.

What this run leaves to the next
--------------------------------

- The closing run: one ``make signoff`` from a clean checkout of a commit that has the mended check harness and the
  emptied pending list, at the pinned thread counts, followed by the release.
- Rows of ``signoff/pending`` that a run's changes are meant to clear have to be removed before that run's sign-off
  starts, and restored if the run shows the miss again.
