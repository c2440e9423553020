R4: a tie cell for each constant load, the whole flow from a fresh clone
=========================================================================

Run R4 is the first pass of the flow in a fresh clone with an empty build folder, and the first with the placement
that gives each constant load a tie cell of its own (flow commit 17b8b21; run R3's record gives the reason). The
chain ran as two invocations of make: ``make signoff`` in a fresh clone of commit 17b8b21 built placement through
detailed route and was then stopped; ``make backend views`` in a fresh clone of the later flow (the threshold-swap ECO
and the documents, with no change to any stage before the ECO) on the same build folder found those stages up to date
by the content of their inputs and built the ECO, finish and views stages. Synthesis, the floorplan and the power grid were first built by a
``make`` of the same stages in a clone of commit 62b6e0b, whose inputs to those stages are the same; their outputs
are byte for byte those of run R2 (the netlist, the floorplan and the power-grid databases compared with ``cmp``).
The thread counts are the Makefile's (8, and 14 for detailed route).

Placement, tree and global route
--------------------------------

Placement inserted 13 tie cells where there had been one (``[INFO RSZ-0042] Inserted 13 tie TIELOx1_ASAP7_75t_L
instances``). Its setup slack at SS with ideal clocks is +55.7 ps (``enable`` +139.3, ``taps`` +681.0; R2's
placement: +40.7). ``signoff run --early`` on the placed database passed lock, placement, exceptions, constrained and
sdc, and the floorplan and scan check (``make check-floorplan``) passed.

The tree: skew 40.4, 37.2 and 36.9 ps over the register clock pins and 40.4, 44.2 and 47.6 ps with the SRAM clock
pins at SS, TT and FF; clock-pin slew at most 40.2 ps at TT; 104,853 cells; setup +15.8 ps at SS and hold +8.0 ps at
FF after its repair.

Global route: no overflow, 20.34% of M2 to M7 used (M2 40.5%, M3 29.5%), 803,511 um. Its repair inserted 412
buffers for slew and capacitance and 1,048 hold buffers (968 endpoints; R2: 559); setup +20.3 ps at SS, hold +9.0 ps
at FF with the scan enable free, 106,320 cells.

Stage times on this machine, with run R3's sign-off sharing it during placement and the tree: synthesis 5 min,
floorplan and power grid 4 min, placement 39 min, tree 23 min, global route 36 min.

Detailed route
--------------

Detailed route: 2 h 22 min on 14 threads at a peak of 37.4 GB, 0 markers at the end, no antenna violation and no
unrouted net. Markers after each iteration: 33,631, 4,010, 2,593, 57, 12, 12, 0 (R2: 32,621, 3,852, 2,354, 59, 8, 5,
5, 0). The stage's own timing of the extracted layout (setup at SS, hold at FF): ``clk`` +10.4 ps setup and +4.1 ps
hold, ``enable`` +56.2 ps, ``taps`` +681.0 ps.

The ECO stage (commit 3f4ca8a, hold swaps only) found, at SS, TT and FF with the scan enable free:

.. code-block:: text

   before  setup_wns_ps     10.4 hold_wns_ps     -3.3, slew and capacitance misses 1
   ECO: 1 threshold swaps, 0 endpoints left under the 3.0 ps hold margin
   u_pack.rb_data_q[90]$_DFF_P_     SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_R   -3.3   16.1   10.4
   after   setup_wns_ps     10.4 hold_wns_ps      4.1 slew_cap_misses 1

The tie-net pin is gone, but one slew miss is new: ``hold4678/Y``, an ``HB2xp67_ASAP7_75t_R`` hold buffer that global
route's hold repair put 19 um from the SRAM data input it drives (``u_sram_a1.u_macro/wd_in[94]``), at 336.1 ps
against 320 ps. Its hold path has 40.4 ps of slack at FF. The ECO stage now also repairs slew by moving the driver one
threshold step faster while hold holds (commit e6448c8); on this routed database, in a session of its own, that
moved ``hold4678`` to LVT, 336.1 to 272.4 ps, with the worst hold slack unchanged at +4.1 ps and no slew miss left.
That commit came after this run's ECO stage, so the sign-off below is of the database without it.

Finish placed 592,343 fill cells and streamed a 176 MB GDS; the views were written one corner a session.

Sign-off
--------

The second invocation's ``make backend views`` (ECO, finish, views) was followed, for want of time in the session,
by the layout and timing checks of sign-off only, not the full run: ``signoff run --only
lock,slack,electrical,routing,lvs,drc -j 12`` (about 35 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 549 s
   OPEN  electrical   11 of 13 items passed, 924 s
           fail slew/func/SS: 1 pins over; worst hold4678/Y 0.3361 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: 1 pins over; worst hold4678/Y 0.3361 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1253 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1991 s
   figures: wire_length_um=6.2825e+05 period_ns=1 setup_slack_ns=0.010365 hold_slack_ns=0.004091
   SIGNOFF PARTIAL nilgiri_itic (not signed off): 5 passed; open: electrical; not run: ...

The tie net's pin is gone at every corner; the one open pin is the hold buffer above, at SS only, with the pending
row's text at the time still naming the tie net. Setup is +10.4 ps and hold +4.1 ps at the worst corner and mode
(R3: +17.0 and +3.1). The function, logic and remaining layout checks did not run on this layout, and its figures were
not recorded into runs/signoff.csv.

What this run leaves to the next
--------------------------------

- The full ``make signoff`` in one invocation from a fresh clone with an empty build folder, which on this machine
  takes about 5 hours with sign-off (synthesis 5 min, placement 39, tree 23, global route 36, detailed route 142, ECO,
  finish and views 18, sign-off about 60, the own checks about 15). With the thread counts pinned it should repeat
  this run up to the ECO stage, whose slew swap (commit e6448c8) would then treat ``hold4678/Y``.
