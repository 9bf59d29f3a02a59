==================================================
Run eco2-3: ECO 2 on the signed-off ECO 1, stopped
==================================================

This run tried to rebuild ECO 2 on the ECO 1 database of run eco1-6, which
signs off, so that ECO 2's sign-off would stand on the ECO 1 that ships. It
was stopped twice before detailed routing ended, and ECO 2's database and
sign-off are still those of run eco2-2, built on eco1-3.

Full new route
==============

``make build/eco2/final.gds`` ran the ECO stage as committed, at 8 threads
(``build/eco2_3/eco.log``). It copied 710 logic cells and 18 registers, swept
570 dead cells and placed the cones with every other cell locked. The stage
then destroyed every signal wire and routed the revision globally from
scratch, and the tokenizer loop, which ECO 2 does not change, fell from its
routed +2.6 ps to -24.0 ps on the global route's parasitics::

  eco: 1216 cells added, 577 removed, 264 resized, 63 moved (0.07% of 89271)
  eco: tokenizer loop at SS 2.6 ps before, -24.0 ps at global route before its repair, -22.1 ps after
  eco: run time 2268 s with 8 threads

The repair on the global route gained 1.9 ps. In run eco2-2, on eco1-3, the
same stage had reached +9.9 ps from -8.8 ps, and routed in detail it came to
+1.2 ps before its closure round. Detailed routing started and was stopped
after about eight minutes, since 22 ps was more than the closure round and
the repair stage had recovered in any earlier run.

Incremental route
=================

A trial version of the ECO stage kept every wire of the start database except
those of the changed nets, put the fill back where it stood with plain
fillers in the gaps, and routed the freed nets globally and then in detail
with ``flow/route_incremental.tcl``, the clock rules lifted. The stage itself
ran in 606 s::

  eco: 948 cells changed, 172248 of 173469 fill cells put back, 6227 fillers in the gaps
  eco: wires of 1229 of 2141 changed nets destroyed
  eco: 912 cells added, 574 removed, 36 resized, 13 moved (0.01% of 89271)

The detailed router found no violation in the first fifth of its first pass
and then reported 1.4 million, at 44 GB of the machine's 47::

  Completing 20% with 0 violations.
  Completing 30% with 1438106 violations.

This is the same pattern as the first incremental trial of ECO 1
(``runs/eco1-trial.rst``), which also started from a database that the ECO
stage had edited, and unlike the repair stage's incremental route of run
eco1-6, which came to no violation. A second try without the guide file
behaved the same, so the guides were not the cause. Which nets or shapes the
violations name was not read, because the router writes its report only at
the end of a pass, which would have taken over half an hour at the edge of
the machine's memory. The trial scripts were not committed.

What failed or went unchecked
=============================

ECO 2 was not rebuilt on eco1-6 and not signed off there. The full-route
ECO stage is the committed flow for ECO 2, and ``make signoff`` now runs it.
Its detailed route, closure round and repair stage on eco1-6 were not run to
the end, so how far the repair stage recovers the 22 ps is not known. The
cause of the incremental route's violations on an ECO-edited database was
not found.
