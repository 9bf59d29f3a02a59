==================================================
Run release-1: the release bars on base and ECO 2
==================================================

This run put the two signed-off revisions through ``signoff run --release``,
which holds every check to its release bar and allows nothing open. Each ran
on the routed database that its sign-off run judged, with its own output
folder. ECO 1 was not run, since its slack is open and the release bars
cannot pass with an open item.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Database
     - Verdict
     - Time
   * - base
     - ``signoff run signoff/knysna_rp.toml --release -j 6``
     - droute-4 with its closure round (signoff-9)
     - SIGNOFF PASS
     - 2,437 s
   * - eco2
     - ``signoff run signoff/knysna_rp_eco2.toml --release -j 7``
     - eco2-2
     - SIGNOFF PASS
     - 2,271 s

The base run's last lines::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS knysna_rp-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO 2 run's last lines::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS knysna_rp-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base run also compared its figures with ``runs/signoff.csv`` and found
all 21 within the record's bounds, and so did the ECO 2 run. The base ran beside the ECO 2 sign-off
run, and the ECO 2 release beside the continuous integration run of commit
d3ba508.

What was not done
=================

No ``make signoff`` rebuilt the three revisions from a clean checkout, so
release 1.0 is not complete, and no tag ``v1.0`` was made. The ECO 1
revision is not signed off.
