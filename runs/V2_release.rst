V2: release 1.1
===============

Run V2 is ``signoff run signoff/nilgiri_itic.toml --release -j 14 --out build/signoff/release`` from a fresh clone of
commit 0053036, with its build folder linked to run R8's. Commit 0053036 adds to 510b867, from which R8's closing
``make signoff`` ran, only runs/signoff.csv as that run recorded it, the R8 record and documents, and
``scripts/hold_loss.py``, which no stage or sign-off check reads. The run went from 19:21 to 19:42 (21 minutes) and
exited 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 540 s
   PASS  drc          3 of 3 items passed, 669 s
   PASS  routing      6 of 6 items passed, 1220 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS nilgiri_itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` held every figure within its tolerance of runs/signoff.csv, so the file is unchanged. ``signoff/pending``
has no row, so nothing is open under the targets. Release 1.1 is commit 0053036.

The commits after 0053036 change documents, run records, the layout picture and ``scripts/abstract_lef.py``, whose
two statement readers were merged. No stage or sign-off check reads them, and ``make abstract-lef`` and its failing
case gave the same lines after the change.
