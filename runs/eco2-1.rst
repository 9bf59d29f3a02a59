==============================================================
Run eco2-1: ECO 2 on the routed ECO 1, routed to GDS
==============================================================

This run built the ECO 2 revision from the database of run eco1-2 with
``make eco2-final`` (``flow/eco.tcl`` at 8 threads, the base flow's detailed
routing at 11 threads, its closure round and GDS stages), and then ran
``signoff run --record`` on it. It is the first ECO 2 database with routing
and a GDS. The flow is that of commit f5141f4.

The ECO stage
=============

The stage compared the patched synthesis of both changes with the eco1-2
database, copied the cones of 189 changed endpoints and added the 16 counter
flops and two pulse flops on existing clock leaves and scan chains. ::

  eco: 14160 endpoints compared, 189 changed or new
  eco: 694 logic cells and 18 registers to copy, 189 endpoints and 0 clock gates to move
  eco: after placing, tokenizer loop -88.5 ps, worst setup -191.9 ps at SS
  eco: 1035 cells added, 567 removed, 274 resized, 45 moved (0.05% of 89269)
  eco: scan chains 775 to 792 elements, spread 2.2%
  eco: tokenizer loop at SS -14.4 ps before, -10.2 ps at global route before its repair, -4.7 ps after
  eco: worst setup at SS -14.4 ps before, -18.5 ps at global route before its repair, -13.2 ps after
  eco: run time 2399 s with 8 threads

The counter's 16 flops are ungated, so each went to the clock leaf of the
nearest ungated register, which for all 16 was
``u_scatter.room_left[4]`` on ``clknet_leaf_8_clk_regs``, 34 to 53 um away.
Their scan links start at matcher and scatter flops on other leaves. Hold
repair at placement stopped at -63.9 ps on ``u_regs.unmatched_count[0]/SI``
after 55 buffers, and at global route at -59.4 ps after 52 more (RSZ-0064).

Routing and closure
===================

Detailed routing from the full global route converged in six passes to no
violation, in 5,557 s with 11 threads and a peak of 39.6 GB. The closure round found few cells to
change. ::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 839307 um.
  closure: setup -10.4 ps and hold -49.6 ps against margins of 3 and 5 ps
  closure: 0 pins over 300 ps of slew at SS
  closure: tokenizer loop -9.2 ps against a margin of 3 ps
  closure: 12 cells changed Vt, setup -9.2 ps, hold -39.1 ps after 193 s

The loop gained 5.2 ps over eco1-2, from the second repair on the global
route of this stage. The hold miss is the counter's scan links.

.. image:: eco2-cells.png
   :width: 600
   :alt: new and moved cells of eco2-1 over the die

The picture (``runs/eco2-cells.png``, written by ``flow/eco_map.py`` as
``make eco2-map`` does) shows the 1,035 added cells in red and the 45 moved
ones in blue against eco1-2. Most new cells form one cluster south of the
tokenizer. Which cells it holds was not read out.

Sign-off
========

The remaining time of the session allowed only the groups that decide an
ECO, so ``signoff run signoff/knysna_rp_eco2.toml --only
frozen,equiv,slack,electrical -j 9`` ran (written to ``build/signoff_eco2``),
without ``--record``::

  PASS  equiv        6 of 6 items passed, 163 s
  PASS  frozen       10 of 10 items passed, 186 s
  PASS  electrical   13 of 13 items passed, 399 s
  OPEN  slack        39 of 42 items passed, 401 s
  fail setup/func/SS: -0.009198 ns (at least 0), u_tokenizer.cursor_select[6]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[116]$_DFFE_PP_/D; 14 of 26554 endpoints miss, by 0.03721 ns in all
  fail hold/func/FF: -0.039113 ns (at least 0), u_scatter.combine[502]$_SDFF_PP0_/QN to u_regs.unmatched_count[10]$_SDFFE_PP0P_/SI; 2 of 26508 endpoints miss, by 0.06161 ns in all
  SIGNOFF PARTIAL knysna_rp-eco2 (not signed off): 3 passed; open: slack; not run: lock, design, bench, ...

The frozen check passed against the eco1-2 database (45 cells moved, the 18
new flops within its clock tree exceptions), and equivalence with the
synthesis of both patches passed. ``make pin-order-check-eco2`` passed (467
pin shapes). Setup misses by 9.2 ps on 14 loop endpoints. Hold misses by
39.1 ps at FF on two counter scan inputs. The record input that missed hold
in eco1-2 passes here, after its wires were routed again. The worst slew of
the run, 297.9 ps at SS, is on the clock pin of ``u_regs.unmatched_count[11]``,
so the leaf that took the 16 counter flops is slow. The clocks group, which
holds clock pins to their own limit, was not run, and it is likely to fail
on that leaf. The other groups were not run.

What failed or was not tried
============================

The revision is not signed off, and its sign-off run covered only the
groups above. The counter's hold misses come from the stage's choice of
leaf and chain position. A counter flop takes the leaf of the nearest
ungated register, here one leaf for all 16 flops at up to 53 um, and its
scan link starts on whatever chain member lies nearest. Not tried: hanging
each new flop on the leaf that serves its own placement, stitching the
counter's flops behind members of that same leaf, and a post-route hold
stage with delay cells on the scan inputs.
