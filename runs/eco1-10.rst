================================================================
Run eco1-10: ECO 1 routed from eco1-9's stage and signed off
================================================================

This run took the ECO stage database of run eco1-9 (ECO 1 on signoff-12's
base, a full new route) through the rest of ``make eco1-final`` as committed
at a8ed52b, then ran ``make eco1-signoff``, ``make eco1-scan-en``, ``make
handoff-eco1`` and ``make pin-order-check-eco1``. Make took the stage's
``build/eco1/route.odb`` as it stood, since none of its inputs had changed
since eco1-9 wrote it, and started at detailed routing.

Detailed route
==============

The base flow's detailed routing came to no violation after seven passes and
6,239 s at 11 threads, with a peak of 38.4 GB. The first three passes read
as in eco1-9, so the router repeats at a pinned thread count::

  [INFO DRT-0199]   Number of violations = 29153.
  [INFO DRT-0199]   Number of violations = 4614.
  [INFO DRT-0199]   Number of violations = 3209.
  [INFO DRT-0199]   Number of violations = 70.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

The route took 824,276 um of wire, against 791,596 um for the base.

Closure
=======

The routed revision read -21.5 ps of setup, 15.4 ps worse than the ECO
stage's -6.1 ps on the global route. The closure round resized the drivers
of 19 pins over 300 ps of slew, swapped the failing paths' cells to faster
Vt over three rounds, and took one capturing flop of the loop faster::

  closure: setup -21.5 ps and hold 2.4 ps against margins of 3 and 5 ps
  closure: setup round 3, 1 cells faster, setup -7.1 ps, hold 2.4 ps
  closure: tokenizer loop 6.8 ps against a margin of 3 ps
  closure: 1 of 1 capturing flops faster, setup 1.7 ps, hold 2.4 ps
  closure: hold round 1, 1 cells slower, setup 1.7 ps, hold 6.3 ps
  closure: 44 cells changed Vt, setup 1.7 ps, hold 6.3 ps after 237 s
  route_repair: no setup or hold miss, database unchanged

The repair stage found no miss, so the closure round's database is final and
no wire was routed again.

.. list-table::
   :header-rows: 1

   * - Step at SS
     - Setup (ps)
     - Hold at FF (ps)
   * - ECO stage, global route after repair (eco1-9)
     - -6.1
     - not reported
   * - Routed, before the closure round
     - -21.5
     - +2.4
   * - After the closure round, final
     - +1.7
     - +6.3

Sign-off
========

``make eco1-signoff`` ran ``signoff run signoff/knysna_rp_eco1.toml --record
-j 6`` (``build/signoff_eco1``, 3,258 s, beside ECO 2's stage and detailed
route) and ended::

  PASS  slack        42 of 42 items passed, 688 s
  PASS  frozen       10 of 10 items passed, 354 s
  PASS  mutants      2 of 2 items passed, 3120 s
  PASS  drc          3 of 3 items passed, 3258 s
  SIGNOFF PASS knysna_rp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 base
     - eco1-10
   * - Setup WNS at SS (ps)
     - +3.9
     - +1.7
   * - Hold WNS at FF, TT and SS (ps)
     - +5.2, +17.0, +18.8
     - +6.3, +18.5, +19.5
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +30.9
     - +33.6
   * - Clock skew (ps)
     - 76.9
     - 75.5
   * - Port registers from the mean (ps)
     - 39.2
     - 38.2
   * - Clock pin slew at TT (ps)
     - 54.0
     - 54.8
   * - Worst signal slew (ps)
     - 291.8 at SS
     - 305.1 at FF
   * - Static IR drop
     - 1.01% (7.0 mV)
     - 1.01% (7.0 mV)
   * - Power on the workload (mW)
     - 105.2
     - 105.9
   * - Wire length (um)
     - 791,596
     - 824,276
   * - Placed cells
     - 87,673
     - 88,833
   * - Base cells moved (frozen group)
     - not applicable
     - 0.072%

The ``scan_en`` report gave these times at the block's pins::

  scan_en: clk     slow settle 3493.7 ps before the edge, hold 279.1 ps after it
  scan_en: reg_clk slow settle 1622.3 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2179.4 ps before the edge, hold 201.4 ps after it
  scan_en: reg_clk fast settle  949.3 ps before the edge, hold   0.0 ps after it

The hand-off views were written from the final database. Their models give
a ``clk`` insertion of 247 to 359 ps at SS and 174 to 251 ps at FF, and
``reg_clk`` 87 to 115 ps and 60 to 75 ps. The latest output is ``rec_ready``
at 728.8 ps (SS) and 464.1 ps (FF), and the earliest ``feat_data[100]`` at
357.8 ps (SS) and ``feat_data[96]`` at 232.7 ps (FF). The pin check found all
467 pin shapes equal to ``doc/pin_order.txt``.

What failed or went unchecked
=============================

The mutants group caught 29 of 30 mutants and 18 of 20 control mutants, with
the same three survivors as the base in signoff-12. They are the saturation of
``matched_count``, ``input_beats_over``, and the inverted reset value of the
matcher's ``lookup_match``. ``doc/spec.rst`` (Verification) gives the reason
for each. The third gives one unmatched pulse after a core reset, which only
ECO 2's counter shows, so ECO 1 has no port for it either. No test was
written for them.

``signoff run --release`` was not run on this database. The run was not one
``make signoff`` invocation from an empty ``build/``. The base's database
came from signoff-12, and eco1-9's ECO stage database was taken as built.
