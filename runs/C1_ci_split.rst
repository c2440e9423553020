C1, C2: make ci in two jobs with a CI placement
===============================================

Run P3 took 65 minutes for ``make ci``, which ran its parts one after another: the function checks, the flow through placement, the early sign-off and the floorplan checks. The release placement alone takes 37 minutes (run R5), most of it in the timing-driven pass of global placement, and the function checks do not depend on the flow at all. The old target also ran at the Makefile's default of 8 threads, against a CI budget of 4.

Two changes bring the run to 21 minutes:

- ``make ci`` runs the function checks beside synthesis, floorplan, power grid and placement, then the early sign-off beside the floorplan and scan check and the failing cases, as two make jobs of two threads each.
- CI places with ``flow/place_ci.tcl`` into ``build/place_ci``. The script runs the release script with global placement neither timing-driven nor routability-driven, at the same density, and stops when either of its two edits does not match exactly once in ``flow/place.tcl``.

Synthesis, floorplan and power grid are the release stages, with their stamps. The release placement and every stage after it are unchanged, and no stage reads ``build/place_ci``.

Choices
-------

Before C1, the parts were timed alone on 2 threads, the placements on a copy of run R5's power-grid database:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``make signoff-function``, ``-j 2``
     - 17 min 4 s
   * - CI placement without the timing-driven pass
     - 6 min 19 s, setup -27.4 ps at SS
   * - CI placement without the timing-driven and routability passes
     - 4 min 43 s, setup -14.1 ps at SS
   * - ``signoff run --early`` on the first CI placement, ``-j 2``
     - 7 min 13 s

The routability pass cost 1 min 36 s and feeds no check, so CI leaves it out as well. On two threads the early sign-off runs its six timing sessions two at a time, then the audits of the two modes at SS one after the other (1 min 39 s and 1 min 47 s in C1), so more threads would shorten it by less than a minute.

Runs
----

Both runs are ``.ci/run`` in a fresh clone directly under the work folder, with an empty build folder and an empty home, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set. Other jobs shared the machine, so times vary by some tens of seconds. In C1 (commit 3cb81bb) one make ran every part, and ``check-constraints-bad`` took the second job when synthesis ended, which held the floorplan back. C2 (commit 06a07ec) runs the constraint cases after placement.

.. list-table::
   :header-rows: 1

   * - part
     - before, serial
     - C1
     - C2
   * - function checks (lock, design, bench, coverage, mutants)
     - not timed alone
     - 15 min 29 s
     - 14 min 53 s
   * - synthesis
     - 10 min (R5)
     - 9 min 5 s
     - 8 min 30 s
   * - floorplan, power grid
     - 3 min (R5)
     - 3 min 8 s
     - 3 min 5 s
   * - placement
     - 37 min, release (R5)
     - 4 min 15 s, CI
     - 3 min 49 s, CI
   * - constraint failing cases
     - not timed alone
     - 43 s, before the floorplan
     - 41 s, beside the early sign-off
   * - early sign-off
     - not timed alone
     - 5 min 51 s
     - 5 min 36 s
   * - floorplan and scan check, its failing case
     - not timed alone
     - 27 s and 25 s, beside the early sign-off
     - 30 s and 24 s, beside the early sign-off
   * - ``.ci/run``
     - 65 min (P3)
     - 23 min 10 s
     - 21 min 6 s, exit 0

The function checks finished before the placement in both runs, so the critical path is synthesis, floorplan, power grid, CI placement and early sign-off. Every check passed, and every failing case failed as expected. C2's lines:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 166 s
   PASS  mutants      2 of 2 items passed, 893 s
   PASS scan: 16 chains of 929 to 930 flops, 14871 flops in all
   FAIL macros: u_dec_a0 is placed R90
   FAIL pins: sd_data[0] is on the north edge
   Error: unmatched.sdc, 85 constraints: no register matches u_*.u_lms.taps_broadcast*
   PASS  placement    2 of 2 items passed, 21 s
   PASS  constrained  19 of 19 items passed, 335 s

The CI placement is the same in C1 and C2, with 98,029 movable cells after repair:

.. code-block:: text

   group        wns_ps       tns_ps  endpoints
   enable         76.4          0.0       2009
   taps          717.6          0.0        625
   clk           -14.1        -48.2      30314
   all           -14.1        -48.2

These are not release figures. The release placement of R5 gave +55.7 ps. Neither make ci nor the early sign-off judges placed slack.

The check in ``flow/place_ci.tcl`` was seen to fail on a copy of ``flow/place.tcl`` whose reweight overflow was changed from 30 to 20:

.. code-block:: text

   FAIL: flow/place.tcl holds 'global_placement -timing_driven -timing_driven_net_reweight_overflow 30 -routability_driven -density 0.60' 0 times, not once

Not covered
-----------

- CI does not run the timing-driven or routability passes of the release placement, so a fault in them, or a congested release placement, shows only in ``make place``. The scan chains follow the placement order, so CI's chains contain other flops than the release chains, with the same count and lengths.
- The target of 20 minutes is missed by about a minute. Synthesis, on one thread, is now the largest part, and CI keeps the release synthesis so that the netlist it checks is the release one.
- The old serial target was not timed part by part on this machine, so its column takes the stage times of R5 (8 threads) and the total of P3.

C3: the same target on commit a8110ef
-------------------------------------

``.ci/run`` from a fresh clone of commit a8110ef, with an empty build folder and an empty home, beside run R6's
synthesis and placement on the same machine (8 more threads), took 21 min 13 s of wall time (``time``: real 21m12.7s,
user 53m58.3s). The function checks passed (lock, design, bench, coverage, mutants), both ``lane_select`` proofs
passed, every failing case failed as expected, and the early sign-off gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing. The mutant check named two survivors in this run, ``lane_select`` in track B
and ``gradient_on`` in track A's lane 2.

C4: six threads a job
---------------------

CI runs on the build machine by itself, so ``make ci`` now gives each of its two jobs six threads in place of two.
``.ci/run`` from a fresh clone of commit 3689c5c, with an empty build folder and an empty home and nothing else
running, took 1,194 s (19 min 54 s) with exit status 0. The parts, read from the times of the databases and reports:

.. list-table::
   :header-rows: 1

   * - part
     - C2, two threads a job
     - C4, six threads a job
   * - function checks (lock, design, bench, coverage, mutants)
     - 14 min 53 s
     - 6 min 14 s
   * - synthesis, with the library copies
     - 8 min 30 s
     - 9 min 35 s
   * - floorplan, power grid
     - 3 min 5 s
     - 3 min 17 s
   * - CI placement
     - 3 min 49 s
     - 3 min 37 s
   * - early sign-off
     - 5 min 36 s
     - 3 min 25 s
   * - ``.ci/run``
     - 21 min 6 s
     - 19 min 54 s

Synthesis runs on one thread and is the largest part of the critical path, and the placement gains little from more
threads. The CI placement gave the same group slack as in C1 (``clk`` -14.1 ps, TNS -48.2 ps). Every check passed and
every failing case failed as expected:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 373 s
   formal-bad: the proof failed as expected
   check-constraints-bad: both stage checks failed as expected
   PASS scan: 16 chains of 929 to 930 flops, 14871 flops in all
   check-floorplan-bad: the check failed as expected
   PASS  constrained  19 of 19 items passed, 187 s
   SIGNOFF PARTIAL nilgiri_itic (not signed off): 5 passed; not run: design, bench, coverage, ...

A second ``.ci/run`` from a fresh clone of commit debe5d6, which adds the ``pass_done`` proof and its failing case
to ``make formal`` and ``make formal-bad``, took 1,097 s (18 min 17 s) with exit status 0, beside a formal run of at
most four threads. All four proofs passed and both failing cases failed as expected.

A third, from a fresh clone of commit ad6047b, which adds ``make formal-gradient`` outside CI, took 1,056 s
(17 min 36 s) with exit status 0 and the same results.

C5
--

``.ci/run`` from a fresh clone of commit 37f72b6 (release 1.1 with its records), with an empty home and build folder,
took 507 seconds (8 minutes 27 seconds) and exited 0, with every step and failing case as in C4. It ran on another
machine of the same kind as C4's, with nothing else running. Run R8's stages on that machine were also faster than
R7's (detailed route 57 minutes against 2 hours 34 minutes), so the gain is the machine's, not the project's.
