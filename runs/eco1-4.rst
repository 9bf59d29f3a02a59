=====================================================
Run eco1-4: ECO 1 repaired after detailed routing
=====================================================

This run took the closure database of run eco1-3 through the new stage
``flow/route_repair.tcl`` and the base flow's detailed routing, closure round
and GDS stages again (``make build/eco1/final.gds`` with the base and the
eco1-3 closure database kept by ``-o``, the repair at 8 threads, the rest at
11). It then ran ``signoff run --record`` on the result.

Cause
=====

eco1-3 missed setup by 9.3 ps at SS on 66 endpoints of the tokenizer loop
and hold by 9.6 ps at FF on ``rec_data[43]``. Every cell of the worst loop
path was already SLVT, so the closure round had nothing left to swap, and the
record input's buffer and flop had no slower Vt that would close hold. Both
needed cells of another size or new cells, and so a routing change.

The worst loop path, read on the extracted wires of eco1-3, runs from
``u_tokenizer.cursor_select[9]`` through two buffers, a BUFx16f with 24 loads
and 46 ps of wire to its far load, an OR4x2 that drives 11.3 fF in 63 ps, and
about twenty cells of the ECO 1 cones to ``u_tokenizer.cursor[4]``. Its
launching clock arrives 31 ps after the capturing one.

Fix
===

The new stage reads the closure round's extracted wires and sizes each cell
of the failing setup paths to a stronger drive of its own Vt, keeping a size
only where the endpoint gains, the worst setup and hold slacks get no worse
and the cell keeps 20 ps of hold slack. It then puts a buffer or delay cell
in front of each hold endpoint under 5 ps. ::

  route_repair: setup -9.3 ps and hold -8.8 ps against margins of 3 and 5 ps
  route_repair: setup round 1, 60 of 301 cells stronger, setup 0.1 ps, hold -8.8 ps
  route_repair: setup round 2, 3 of 86 cells stronger, setup 0.6 ps, hold -8.8 ps
  route_repair: u_ingress.pin_data[43]$_DFF_P_/D hold -8.8 to 10.4 ps, setup 339.9 ps
  route_repair: u_ingress.pin_data[37]$_DFF_P_/D hold 0.7 to 11.9 ps, setup 322.0 ps
  route_repair: 63 cells sized, 2 delay cells, setup 0.6 ps, hold 7.1 ps

The stage first routed only the nets of the 65 changed cells again, in the
same session, with every other wire kept (trial in ``build/eco1_repair``).
The detailed router took every region in each pass, about 28 minutes a pass
at 8 threads and 40 GB, left 3,738 violations after its first pass and 1,818
after its second, and then stopped on a pin that no changed net reaches::

  [ERROR DRT-1231] Pin u_matcher.g_matrix\[46\].stored\[12\]$_DFF_P_/D does not have access point

An incremental route was therefore no faster than a full one here, and did
not converge. The stage now destroys every signal wire after the sizing, as
the ECO stage does, routes globally, and repairs once more on the global
route with the ECO stage's settings. That second repair is what brought the
same loop and input into margin in ECO 2's stage. ::

  route_repair: at global route, setup -14.6 ps, hold 2.0 ps
  route_repair: after the repair on the global route, setup -2.7 ps, hold 7.8 ps
  route_repair: wrote build/eco1/repair/route.odb after 1154 s

The repair on the global route resized 169 cells (56 up, 113 in Vt), added 56
buffers, swapped pins on 102 cells and added 266 hold buffers.

Routing and closure
===================

The base flow's detailed routing ended with no violation after 5,323 s at
11 threads, from 29,653 violations after its first pass. The closure round
then read the routed wires::

  closure: setup -7.9 ps and hold 1.3 ps against margins of 3 and 5 ps
  closure: setup round 1, 17 cells faster, setup -4.7 ps, hold 1.3 ps
  closure: tokenizer loop -4.7 ps against a margin of 3 ps
  closure: 3 of 27 capturing flops faster, setup -4.7 ps, hold 1.3 ps
  closure: hold round 1, 6 cells slower, setup -4.7 ps, hold 5.1 ps
  closure: 26 cells changed Vt, setup -4.7 ps, hold 5.1 ps after 171 s

The new route lost most of what the sizing had gained on the old wires. The
sized database read +0.6 ps on eco1-3's extracted wires, -14.6 ps on its new
global route, -2.7 ps after the repair there, and -7.9 ps once routed in
detail.

Sign-off
========

``signoff run signoff/knysna_rp_eco1.toml --record -j 7`` (``build/signoff_eco1``,
1,977 s)::

  PASS  frozen       10 of 10 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  electrical   13 of 13 items passed, 437 s
  OPEN  slack        41 of 42 items passed, 441 s
  fail setup/func/SS: -0.004727 ns (at least 0), u_tokenizer.cursor_select[8]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[160]$_DFFE_PP_/D; 12 of 26518 endpoints miss, by 0.02479 ns in all
  PASS  gatesim      24 of 24 items passed, 1263 s
  PASS  ir           2 of 2 items passed, 1352 s
  PASS  routing      6 of 6 items passed, 1698 s
  PASS  drc          3 of 3 items passed, 1977 s
  SIGNOFF OPEN knysna_rp-eco1 (not signed off): 28 passed; open: slack

Hold now passes at every corner, +5.2 ps at FF into the write data of
``u_scatter.u_bank_b3``, +14.2 ps at TT and +17.4 ps at SS on the record
inputs. The worst slew is 299.3 ps at FF on ``u_decode.cell_1524/A``. IR drop
is 1.01% and power 106.3 mW. ``make handoff-eco1`` wrote the views again, and
every abstract, notch and pin-order check passed.

The worst loop path, read on this database's extracted wires, launches from
``u_tokenizer.cursor_select[8]`` at 326.7 ps of clock insertion and captures
at ``u_tokenizer.level_remaining[160]`` at 284.0 ps. After 18.9 ps of
common-path pessimism is given back, the two leaves still cost the path
23.8 ps, in a tree that the ECO may not change, which is more than the whole
miss. The capturing flop is SLVT and takes 19.4 ps of setup time. The same OR4x2 as in eco1-3 drives 11.4 fF over a long wire
in 61 ps, and four buffers in a row from the repair on the global route take
77 ps.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco1-3
     - eco1-4
   * - Setup at SS (ps)
     - -9.3
     - -4.7
   * - Setup endpoints that miss
     - 66
     - 12
   * - Hold, worst corner (ps)
     - -9.6 (FF)
     - +5.2 (FF)
   * - Cells moved from the base (sign-off ``moved_pct``)
     - 0.08%
     - 0.09%
   * - Cell area (um2)
     - 12,701.8
     - 12,734.3
   * - Wire length (um)
     - 828,656
     - 828,937
   * - Power (mW)
     - 106.2
     - 106.3

.. image:: eco1-4-cells.png

The picture (``runs/eco1-4-cells.png``, written by ``flow/eco_map.py`` from
the base's and this run's DEF files) shows the 6,313 cells that ECO 1 added
to the base in red and the 80 base cells that moved in blue.

What failed or was not checked
==============================

ECO 1 is not signed off: setup misses by 4.7 ps at SS on 12 loop endpoints.
The sizing that would close it on the old wires could only be routed by a
full new route, which moved the loop's wires and lost about 8 ps of it. The
incremental route of only the changed nets, which would keep the gain, still
had 1,788 violations in its third pass when it stopped on DRT-1231. Its violations were not located, since
the router writes its report only at the end.

A probe after the sign-off run loaded the eco1-3 closure database, changed
no cell, took the fill out and placed it again, and ran the detailed router
incrementally for its first pass (``/tmp`` script, ``build/incr_probe``, 8
threads). It found no violation in the first fifth of the pass and 1,691 by
its end::

  Completing 30% with 661 violations.
  Completing 100% with 1691 violations.
  [INFO DRT-0199]   Number of violations = 1691.

Its second pass still counted 1,691 at 80%, after 33 minutes, and was
stopped then to end the session, so no violation report was written.

So the violations of the incremental route do not come from the repair's
changes. They come from reloading the routed database into the router, or
from the fill placed again, and the same cause likely explains the million
violations of run eco1-trial. The next attempt should read the router's
report of such a probe, by type and place, and try the incremental route with
the fill kept in place.

ECO 2 (run eco2-2) was built on the database of eco1-3, not on this one. Its
sign-off stands for that start. The ``eco2`` targets now rebuild ECO 2 from
this database, which takes about two and a half hours with its sign-off, and
that rebuild was not run. ``signoff run --release`` was not run on ECO 1.
