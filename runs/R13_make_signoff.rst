R13, R14 and V3: closing runs of release 1.2
============================================

Run R13 is one ``make signoff`` from a fresh clone of commit 51969be on an empty build folder, at the Makefile's
pinned thread counts (8 for every stage, 14 for detailed route and the ECO). It went from 08:02 to 11:24 (3 h 22 min)
on one machine of 15 cores and 48 GB. A first start of the same run at 7583ebc was stopped during synthesis, before
any stage had ended, to take in the leaf-buffer bound below.

Flow
----

Against run R12 (e05bfa0), the flow of 51969be changes global route alone:

- slew is repaired to 176 ps, with 45% to spare under the cells' 320 ps limit (R12: 30%). On R12's layout the sign-off
  extraction read load-pin slews up to 1.67 times the global-route estimate of the fitted wire model (median 1.21,
  99th percentile 1.56 over 55,000 pins above 150 ps at SS), and 4% higher at FF than at SS; 320 / (1.67 x 1.04) =
  184 ps. The same repair on R12's global-route database buffered 763 nets with 1,461 buffers;
- a clock pin whose estimated slew exceeds 45 ps at SS gets a leaf buffer of its own before the tree is balanced on
  the global routes (R12: 60 ps, which buffered no pin). On R12's layout the extraction read clock-pin slews up to 1.33
  times the estimate, 63.7 ps at SS and 58.0 at TT on two pins estimated at 47.8, against sign-off's 60 ps at TT.

The stages before global route were equal to R12's: the placed and the tree stages' timing reports match R12's line for
line.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - R13
     - R12
   * - placement, setup at SS (ideal clocks)
     - +35.6 ps, as R12
     - +35.6 ps
   * - tree, before any hold repair
     - as R12: setup +17.1 ps at SS, hold -58.0 ps at FF, 94,577 cells, 0 hold buffers
     - the same
   * - global route, slew repair
     - 980 slew misses at the 45% margin; 1,703 buffers in 874 nets, 140 cells resized; then 6 setup endpoints
       under the 20 ps margin (R12: 128, worst -35.4 ps)
     - 111 misses at 30%; 173 buffers in 99 nets
   * - global route, after repair
     - setup +20.4 ps at SS, hold +3.4 ps at FF (``clk``; +14.0 ``enable``, +14.7 ``taps``); 5,029 hold buffers;
       2 leaf buffers (3 clock pins), 59 balancing buffers; skew 42.9 ps at SS and 30.5 at FF over the registers;
       worst clock-pin slew 40.3 ps at SS; 101,370 cells; no overflow (4 extra iterations)
     - setup +21.1 ps, hold +2.9 ps; 5,518 hold buffers; skew 38.7 ps; clock-pin slew 48.7 ps; 5 extra iterations
   * - detailed route
     - 0 markers after 8 passes (34,675 / 4,091 / 2,843 / 72 / 4 / 3 / 3 / 0), 1 h 03 min on 14 threads, 36.8 GB
       peak; 620,120 um of wire, 1,082,352 vias. On the extraction: setup -22.8 ps at SS, hold +5.6 ps at FF; 5 slew
       misses, all at outputs of HB2xp67 hold cells
     - 0 markers after 8 passes, 1 h 10 min, 38.0 GB; setup -18.2 ps, hold +4.3 ps; 42 slew misses
   * - ECO
     - 36 threshold swaps, five of them the hold cells with slew misses (RVT to LVT, 360.4 ps at most before, 292.3
       after), no delay cell: setup +16.2 ps at SS, hold +10.0 ps at FF, no slew or capacitance miss
     - 76 swaps: setup +15.0 ps, hold +10.2 ps; 22 slew misses left
   * - leakage recovery
     - 28,957 swaps (SLVT to LVT 3,890, SLVT to RVT 6,174, LVT to RVT 18,893) in 10 min: setup +15.1 ps at SS,
       hold +11.4 ps at FF, +20.3 at TT, +34.9 at SS; no slew or capacitance miss
     - 22,860 swaps: setup +15.0 ps, hold +10.7 ps

Hold cells at global route
--------------------------

``scripts/hold_buffers.tcl`` (HOLD_STAGE=groute, 4 threads, 92 s) on R13's global-route database, by the class of
the endpoints each buffer serves (a buffer on shared logic counts once, under its worst endpoint's class):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 14 ps before repair
     - of them under 0
     - buffers
     - R12's buffers
   * - scan SI
     - 1,145
     - 341
     - 1,400
     - 1,404
   * - functional D
     - 796
     - 277
     - 1,017
     - 1,374
   * - SRAM input
     - 939
     - 832
     - 2,869
     - 3,011
   * - scan enable
     - 22
     - 22
     - 3
     - 2
   * - port
     - 0
     - 0
     - 0
     - 0
   * - all
     - 2,902
     - 1,472
     - 5,029 (3,517 serve endpoints under 0, 1,255 only the margin, 257 none under it)
     - 5,518

1,266 scan hops between clock leaves took buffers (R12: 1,242). The 5,022 delay cells are HB2xp67, the other 7 BUFx2.
The slew repair before hold repair buffered long nets that fed functional D inputs, which left fewer of them under the
margin (796 against 1,215 in R12).

Layout
------

.. image:: layout_R13.png

The routed and filled design of run R13, drawn by ``scripts/layout_png.py`` from the finish stage's DEF. The macros
stand where release 1.1 put them.

Sign-off of R13
---------------

``signoff run --record`` in the run ended with SIGNOFF FAIL, 27 checks passed. The one failed item was the slew row
of signoff/pending, which R12 had left: every slew and capacitance item passed at SS, TT and FF in both modes, and
signoff fails a row under which nothing fails:

.. code-block:: text

   FAIL  electrical
           fail pending/slew*: nothing fails under the pending row nilgiri_itic:electrical:slew*: remove the row

Every check passed on the layout itself: slack (setup +15.05 ps at SS, hold +11.4 ps at FF, +20.3 at TT, +34.9 at
SS, the same in both modes), clocks (clock-pin slew 36.5 ps at TT against 60; port skew 23.6 ps at SS against 50),
drc, lvs, routing, power (79.79 mW), ir (1.05%) and the function checks. Of the project checks, every check and
failing case passed except ``estimate-correlation`` (below), whose failing case failed as it must.

Run R14: sign-off of R13's build at the release commit
------------------------------------------------------

Commit 48914a4 removes the slew row from signoff/pending and writes R13's figures into the two estimate-correlation
rows; no stage reads that file, and nothing else that a stage or sign-off reads changed from 51969be. Run R14 is
``make signoff`` from a fresh clone of 48914a4 on R13's build folder: the content stamps of every stage matched, so no
stage ran again, and the sign-off and project checks ran in full (sign-off from 11:43 to 12:07, 24 min on 8 threads). Every project check and failing case passed (12 failing cases failed as they must) except ``estimate-correlation``, as in R13, so ``make`` ended with its exit status 2.

Its sign-off ended:

.. code-block:: text

   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nilgiri_itic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote runs/signoff.csv in its clone, and that file is the repository's copy from the release commit
on. Its figures are R13's.

A whole ``make signoff`` of 48914a4 on an empty build folder did not run: it takes about 3 h 25 min, which this
session did not have after R13. The stages of R14's build are R13's, built from an empty folder by the scripts of
51969be, which are those of 48914a4.

Run V3: release run
-------------------

Commit de1b635 adds R14's runs/signoff.csv and the run records to 48914a4, and nothing that a stage or sign-off
reads besides that file. Run V3 is ``signoff run signoff/nilgiri_itic.toml --release -j 8`` from a fresh clone of
de1b635 on R13's build, with its own output folder (12:09 to 12:31, 22 min). It ended:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS nilgiri_itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is commit de1b635.

Estimate against extraction
---------------------------

``make estimate-correlation`` in R13:

.. code-block:: text

   FAIL clock_correlation ss: 95th percentile 10.19% of the extracted arrival, limit 2.00%
   FAIL clock_correlation ff: 95th percentile 8.75% of the extracted arrival, limit 2.00%
   FAIL estimate_correlation setup: worst slack moved -43.2 ps from global route (20.4) to the routed extraction (-22.8), limit 5 ps
   PASS estimate_correlation hold: worst slack moved 2.2 ps from global route (3.4) to the routed extraction (5.6)

The clock arrivals are read as in R12 (10.44% and 8.99%). The slew repair did not bring the setup move closer: the
estimate still reads the resistance of long nets low, the fault that the slew margin now covers, and the ECO's 36
swaps restored +16.2 ps. Both rows stay in signoff/pending under ``project:``.

Figures against runs R12 and R8
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (release 1.2)
     - R12
     - R8 (release 1.1)
   * - hold cells: tree / global route / ECO
     - 0 / 5,029 / 0 (5,029)
     - 0 / 5,518 / 0 (5,518)
     - 4,855 / 8,762 / 0 (13,617)
   * - cells on the final layout
     - 101,370
     - 100,341
     - 108,984
   * - cell area (sign-off)
     - 14,730.9 um2
     - 14,525.0 um2
     - 15,196.7 um2
   * - power, sign-off (workload, TT)
     - 79.79 mW, leakage 1.199 mW, clock 8.21 mW
     - 79.73 mW, leakage 1.218 mW, clock 8.23 mW
     - 81.21 mW, leakage 1.330 mW, clock 8.37 mW
   * - setup at SS / hold at FF, sign-off
     - +15.1 / +11.4 ps
     - +15.0 / +10.7 ps
     - +15.2 / +10.3 ps
   * - worst setup at SS: global route, routed extraction, move
     - +20.4, -22.8, -43.2 ps
     - +21.1, -18.2, -39.3 ps
     - +16.5, -12.1, -28.6 ps
   * - worst hold at FF: global route, routed extraction, move
     - +3.4, +5.6, +2.2 ps
     - +2.9, +4.3, +1.4 ps
     - +3.6, +1.4, -2.2 ps
   * - clock arrival, estimate against extraction, 95th percentile at SS / FF
     - 10.19% / 8.75%
     - 10.44% / 8.99%
     - 11.9% / 11.1% with the platform's values, 10.6% / 9.4% with the fitted ones
   * - clock skew, final layout (``make clock-skew``) at SS / TT / FF
     - 48.3 / 36.4 / 32.5 ps
     - 44.0 / 30.6 / 30.0 ps
     - 54.3 / 43.6 / 39.4 ps
   * - mean clock arrival at SS (sign-off)
     - 385.6 ps
     - 388.1 ps
     - 407.3 ps
   * - clock-pin slew at TT (sign-off)
     - 36.5 ps
     - 58.0 ps
     - 42.4 ps
   * - SLVT / LVT share of the final cells
     - 1.15% / 6.95%
     - 2.37% / 11.06%
     - 10.25% / 19.76%
   * - leakage recovery: standard-cell leakage at TT, at SS
     - 0.162 to 0.038 mW, 1.259 to 0.392 mW
     - 0.160 to 0.056 mW, 1.237 to 0.522 mW
     - not in release 1.1's flow
   * - leakage recovery: total power by the stage's report_power at TT, at SS
     - 107.1 to 103.0 mW, 94.3 to 87.4 mW
     - 106.5 to 102.6 mW, 93.8 to 87.5 mW
     - not in release 1.1's flow
   * - wire, vias
     - 620,120 um, 1,082,352
     - 619,631 um, 1,075,407
     - 622,545 um, 1,108,677
   * - slew misses (sign-off ``electrical``)
     - none
     - 22 pins at FF
     - none
