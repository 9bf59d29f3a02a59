====================================================================
Run eco1-8: guides for the changed nets, and ECO 1's kept-wire route
====================================================================

This run took the ECO stage database of run eco1-7 (ECO 1 on signoff-11's
base, start wires kept) through detailed routing again, found why its
route could not converge, and fixed the ECO stage and the repair stage.

Cause
=====

The retry loop of ``flow/route_incremental.tcl`` took the route past its
third pass once both pins it had stopped on in eco1-7 had their nets freed.
The router then stalled at 112 violations from its eighth pass on. The DRC
report of the fifth pass named 32 nets, each shorted against the notch's
routing obstructions on M2 and M3::

  violation type: Short
    srcs: obstruction:  ...  net:net12503
    bbox = (214.6990, 112.8510) - (214.7990, 112.8690) on Layer M2

Each of those nets had a pin on a new tokenizer cell in the south arm of the
L, below the notch, and its other pins in the west arm. A probe of the ECO
stage's database showed that their guides were still the base's and did not
reach the new pin, and that the 5,639 new nets had no guides at all.
``route.guide`` held no new net either. In a session that has not routed
globally, the global router's incremental mode routes nothing, and the ECO
stage had started it on a freshly read database. The detailed router then
routed every changed net without a usable guide, and the nets between the
two arms went straight through the notch.

Fix
===

``flow/eco.tcl`` now destroys the changed nets' wires and runs pin access
and a full ``global_route`` in the incremental mode. The global router
routes only the nets without wires, so the kept nets stay as they are. On
eco1-7's database this took 158 s at 12 threads and routed 191,805 um with
no overflow. Afterwards every net to route had guides, and net12430's
reached its new pin below the notch.

``flow/route_repair.tcl`` started the incremental mode in the same way, so
it now also routes the freed nets with a global route of its own.
``flow/route_incremental.tcl`` writes the router's DRC report every five
passes, allows eight stops on DRT-1231, and routes the nets of any violation
left at the end again from nothing, for up to two rounds.

Run
===

The global route ran on eco1-7's ``route.odb`` in a session of its own, with
the same commands that ``flow/eco.tcl`` now runs. The database that the
committed stage writes differs only in the order of the changed nets' pins,
since eco1-7's stage had taken one pin of each off and put it back.

With guides, the route stopped again on DRT-1231 on the same SE pin of
``u_tokenizer.window_data[223]``, after 20,753 violations in the first pass
and 1,917 in the second. So the access point fault does not come from the
guides. The router's source raises DRT-1231 when a net's wires inside one
routing box touch a pin whose access points all lie outside that box. To
save a stop, the route was started again with both nets of eco1-7's stops
(net14817 and the net on ``u_matcher.cell_11881/A``) freed up front. The
committed loop frees each as it meets it, so a rebuild reaches this route
after two more stops if it meets the same pins.

The route then converged in seven passes and 2,314 s at 11 threads, with
a peak of 38.6 GB, and found no antenna violation::

  [INFO DRT-0199]   Number of violations = 20778.
  [INFO DRT-0199]   Number of violations = 1912.
  [INFO DRT-0199]   Number of violations = 1286.
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0199]   Number of violations = 0.
  route_incremental: 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-7, no guides, stops freed
     - guides, attempt 1
     - guides, stops freed
   * - Nets to route
     - 10,571
     - 10,569
     - 10,571
   * - Violations after passes 1, 2 and 3
     - 15,698, 1,172, 724
     - 20,753, 1,917, not reached
     - 20,778, 1,912, 1,286
   * - End
     - 112 shorts in the notch from pass 8 on, stopped by hand
     - DRT-1231 in pass 3
     - 0 violations after pass 7
   * - Wire length (um)
     - 764,684 at pass 12
     - not reached
     - 827,332

Closure
=======

The routed revision missed setup by far more than the stage's estimate of
-2.3 ps, since the incremental mode left all repair on routed wires to the
closure round and the repair stage. The round and the stage ran as the
committed Makefile runs them, the stage with its new global route::

  closure: setup -40.1 ps and hold -20.3 ps against margins of 3 and 5 ps
  closure: 662 cells changed Vt, setup -23.0 ps, hold -12.2 ps after 468 s
  route_repair: 91 cells sized, 2 delay cells, setup -11.1 ps, hold 5.1 ps
  route_repair: wires of 190 of 192 nets destroyed
  closure: setup -19.1 ps and hold 4.4 ps against margins of 3 and 5 ps
  closure: 16 cells changed Vt, setup -19.2 ps, hold 5.0 ps after 222 s

The repair stage's global route routed 1,159 nets, where it had destroyed
the wires of 190. The global router's ``-end_incremental`` had destroyed the
wires of the other nets on the sized cells. Its detailed route ended with 0
violations after six passes in 1,721 s, at 827,393 um.

The worst path is the tokenizer loop from ``u_tokenizer.cursor_select[9]``
to ``u_tokenizer.level_remaining[146]``, all in SLVT, through 19 of ECO 1's
new cells and a chain of buffers that the stage's repair added on placement
parasitics. Sizing on the extracted wires took it from -23.0 to -11.1 ps,
and the new wires of the sized cells cost 8 ps of that again.

.. list-table::
   :header-rows: 1

   * - Step of eco1-8
     - Setup at SS (ps)
     - Hold (ps)
   * - ECO stage, placement and extracted parasitics
     - -2.3
     - not reported
   * - Routed, before the closure round
     - -40.1
     - -20.3
   * - After the closure round
     - -23.0
     - -12.2
   * - After the repair stage's sizing, on the old wires
     - -11.1
     - +5.1
   * - Final, after the repair route and its closure round
     - -19.2
     - +5.0

ECO 1 signed off at +2.6 ps in run eco1-6, on the previous machine's base,
through a stage that destroyed every wire and repaired on a new global
route before its own repair stage.

The map of the final database (``runs/eco1-8-cells.png``, written by
``flow/eco_map.py`` against the base's DEF) shows 5,641 cells added in red
and 50 moved in blue. Most lie south of the notch's west edge, and the rest
in two upright strips and a horizontal band of the west arm.

.. image:: eco1-8-cells.png

The revision's folder was then renamed from ``build/eco1_inc`` to
``build/eco1``, so its new cells are named ``eco1_inc_cell_*``, where a
rebuild names them ``eco1_cell_*``.

Sign-off
========

``signoff run signoff/knysna_rp_eco1.toml --record -j 5`` on the final
database (``build/signoff_eco1``, 3,388 s) ends::

  FAIL  electrical   7 of 13 items passed, 385 s
        fail slew/func/SS: 99 pins over; worst u_scatter.eco1_inc_cell_1133/C 0.4185 ns (at most 0.32), ...
  FAIL  slack        41 of 42 items passed, 392 s
        fail setup/func/SS: -0.019203 ns (at least 0), u_tokenizer.cursor_select[12]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[111]$_DFFE_PP_/D; 91 of 26518 endpoints miss, by 0.5275 ns in all
  SIGNOFF FAIL knysna_rp-eco1 (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check (0.056% of the base's cells moved, the clock tree within
its listed exceptions), equivalence with the patched RTL, LVS, DRC, the
grid, IR drop, gate-level simulation and mutants passed, so the kept wires
and the restored fill hold together. The run was made from a copy of the
working tree under ``/var/cache``, where the lock folder that the command
compares does not exist, so the lock group reads not applicable and was not
checked in this run. Its figures went to ``runs/signoff.csv``. Both misses
stand in ``signoff/pending``.

Repair on the global route
==========================

A trial copy of ``flow/eco.tcl`` (not committed) tried to repair the
incremental stage on the global route, as the full-route stage does. The kept
wires took the start's extracted parasitics and the routed nets a per-net
estimate with the parasitics source set to the global route. The loop then
read -2.0 ps and the worst setup -2.3 ps, the same as the placement estimate,
so the per-net estimate did not change the parasitics. ``repair_design`` then
stopped on a kept net that the global router had not routed::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tokenizer.cell_17325/Y' and net '_67126_' at grid (317775, 72675): found route to 1 pins, expected 2

The repair on the global route needs a global route of every net it reads,
which the kept nets do not have, and the trial ended there.

What failed or went unchecked
=============================

ECO 1 with the start's wires kept is not signed off: setup misses by
19.2 ps and 99 pins break the slew limit. The lock group was not compared
in its sign-off run. The cause of DRT-1231 on the SE pin was not found. ECO 2
was not rebuilt on this database, and the full-route ECO 1 was not rebuilt on
this machine.
