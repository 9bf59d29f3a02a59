==============================================================
Run eco1-2: ECO 1 repaired again on the global route
==============================================================

This run rebuilt the ECO 1 revision from the signoff-9 base with the ECO
stage of this commit, then ran the base flow's detailed routing at 11
threads, its closure round and GDS stages, and ``signoff run --record`` at
7 jobs. The ECO stage ran at 8 threads. It is the second routed ECO 1
database, and it replaces that of run eco1-1.

Cause
=====

Run eco1-1 repaired the copied cones on placement parasitics only. Its
repair ended at -7.7 ps there, and the same database read -97.3 ps at global
route. The slew misses of its sign-off run sat on a few nets that the stage
had reused from the base. Each of them was a base repair buffer's output
whose fanout the copied cones had raised, for example ``place10777`` from 44
to 127 loads and ``place9432`` from 70 to 162. On placement parasitics they
looked legal, and routed they reached 546 ps.

Fix
===

``flow/eco.tcl`` now repairs a second time once the full global route is
done, on its parasitics. Slew and capacitance take the base flow's margin of
25% (``ROUTE_SLEW_MARGIN``), then setup is repaired with a 10 ps margin and at
most 1,200 iterations (``ECO_ROUTE_ITERATIONS``), and hold with a 15 ps margin.
New and resized cells are legalized with every other cell locked, inside an
incremental global route. The moved-cell count is taken after this repair.

The stitching of new scan flops now prefers a chain member that shares the
new flop's clock leaf, and whose successor does too. For the flop of eco1-1's
hold miss, ``u_scatter.b_count_value[13]``, none of the eight nearest members
qualified, so it went into the same place as before.

Result
======

::

  eco: at global route, tokenizer loop -24.7 ps, worst setup -74.2 ps at SS
  eco: after slew repair, tokenizer loop -23.4 ps, worst setup -61.8 ps at SS
  eco: 5978 cells added, 4857 removed, 528 resized, 70 moved (0.08% of 88148)
  eco: tokenizer loop at SS 35.8 ps before, -24.7 ps at global route before its repair, -6.7 ps after
  eco: worst setup at SS 3.8 ps before, -74.2 ps at global route before its repair, -15.4 ps after
  eco: run time 2611 s with 8 threads

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 828656 um.
  closure: setup -14.3 ps and hold -11.7 ps against margins of 3 and 5 ps
  closure: 20 pins over 300 ps of slew at SS
  closure: 179 cells changed Vt, setup -14.4 ps, hold -8.7 ps after 210 s

The slew repair on the global route found 55 nets over the margin and
buffered 46 of them. Detailed routing took 4,211 s and peaked at 38.9 GB. The
closure round found no faster twin for the worst loop path, whose cells are
all SLVT except the capturing flop.

.. list-table::
   :header-rows: 1

   * - Figure (SS for setup and slew, FF for hold)
     - eco1-1
     - eco1-2
   * - Worst setup at global route after the stage (ps)
     - -97.3
     - -15.4
   * - Worst setup after the closure round (ps)
     - -41.6
     - -14.4
   * - Worst hold after the closure round (ps)
     - -13.0
     - -8.7
   * - Pins over 300 ps after the closure round
     - 292, worst 561.8 ps
     - 20, worst 317.3 ps
   * - Cells added, removed, moved
     - 5,647, 4,857, 54
     - 5,978, 4,857, 70
   * - Wire length (um)
     - 828,511
     - 828,656

.. image:: eco1-cells.png
   :width: 600
   :alt: new and moved cells of eco1-2 over the die

The picture (``runs/eco1-cells.png``, written by ``make eco1-map`` with
``flow/eco_map.py`` from the two DEF files) shows the 5,978 added cells in
red and the 70 moved ones in blue. The copied tokenizer cones fill the middle
of the die, and the copied scatter cones sit in the channels between the
buffer banks in the west.

Sign-off
========

``signoff run signoff/knysna_rp_eco1.toml --record -j 7`` (written to
``build/signoff_eco1``) ended::

  SIGNOFF FAIL knysna_rp-eco1 (not signed off): 27 passed; failed: electrical; open: slack; not applicable: antenna, rebuilt, levels, faults, record
  fail pending/*: nothing fails under the pending row knysna_rp-eco1:electrical: remove the row
  fail setup/func/SS: -0.014362 ns (at least 0), u_tokenizer.cursor_select[9]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[145]$_DFFE_PP_/D; 131 of 26518 endpoints miss, by 0.6647 ns in all
  fail hold/func/FF: -0.009399 ns (at least 0), rec_data[43] to u_ingress.pin_data[43]$_DFF_P_/D; 1 of 26472 endpoints miss, by 0.009399 ns in all

The slew limit now holds at every corner (worst 295.3 ps at SS on
``u_scatter.eco1_cell_2371/A2`` and 306.9 ps at FF). The electrical group
failed only because its pending row had nothing left under it. The row is
removed, and the run was not repeated. Setup misses by 14.4 ps at SS on 131
endpoints of the loop, against 41.6 ps on 249 in eco1-1. The new scan link's
hold miss is gone. One record input now misses hold by 9.4 ps at FF, 5.2 ps
at TT and 0.5 ps at SS, on ``rec_data[43]`` through its input buffer
``input15110`` to ``u_ingress.pin_data[43]``. Neither cell is in a copied
cone, and the closure round had already given the buffer its slower RVT twin.
The cause was not traced. The stage destroys and routes again every signal
and clock wire, so the port's wire and the flop's leaf are new, which is the
first place to look.

The frozen check passed against the signoff-9 base (70 cells moved, 0.08%),
and so did equivalence with the patched synthesis, the rtl check, LVS, DRC,
routing, the bench, coverage, mutants and gate simulation. IR drop is 1.01%,
power 106.2 mW, cell area 12,702 um2, port registers within 26.0 ps of the
mean, clock pin slew 44.6 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco1-1
     - eco1-2
   * - Setup at SS (ps), endpoints missing
     - -41.6, 249
     - -14.4, 131
   * - Hold at FF (ps)
     - -13.0
     - -9.4
   * - Pins over the slew limit
     - 243, worst 546.3 ps
     - 0, worst 306.9 ps
   * - Groups failed or open
     - slack, electrical
     - slack (electrical only on its stale row)

ECO 2 stage tried on eco1-1
===========================

While this run's ECO stage went on, the same stage ran ECO 2 on the eco1-1
database at 4 threads, to try the script on a routed ECO 1 revision. It was
not routed in detail. ::

  eco: 14160 endpoints compared, 205 changed or new
  eco: 719 logic cells and 18 registers to copy, 205 endpoints and 0 clock gates to move
  eco: 1234 cells added, 597 removed, 397 resized, 80 moved (0.09% of 88938)
  eco: scan chains 775 to 792 elements, spread 2.2%
  eco: worst setup at SS -41.6 ps before, -31.2 ps at global route before its repair, -18.0 ps after

The 16 counter flops hang on one ungated leaf between 34 and 53 um from its
nearest register, and their shift links were repaired for hold at global
route.

The loop's reserve
==================

The base's loop has +35.8 ps routed at SS (droute-4), and ECO 1 on it ends at
-14.4 ps, also at SS on a loop path. The script therefore costs the routed
loop 50.2 ps, and the base's reserve becomes 70 ps, that cost with 20 ps to
spare (``doc/spec.rst``, ``flow/final_report.tcl``). The plan's 60 ps is
replaced. The base still misses it, and ``tokenizer_loop_reserve`` stays in
``signoff/pending``.

What failed or was not tried
============================

The loop still misses by 14.4 ps routed. On the worst path, from
``u_tokenizer.cursor_select[9]`` to ``u_tokenizer.level_remaining[145]``, the
base's cells end at 782.0 ps and the copied cells from ``eco1_cell_3200`` on
take another 423.6 ps, 160 ps of it in the buffered select of the corrected
length. The capturing flop stays LVT. Not tried: sizing
or buffering after detailed routing (which needs an incremental detailed
route that has failed on this database before), and a patch that keeps the
base's enable cones.
