==============================================================
Run eco2-2: ECO 2 with its new flops beside their leaves
==============================================================

This run built the ECO 2 revision again from the database of run eco1-3
with ``make eco2-final`` (``flow/eco.tcl`` at 8 threads, the base flow's
detailed routing at 11 threads, its closure round and GDS stages), and then
ran ``signoff run --record`` on it. The flow is that of commit ab80ae3.

Cause
=====

In eco2-1 the 16 counter flops took the leaf of the nearest ungated register
of ``clk``. The counter's logic sits where no ungated register lies within
34 um, so all 16 went on ``clknet_leaf_8_clk_regs`` at 34 to 53 um from its
nearest sink. Their clock pins reached 297.9 ps of slew, and their scan links
started on other leaves, which left hold at -39.1 ps at FF after every
repair.

Fix
===

``flow/eco.tcl`` now takes the nearest leaf with room, at most eight new
flops a leaf, and places a flop that lies more than 10 um from its register
beside that register. The moved flops stay fixed while the placer spreads the
other new cells, and are then legalized alone. The scan stitch, which prefers
a chain member on the flop's own leaf, then finds one. ECO 1's 13 flops all
lay within 10 um of their registers with at most six on one leaf, so the rule
changes nothing there. ::

  eco: u_regs.unmatched_count\[0\]$_SDFFE_PP0P_ on leaf clknet_leaf_8_clk_regs, 53.2 um from u_scatter.room_left\[4\]$_SDFFE_PP0P_
  eco: u_regs.unmatched_count\[2\]$_SDFFE_PP0P_ on leaf clknet_leaf_5_clk_regs, 54.0 um from u_scatter.bank_fill\[3\]$_SDFF_PP0_
  eco: u_regs.unmatched_count\[0\]$_SDFFE_PP0P_ stitched into chain 1 after u_scatter.room_left\[4\]$_SDFFE_PP0P_
  eco: 16 chains, 775 to 789 elements, spread 1.8%
  eco: 17 new flops moved beside their registers

The counter flops now sit 35 to 54 um from their logic instead of from their
clock, and the register read path grew. Setup after placing read -451.1 ps
at SS on ``u_regs.response_data``, which the repair at placement and the
second repair on the global route mended.

The ECO stage
=============

::

  eco: 14160 endpoints compared, 189 changed or new
  eco: 694 logic cells and 18 registers to copy, 189 endpoints and 0 clock gates to move
  eco: 972 cells added, 562 removed, 139 resized, 31 moved (0.03% of 89269)
  eco: tokenizer loop at SS -7.2 ps before, -8.8 ps at global route before its repair, 9.9 ps after
  eco: worst setup at SS -9.3 ps before, -19.5 ps at global route before its repair, -6.9 ps after
  eco: run time 1584 s with 8 threads

Hold repair at placement started at -0.9 ps on ``u_ingress.pin_data[43]``,
the record input that eco1-3 misses, and ended with 26 buffers. On the
global route it needed 55 more.

Routing and closure
===================

Detailed routing from the full global route converged to no violation in
5,781 s with 11 threads and a peak of 39.5 GB. ::

  Total wire length = 840560 um.
  closure: setup 1.2 ps and hold 3.5 ps against margins of 3 and 5 ps
  closure: 17 pins over 300 ps of slew at SS
  closure: tokenizer loop 5.9 ps against a margin of 3 ps
  closure: 11 cells changed Vt, setup 5.9 ps, hold 5.5 ps after 199 s

.. image:: eco2-cells.png
   :width: 600
   :alt: new and moved cells of eco2-2 over the die

The picture (``runs/eco2-cells.png``, ``make eco2-map``) shows the 972 added
cells in red and the 31 moved ones in blue against eco1-3.

Sign-off
========

The whole of ``signoff run signoff/knysna_rp_eco2.toml --record -j 7``
ran on the routed database (``build/signoff_eco2``). Its first run failed
the gate-level simulation, from one random start of each netlist. The ECO 1
bench's summary monitor judged feature words from time zero, and a random
start raised ``feat_valid`` before the first core reset had acted::

  ERROR       1.412 ns bench: summary 0x169d sets OVERRUN, which the clamp replaces

The sign-off command judges no output before reset, and the base bench's own
checks wait for ``checks_on``. The ECO 1 bench patch now waits for it too
(``eco/eco1/bench.patch``), and the RTL of both copies is unchanged. The run
was then repeated in full::

  PASS  frozen       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS knysna_rp-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +5.9 ps at SS, on the tokenizer loop from
``u_tokenizer.cursor_select[13]`` to ``u_tokenizer.cursor_select[28]``. Hold
is +5.1 ps at FF, on ``rec_data[23]`` to ``u_ingress.pin_data[23]``. The
worst slew is 310.6 ps at FF on ``u_tokenizer.cell_10305/A1``, against 320.
IR drop is 1.01%, and power 106.4 mW. ``make handoff-eco2`` wrote the views,
with every abstract, notch and pin-order check passing.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2-1
     - eco2-2
   * - Cells added, moved
     - 1,035, 45 (0.05%)
     - 972, 31 (0.03%)
   * - Loop after the stage at global route (ps)
     - -4.7
     - +9.9
   * - Closure setup, hold (ps)
     - -9.2, -39.1
     - +5.9, +5.5
   * - Wire length (um)
     - 839,307
     - 840,560
   * - Detailed routing (s)
     - 5,557
     - 5,781
   * - Sign-off setup at SS, hold at FF (ps)
     - -9.2, -39.1 (four groups run)
     - +5.9, +5.1
   * - Verdict
     - SIGNOFF PARTIAL, slack open
     - SIGNOFF PASS

What failed or was not checked
==============================

The revision is signed off. Its start, eco1-3, is not. It misses setup by
9.3 ps and hold by 9.6 ps, and ECO 2's own repair on the global route brought
both into margin here. So the ECO 2 revision holds both changes within the
limits, while the ECO 1 revision alone does not.

The rule that moves a new flop beside its register was run on ECO 2 only.
By the figures of eco1-2's log, it changes nothing in ECO 1, but ECO 1 was not
run again with it. The counter's register read path now crosses about 50 um,
which the repair mended with buffers. A placement of the counter among
ungated registers nearer its logic was not looked for.

The ECO 1 bench fix came after the ECO 1 sign-off run, whose gate-level
simulation had passed without it, and that run was not repeated.
