==================================================
Run droute-3: detailed routing and the closure round
==================================================

This run routed the tree of cts-4 and the global routes of route-4 (RTL of
commit 76e444c) in detail at 11 threads, then ran the new closure round on
the routed database and wrote the GDS.

Detailed routing
================

The router placed 173,372 fill and decap cells first and needed seven passes
after the first, from 28,728 violations to none, in 4,819 s with a peak of
about 40 GB. No antenna round was needed. ::

  violations by pass: 28728 4254 2793 71 14 13 13 0
  Total wire length = 798361 um.
  Total number of vias = 1011289.
  droute: 0 antenna rounds
  droute: wrote build/base/droute.odb after 4819 s

The closure round
=================

The round reads the routed database with its own extraction at SS and FF and
mends what is left inside 3 ps of setup and 5 ps of hold. It began as the
recipe of an incremental global and detailed route around new buffers, which
failed twice on this block.

* In one session with the extracted parasitics of both corners loaded, the
  detailed router took the process past the machine's 48 GB and was killed.
* With the edits saved and routed in a second session, the router read the
  untouched wires as obstacles and reported 2,281,140 violations halfway
  through its first pass. The run was stopped.
* The resizer, limited to cells of the same footprint
  (``-match_cell_footprint``), still upsized an ``INVx2`` to ``INVx3``, which
  the round's own footprint check refused.

The round now changes only threshold voltages. A Vt twin keeps the footprint
and pins of its cell, so no wire moves and no routing is needed. Setup paths
take faster twins while each cell keeps 20 ps of hold slack, and hold paths
take slower twins while each cell keeps 15 ps of setup slack. The changes are
decided in one session and applied to the routed database in another,
because extraction drops the router's patches from the database it runs on.
A master swap also calls back into the global router, which crashed until the
router's incremental mode was started in the session. ::

  closure: setup -7.1 ps and hold -5.2 ps against margins of 3 and 5 ps
  closure: setup round 1, 10 cells faster, setup 3.6 ps, hold -5.2 ps
  closure: hold round 1, 2 cells slower, setup 3.6 ps, hold -1.7 ps
  closure: hold round 2, 0 cells slower, setup 3.6 ps, hold -1.7 ps
  closure: 12 cells changed Vt, setup 3.6 ps, hold -1.7 ps after 113 s

.. list-table::
   :header-rows: 1

   * - Figure
     - droute-2
     - droute-3 with the round
   * - Router violations
     - 0
     - 0
   * - Wire length (um)
     - 808,349
     - 798,361
   * - Vias
     - 1,046,859
     - 1,011,289
   * - Fill and decap cells
     - 176,431
     - 173,372
   * - Detailed routing time (s)
     - 7,143 at 14 threads
     - 4,819 at 11 threads
   * - Setup at SS, own extraction (ps)
     - not read
     - -7.1 before the round, +3.6 after
   * - Hold at FF, own extraction (ps)
     - not read
     - -5.2 before the round, -1.7 after

What failed or went unchecked
=============================

The round as first run left the last hold miss of -1.7 ps, since no cell on
its path had a slower twin with 15 ps of setup to spare. A buffer there needs
the incremental route that failed above. The round then gained a slew rule
and a rule that tries the capturing flop's Vt twins, which closed that
endpoint (``runs/signoff-4.rst``).
