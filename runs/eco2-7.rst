===================================================================
Run eco2-7: ECO 2 of the current RTL, stopped in its detailed route
===================================================================

This run built ECO 2 on the routed ECO 1 of run eco1-11 as ``make signoff``
builds it, with the start's wires kept, at the flow of commit e2f9236. It ran
``make eco2-route`` and then ``make eco2-final``, which stopped in the
detailed route of the changed nets. ECO 2 therefore has no final database
and no sign-off from this run.

ECO stage
=========

The stage copied 1,136 logic cells and 18 registers into ECO 1's database
and moved 4 clock gates. It repaired with every other cell locked, put back
the fill that no changed cell covers, destroyed the wires of 1,716 of the
3,009 changed nets and routed those globally, in 545 s at 8 threads::

  eco: 1293 cells added, 998 removed, 36 resized, 5 moved (0.01% of 86680)
  eco: tokenizer loop at SS 6.9 ps before, -0.3 ps at global route before its repair, 11.3 ps after
  eco: worst setup at SS 6.9 ps before, 10.2 ps at global route before its repair, 10.2 ps after

Detailed route
==============

``flow/route_incremental.tcl`` routed the 3,009 nets without wires at 14
threads. The first attempt stopped in its third pass on DRT-1231 at
``u_regs.record_count[8]/SE``, and the stage destroyed that pin's net and
started again. The second attempt fell to 955 violations by its seventh pass
and stood there to the 64th, after 2,053 s::

  [INFO DRT-0199]   Number of violations = 10870.
  [INFO DRT-0199]   Number of violations = 2003.
  [INFO DRT-0199]   Number of violations = 1668.
  [INFO DRT-0199]   Number of violations = 976.
  [INFO DRT-0199]   Number of violations = 955.

Of the 955, 666 are on M2 and 209 on M3. 393 are end-of-line keep-outs,
302 shorts and 132 spacing violations, and 102 name a supply net. Most of
them lie in the front end between x 160 and 280 um and y 20 and 100 um,
one of the base's most crowded regions at global route
(``runs/base-congestion.png``). Run eco2-5, with 6,371 changed nets
on the earlier base, had routed clean.

The violation round then freed the 695 nets named in the report and, with
the window of commit e2f9236, the 10,084 clean nets within 1 um of a
violation. Its first attempt stopped on DRT-1231 at
``u_ingress.pin_data[15]/D`` after two passes (23,630 and 2,569 violations)
and started again. The second attempt fell from 24,796 to 2,109 violations
in five passes and stood there, more than twice the 955 that the round had
set out to clear::

  route_incremental: 955 router violations
  route_incremental: violation round 1 freed 695 nets and 10084 within 1 um
  route_incremental: 2109 router violations after round 1
  route_incremental: violation round 2 freed 1385 nets and 17895 within 1 um

The run was stopped at the start of the second round. The window in the
violation rounds is taken out again, so they free only the nets that the
report names, as before commit e2f9236.

.. list-table::
   :header-rows: 1

   * - Step
     - eco2-5 (earlier base)
     - eco2-7
   * - Changed nets routed again
     - 6,371
     - 3,009
   * - Setup at SS after the ECO stage (ps)
     - +10.1
     - +10.2
   * - Violations after the incremental route
     - 0
     - 955
   * - Nets freed by the first violation round
     - not run
     - 10,779
   * - Violations after the first violation round
     - not run
     - 2,109

What failed or went unchecked
=============================

ECO 2 has no detailed route, no closure round, no sign-off and no hand-off
views from this run. The 1 um window made the crowded region worse. Around
955 violations it freed ten clean nets for each named one, and the region
then held 2,109. The repair stage's narrower window of 0.25 um, which stays
in ``flow/route_repair.tcl``, was not reached and is untried. Whether ECO 2 routes clean with the start's wires kept in this
region is not known. A full new route, as ECO 1 takes, is the other mode
that ``flow/eco.tcl`` offers.
