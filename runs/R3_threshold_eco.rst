R3: hold repair by threshold swaps on run R2's routed layout, and the tie net
==============================================================================

Run R2's full sign-off failed hold (-17.9 ps at SS on one scan path into an SI pin, two SRAM control inputs at FF)
and one slew pin, and the timing ECO that could have repaired them was off, because its incremental detailed route
had failed. This run repairs hold without touching a wire, and finds the cause of the slew pin.

Threshold swaps keep the routing
--------------------------------

ASAP7's three threshold flavours of a cell share the outline and every pin shape: comparing the three cell abstracts
of the platform macro by macro, with the flavour suffix taken out, 212 of 212 cells differ only in the name of the
threshold implant layer of their obstruction (for example ``LVTN``/``LVTP`` against ``RVTN``/``RVTP``). A threshold
swap is therefore an ECO that needs no legalization and no routing.

The ECO stage (``flow/eco.tcl``, ``ECO_REPAIR`` = ``vt``, now the default; commit 2287b41) times the routed database
with the detailed route stage's extraction at SS, TT and FF, with the scan enable free. For each endpoint under 3 ps
of hold slack at any corner it walks the path back to the launching register, and moves the cells on it, nearest the
endpoint first, one step slower (SLVT to LVT, LVT to RVT), keeping a swap only if the endpoint gains and the worst
setup slack stays at or above 10 ps (or its value before, if lower). A first version kept the timer's path objects
across a swap and crashed the timer (an assertion on the graph's edge table); the path ends are now read out before
any swap.

On R2's routed database (``make signoff THREADS=6`` in a clone of flow 62b6e0b with that commit, its earlier stages'
databases copied from R2 and their input stamps unchanged, so make started at the ECO stage):

.. code-block:: text

   before  setup_wns_ps     10.2 hold_wns_ps    -17.9, slew and capacitance misses 1
   ECO: 7 threshold swaps, 0 endpoints left under the 3.0 ps hold margin
   instance                                      from                  to                  hold_was  hold_now setup_wns
   u_pack.rb_data_q[94]$_DFF_P_                  SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R     -17.9       3.1      10.2
   place2640                                     BUFx2_ASAP7_75t_L     BUFx2_ASAP7_75t_R       -1.3       2.0      10.2
   smem_a0_ce$_SDFF_PP0_                         SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R       2.0      11.2      10.2
   smem_a0_we$_SDFF_PP1_                         SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R      -0.3      10.2      10.2
   u_track_b.u_lane0.survivor[64]$_SDFF_PP0_     SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R       0.8      10.6      10.2
   u_track_b.load_data[92]$_DFF_P_               SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R       2.6      13.5      10.2
   u_seq.header[55]$_DFF_P_                      SDFHx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_R       2.7      14.0      10.2
   after   setup_wns_ps     10.2 hold_wns_ps      3.1 slew_cap_misses 1

The worst path, ``u_pack.rb_data_q[94]`` into ``u_track_b.g_lane2.u_lane2.survivor[4]/SI``, has no cell between the
two flops; its capture clock arrives 91 ps after its launch clock at SS (the capture flop sits behind the lane's
clock gate), and the RVT flop's slower clock-to-output gives the 21 ps. The swaps took 8 seconds.

The DEF of the ECO's database, written out and compared line by line with the routed database's, differs in the
seven component lines and nothing else: every wire and via is the router's.

The tie net
-----------

The slew pin is ``u_seq.state[4]/D``, whose net is the only tie-low net of the design: synthesis maps every constant of
the flat netlist to one tie cell (``hilomap -singleton``), and the net runs 13 loads across the die (the flop and
twelve SRAM data inputs), 120 fF in all. A tie cell has no timing arc, so the slew is the wire's own; no swap or
sizing can change it. The fix belongs to placement: each constant load now gets a tie cell of its own before global
placement (``repair_tie_fanout``, commit 17b8b21; 13 tie cells in place of one on the placement of run R4). It takes
effect only with a new placement, so R3 keeps the miss.

Full sign-off run
-----------------

The same ``make signoff THREADS=6`` went on to the finish stage (fill, netlist, GDS), the views and the full
``signoff run -j 6 --record`` in both modes at SS, TT and FF, in about an hour on a machine shared with run R4's
placement and tree. Its last line:

.. code-block:: text

   SIGNOFF FAIL nilgiri_itic (not signed off): 25 passed; failed: slack; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- ``slack`` failed on one item only: its pending row for hold had nothing left to cover ("nothing fails under the
  pending row nilgiri_itic:slack:hold/*: remove the row"). Hold and setup pass at every corner in both modes. The row
  was removed.
- ``electrical`` stayed open on its pending row: the tie net's pin, 0.3468 ns at SS, 0.347 at TT and 0.3472 at FF.
- ``lock`` had nothing to compare, because the clone ran outside the project's own folder; ``signoff run --only
  lock,slack,electrical -j 4`` from a checkout in the project's place, on the same build and with the hold row
  removed, passed lock (2 of 2) and slack (36 of 36; setup +17.0 ps, hold +3.1 ps), and left electrical open on its
  row (verdict SIGNOFF PARTIAL, as ``--only`` gives). Put together, every check of this layout passes or is N/A
  except the one open slew pin; no single run has yet shown that as one SIGNOFF OPEN line.
- Every other check passed, among them lvs (7 of 7), drc (3 of 3, on the deck's windows), routing (6 of 6), gatesim
  (18 of 18), equivalence, the RTL comparison and the mutants.

Figures
-------

The record's figures (runs/signoff.csv): setup slack +17.0 ps, hold slack +3.1 ps (R2: -17.9), power 81.1 mW, core
41,673.1 um2, die 43,492.7 um2, 97,739 cells at synthesis, 61,950 timed endpoints.

The project's own checks (``make -k checks checks-bad``, the same make) passed on the final database: scan shift
through the placed and final netlists (16 chains of 929 to 930 flops), the four-state reset check, clock skew (55.6,
40.8, 33.3 ps at SS, TT, FF, extracted), SLVT share 10.55% of 105,676 cells, utilization 54.18%, routed ``enable``
and ``taps`` slack, and the outline; each failing case failed as expected.
