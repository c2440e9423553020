V1: release 1.0
===============

Release 1.0 is ``signoff run signoff/nilgiri_itic.toml --release -j 14 --out build/signoff/release`` from a fresh
clone of commit 98266f7, tagged ``v1.0``, with its build folder linked to run R7's. R7 built that folder from commit
6b5435f. The commits between 6b5435f and 98266f7 change the documents, the run records, ``scripts/checks.mk`` and the
new ``scripts/view_budgets.tcl``, and no file that a stage or the sign-off reads, so R7's databases stand for the
release commit. The run started at 00:59 and ended at 01:48, with exit status 0.

Sign-off gave SIGNOFF PASS with 29 checks passed and nothing open. The release bars add the ``record`` check, which
held all 32 figures within 2% of runs/signoff.csv. The figures line is identical to that of R7's own sign-off, so the
committed file is unchanged.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 699 s
   PASS  slack        36 of 36 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  rtl          7 of 7 items passed, 2202 s
           note: not a full proof: 107 of 46062 compare points rest on 20000 random cycles (...)
   PASS  routing      6 of 6 items passed, 2891 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS nilgiri_itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks passed as in R7: lock, size, design, structure, bench, coverage, placement, grid, crossings, equiv,
mutants, lvs, power, electrical, macros, parasitics, corners, ir, exceptions, constrained, clocks and sdc. Their notes
are R7's, among them the three mutant survivors, the equivalence check compared with ``scan_en`` at 0, and the drc
deck on 94 of the die's 468 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - R7's ``make signoff``
     - release 1.0
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, ``record`` included
   * - setup slack, worst corner
     - +19.6 ps
     - +19.6 ps
   * - hold slack, worst corner
     - +3.0 ps
     - +3.0 ps
   * - power
     - 81.0 mW
     - 81.0 mW
   * - window cycles
     - 13,709
     - 13,709
   * - run time
     - 51 min at ``-j 8``, beside the project's checks
     - 49 min at ``-j 14``

Not covered: the run judged R7's databases and did not rebuild them from the release commit. The release commit
rebuilds them with ``make signoff``, whose stages have the same inputs as at 6b5435f. The project's own checks did
not run again for the release; their figures are R7's.
