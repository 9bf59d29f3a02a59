==============================================================
Run eco2-5: ECO 2 on eco1-10 with the start's wires kept
==============================================================

This run built ECO 2 on the signed-off ECO 1 of run eco1-10, as ``make
signoff`` builds it at commit af377a7, with ``ECO_ROUTE_eco2=incremental``.
``make eco2-route`` extracted eco1-10's database and ran the ECO stage, and
``make eco2-final`` routed and closed it, until its repair stage's route
stalled and was stopped. ECO 2's synthesis and cone table were those that eco1-9's session
had made from the same patches.

ECO stage
=========

The stage copied 2,722 logic cells and 18 registers of the changed cones
into eco1-10's database and swept 2,578 dead cells. It kept the wires of
every unchanged net and the fill in place, and routed the 3,548 freed nets
globally. It took 1,079 s at 8 threads::

  eco: 2823 cells added, 2579 removed, 39 resized, 6 moved (0.01% of 88845)
  eco: scan chains 775 to 802 elements, spread 3.5%
  eco: tokenizer loop at SS 12.6 ps before, 11.7 ps at global route before its repair, 15.1 ps after
  eco: worst setup at SS 1.7 ps before, 10.1 ps at global route before its repair, 10.1 ps after

In this mode the stage repairs on placement parasitics, since the kept nets
have no global route to estimate from.

Detailed route
==============

``flow/route_incremental.tcl`` routed the 6,371 nets without wires, with the
clock rules lifted, to no violation in six passes and 2,648 s at 11 threads,
with a peak of 37.3 GB::

  [INFO DRT-0199]   Number of violations = 15769.
  [INFO DRT-0199]   Number of violations = 1327.
  [INFO DRT-0199]   Number of violations = 1069.
  [INFO DRT-0199]   Number of violations = 40.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Closure and repair
==================

The routed revision read -116.1 ps of setup, where the stage had estimated
+10.1 ps, and 290 pins over 300 ps of slew at SS, the worst at 574.1 ps on
new cells of the scatter unit. The placement estimate does not see the
detour of nets routed around the kept wires. The closure round resized the
drivers of the slow pins and swapped Vt over four rounds::

  closure: setup -116.1 ps and hold 7.9 ps against margins of 3 and 5 ps
  closure: 290 pins over 300 ps of slew at SS
  closure: setup round 1, 72 cells faster, setup -31.2 ps, hold 7.9 ps
  closure: tokenizer loop 10.1 ps against a margin of 3 ps
  closure: 96 cells changed Vt, setup -2.7 ps, hold 7.9 ps after 245 s

The repair stage sized three cells on the round's extracted wires, kept
187,401 of 187,408 fill cells in place and routed the freed nets again::

  route_repair: 3 cells sized, 0 delay cells, setup 6.2 ps, hold 7.9 ps
  route_repair: wires of 9 of 9 nets destroyed

The global route left 31 nets to route, among them ``net19011`` with 231
pins and ``net18963`` and ``net18969`` with 117 each, whose drivers the
closure round had made stronger for slew. The first attempt stopped on
DRT-1231 at the SE pin of ``u_tokenizer.level_remaining[52]``, and the loop
destroyed that net's wire and started again. The second attempt fell from
713 to 283 violations in four passes and then stood at 283 for 60 passes, to
the 64-pass bound, 2,838 s after the stage began::

  route_incremental: 283 router violations
  route_incremental: violation round 1 freed 140 nets

The report names 129 shorts, 106 end-of-line keep-outs, 23 metal spacing
and 25 other cut and spacing violations, 144 of them on M2 and 108 on M3.
``net19011`` is in 115 of them and ``net18963`` in 63, with shorts against
kept nets all over a region from x = 24 um to 57 um and y = 88 um to 114 um
in the west square. The stage's first violation round destroyed the wires
of the 140 nets named and routed them again from nothing. That route read
1,435, 324 and 321 violations in its first three passes and again stood at
283 from the fourth pass to the bound, with the same report. The second round
had started when the run was stopped by hand, since the first had shown that
routing those nets again does not clear them.

The stage wrote its database after the violation rounds whatever they left,
so the closure round and sign-off would have run on a route with 283
violations. ``flow/route_incremental.tcl`` now stops with an error when
violations remain after the rounds. That check was not run on a route, and
only OpenROAD's exit status of 1 on a script error was seen.

Sign-off
========

No sign-off ran. ECO 2 has no final database, since the repair stage's
route did not converge.

``flow/scan_en_report.tcl`` ran on the first closure round's database
(``build/eco2/closure.odb``, through ``make scan-en-report`` with
``FLOW_DIR`` set to a folder that links it as ``final.odb``)::

  scan_en: clk     slow settle 3464.1 ps before the edge, hold 294.8 ps after it
  scan_en: reg_clk slow settle 1603.7 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2152.8 ps before the edge, hold 208.2 ps after it
  scan_en: reg_clk fast settle  943.2 ps before the edge, hold   0.0 ps after it

.. list-table::
   :header-rows: 1

   * - Step at SS
     - Setup (ps)
     - Hold at FF (ps)
   * - ECO stage, placement parasitics after repair
     - +10.1
     - not reported
   * - Routed, before the closure round
     - -116.1
     - +7.9
   * - After the closure round
     - -2.7
     - +7.9
   * - After the repair stage's sizing, on the old wires
     - +6.2
     - +7.9
   * - Repair route
     - stalled at 283 violations
     - not read

What failed or went unchecked
=============================

ECO 2 is not signed off. The repair stage's route stood at 283 violations
for 60 passes around the three large nets whose drivers the closure round
had resized, and it came back to the same 283 after its first violation
round routed the 140 nets named again.

The cause lies upstream of the route. The incremental ECO stage repairs on
placement parasitics, which read +10.1 ps where the routed wires read
-116.1 ps, with slews up to 574 ps. The closure round then had to resize
high-fanout drivers inside the kept wires of the west square, and the router
could not fit their new pins. This was not tried, but two changes look
likely to help. One is to repair slew in the ECO stage with a margin that
covers the detours of nets routed around kept wires. The other is to let the
repair stage destroy the wires of the nets that cross such a resized
driver's region, not only its own.

The hand-off views, the pin order check and ``signoff run --release`` were
not run for ECO 2.
