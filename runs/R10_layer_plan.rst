R10 and R11: signals sharing M6 and M7 with the tree
===================================================

Runs R10 and R11 tried the layer plan that run R9's record left as the next step: signals and leaf clock nets on M2 to
M7 from placement on, as in release 1.1, and the nets between tree cells held to M6 and M7 with the double-spacing
rule (``apply_trunk_rule``), with the wire model of R9 (M6 and M7 at the tree's capacitance). Both started from fresh
clones on empty build folders, R10 from commit 9014ba4 and R11 from 3bc60b6. Neither reached detailed route, and the
plan was given up for release 1.1's layers (run R12).

Tree stage
----------

R10's placement followed R8's own to the iteration (routability mode ended at iteration 517 with a weighted congestion
of 0.9776, against R8's 0.9769), since it now sees the same layers. Its tree stage then failed: the clock balancing
(``balance_clock_tree`` in ``flow/clock.tcl``) does at most eight passes and stops when no subtree is left more than
the 40 ps window under the latest clock pin. From the fourth pass on, R10's skew at SS stood at 40.0 to 42.3 ps, and
each pass planned one to six buffers for a subtree just under the floor, whose legalization and new parasitics then
moved the latest arrival by up to 1.6 ps and left another one under it:

.. list-table::
   :header-rows: 1

   * - pass
     - earliest, ps
     - latest, ps
     - skew, ps
     - buffers planned
   * - 1
     - 302.6
     - 420.6
     - 118.0
     - 35
   * - 2
     - 335.0
     - 419.4
     - 84.4
     - 41
   * - 3
     - 352.1
     - 419.4
     - 67.3
     - 22
   * - 4
     - 377.3
     - 419.4
     - 42.0
     - 2
   * - 5
     - 378.7
     - 421.0
     - 42.3
     - 6
   * - 6
     - 381.1
     - 421.1
     - 40.0
     - 1
   * - 7
     - 381.2
     - 422.1
     - 40.9
     - 1
   * - 8
     - 381.5
     - 422.1
     - 40.6
     - 2

Commit 3bc60b6 ends the balancing once the skew is within 3 ps of the window. R10's tree stage, run again from its
placement with that commit, stopped after pass 4 at 42.0 ps and ended at:

- setup +11.0 ps at SS; hold -57.4 ps at FF before any hold repair (none is done at this stage);
- 94,597 cells;
- skew of the register and SRAM clock pins 42.0 ps at SS, 40.3 at TT and 41.1 at FF; mean arrival 396.7 ps at SS;
- worst register clock-pin slew 34.9 ps at TT.

Global route
------------

The first global route of R10 (same commit) did not end. With signals allowed on M6 and M7 and the tree's 500 or so
nets held to those two layers with twice the spacing, the router ran 186 extra iterations against overflow in 27
minutes, and took the double-spacing rule off 14 tree nets, one at a time (GRT-0273, "Disabled NDR (to reduce
congestion)"), among them the roots behind the gates of ``history_clk``, ``metric1_clk`` and ``total_clk``. It was
stopped with no database. R9, whose signals were given M2 to M5, needed one extra iteration, and R8, with signals on
M2 to M7 and the tree on M4 to M7, six.

R11 was the closing run of commit 3bc60b6, on an empty build folder from a fresh clone. It reached the same first
global route (30 extra iterations when it was stopped, at the same time as R10).

Reading
-------

- The global router gives the nets between tree cells the clock layer range and every other net the signal range. A
  tree held to two layers that signals also use has no way round where those layers are full, so the router fights
  overflow on the tree's nets and drops their rule. Where signals are kept off those layers (R9), the router still
  put signal guides there, and detailed route did not converge beside the macro grids.
- A tree with layers of its own therefore did not route with this router on this floorplan in either form. Run R12
  goes back to release 1.1's layers, signals on M2 to M7 and the tree on M4 to M7, keeps the double-spacing rule on
  every net between tree cells, and gives every layer the signal nets' wire values, since the tree shares them.
- The cost is in the estimate: the tree's capacitance per micron is about a quarter under the signal nets' on the same
  layers (run R8), so the global-route estimate reads the tree slow. On R8's layout that estimate, with the fitted
  layer values, was 10.6% off the extracted arrival at SS at the 95th percentile, against the 2% of the target.
