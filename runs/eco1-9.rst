==========================================================
Run eco1-9: ECO 1 on signoff-12's base, a full new route
==========================================================

This run started ECO 1 on the base of run signoff-12 with ``make eco1-final``
as committed at 3169771, with ``ECO_ROUTE_eco1=full``, the patches
that hold the enable fix of the base and ECO 1's long-varint fix, and the
narrowed hold exceptions of both modes. It ran beside signoff-12's sign-off
run and its own checks, and it was stopped when this revision was landed.

ECO stage
=========

The stage copied 5,432 logic cells and 13 registers of the changed cones
into the base, placed them with every other cell locked, destroyed every
wire, routed the revision globally with no overflow (21.4% of the tracks
used) and repaired it on that route. It took 3,188 s at 8 threads::

  eco: 6369 cells added, 5209 removed, 481 resized, 64 moved (0.07% of 87685)
  eco: scan chains 775 to 785 elements, spread 1.3%
  eco: tokenizer loop at SS 30.1 ps before, -19.7 ps at global route before its repair, -3.6 ps after
  eco: worst setup at SS 3.9 ps before, -91.9 ps at global route before its repair, -6.1 ps after

The base gave the loop 30.1 ps, 40 ps short of its reserve, and the change
took it to -19.7 ps at global route, a cost of 49.8 ps against 50.2 ps in
run eco1-2. The repair on the global route left -3.6 ps in the loop and
-6.1 ps at worst.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - signoff-12 base
     - eco1-9, global route, before repair
     - eco1-9, global route, after repair
   * - Tokenizer loop (ps)
     - +30.1
     - -19.7
     - -3.6
   * - Worst setup (ps)
     - +3.9
     - -91.9
     - -6.1

Detailed route
==============

The detailed route started at 11 threads with the committed
``flow/droute.tcl``. Its passes read 29,153, 4,614 and 3,209 violations,
against 27,936, 4,215 and 2,529 in signoff-12's route of the base, and it was
in its fourth pass, after 97 minutes, when this revision was landed.

What failed or went unchecked
=============================

The revision was not closed or signed off. The closure round, the repair
stage, the GDS and ``make eco1-signoff`` did not run, so no sign-off figure
stands for ECO 1 on the current sources. ECO 2 was not started, since it
needs this run's final database.
