===============================================================
Run droute-4: detailed routing of route-5 and the loop's Vt round
===============================================================

This run routed the database of run route-5 in detail with
``flow/droute.tcl`` at 11 threads, and then ran the closure round of
``flow/closure.tcl`` at 12 threads with its new loop round (flow of commit
6701caa, RTL of commit 76e444c). It decided whether the slew margin at global
route survives detailed routing, and how much of the ECO 1 reserve the loop
gets from Vt alone.

Detailed routing
================

The router converged as in droute-3, in seven passes, with no violation and
no antenna round. The peak memory was 39.2 GB. ::

  [INFO DRT-0199]   Number of violations = 28277.
  [INFO DRT-0199]   Number of violations = 4257.
  [INFO DRT-0199]   Number of violations = 2935.
  [INFO DRT-0199]   Number of violations = 77.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 798329 um.
  droute: wrote build/base/droute.odb after 4966 s

The loop round
==============

The tokenizer loop is every path between the loop's flops as
``flow/final_report.tcl`` names them. The round gives every cell of a loop
path under 65 ps its faster Vt twin (RVT to LVT, LVT to SLVT), launching flops
included, while the cell's output keeps 20 ps of hold slack at FF and the
design stays under 24% SLVT. It runs after the setup round and before the
hold rounds, so that hold is mended last. Six rounds took the loop from
+8.6 ps to +35.8 ps. The last rounds changed 10 to 19 cells each, for about
1 ps a round, so the round has reached what Vt can give this loop. The rest
of the 60 ps would have to come from the loop's structure. ::

  closure: setup -18.2 ps and hold -3.9 ps against margins of 3 and 5 ps
  closure: 12 pins over 300 ps of slew at SS
  closure: setup round 3, 2 cells faster, setup 3.8 ps, hold -3.9 ps
  closure: tokenizer loop 8.6 ps against a margin of 65 ps
  closure: loop round 1, 536 cells faster, loop 23.4 ps, setup 3.8 ps, hold -3.9 ps, SLVT 19.5%
  closure: loop round 6, 16 cells faster, loop 35.8 ps, setup 3.8 ps, hold -3.9 ps, SLVT 19.9%
  closure: hold round 1, 3 cells slower, setup 3.8 ps, hold -0.3 ps
  closure: 709 cells changed Vt, setup 3.8 ps, hold 3.4 ps after 413 s

The same round on the database of droute-3, in a trial of its own, took the
loop from +7.6 ps to +31.5 ps with 703 cells changed.

.. list-table::
   :header-rows: 1

   * - Figure (closure round's own extraction)
     - droute-3
     - droute-4
   * - Setup WNS at SS before the round (ps)
     - -7.1
     - -18.2
   * - Setup WNS at SS after the round (ps)
     - +3.6
     - +3.8
   * - Hold WNS after the round (ps)
     - +1.9
     - +3.4
   * - Tokenizer loop (ps)
     - +7.6
     - +35.8
   * - Cells changed by the round
     - 19
     - 709
   * - Pins over 300 ps of slew at SS before the round
     - 5 (worst 340.2 ps)
     - 12
   * - Detailed routing time at 11 threads (s)
     - 4,819
     - 4,966

The twelve pins over 300 ps are reported by count only. Sign-off measures
them against the 320 ps limit with its own extraction.
