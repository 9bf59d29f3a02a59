==========================================================
Run eco2-4: ECO 2 on eco1-6 through the full-route stage
==========================================================

This run took the ECO stage database of run eco2-3, written by the committed
``flow/eco.tcl`` on eco1-6 with every wire destroyed, through the committed
rest of ``make build/eco2/final.gds``: detailed routing from scratch at 11
threads, the closure round, and the repair stage where the round leaves a
miss. ``build/eco2/route.odb`` was kept with ``-o``, since its inputs had not
changed since eco2-3 wrote it.

Detailed routing
================

The base flow's detailed routing came to no violation after seven passes
and 5,238 s at 11 threads, at a peak of 39.5 GB::

  [INFO DRT-0199]   Number of violations = 30832.
  [INFO DRT-0199]   Number of violations = 4976.
  [INFO DRT-0199]   Number of violations = 3205.
  [INFO DRT-0199]   Number of violations = 88.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.

Closure and repair
==================

The closure round read the routed wires with the tokenizer loop 32 ps short,
where eco2-2 had been 1.2 ps over, and Vt alone gained 1.9 ps::

  closure: setup -32.1 ps and hold 3.5 ps against margins of 3 and 5 ps
  closure: tokenizer loop -30.2 ps against a margin of 3 ps
  closure: 56 cells changed Vt, setup -30.2 ps, hold 5.4 ps after 192 s

The repair stage then sized cells of the failing paths on the round's
extracted wires, as it did for ECO 1 in eco1-6::

  route_repair: setup -30.2 ps and hold 5.4 ps against margins of 3 and 5 ps
  route_repair: setup round 1, 26 of 293 cells stronger, setup -18.5 ps, hold 5.4 ps
  route_repair: setup round 2, 13 of 287 cells stronger, setup -18.5 ps, hold 5.4 ps
  route_repair: setup round 3, 1 of 267 cells stronger, setup -18.5 ps, hold 5.4 ps

It sized 40 cells, kept every fill cell but 64 in place and routed the 78
freed nets incrementally with the clock rules lifted. The router came to no
violation in six passes and 1,291 s at 11 threads
(1,668, 110, 81, 4, 4, 0). The second closure round read::

  closure: setup -16.3 ps and hold 5.6 ps against margins of 3 and 5 ps
  closure: 1 cells changed Vt, setup -16.3 ps, hold 5.6 ps after 184 s

So the incremental repair route works on ECO 2 as on ECO 1, and its routed
result kept what the sizing had found on the old wires (+2.2 ps more). It
does not reach 30 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - eco2-2, on eco1-3
     - eco2-4, on eco1-6
   * - Tokenizer loop at the start (ps)
     - -7.2
     - +2.6
   * - Tokenizer loop at global route after the ECO stage's repair (ps)
     - +9.9
     - -22.1
   * - Worst setup, routed, before the closure round (ps)
     - +1.2
     - -32.1
   * - Worst setup after the closure round (ps)
     - +5.9
     - -30.2
   * - Worst setup after the repair stage (ps)
     - not run
     - -16.3

Sign-off
========

``signoff run signoff/knysna_rp_eco2.toml --record -j 14``
(``build/signoff_eco2``, 1,482 s) ended SIGNOFF OPEN on slack alone, under
the new ``knysna_rp-eco2:slack`` row of ``signoff/pending``::

  OPEN  slack        41 of 42 items passed, 521 s
  fail setup/func/SS: -0.016276 ns (at least 0), u_tokenizer.cursor_select[20]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[32]$_DFFE_PP_/D; 63 of 26554 endpoints miss, by 0.295 ns in all
  SIGNOFF OPEN knysna_rp-eco2 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Frozen, equivalence, LVS, electrical, gate-level simulation, IR drop, routing
and DRC pass. Hold is +5.6 ps at FF, skew 59.0 ps, IR drop 1.01%, power
106.5 mW and wire length 840,956 um. ``runs/signoff.csv`` now holds this
run's ECO 2 figures.

What failed or went unchecked
=============================

ECO 2 on eco1-6 misses setup by 16.3 ps in the tokenizer loop, and the miss
stands in ``signoff/pending``. The loop is ECO 1's, and ECO 2 changes none
of its logic. The full new route of the ECO stage rebuilds every wire of the
loop, which cost it 26.6 ps at global route here against 1.6 ps on eco1-3,
before the stage's repair.
Why the same loop lost so much more on eco1-6's database, whose cells the
repair stage had sized on its extracted wires, was not looked into. The
incremental ECO stage that would keep the loop's wires hit the router
violations of eco2-3 and is not in the flow.
