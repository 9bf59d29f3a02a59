==============================================================
Run eco1-3: faster capturing flops in the ECO 1 closure round
==============================================================

This run repeated only the closure round, its application and the GDS of
ECO 1 on the detailed route of run eco1-2 (``make eco1-final`` with the
routed database kept), and then ran ``signoff run --record`` on it. Placement
and every wire are those of eco1-2. The closure round is that of commit
ee95852.

Cause
=====

The worst loop path of eco1-2, from ``u_tokenizer.cursor_select[9]`` to
``u_tokenizer.level_remaining[145]``, ran through SLVT cells only, from the
launching flop to the last AOI22. Only the capturing flop was LVT, and the
closure round never changed it, because its rounds swap the driver of each
output pin on a path, and a capturing flop drives none. The LVT flop takes
28.8 ps of setup time at SS there. A probe on the eco1-2 database swapped the
174 LVT capturing flops of the 176 endpoints under 3 ps to SLVT, and the
worst setup slack went from -14.4 to -9.3 ps with the worst hold slack
unchanged.

Fix
===

``flow/closure.tcl`` now tries the faster twin of each capturing flop whose
setup slack is under the margin, after the loop round and before hold. A
swap stays only where the endpoint's setup improves, the flop's own hold
slack keeps 20 ps, the worst hold slack gets no worse and the SLVT share
stays under its cap. ::

  closure: setup -14.3 ps and hold -11.7 ps against margins of 3 and 5 ps
  closure: tokenizer loop -14.4 ps against a margin of 3 ps
  closure: loop round 1, 0 cells faster, loop -14.4 ps, setup -14.4 ps, hold -11.7 ps, SLVT 21.1%
  closure: 174 of 176 capturing flops faster, setup -9.3 ps, hold -11.7 ps
  closure: hold round 1, 7 cells slower, setup -9.3 ps, hold -8.7 ps
  closure: 353 cells changed Vt, setup -9.3 ps, hold -8.7 ps after 290 s

Result
======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco1-2
     - eco1-3
   * - Setup at SS (ps)
     - -14.4
     - -9.3
   * - Setup endpoints that miss
     - 131
     - 66
   * - Hold at FF (ps)
     - -9.4
     - -9.6
   * - Cells changed Vt in the closure round
     - 179
     - 353
   * - Power (mW)
     - 106.2
     - 106.2

The hold miss is still ``rec_data[43]`` to ``u_ingress.pin_data[43]``, -9.6
ps at FF and -5.2 ps at TT. A second probe tried every Vt of the input buffer
``input15110`` and of the flop on it. RVT is the slowest in the kit, and the
buffer is already RVT. The flop's RVT twin gives -5.9 ps at FF, which the
closure round did not take, because its flop trial for hold keeps a twin only
while the worst setup slack stays positive, and the revision's is not. The
rest of the miss needs a delay cell, and so a routing change.

Sign-off
========

The first sign-off run of this database ran beside ECO 2's detailed routing,
and the kernel killed the routing check's OpenROAD for memory (exit -9). The
run was repeated with ``make eco1-signoff`` on a machine shared only with the
ECO 2 sign-off (``build/signoff_eco1``, ``--record -j 6``)::

  OPEN  slack        37 of 42 items passed
  fail setup/func/SS: -0.009347 ns (at least 0), u_tokenizer.cursor_select[9]$_SDFFE_PP0P_/QN to u_tokenizer.cursor[4]$_SDFFE_PP0P_/D; 66 of 26518 endpoints miss
  fail hold/func/FF: -0.009635 ns (at least 0), rec_data[43] to u_ingress.pin_data[43]$_DFF_P_/D; 2 of 26472 endpoints miss
  PASS  routing      6 of 6 items passed
  SIGNOFF OPEN knysna_rp-eco1 (not signed off): 28 passed; open: slack

Every other group passed, frozen, equivalence, LVS, DRC, electrical,
gate-level simulation and mutants included. ``make handoff-eco1`` wrote the
views again from this database, and its models give the same output figures
as those of eco1-2.

What failed or was not checked
==============================

ECO 1 is not signed off. Its setup miss is in the tokenizer loop, whose
every cell on the worst path is now SLVT, so the closure round has nothing
left to swap there. The hold miss on ``rec_data[43]`` needs a delay cell.
Both need a repair after detailed routing with a routing change, which the
flow does not have. ECO 2's stage, which repeats the repair on the global
route on this database, brought both the loop and that input into margin
(``runs/eco2-2.rst``), so a second repair pass in the ECO 1 stage is the
first thing to try.

The flop trial's guard for hold was left as it is, since ECO 2 was being
routed from this database at the time, and changing the round again would
have changed its start. The bench fix of eco2-2 (no feature word judged
before the first core reset) came after this sign-off run, whose gate-level
simulation passed without it.
