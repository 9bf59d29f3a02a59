=====================================================================
Run signoff-11: the base rebuilt on a new machine and signed off
=====================================================================

The machine that held ``build/`` was replaced, so nothing of the earlier
databases was left. This run rebuilt the base from the committed files of
commit 01009af with ``make final`` into an empty ``build/``, then ran
``make signoff-run`` (``signoff run signoff/knysna_rp.toml --record -j 6``)
and the base steps of ``make signoff`` one by one: the target report, the
scan shift, the four-state simulation, each with its broken input, the
hand-off views and both pin-order checks. It ended::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stages of ECO 1 ran beside the sign-off and the own checks, so the
times of those two are longer than on an idle machine.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, scan and grid
     - 5
   * - Placement
     - 14
   * - Clock tree
     - 7
   * - Global routing and repair
     - 12
   * - Detailed routing (0 violations, peak 38.7 GB)
     - 78
   * - Closure round and GDS
     - 7
   * - ``signoff run --record``, beside two ECO stages
     - 39
   * - Own checks and hand-off views
     - 28

Results
=======

The rebuild came within a few tenths of a picosecond of signoff-10, which
was built from the same frozen RTL and the same flow. The closure round read
setup +3.1 ps and hold +3.4 ps after 699 Vt swaps (signoff-10, 709).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - Setup WNS at SS (ps)
     - +3.1
     - +3.1
   * - Hold WNS at FF, TT and SS (ps)
     - +3.5, +8.8, +9.3
     - +3.5, +7.7, +7.7
   * - Clock skew, all ``clk`` registers (ps)
     - 63.6
     - 62.8
   * - Port registers from the mean (ps)
     - 27.5
     - 26.8
   * - Clock pin slew at TT (ps)
     - 44.5
     - 44.4
   * - Static IR drop
     - 1.01% (7.0 mV)
     - 1.01% (7.0 mV)
   * - Power on the workload (mW)
     - 105.4
     - 105.4
   * - Wire length (um)
     - 798,257
     - 798,463
   * - Placed cells (own report)
     - 88,136
     - 88,136
   * - Tokenizer loop at SS (own report, ps)
     - +31.7
     - +33.4

The hand-off models put the latest output, ``rec_ready``, at 696.9 ps after
its clock edge at SS and 436.4 ps at FF, and the earliest, ``feat_data[63]``,
at 331.1 ps and 210.0 ps.

What failed or went unchecked
=============================

The target report misses its one known row, the tokenizer loop's reserve for
ECO 1 (+33.4 ps against 70 ps), which stands in ``signoff/pending``. The run
was not one ``make signoff`` invocation, since the ECO revisions were built
separately (runs eco1-7 and later). ``signoff run --release`` was not run on
this database. The DRC group covers part of the die, as in signoff-10.
