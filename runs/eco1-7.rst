=========================================================================
Run eco1-7: why the incremental ECO route failed, and ECO 1 on kept wires
=========================================================================

This run looked for the cause of the million router violations that both
incremental ECO trials met (``runs/eco1-trial.rst`` and
``runs/eco2-3.rst``), found it, and then took ECO 1 on the rebuilt base of
run signoff-11 through an ECO stage that keeps the start's wires on every
unchanged net. The detailed route of that stage did not end.

Cause
=====

A first try of the incremental stage on signoff-11's base, with the fill put
back in place, only the changed nets freed and the global router run in
incremental mode, met the same pattern as before::

  Completing 20% with 0 violations.
  Completing 30% with 1207762 violations.

``drt::check_drc`` over one 30 um box of the stage's database, read before
any detailed routing, found 30,709 violations, against 12 over the same box
of the base. They were shorts, minimum area and rectangle-only faults on M2
to M4, on nets that the ECO had not touched. A dump of every net's wire
showed that 79,097 of the 79,171 unchanged nets had a different wire from
the base's, with about half the wire operations and no patch rectangles.

The ECO stage extracted the start database in the session that later wrote
``route.odb``, and the extractor rewrites every wire that it reads. A run on
the base alone shows it::

  rcx: before extraction _00000_ 21 ops, 1 rects, _00004_ 36 ops, 1 rects
  rcx: after extraction _00000_ 10 ops, 0 rects, _00004_ 18 ops, 0 rects

So every kept wire lost the router's patches, and the detailed router found
them all at fault. The full-route stage never showed this, since it destroys
every wire anyway. The closure round, the repair stage and the target report
extract in runs that do not write the database, so they were not affected.

Fix
===

``flow/extract.tcl`` extracts the start database in a run of its own, the
new ``build/REV/start.spef`` target feeds it to ``flow/eco.tcl``, and the
ECO stage only reads it. ``flow/eco.tcl`` gained the ``ECO_ROUTE`` mode
``incremental``. It keeps the wires of every net whose pins, places and
masters are unchanged, puts the fill back where it stood with plain fillers
in the gaps (``flow/fill_restore.tcl``, shared with the repair stage), and
routes the changed nets globally in the router's incremental mode. Detailed
routing then uses ``flow/route_incremental.tcl`` with the clock rules lifted.

Run
===

The stage ran at 8 threads in 1,923 s on signoff-11's base::

  eco: 5997 cells changed, 167442 of 173361 fill cells put back, 34378 fillers in the gaps
  eco: wires of 4930 of 10569 changed nets destroyed
  eco: 5639 cells added, 4857 removed, 358 resized, 47 moved (0.05% of 88148)
  eco: tokenizer loop at SS 33.4 ps before, -191.2 ps at global route before its repair, -2.0 ps after

In the incremental mode the figure after repair reads the kept wires'
extracted parasitics and a placement estimate for the freed nets. The middle
figure is the placement estimate before repair, since the mode does not
repair on the global route.

The detailed router, at 11 threads, found 16,881 violations after its first
pass, in place of over a million, and 1,180 after the second::

  Completing 30% with 5874 violations.
  [INFO DRT-0199]   Number of violations = 16881.
  [INFO DRT-0199]   Number of violations = 1180.

The route then stopped early in its third pass, and the stage's retry
destroyed the named net's wire and routed again from the start::

  [ERROR DRT-1231] Pin u_tokenizer.window_data\[223\]$_DFFE_PP_/SE does not have access point
  route_incremental: attempt 1 stopped on u_tokenizer.window_data\[223\]$_DFFE_PP_/SE, wire of net14817 destroyed

The second attempt came to 18,080 and 2,365 violations in its first two
passes and stopped at the same point on another kept net's pin,
``u_matcher.cell_11881/A``. A trial copy of ``flow/route_incremental.tcl``
ran pin access first and destroyed the wires of the 2,629 kept nets that had
a pin without a preferred access point, so that 13,198 nets were routed.
It reached 18,065 and 1,193 violations and stopped on the same SE pin as
the first attempt, so that pin had its access point when the route began and
lost it during the route. The trial was not committed, and the run was
stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - first try (extracted in the stage)
     - extracted apart, attempt 1
     - attempt 2
     - trial with pin access first
   * - Nets to route
     - 10,569
     - 10,569
     - 10,569 and net14817
     - 13,198
   * - Violations after the first pass
     - over 1.2 million at 30%
     - 16,881
     - 18,080
     - 18,065
   * - Violations after the second pass
     - not reached
     - 1,180
     - 2,365
     - 1,193
   * - End
     - stopped by hand
     - DRT-1231 in pass 3
     - DRT-1231 in pass 3
     - DRT-1231 in pass 3

What failed or went unchecked
=============================

No routed ECO 1 database was written on signoff-11's base, so this run has
no routed timing, closure round or sign-off. The ECO revisions keep the full
new route as their default, and ECO 2 was not tried with the new mode. Why
an unchanged flop's SE pin loses its access point during the third pass was
not found. Its wire belongs to a scan-enable buffer net, and the flop sits
among the tokenizer's new cells. A hedge run of the full-route ECO 1 stage
was stopped before it ended, to leave the detailed router its memory, and an
earlier one died because ``flow/eco.tcl`` was edited while it read the
script.
