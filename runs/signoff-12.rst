======================================================================
Run signoff-12: the base laid out again with the enable and scan fixes
======================================================================

This run rebuilt the base from an empty ``build/`` on the RTL of commit
ee8a093 and the flow and constraints of commit 88d4ec9, and signed it off.
Four changes reach the layout. A record now starts only while ENABLE is 1,
and a record waiting for it leaves the tokenizer idle (``rtl/rp_tokenizer.sv``).
Both modes' hold exceptions from ``reg_clk`` to ``clk`` now name the ``clk``
flops' data pins and the clock gate enables, so ``scan_out[8]`` keeps its
hold check. The closure round's loop rounds aim at the loop's 70 ps reserve
instead of 65 ps. ``make scan-en-report`` measures ``scan_en`` at the
boundary.

Placement ran once under the earlier ``constraints/func.sdc``. The clock tree
stage was then stopped, the hold exception narrowed, and the flow started
again from the placed database. Placement repairs setup only, which the
exception does not touch, so its database stands for the new constraints.
The run then ended::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, scan and grid
     - 5
   * - Placement (8 threads)
     - 21
   * - Clock tree, 5,155 hold buffers
     - 13
   * - Global routing and repair (12 threads)
     - 19
   * - Detailed routing, 0 violations after 7 passes (11 threads)
     - 94
   * - Closure round and GDS
     - 14
   * - ``signoff run --record -j 6``, beside the ECO 1 stage
     - 43

Results
=======

The new ``scan_out[8]`` hold check in ``shift`` reads +30.9 ps at FF, met by
the clock tree stage's and the route stage's hold repair, which release
``scan_en`` and now see the port. The closure round read setup -8.0 ps and
hold +5.2 ps on the routed database, and ended at +3.9 ps and +5.2 ps after
496 Vt swaps. Its six loop rounds took the tokenizer loop from +8.8 ps to
+29.5 ps against the 70 ps aim and stopped there, with 19.5% SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - Setup WNS at SS (ps)
     - +3.1
     - +3.9
   * - Hold WNS at FF, TT and SS (ps)
     - +3.5, +7.7, +7.7
     - +5.2, +17.0, +18.8
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - not checked
     - +30.9
   * - Clock skew, all ``clk`` registers (ps)
     - 62.8
     - 76.9
   * - Port registers from the mean (ps)
     - 26.8
     - 39.2
   * - Clock pin slew at TT (ps)
     - 44.4
     - 54.0
   * - Worst signal slew (ps)
     - 299.6
     - 291.8
   * - Static IR drop
     - 1.01% (7.0 mV)
     - 1.01% (7.0 mV)
   * - Power on the workload (mW)
     - 105.4
     - 105.2
   * - Wire length (um)
     - 798,463
     - 791,596
   * - Placed cells (own report)
     - 88,136
     - 87,673
   * - Tokenizer loop at SS (own report, ps)
     - +33.4
     - +29.5

The ``scan_en`` report gave these times at the block's pins, counted from
the clock edge, with the specification's uncertainty::

  scan_en: clk     slow settle 3445.6 ps before the edge, hold 268.9 ps after it
  scan_en: reg_clk slow settle 1588.6 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2175.8 ps before the edge, hold 180.0 ps after it
  scan_en: reg_clk fast settle  960.5 ps before the edge, hold   0.0 ps after it

``scan_en`` reaches the 12,410 scan flops and the clock gates through a
buffer tree that the flow builds for slew alone, so it settles in more than
three ``clk`` periods at SS. The integration notes give these figures in their port table.

The target report, the scan shift through all 16 chains (12,410 flops) and
the four-state simulation passed, and each refused its broken input. The
hand-off views of the base were written from this database.

What failed or went unchecked
=============================

The target report misses its one known row, the tokenizer loop's reserve for
ECO 1 (+29.5 ps against 70 ps), which stands in ``signoff/pending``. The
mutants group passed with 29 of 30 mutants caught and 18 of 20 control
mutants. Two survivors got no new test. One holds the saturation of
``matched_count`` at 511, which no record reaches, since a record matches at
most 256 features. The other changes ``input_beats_over``, which only a
record of 2^21 beats sets. ``signoff run --release`` was not run on this
database. The DRC group covers 156 of the die's 780 windows, as in
signoff-11. The run was not one ``make signoff`` invocation, and the ECO
revisions were not built to their end (run eco1-9).
