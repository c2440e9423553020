R16: the ECO routed again from the guides, and the packet-completion repair signed off
=======================================================================================

Run R16 is one ``make signoff`` from a fresh clone of commit 05059ae on run R15's build folder, at the Makefile's
pinned thread counts (8 for every stage, 14 for detailed route and the ECO), on one machine of 15 cores and 48 GB. It
started at 01:37 and ended at 04:06. Commit 05059ae changes only the ECO (``flow/eco.tcl``, the new
``flow/eco_route.tcl`` and the ECO's rule in ``flow/backend.mk``), so the content stamps of synthesis, floorplan,
power grid, placement, tree, global route and detailed route were equal and those stages did not run again: they are
R15's, built from an empty folder by 72dbd74's scripts from the RTL of c775e8f (record runs/R15_packet_completion.rst).
The ECO, leakage recovery, finish, views, sign-off and every project check ran.

Sign-off gave **SIGNOFF PASS** with 28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults,
record). Every project check and every failing case passed beside it, except ``estimate-correlation``, which fails on
the clock arrival (10.53% at SS, 9.15% at FF), the setup move (-75.8 ps) and, new in this run, the hold move
(+11.5 ps); the three are rows of signoff/pending.

The ECO
-------

In R15 the ECO's incremental detailed route of one delay cell reported 2,196 and 2,184 spacing violations on M1 and
M2 over the whole die and stopped on DRT-1231. Commit 05059ae no longer routes on top of the routed database. Where
the ECO adds a delay cell, it routes the new cell's nets globally (``global_route -start_incremental`` and
``-end_incremental``), removes the wires of every signal net with the guides kept, and writes ``placed.odb``;
``flow/eco_route.tcl`` routes that database in detail in a session of its own with the detailed route stage's
settings and extracts it, and ``flow/eco.tcl`` then times that extraction again with threshold swaps alone.

.. list-table::
   :header-rows: 1

   * - step
     - R16
   * - first pass, on the detailed route stage's extraction (R15's)
     - setup -52.6 ps at SS, hold -4.5 ps at FF, 44 slew and capacitance misses; the same 89 threshold swaps as in
       R15 (setup +15.8 ps, hold +3.2 ps); one delay cell, ``eco_hold_110323`` (HB1xp67), at
       ``u_sram_b1.u_macro/wd_in[16]``, hold +3.2 to +20.1 ps by the ECO's estimate; 2 nets with new pins routed
       globally with no overflow; the wires of 102,921 nets removed. About 3 minutes.
   * - detailed route of the ECO's placement
     - 0 markers after 7 passes (34,353 / 4,144 / 2,805 / 92 / 5 / 5 / 0), 1 h 12 min on 14 threads, 37.8 GB peak;
       629,299 um of wire and 1,092,819 vias; no antenna rule and no open net
   * - second pass, on that route's extraction
     - setup +9.7 ps at SS, hold +9.1 ps at FF, 3 slew misses (hold-cell outputs at 320.4 to 322.7 ps); 10 threshold
       swaps (2 flops to RVT for hold, 5 cells for setup, 3 hold cells for slew): setup +15.3 ps, hold +10.1 ps, no
       slew or capacitance miss, no endpoint under the 10 ps hold margin
   * - leakage recovery
     - 31,225 swaps (SLVT to LVT 4,313, SLVT to RVT 7,359, LVT to RVT 19,553); setup +15.3 to +15.0 ps, hold +10.1
       to +12.4 ps; 673 s

The route from the guides is the detailed route stage's own process on the same guides, with two nets changed and 89
cells of another threshold flavour, and it took about as long (R15's stage: 1 h 18 min, 0 markers). With the 89 swaps
in place, its extraction read setup +9.7 ps and hold +9.1 ps, against +15.8 and +3.2 ps on the stage's wires; the
second pass's setup swaps were again on paths to the packer's staging register (``out_staged_data[60]``,
``[44]`` and ``[40]``), to a tap-memory data input and to the sequencer's step exponent. Why the incremental route of
R15 found violations over the whole die was not traced; the router's passes 0 to 2 leave nets with wires in place,
so they could not repair any.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R13 (release 1.2)
   * - setup, worst, SS / TT / FF (``func``)
     - +15.0 / +127.2 / +183.6 ps
     - +15.1 / +121.7 / +165.2 ps
   * - hold, worst, FF / TT / SS (both modes)
     - +12.4 / +23.4 / +32.1 ps
     - +11.4 / +20.3 / +34.9 ps
   * - ``shift``, setup at SS (``scan_en`` to an SE pin)
     - +3,535.7 ps
     - +3,088.8 ps
   * - clock-pin slew at TT
     - 39.6 ps
     - 36.5 ps
   * - port-register spread about the mean, SS / TT / FF
     - 19.9 / 18.8 / 20.9 ps; mean 387.2 / 284.0 / 226.0 ps
     - 23.6 ps at SS; mean 385.6 ps at SS
   * - worst slew, SS
     - 319.1 ps at ``hold6456/Y`` (limit 320)
     - 309.8 ps
   * - power at TT, workload run
     - 79.99 mW
     - 79.79 mW
   * - IR drop, VDD / VSS
     - 1.053% / 0.994%
     - 1.05% / 0.99%
   * - wire, cell area, endpoints
     - 629,299 um; 14,815.7 um2; 76,962
     - 620,120 um; 14,730.9 um2; 76,960
   * - ``bench`` window cycles
     - 13,713
     - 13,709

Project checks: ``clock-skew`` 44.7, 33.8 and 36.7 ps at SS, TT and FF (R13: 48.3, 36.4, 32.5); ``vt-share`` SLVT
0.94% of 101,914 cells; ``utilization`` 54.36%; ``group-slack`` ``enable`` +20.6 ps and ``taps`` +658.5 ps;
``scan-shift-final`` 16 chains of 929 to 930 flops; ``xcheck``, ``outline``, ``view-budgets``, ``abstract-lef``,
``spef-nets`` and ``handoff-sdc`` pass. The final layout has 5,167 hold cells of global route (5,148 HB2xp67 and 19
BUFx2) and the ECO's one delay cell.

``estimate-correlation`` compares the global-route stage with the detailed route stage's extraction, not with the
ECO's route; its setup and hold moves are therefore R15's.

Run V4: release run
-------------------

Commit ca65fc9 adds R16's runs/signoff.csv, signoff/pending's rows, the run records and the documents to 05059ae,
and nothing that a stage reads. Run V4 is ``signoff run signoff/nilgiri_itic.toml --release -j 8`` from a fresh
clone of ca65fc9 on R16's build, with its own output folder (04:09 to 04:35, 26 min). It ended:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS nilgiri_itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is commit ca65fc9.

Layout picture: runs/layout_R16.png, drawn by ``scripts/layout_png.py`` from the finish stage's DEF.
