==================================================================
Run eco2-8: ECO 2 of the current RTL laid out and signed off
==================================================================

This run built ECO 2 on the routed ECO 1 of run eco1-11 with a full new
route, the mode in which ECO 1 routes clean. Run eco2-7 had kept the start's
wires, and its detailed route of the changed nets stood at 955 violations.
The run ran ``make eco2-route``, ``make eco2-final`` and ``make
eco2-signoff``, then ``make eco2-scan-en``, ``make pin-order-check-eco2``,
``make eco2-map`` and ``make handoff-eco2``, at the flow of commit 2555f9f
with ``ECO_ROUTE_eco2=full``. The patched copy in ``build/eco2/src`` was
written again from the current sources first, and its RTL and constraints
equalled those that eco2-7 synthesized, so the synthesized netlist and the
start's parasitics were reused. The sign-off ended::

  SIGNOFF PASS knysna_rp-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO stage
=========

The stage copied the same 1,136 logic cells and 18 registers as eco2-7 into
ECO 1's database and moved 4 clock gates. It placed them with every other
cell locked, destroyed the wires of all 86,506 nets and routed the revision
again globally with no overflow. It took 787 s at 8 threads::

  eco: 1396 cells added, 997 removed, 113 resized, 9 moved (0.01% of 86680)
  eco: tokenizer loop at SS 6.9 ps before, 6.7 ps at global route before its repair, 11.9 ps after
  eco: worst setup at SS 6.9 ps before, -54.2 ps at global route before its repair, 10.1 ps after

The tokenizer loop lost 0.2 ps to the new route before the stage's repair,
where eco2-4 on an earlier ECO 1 had lost 26.6 ps. ECO 2 changes no cell of
the loop. Why the losses differ this much was not looked into.

Detailed route and closure
==========================

Detailed routing came to no violation after six passes in 3,638 s at 14
threads, with a peak of 40.7 GB::

  [INFO DRT-0199]   Number of violations = 30227.
  [INFO DRT-0199]   Number of violations = 5036.
  [INFO DRT-0199]   Number of violations = 3436.
  [INFO DRT-0199]   Number of violations = 116.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The routed revision read -10.0 ps of setup and -1.9 ps of hold. The closure
round resized the drivers of 63 pins over 300 ps of slew, and one setup
round and one hold round took 73 cells to another Vt::

  closure: setup -10.0 ps and hold -1.9 ps against margins of 3 and 5 ps
  closure: setup round 1, 64 cells faster, setup 5.7 ps, hold -1.9 ps
  closure: tokenizer loop 5.7 ps against a margin of 3 ps
  closure: 73 cells changed Vt, setup 5.7 ps, hold 5.0 ps after 180 s
  route_trial: 0 cells sized, setup 5.7 ps, hold 5.0 ps after 77 s
  route_repair: no setup or hold miss, database unchanged

The repair stage found no miss, so the closure round's database is final and
no wire was routed again.

.. image:: eco2-8-cells.png
   :width: 600
   :alt: cells that ECO 2 added and moved on ECO 1

The picture (``runs/eco2-8-cells.png``, written by ``make eco2-map``) shows
the 1,396 added cells in red and the 9 moved cells of ECO 1 in blue. Most
of them lie in the matcher, the register file and the scatter unit's bank
columns.

.. list-table::
   :header-rows: 1

   * - Step at SS
     - eco2-7 setup (ps)
     - eco2-8 setup (ps)
   * - Start, the routed ECO 1 of eco1-11
     - +6.9
     - +6.9
   * - ECO stage, global route after repair
     - +10.2
     - +10.1
   * - Detailed route
     - 955 violations, stopped
     - 0 violations, -10.0
   * - After the closure round, final
     - not reached
     - +5.7

Sign-off
========

``signoff run signoff/knysna_rp_eco2.toml --record -j 6`` took 2,389 s in
``build/signoff_eco2``. Its goal for moved cells is now the share of the
placed cells, as in ECO 1's configuration, in place of a fixed count taken
from an earlier base.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-11
     - eco2-8
   * - Setup WNS at SS (ps)
     - +6.9
     - +5.7
   * - Hold WNS at FF, TT and SS (ps)
     - +5.3, +8.1, +8.5
     - +5.3, +8.1, +8.8
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +27.9
     - +25.7
   * - Clock skew (ps)
     - 86.8
     - 85.2
   * - Port registers from the mean (ps)
     - 41.4
     - 39.6
   * - Clock pin slew at TT (ps)
     - 51.0
     - 54.5
   * - Worst signal slew (ps)
     - 300.3 at FF
     - 310.5 at FF
   * - Static IR drop
     - 1.00% (7.0 mV)
     - 1.00% (7.0 mV)
   * - Power on the workload (mW)
     - 104.3
     - 104.4
   * - Wire length (um)
     - 820,204
     - 829,968
   * - Placed cells
     - 86,668
     - 87,067
   * - Cells moved
     - 35 (0.04%)
     - 9 (0.01%)

The ``frozen`` group found no change to the ports, pins, outline, clock tree
or the layers from V7 up, apart from the 18 listed flops on existing leaves.
The ``scan_en`` report gave these times at the block's pins::

  scan_en: clk     slow settle 3557.6 ps before the edge, hold 270.7 ps after it
  scan_en: reg_clk slow settle 1860.3 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2085.7 ps before the edge, hold 188.6 ps after it
  scan_en: reg_clk fast settle 1107.5 ps before the edge, hold   0.0 ps after it

The hand-off views were written from the final database and passed their
checks, and the pin check found all 467 pin shapes equal to
``doc/pin_order.txt``. The hand-off session read +5.7 ps of setup and
+7.3 ps of hold. A scratch OpenROAD session that read the hand-off's
functional SDC copy with both hand-off SPEFs gave the same two figures. That
scratch script is not in the tree.

What failed or went unchecked
=============================

The worst signal slew, 310.5 ps at FF on ``u_matcher.cell_6433/A``, is
9.5 ps inside the 320 ps limit. The mutants group caught 29 of 30 mutants
and 19 of 20 control mutants. The survivors are the matched-count saturation
and ``input_beats_over`` of the base, with no new test. The matcher's
``lookup_match`` reset mutant, which survives in the base and ECO 1, is
caught here by ECO 2's counter test. The run was not one ``make signoff``
invocation from an empty ``build/``, since its start came from runs place-9,
signoff-14 and eco1-11.
