R7: the closing run
===================

Run R7 is one ``make signoff`` from a fresh clone of commit 6b5435f directly under the project's work folder, with an
empty build folder and the Makefile's pinned thread counts (8, and 14 for detailed route and the ECO). No flow stage
changed against run R6 (commit a8110ef). The commits between them mended the harness of the scan shift and
four-state reset checks (77515bd), added the scan-enable report, removed the three rows of ``signoff/pending`` that
R6 had left with nothing failing under them (10e620a), and run the project's checks beside the sign-off instead of
after it (6b5435f). The RTL is a033aa2.

Stages
------

Every stage gave R6's figures. The synthesis netlist and the placement and tree databases are identical byte for byte
to R6's. The global-route and detailed-route databases differ from R6's in a few bytes of their stored order, but
their logs differ only in run times and the detailed-route extraction differs only in its date line, so the routed
wiring is R6's. The finish stage's DEF and both netlists are identical to R6's, the GDS differs only in the date
fields of its library and structure records (192 of its 18,506,127 records), and the views are identical to R6's
apart from the date line of the SPEF.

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
     - setup +55.7 ps at SS
   * - tree
     - 19 min
     - skew 40.0, 42.6 and 44.8 ps at SS, TT and FF; chains restitched (leaf changes 10,875 to 2,299); 4,855 hold
       buffers; 99,680 cells; setup +10.0 ps at SS, hold +9.0 ps at FF
   * - global route
     - 43 min
     - 1 leaf buffer and 94 delay buffers, then 39.9 ps of skew at SS; no overflow; setup +20.2 ps at SS, hold +9.9 ps
       at FF; 578 hold buffers
   * - detailed route
     - 2 h 34 min (14 threads, 37.5 GB peak)
     - markers by iteration 32,809, 3,903, 2,347, 71, 14, 14, 0; setup +19.6 ps, hold +2.1 ps
   * - ECO
     - 9 min
     - 1 threshold swap (``u_track_a.macro_addr[2]``, LVT to RVT), hold +2.1 to +3.0 ps, setup +19.6 ps, no slew or
       capacitance miss
   * - finish, views
     - 12 min
     - SS and FF Liberty, one corner a session; SDC of both modes
   * - sign-off, with the project's checks beside it
     - 51 min
     - SIGNOFF PASS, 28 passed; every own check and failing case passes

The stage times are read from the times of the databases and logs. The run started at 18:55 and ended at 00:32 the next day, with exit status 0: 5 hours 37 minutes.

Sign-off
--------

``signoff run signoff/nilgiri_itic.toml --record -j 8`` inside the run, in both modes at SS, TT and FF:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  clocks       10 of 10 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  rtl          7 of 7 items passed, 2779 s
   PASS  routing      6 of 6 items passed, 3011 s
   SIGNOFF PASS nilgiri_itic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench, coverage, crossings, equiv, grid, placement, lvs,
power, gatesim, electrical, parasitics, corners, macros, ir, exceptions, constrained, sdc and goals. The figures that
the run wrote to runs/signoff.csv equal R6's, so the committed file is unchanged.

Own checks
----------

``make -k checks checks-bad`` inside the run, beside the sign-off, on the final database:

.. code-block:: text

   PASS clock_skew ss: 47.6 ps, latency 382.4 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 430.0 ps (u_track_a.g_buffer[0].data[50]$_DFF_P_/CLK), 105.4 ps from earliest early to latest late
   PASS clock_skew tt: 38.2 ps, latency 279.2 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 317.4 ps (u_track_a.u_lane1.z_history[50]$_DFF_P_/CLK), 79.9 ps from earliest early to latest late
   PASS clock_skew ff: 34.9 ps, latency 218.7 ps (u_pack.out_staged_data[42]$_DFF_P_/CLK) to 253.7 ps (u_sram_a0.u_macro/clk), 67.0 ps from earliest early to latest late
   PASS scan_shift: 16 chains of 929 to 930 flops shift 1924 cycles at 10 ns, 14871 flops in all
   PASS scan_shift: 16 chains of 929 to 930 flops shift 1924 cycles at 10 ns, 14871 flops in all
   PASS xcheck: control outputs known in every cycle from reset to cycle 200, tap read returned
   PASS clock_skew: 47.6 ps at most over 14871 register and 9 SRAM clock pins, parasitics from build/checks/clock_skew/nilgiri_itic.spef, limit 80 ps
   PASS vt_share: SLVT 11.09% of 100800 cells (LVT 21537, RVT 68087, SLVT 11176, 611139 macros and physical cells left out), limit 28%
   PASS utilization: 54.18% (cells 13905.1 um2, macros 8674.3 um2), 52.75% with the placed netlist cells
   PASS group_slack enable: worst setup slack 45.3 ps at SS over 2009 endpoints, ending at u_track_b.u_lane1.en_q$_DFF_P_/D
   PASS group_slack taps: worst setup slack 705.1 ps at SS over 603 endpoints, ending at u_track_b.u_lane0.taps_q[92]$_DFF_P_/D
   PASS group_slack: enable and taps have positive routed setup slack at SS, parasitics from build/checks/group_slack/nilgiri_itic.spef
   PASS outline: core 250.560 x 166.320 um (1.5065:1), die margins 2.16 to 2.16 um
   PASS pins: north 98, east 99, south 35

Every failing case failed as expected: ``scan-shift-bad``, ``xcheck-bad``, ``clock-skew-bad``, ``vt-share-bad``, ``utilization-bad``, ``group-slack-bad``, ``outline-bad``. The checks and
their failing cases finished well before the sign-off.

After the run, at commit 718457a on the same build folder, ``make view-budgets`` timed R7's views against the port
budgets and ``make scan-en-report`` measured the scan enable:

.. code-block:: text

   group                      direction budget  setup SS   hold SS  setup FF   hold FF
   rb_valid/rb_data           input        650      79.2     142.2     221.5      55.9
   rb_ready                   output       650      94.4     209.4     178.5     127.3
   sd_ready                   input        400     128.0     133.2     328.9      50.2
   sd_valid/sd_data/sd_abort  output       450     269.7     112.3     382.8      67.3
   rst_n                      input        500     223.2     109.9     350.1      54.6
   scan_in                    input        500     235.5      96.4     359.5      39.6
   scan_out                   output       500     258.4      93.9     349.5      46.1
   mean register clock arrival: 406.4 ps at SS, 234.1 ps at FF
   PASS view_budgets: every port group meets its setup and hold budget at SS and FF, Liberty views in build/views against the port budgets from the mean clock arrival on build/final/nilgiri_itic.odb
   scan_en: 15010 enable pins, 274 buffers; latest arrival 2761.9 ps after the port at SS, at u_track_a.u_lane1.z_history[81]$_DFF_P_/SE
   scan_en: worst slew 246.7 ps at SS over 15284 tree pins, at u_track_a.u_lms.total[105]$_DFF_P_/SE

Both equal their R6 figures.
