=====================================================================
Run eco1-6: ECO 1 routed incrementally with the clock rules lifted
=====================================================================

This run took the sized database of run eco1-5 through a new incremental
detailed route, the closure round and GDS, and ended SIGNOFF PASS on
``signoff run signoff/knysna_rp_eco1.toml --record``. The repair stage of the
ECO revisions is now the one that produced it (``flow/route_repair.tcl``,
``flow/route_sizing.tcl`` and ``flow/route_incremental.tcl``).

Cause
=====

Run eco1-5 routed only the nets of the 65 sized and inserted cells, and the
router kept about 1,500 violations however many passes it took. Most of them
were spacing violations on M1 and M2 that a routed database shows as soon as
it is read back, with no cell changed. Their report from eco1-5 names a clock
net in 1,404 of the 1,573 violations, nearly always against VSS or VDD at a
cell's pin::

  violation type: Metal Spacing
          srcs: net:VSS net:clknet_0_u_matcher.g_matrix\[1\].u_gate.gated_clk
          bbox = (121.6260, 97.7490) - (121.6620, 97.7670) on Layer M1

The clock tree stage gives 540 clock nets non-default rules of double
spacing (``CTS_NDR_0`` to ``CTS_NDR_262``). The router met them when it first
routed those nets, but read back it judges the wires at the cell pins by the
wider spacing, which the pin access beside the rail cannot meet and which
the sign-off deck does not ask for.

Fix
===

The new ``flow/route_incremental.tcl`` takes the non-default rules off every
net before the incremental detailed route and puts them back before it
writes the database. ``flow/route_repair.tcl`` is the first trial script of
eco1-5 under the stage's old name. It sizes cells of the failing paths and
puts delay cells in front of the hold misses on the closure round's
extracted wires, keeps every fill cell where it stood unless a changed cell
covers it, destroys the wires of the changed cells' nets and routes them
globally in incremental mode. The sizing procedures moved to
``flow/route_sizing.tcl``. The stage that destroyed every wire and routed the
revision again from scratch (run eco1-4) is gone.

Run
===

The route started from eco1-5's global route database
(``build/eco1/trim/route.odb``), which its trial script had written with the
same commands at 8 threads, as ``make`` now runs them::

  route_trim: 63 cells sized, 2 delay cells, setup 0.6 ps, hold 7.1 ps
  route_trim: 65 cells changed, 173103 of 173187 fill cells put back
  route_trim: 366 fillers in the gaps
  route_trim: wires of 158 of 160 nets destroyed
  route_trim: global route done after 339 s

A trial script with the route commands of ``flow/route_incremental.tcl`` then
routed it at 11 threads. It found 738 nets without wires, since the global
router's incremental mode also frees the wires of 578 nets around the change,
three clock leaf nets among them, which carry no non-default rule. The
router came to no violation in four passes and 1,436 s, at a peak of
37.5 GB::

  ndr_route: 540 non-default rules lifted
  [INFO DRT-0199]   Number of violations = 2083.
  [INFO DRT-0199]   Number of violations = 124.
  [INFO DRT-0199]   Number of violations = 41.
  [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` found no violation on the result. The closure round
extracted it and found nothing to swap::

  closure: setup 2.6 ps and hold 7.1 ps against margins of 3 and 5 ps
  closure: 0 cells changed Vt, setup 2.6 ps, hold 7.1 ps after 162 s

Sign-off
========

``signoff run signoff/knysna_rp_eco1.toml --record -j 7`` (``build/signoff_eco1``,
2,040 s, beside ECO 2's ECO stage) ended::

  PASS  frozen       10 of 10 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 292 s
  PASS  lvs          7 of 7 items passed, 403 s
  PASS  electrical   13 of 13 items passed, 730 s
  PASS  slack        42 of 42 items passed, 738 s
  PASS  gatesim      24 of 24 items passed, 1169 s
  PASS  ir           2 of 2 items passed, 1310 s
  PASS  mutants      2 of 2 items passed, 1840 s
  PASS  routing      6 of 6 items passed, 1920 s
  PASS  drc          3 of 3 items passed, 2040 s
  SIGNOFF PASS knysna_rp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run of the same command failed only on the row
``knysna_rp-eco1:slack`` in ``signoff/pending``, under which nothing failed
any more. The row was removed and the command run again, with the result
above. The worst setup path still runs from ``u_tokenizer.cursor_select[8]``
into the level stack, now to ``level_remaining[165]``, at +2.6 ps. Hold is
+7.1 ps at FF, +13.2 ps at TT and +15.1 ps at SS. The worst slew is 306.9 ps
at FF on ``u_scatter.eco1_cell_7396/B`` (limit 320), clock skew 67.4 ps, IR
drop 1.01% and power 106.2 mW. The frozen check finds no change to ports,
pins, pin order, outline, clock tree or the upper layers, and 0.08% of the
base's cells moved.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco1-4
     - eco1-6
   * - Setup at SS (ps)
     - -4.7
     - +2.6
   * - Setup endpoints that miss
     - 12
     - 0
   * - Hold, worst corner (ps)
     - +5.2 (FF)
     - +7.1 (FF)
   * - Cells moved from the base (sign-off ``moved_pct``)
     - 0.09%
     - 0.08%
   * - Cell area (um2)
     - 12,734.3
     - 12,705.4
   * - Wire length (um)
     - 828,937
     - 828,677
   * - Power (mW)
     - 106.3
     - 106.2
   * - Repair route, detailed routing time
     - full, 5,323 s
     - incremental, 1,436 s

.. image:: eco1-6-cells.png

The picture (``runs/eco1-6-cells.png``, written by ``flow/eco_map.py`` from
the base's and this run's DEF files) shows the 5,980 cells that ECO 1 added
to the base in red and the 73 base cells that moved in blue.

Other attempts in this run
==========================

Two trials of the old full-route stage ran side by side before the cause
above was found, at 7 threads each, and were not taken further.

- Sizing after the repair on the new global route. The same sizing read
  -2.9 to +10.3 ps in one round on the global route's parasitics. After the
  hold repair and the legalization of the sized cells it read -19.6 ps, and a
  fresh global route of its output read -20.6 ps, against -3.1 ps for
  eco1-4's stage. The gain was not real, probably because the swaps left the
  estimated wires of the resized cells' nets stale.
- Buffer removal on the failing loop paths before that repair. The worst
  path of eco1-4 runs through thirteen buffers. ``remove_buffers`` did not
  resolve the cells it was given and stopped the session with a
  segmentation fault in ``grt::GlobalRouter::removeNet``. It was not run
  again.

What failed or went unchecked
=============================

The rule ``build/eco1/final.odb`` was not run end to end with the committed
scripts. Its parts ran as described, from eco1-5's trial database, at the
thread counts that ``make`` uses, and the detailed route ended before the
eight passes that the trial allowed, so the committed route, which allows 64,
would take the same passes. Why the global router freed 578 nets beyond the
changed ones was not looked into. They were routed again in detail, the
three clock leaf nets among them, and the frozen check passes on the clock
tree.
