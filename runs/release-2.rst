=======================================================
Run release-2: the release bars on all three revisions
=======================================================

This run put each revision of the current RTL through ``signoff run
--release``, which holds every check to its release bar and allows nothing
open. Each ran on the routed database that its sign-off run judged, with its
own output folder, after that sign-off. The base and ECO 1 ran side by side
at 6 jobs each, and ECO 2 ran alone at 8.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Database
     - Verdict
     - Time
   * - base
     - ``signoff run signoff/knysna_rp.toml --release -j 6``
     - signoff-14
     - SIGNOFF PASS
     - 2,338 s
   * - eco1
     - ``signoff run signoff/knysna_rp_eco1.toml --release -j 6``
     - eco1-11
     - SIGNOFF PASS
     - 2,406 s
   * - eco2
     - ``signoff run signoff/knysna_rp_eco2.toml --release -j 8``
     - eco2-8
     - SIGNOFF PASS
     - 2,040 s

The last lines of each run::

  SIGNOFF PASS knysna_rp-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS knysna_rp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS knysna_rp-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run also compared its figures with ``runs/signoff.csv``. The base found
21 of 21 within the record's bounds, ECO 1 22 of 22 and ECO 2 22 of 22.
The base's tokenizer loop reserve row in ``signoff/pending`` is a target of
the project's own report (``flow/final_report.tcl``), not of ``signoff run``,
and no release log names it. That target is still missed at +45.6 ps against
70 ps.

What was not done
=================

No ``make signoff`` rebuilt the three revisions from a clean checkout, so
release 1.0 is not complete, and no tag ``v1.0`` was made. The databases
judged came from runs place-9, signoff-14, eco1-11 and eco2-8, each started
from the one before.
