==========================================================
Run eco1-1: ECO 1 on the signed-off base, routed to GDS
==========================================================

This run built the ECO 1 revision from the database of run signoff-9 with
``make eco1-route`` (``flow/eco.tcl`` at 6 threads), the base flow's detailed
routing at 11 threads and its closure round at 12 threads, and then ran
``make eco1-signoff``. It is the first ECO 1 database with routing and a GDS.
The flow is that of commit e90e412.

The ECO stage
=============

The stage copied the changed cones of 920 endpoints from the patched
synthesis, added the 13 new flops on existing clock leaves and scan chains,
removed the overrun flag's flop, and swept the base cells that nothing read
any more. Setup was repaired on every miss with a 10 ps margin. ::

  eco: 4938 logic cells and 13 registers to copy, 920 endpoints and 7 clock gates to move
  eco: after placing, tokenizer loop -195.3 ps, worst setup -964.7 ps at SS
  eco: 5647 cells added, 4857 removed, 369 resized, 54 moved (0.06% of 88148)
  eco: scan chains 775 to 784 elements, spread 1.2%
  eco: tokenizer loop at SS 35.8 ps before, -38.2 ps at global route
  eco: worst setup at SS 3.8 ps before, -97.3 ps at global route
  eco: run time 2262 s with 6 threads

Routing and closure
===================

Detailed routing from the full global route converged as the base's did, in
six passes, to no violation. It took 4,538 s and peaked at 39.4 GB. The
closure round, with every cell of a failing path allowed a faster twin, took
setup from -98.2 ps to -41.6 ps and then stopped finding cells to change. ::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 828511 um.
  closure: setup -98.2 ps and hold -20.8 ps against margins of 3 and 5 ps
  closure: 292 pins over 300 ps of slew at SS
  closure: setup round 1, 558 cells faster, setup -41.6 ps, hold -20.8 ps
  closure: tokenizer loop -41.6 ps against a margin of 3 ps
  closure: 637 cells changed Vt, setup -41.6 ps, hold -13.0 ps after 253 s

.. list-table::
   :header-rows: 1

   * - Figure (closure round's own extraction, SS for setup)
     - Base (droute-4)
     - ECO 1 (eco1-1)
   * - Setup WNS after the round (ps)
     - +3.8
     - -41.6
   * - Tokenizer loop (ps)
     - +35.8
     - -41.6
   * - Hold WNS after the round (ps)
     - +3.4
     - -13.0
   * - Pins over 300 ps of slew at SS
     - 12
     - 292, worst 561.8 ps
   * - Wire length (um)
     - 798,329
     - 828,511
   * - Cells moved
     -
     - 54 (0.06%)

Cause
=====

The clamp holds the walk for one cycle, which adds a term to the enable of
every register that the walk loads. The stage therefore finds 920 changed
endpoints and replaces their cones with about 4,900 cells from a fresh
synthesis, which lack the base's placement-time repair. The loop costs 77 ps
against the base's +35.8 ps, about 20 ps of it in the three cells of the
corrected length's select and the rest in the copied cones. The slow pins lie
on the copied scatter and tokenizer cones, whose drivers the stage's repair
left at the sizes synthesis gave them. The hold misses are on the same cones.

Sign-off
========

``make eco1-signoff`` (``signoff run signoff/knysna_rp_eco1.toml --record -j
10``, written to ``build/signoff_eco1``) ended::

  SIGNOFF FAIL knysna_rp-eco1 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.041562 ns (at least 0), u_tokenizer.cursor_select[10]$_SDFFE_PP0P_/QN to u_tokenizer.cursor[4]$_SDFFE_PP0P_/D; 249 of 26518 endpoints miss, by 3.648 ns in all
  fail hold/func/FF: -0.013022 ns (at least 0), u_scatter.b_count_value[13]$_DFF_P_/QN to u_scatter.capacity_left[9]$_SDFFE_PP0P_/SI; 1 of 26472 endpoints miss, by 0.01302 ns in all
  fail slew/func/SS: 243 pins over; worst u_scatter.eco1_cell_1168/C 0.5463 ns (at most 0.32)

The frozen check passed against the signoff-9 base (ports, pins, pin order,
outline, clock tree, and the V7 to M9 layers), with 54 cells moved (0.06%),
5,647 added and 4,857 removed. Equivalence with the patched synthesis, the
rtl check, LVS, DRC, routing, the bench, coverage, mutants and gate
simulation passed. IR drop is 1.01%, power 106.2 mW, cell area 12,659 um2,
port registers within 28.5 ps of the mean, clock pin slew 44.6 ps at TT.

The two failing groups were added to ``signoff/pending`` while the run was
going, after it had read the list, so the verdict is FAIL and not OPEN. The
run was not repeated.

What failed or was not tried
============================

The revision is not signed off. Not tried: a patch that keeps the base's cones and
adds only the hold and the select (which needs the base's own enable nets to
be found), a slew repair of the copied cones before routing with the same
margin as the base's global-route stage, and hold repair after routing.
ECO 2 has not run on this database.
