===========================================================
Run probe-1: port hold misses carried through the repair
===========================================================

The layout that missed hold at FF from ``scan_in[15]`` on other machines was
not rebuilt here. This run made a layout of that kind from the base instead
and carried it through the repair stage of commit c4fbb74, its detailed
route and sign-off's timing. ``make build/probe/final.odb`` took a copy of
signoff-16's closure database (``build/base/closure.odb``) and took out every
hold buffer between the sixteen scan inputs and their first flops, 19 cells
in all. The input and wire buffers stayed, since sign-off wants a buffer at
each port. The copy was extracted again and handed to
``flow/repair_rounds.sh`` with the base's settings.

Check and repair
================

The check on the copy found five misses in ``func``, four of them over
20 ps deep, and the repair stage's own view read them 3.5 to 12.1 ps worse
than the check did. ``make hold-check`` on this database would fail::

  hold_check: func at FF, worst hold -30.6 ps at u_matcher.g_matrix[99].stored[20]$_DFF_P_/SI
  hold_check: func at FF, 5 endpoints under 0 ps and 13 under 5 ps after 53 s
  hold_check: shift at FF, worst hold 0.8 ps at scan_out[8]
  route_repair: u_matcher.g_matrix[99].stored[20]$_DFF_P_/SI hold -42.7 to 10.9 ps, -30.6 ps at the check, setup 624.2 ps
  route_repair: u_scatter.read_word[382]$_DFF_P_/SI hold -33.1 to 14.6 ps, -27.0 ps at the check, setup 616.4 ps
  route_repair: 0 cells sized, 14 delay cells, setup 5.5 ps, hold 6.2 ps

The stage destroyed all 86,041 signal wires and routed the copy again
globally in 400 s.

Its detailed route was killed by the machine's out-of-memory handler at
18:47, in its first pass, when the base's sign-off run started beside it.
The remaining commands of ``flow/repair_rounds.sh`` for this round were then
run by hand from the stage's own global route (``repair/route.odb``): the
detailed route, the closure round, its application, the move to
``round_2`` and the check. Detailed routing came to no violation after
eight passes in 4,705 s at 14 threads, with a peak of 40.1 GB. The closure
round changed 38 cells, and the check on its result found no miss::

  closure: setup -26.2 ps and hold -0.1 ps against margins of 3 and 5 ps
  closure: 38 cells changed Vt, setup 3.0 ps, hold 5.3 ps after 281 s
  hold_check: func at FF, worst hold 4.8 ps at u_ingress.pin_data[31]$_DFF_P_/D
  hold_check: shift at FF, worst hold 8.1 ps at none under the margin
  hold_check: round_2 has 0 hold misses at FF, 1 endpoints under 5 ps

``signoff run signoff/knysna_rp.toml -D revision=probe --only slack -j 8``
on the final database passed 42 of 42 items in 273 s, with setup at +3.0 ps
at SS and hold at +4.76 ps at FF in both modes, from ``rec_data[31]`` to
``u_ingress.pin_data[31]``. None of the five flops that missed is the worst
endpoint any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Copy before the stage
     - Final database
   * - Hold at FF, ``func``, at the check (ps)
     - -30.6, 5 endpoints under 0
     - +4.8, none under 0
   * - Hold at FF, ``shift``, at the check (ps)
     - +0.8
     - +8.1
   * - Hold at FF, sign-off (ps)
     - not run
     - +4.76
   * - Setup at SS, sign-off (ps)
     - not run
     - +3.0

What failed or went unchecked
=============================

The detailed route ran by hand after the kill, with the commands and thread
counts of the script, so this is not one uninterrupted run of the stage.
The stage needed one round, so the rounds after a second closure round were
not seen to act on a layout. Sign-off ran only its timing group on the
copy, and no GDS was written for it. The copy came from this machine's
layout, not from the failing layout of the other machines.
