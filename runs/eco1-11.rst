==================================================================
Run eco1-11: ECO 1 of the current RTL laid out and signed off
==================================================================

This run built ECO 1 on the routed base of run signoff-14 as ``make
signoff`` builds it, with a full new route, at the flow of commit e2f9236.
It ran ``make eco1-route``, ``make eco1-final`` and ``make eco1-signoff``,
then ``make eco1-scan-en``, ``make pin-order-check-eco1`` and ``make
handoff-eco1``. The patched copy in ``build/eco1/src`` was written again
from the current sources before synthesis. The sign-off ended::

  SIGNOFF PASS knysna_rp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO stage
=========

The stage copied 3,627 logic cells and 13 registers into the base database,
placed them with every other cell locked, destroyed every wire and routed
the revision again globally. It took 1,685 s at 8 threads, beside the
base's sign-off::

  eco: 4266 cells added, 3194 removed, 287 resized, 35 moved (0.04% of 85608)
  eco: tokenizer loop at SS 49.7 ps before, -21.4 ps at global route before its repair, 8.9 ps after
  eco: worst setup at SS 3.2 ps before, -66.9 ps at global route before its repair, 1.4 ps after

Detailed route and closure
==========================

Detailed routing came to no violation after seven passes in 3,663 s at 14
threads, with a peak of 40.1 GB. The routed revision read -5.8 ps of setup
and -0.8 ps of hold. The closure round resized the drivers of pins over
300 ps of slew, and its two setup rounds and one hold round took 27 cells
to another Vt::

  closure: setup -5.8 ps and hold -0.8 ps against margins of 3 and 5 ps
  closure: setup round 2, 2 cells faster, setup 6.9 ps, hold -0.8 ps
  closure: tokenizer loop 6.9 ps against a margin of 3 ps
  closure: 27 cells changed Vt, setup 6.9 ps, hold 5.3 ps after 152 s
  route_trial: 0 cells sized, setup 6.9 ps, hold 5.3 ps after 73 s
  route_repair: no setup or hold miss, database unchanged

The repair stage found no miss, so the closure round's database is final and
no wire was routed again.

.. image:: eco1-11-cells.png
   :width: 600
   :alt: cells that ECO 1 added and moved on the base

The picture (``runs/eco1-11-cells.png``, written by ``make eco1-map``) shows
the 4,266 added cells in red and the 35 moved base cells in blue. Most of
them lie in the tokenizer and the scatter unit's queue.

.. list-table::
   :header-rows: 1

   * - Step at SS
     - eco1-10 setup (ps)
     - eco1-11 setup (ps)
   * - Start, the routed base
     - +3.9
     - +3.2
   * - ECO stage, global route after repair
     - -6.1
     - +1.4
   * - Routed, before the closure round
     - -21.5
     - -5.8
   * - After the closure round, final
     - +1.7
     - +6.9

Sign-off
========

``signoff run signoff/knysna_rp_eco1.toml --record -j 6`` took 1,963 s in
``build/signoff_eco1``, beside ECO 2's stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14 base
     - eco1-11
   * - Setup WNS at SS (ps)
     - +3.2
     - +6.9
   * - Hold WNS at FF, TT and SS (ps)
     - +3.4, +8.1, +9.1
     - +5.3, +8.1, +8.5
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +5.9
     - +27.9
   * - Clock skew (ps)
     - 85.8
     - 86.8
   * - Port registers from the mean (ps)
     - 37.2
     - 41.4
   * - Clock pin slew at TT (ps)
     - 46.8
     - 51.0
   * - Worst signal slew (ps)
     - 287.9 at FF
     - 300.3 at FF
   * - Static IR drop
     - 1.00% (7.0 mV)
     - 1.00% (7.0 mV)
   * - Power on the workload (mW)
     - 103.8
     - 104.3
   * - Wire length (um)
     - 795,054
     - 820,204
   * - Placed cells
     - 85,596
     - 86,668

The ``frozen`` group found no change to the ports, pins, outline, clock tree
or the layers from V7 up. The ``scan_en`` report gave these times at the
block's pins::

  scan_en: clk     slow settle 3555.8 ps before the edge, hold 268.2 ps after it
  scan_en: reg_clk slow settle 1860.7 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2086.6 ps before the edge, hold 184.2 ps after it
  scan_en: reg_clk fast settle 1110.8 ps before the edge, hold   0.0 ps after it

The hand-off views were written from the final database and passed their
checks, and the pin check found all 467 pin shapes equal to
``doc/pin_order.txt``.

What failed or went unchecked
=============================

The mutants group caught 29 of 30 mutants and 18 of 20 control mutants, with
the base's three survivors and no new test. ``signoff run --release`` was not
run. The run was not one ``make signoff`` invocation from an empty
``build/``, since the base came from runs place-9 and signoff-14.
