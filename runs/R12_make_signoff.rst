R12: closing run of release 1.2
===============================

Run R12 is one ``make signoff`` from a fresh clone of commit e05bfa0 on an empty build folder, at the Makefile's
pinned thread counts (8 for every stage, 14 for detailed route and the ECO). It went from 03:26 to 07:14 (3 h 48 min) on one
machine of 15 cores and 48 GB.

Flow
----

Against release 1.1 (run R8), the flow of e05bfa0:

- reads the wire model of ``flow/wire_rc.tcl`` at placement, the tree, global route and the ECO: every routing
  layer at the resistance and capacitance per micron fitted to the signal nets of R8's extraction
  (``scripts/wire_rc.py --signal-layers M2-M7 --trunk-layers none``), divided by the global router's length ratios
  (1.054 in resistance, 1.084 in capacitance);
- stitches the scan chains after the tree in an order that costs each hop between clock leaves by its hold skew;
- repairs no hold at the tree, and hold once at global route with 14 ps to spare;
- gives every net between tree cells a rule of twice the default spacing (``apply_trunk_rule``), on release 1.1's
  layers: signals M2 to M7, the tree's nets M4 to M7 (runs R9 and R10 tried layers of the tree's own);
- ends the clock balancing within 3 ps of its window;
- runs the leakage recovery stage between the ECO and the finish.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - R12
     - R8
   * - placement, setup at SS (ideal clocks)
     - +35.6 ps, 92,127 cells
     - +55.7 ps
   * - tree, before any hold repair
     - setup +17.1 ps at SS, hold -58.0 ps at FF; skew 40.0 / 39.5 / 42.7 ps at SS / TT / FF; 94,577 cells; 0 hold
       buffers
     - 4,855 hold buffers at 10 ps
   * - global route, after repair
     - setup +21.1 ps at SS, hold +2.9 ps at FF (``clk``; +14.0 ``enable``, +14.1 ``taps``); 5,518 hold buffers;
       skew 38.7 ps at SS and 32.1 at FF, mean arrival 423.0 ps at SS; worst clock-pin slew 48.7 ps at SS; no overflow
       (5 extra iterations)
     - setup +16.5 ps, hold +3.6 ps; 8,762 hold buffers at 20 ps; mean arrival 447.4 ps at SS
   * - detailed route
     - 0 markers after 8 passes (34,609 / 4,083 / 2,789 / 68 / 4 / 1 / 1 / 0), 1 h 10 min on 14 threads, 38.0 GB
       peak; 619,631 um of wire, 1,075,407 vias. On the extraction: setup -18.2 ps at SS, hold +4.3 ps at FF; 42
       slew misses
     - 0 markers after 9 passes, 57 min, 37.7 GB; 622,544 um, 1,108,677 vias; setup -12.1 ps, hold +1.4 ps; no
       slew miss
   * - ECO
     - 76 threshold swaps, no delay cell: setup +15.0 ps at SS, hold +10.2 ps at FF; 22 slew misses left (up to
       339.6 ps against the 320 ps limit at SS)
     - 15 swaps: setup +15.2 ps, hold +10.3 ps
   * - leakage recovery
     - 22,860 swaps (SLVT to LVT 4,036, SLVT to RVT 4,704, LVT to RVT 14,120) in 11 min 29 s: setup +15.0 ps at SS,
       hold +10.7 ps at FF, +20.2 at TT, +29.8 at SS; the same 22 slew misses
     - not in release 1.1's flow

Hold cells at global route
--------------------------

``scripts/hold_buffers.tcl`` (HOLD_STAGE=groute) on R12's global-route database, by the class of the endpoints each
buffer serves (a buffer on shared logic counts once, under its worst endpoint's class):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 14 ps before repair
     - of them under 0
     - buffers
     - R9's buffers
   * - scan SI
     - 1,124
     - 320
     - 1,404
     - 1,652
   * - functional D
     - 1,215
     - 333
     - 1,374
     - 833
   * - SRAM input
     - 955
     - 862
     - 3,011
     - 2,973
   * - scan enable
     - 26
     - 22
     - 2
     - 2
   * - port
     - 0
     - 0
     - 0
     - 0
   * - all
     - 3,320
     - 1,537
     - 5,518 (3,865 serve endpoints under 0, 1,457 only the margin, 196 none under it)
     - 5,185

The scan inputs that took buffers all hop between clock leaves (1,242 hops, against 1,526 in R9, whose chains were not
yet ordered by hold skew). The 5,497 delay cells are HB2xp67, the other 21 BUFx2.

Layout
------

.. image:: layout_R12.png

The routed and filled design of run R12, drawn by ``scripts/layout_png.py`` from the finish stage's DEF. The macros
stand where release 1.1 put them.

Sign-off
--------

``signoff run --record`` in the run (37 min on 8 threads) ended:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 836 s
           fail slew/func/SS: 16 pins over; worst _119615_/B2 0.3296 ns (at most 0.32), _119637_/A1 0.3295 ns (at most 0.32)
           fail slew/func/TT: 13 pins over; worst _119615_/B2 0.3257 ns (at most 0.32), _119637_/A1 0.3256 ns (at most 0.32)
           fail slew/func/FF: 22 pins over; worst _119615_/B2 0.3424 ns (at most 0.32), _119637_/A1 0.3423 ns (at most 0.32)
           (the same in the shift mode)
   SIGNOFF FAIL nilgiri_itic (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack (setup +15.0 ps at SS, hold +10.7 ps at FF, +20.2 at TT, +29.8 at SS, the same in
both modes), clocks (clock-pin slew 58.0 ps at TT against 60), drc, lvs, routing, power, ir (1.05%) and the function
checks. The run's ``--record`` wrote runs/signoff.csv in its own clone; that file is not taken over, since R12 is not
a release, and the repository's copy stays release 1.1's.

Of the project checks, every check and failing case passed except ``estimate-correlation`` (below), whose failing
case failed as it must.

The slew misses
---------------

All 22 pins at FF are loads of four nets: three driven by placement's buffers with 49 to 90 loads (``place2662``,
BUFx10, 90 loads; ``place995``, BUFx5, 87; ``place1729``, BUFx8, 49) and one driven by a global-route hold cell
(``hold4988``, HB2xp67). The ECO's threshold swaps took the routed extraction from 42 to 22 of them. On
``_119615_/B2``, a load of ``place2662``, the global-route estimate reads 197.7 ps at SS and the routed extraction
329.5 ps, with the driver's own slew 136.6 against 128.4 ps: the estimate puts the net's capacitance right and the
resistance to its far loads low. The routed net is 122 um on M2 to M4 with 355 vias. Global route repairs slew with a
30% margin, which covered release 1.1's platform wire model (M2 at 46.2 ohm/um) but not the fitted one (28.2). The
fitted via resistance agrees with the platform's (17.6 against 17.2 ohm on V1), so the fault lies in the wire along
the net, not in its vias.

Figures against run R8
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (release 1.2 flow)
     - R8 (release 1.1)
   * - hold cells: tree / global route / ECO
     - 0 / 5,518 / 0 (5,518)
     - 4,855 / 8,762 / 0 (13,617)
   * - cells on the final layout
     - 100,341
     - 108,984
   * - cell area (sign-off)
     - 14,525.0 um2
     - 15,196.7 um2
   * - power, sign-off (workload, TT)
     - 79.73 mW, leakage 1.218 mW, clock 8.23 mW
     - 81.21 mW, leakage 1.330 mW, clock 8.37 mW
   * - setup at SS / hold at FF, sign-off
     - +15.0 / +10.7 ps
     - +15.2 / +10.3 ps
   * - worst setup at SS: global route, routed extraction, move
     - +21.1, -18.2, -39.3 ps
     - +16.5, -12.1, -28.6 ps
   * - worst hold at FF: global route, routed extraction, move
     - +2.9, +4.3, +1.4 ps
     - +3.6, +1.4, -2.2 ps
   * - clock arrival, estimate against extraction, 95th percentile at SS / FF
     - 10.44% / 8.99% (mean +35.0 / +16.7 ps)
     - 11.9% / 11.1% with the platform's values, 10.6% / 9.4% with the fitted ones
   * - clock skew, final layout (``make clock-skew``) at SS / TT / FF
     - 44.0 / 30.6 / 30.0 ps
     - 54.3 / 43.6 / 39.4 ps
   * - mean clock arrival at SS (sign-off)
     - 388.1 ps
     - 407.3 ps
   * - clock-pin slew at TT (sign-off)
     - 58.0 ps
     - 42.4 ps
   * - SLVT / LVT share of the final cells
     - 2.37% / 11.06%
     - 10.25% / 19.76%
   * - wire, vias
     - 619,631 um, 1,075,407
     - 622,545 um, 1,108,677
   * - slew misses (sign-off ``electrical``)
     - 22 pins at FF
     - none

Leakage recovery
----------------

The recovery stage's report (``report_power`` at its default activity, so not sign-off's figures; the SRAMs have a
typical view only and add 1.160 mW of leakage at every corner):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - standard-cell leakage at TT
     - 0.160 mW
     - 0.056 mW
   * - standard-cell leakage at SS
     - 1.237 mW
     - 0.522 mW
   * - total power at TT
     - 106.51 mW
     - 102.56 mW
   * - total power at SS
     - 93.85 mW
     - 87.55 mW
   * - SLVT / LVT / RVT cells
     - 11.08% / 21.11% / 67.81%
     - 2.37% / 11.06% / 86.57%
   * - setup at SS, hold at FF
     - +15.0, +10.2 ps
     - +15.0, +10.7 ps

Estimate against extraction
---------------------------

``make estimate-correlation`` in the run, per kind of clock pin (ps):

.. code-block:: text

   corner ss, 17072 pins in both lists, 0 extracted pins without an estimate
   kind     pins  extracted   estimate  mean_diff  p5_diff  p95_diff  p95_abs p95_share
   tree     2053      336.3      368.8       32.5     25.7      38.3     38.3    11.98%
   reg     14871      388.1      423.1       35.0     30.3      39.9     39.9    10.44%
   sram        9      395.9      434.5       38.5     33.1      43.3     43.3    11.19%
   corner ff
   tree     2053      194.6      210.1       15.5     12.1      19.1     19.1    10.04%
   reg     14871      224.9      241.6       16.7     13.7      19.8     19.8     8.99%
   sram        9      235.1      255.2       20.1     16.1      24.0     24.0    10.41%
   FAIL estimate_correlation setup: worst slack moved -39.3 ps from global route (21.1) to the routed extraction (-18.2), limit 5 ps
   PASS estimate_correlation hold: worst slack moved 1.4 ps from global route (2.9) to the routed extraction (4.3)

The estimate is late by a nearly even 30 to 40 ps at SS (5th to 95th percentile): the tree's nets, which share their
layers with the signals, take the signal nets' capacitance, and their double spacing gives them about a quarter less.
Hold, which compares arrivals, moved 1.4 ps. The worst setup path after detailed route runs from
``u_pack.in_rd_ptr[1]`` through two BUFx8 with 72 and 93 loads (194 ps on the second) with a capture clock 59 ps
earlier than its launch; the same far-load resistance as in the slew misses reads it fast at global route.

Reading
-------

- Hold: 5,518 cells in all (limit 6,800, aim 5,433), at hold +10.7 ps at FF and setup +15.0 ps at SS on sign-off. No
  endpoint needed a delay cell in the ECO, so its delay-cell path did not run on this layout.
- Clock plan: skew 44.0 ps at most and clock-pin slew within sign-off's limit (58.0 ps at TT, 2 ps under it).
- Leakage: SLVT 2.37% of the cells after recovery.
- Estimate: misses its 2% (10.44% at SS) and its 5 ps setup move (-39.3 ps). The three plans tried: the fitted layer
  values with the tree on the signal layers (R8's layout 10.6%, R12 10.44%); the tree on M6 and M7 alone with its own
  capacitance (R9, which did not converge in detailed route; on R8's global routes that what-if read 3.8%); signals
  sharing M6 and M7 with the tree (R10, whose global route did not end).
- The release is held by the slew misses: 22 pins over 320 ps at FF, which release 1.1's more pessimistic wire model
  did not have.

A trial after the run, from a scratch copy of ``flow/eco.tcl`` that is not committed: on R12's routed database, after
the threshold swaps, ``repair_design -slew_margin 0 -cap_margin 0`` reported 10 slew violations (by net) and inserted 9
buffers in 10 nets, with setup +15.0 and hold +10.2 ps on the old parasitics. The ECO's incremental route then rerouted
18 nets; detailed route's first pass ended at 2,537 markers, and the trial was stopped unfinished after its second
pass had run 13 minutes (12 threads, 40.8 GB), so it gave no routed result. Fixing the estimate's far-load slew at
placement and global route, rather than in the ECO, is the other way open.
