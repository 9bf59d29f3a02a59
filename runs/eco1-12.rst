=====================================================
Run eco1-12: ECO 1 laid out on signoff-15's base
=====================================================

This run built ECO 1 on the routed base of run signoff-15, the start that
``make signoff`` now gives it, with a full new route, at the flow of commit
b6432d6. It ran ``make build/eco1/final.gds`` on the base's databases as
signoff-15 left them, then ``make eco1-scan-en``, ``make
pin-order-check-eco1``, ``make handoff-eco1`` and ``make eco1-map``. The
patched copy in ``build/eco1/src``, its synthesized netlist and its table
were those of the same sources, written in the session of signoff-15. The
session ended before ``make eco1-signoff`` started, and its build folder was
lost with it, so this layout has no sign-off.

ECO stage
=========

The stage copied 3,630 logic cells and 13 registers into the base database,
placed them with every other cell locked, destroyed the wires of 83,237
nets and routed the revision again globally with no overflow. It took
1,408 s at 8 threads::

  eco: 4281 cells added, 3196 removed, 294 resized, 36 moved (0.04% of 85609)
  eco: tokenizer loop at SS 48.8 ps before, -39.6 ps at global route before its repair, 11.3 ps after
  eco: worst setup at SS 4.5 ps before, -39.6 ps at global route before its repair, 9.1 ps after

Detailed route and closure
==========================

Detailed routing came to no violation after seven passes in 4,004 s at 14
threads, with a peak of 40.7 GB. The routed revision read -24.3 ps of setup
and +0.6 ps of hold. The closure round took 29 cells to another Vt, and the
repair stage found nothing under its margins, so no wire was routed again::

  closure: setup -24.3 ps and hold 0.6 ps against margins of 3 and 5 ps
  closure: setup round 1, 25 cells faster, setup 3.9 ps, hold 0.6 ps
  closure: hold round 1, 2 cells slower, setup 3.9 ps, hold 4.4 ps
  closure: 29 cells changed Vt, setup 3.9 ps, hold 5.6 ps after 185 s
  route_trial: 0 cells sized, setup 3.9 ps, hold 5.6 ps after 106 s
  route_repair: no setup miss and hold at its margin, database unchanged

.. image:: eco1-12-cells.png
   :width: 600
   :alt: cells that ECO 1 added and moved on the base

The picture (``runs/eco1-12-cells.png``, written by ``make eco1-map``) shows
the 4,281 added cells in red and the 36 moved base cells in blue.

Side steps
==========

``make eco1-scan-en`` measured ``scan_en`` at the boundary, one corner a
session. It must settle 3,560.8 ps before a ``clk`` edge and 1,855.3 ps
before a ``reg_clk`` edge at SS, and hold 270.9 ps after a ``clk`` edge. At
FF the figures are 2,094.0 ps, 1,110.2 ps and 187.8 ps. ``make
pin-order-check-eco1`` passed on 467 pin shapes, and every step of ``make
handoff-eco1`` passed. Its hand-off session read the worst ``func`` slack as
+3.9 ps for setup and +7.5 ps for hold. The written views were not read back.

What failed or went unchecked
=============================

``signoff run`` did not run on this layout, so it is not signed off, and the
mutants, coverage and release bars were not run on it. ECO 2 on this ECO 1
was started and was in its detailed route when the session ended, so it has
no record. Nothing here comes from one ``make signoff`` invocation, and the
flow that built this layout has since gained a hold check after its repair
stage, so the revision must be built again on the base that the current flow
gives.
