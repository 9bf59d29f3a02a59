==========================================
Run cts-4: a clock tree built from the sinks
==========================================

This record judges clock trees of the frozen RTL (commit 76e444c) at the
clock tree stage, before any repair and before routing, and keeps the one
that ``flow/cts.tcl`` now builds. Every trial ran from the same placement
(81,224 cells, setup -6.0 ps with ideal clocks) at three threads with
``TREE_ONLY=1``, which stops the stage after the tree report. Figures come
from the stage's own lines. Skew is over all ``clk`` register clock pins,
macros included, and pin slew is read at SS, which bounds the 60 ps limit at
TT.

Cause
=====

Run cts-3 left three suspects: LVT ``ICGx1`` gates under an SLVT buffer tree,
seven delay buffers that match the ungated registers to the gated ones at SS
only, and port registers fed over long wires. The first trial, with the gates
swapped to SLVT and nothing else changed, made the tree worse, and reading
its leaves found a fourth cause that explained most of it. The tree builder's
obstruction-aware mode had moved the leaf buffers of 20 ungated clusters under
the notch up to 65 um away from their sinks, to y = 27.3 um or x = 191.1 um,
and every pin on those leaves saw edges up to 117 ps. ::

  clknet_leaf_41_clk_regs driver at 191.1 81.3, sinks centre 245.7 81.3
  clknet_leaf_46_clk_regs driver at 260.9 27.3, sinks centre 261.3 91.0
  slow pin u_ingress.pin_byte_en[10]$_DFF_P_/CLK 117.2 net clknet_leaf_86_clk_regs fanout 21

With that mode off, each remaining change could be judged on its own.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock gates
     - Obstruction-aware
     - Skew SS / FF (ps)
     - Mean SS (ps)
     - Port registers SS / FF (ps)
     - Pins over 60 ps
     - Setup / hold before repair (ps)
   * - T8
     - as built, LVT ``ICGx1``
     - off
     - 94.4 / 66.4
     - 397.0
     - 42.1 / 27.7
     - 0
     - -126.8 / -89.5
   * - T1
     - SLVT ``ICGx2``
     - on
     - 123.5 / 105.9
     - 427.9
     - 62.1 / 60.8
     - 1,299
     - -131.3 / -126.6
   * - T5
     - SLVT ``ICGx2``
     - off
     - 91.0 / 60.9
     - 381.3
     - 39.1 / 24.5
     - 0
     - -103.9 / -82.5
   * - T6
     - SLVT, cloned to 20 registers
     - off
     - 66.3 / 42.7
     - 372.9
     - 14.9 / 10.0
     - 0
     - -118.0 / -58.1
   * - T11
     - SLVT, cloned to 32 registers
     - off
     - 59.1 / 41.4
     - 355.7
     - 12.6 / 12.3
     - 0
     - -113.1 / -57.0
   * - T14
     - SLVT, cloned to 40 registers
     - off
     - 81.6 / 55.1
     - 381.8
     - 10.4 / 6.7
     - 0
     - -137.3 / -60.8
   * - T12
     - SLVT, cloned to 12 registers
     - off
     - 79.6 / 51.8
     - 377.3
     - 28.8 / 17.1
     - 0
     - -150.0 / -73.2
   * - T16
     - SLVT ``ICGx4`` driving 20 registers, no tree below
     - off
     - 93.1 / 75.4
     - 323.8
     - 20.9 / 14.1
     - 264
     - -82.6 / -78.8

Cloning the gates to the leaves took out most of the spread between gated
and ungated registers. Groups of 32 gave the least skew, and smaller groups
made more gates for the builder's macro-sink tree to balance. Driving the
registers from the gates with no buffer below them (T16, with ``-clk_nets``)
cut the insertion delay by 30 ps but left gated branches unbalanced and
edges slow. No trial needed the leaf splitting or port-register rebuffering
of the former stage, which are gone from the script.

Macros and scan
===============

The macros' 1,200 inputs failed hold by up to 57 ps on T11, with each macro
fed one level above its leaf. Fed three levels above (M3), 601 failed, by up
to 44 ps, and the macros' read paths kept over 540 ps of setup slack.

The full stage with repair, at six threads, on T11's tree with the macros fed
two levels up ended at +4.7 ps of setup and +9.9 ps of hold after 551 s, and
with three levels up at +4.8 and +11.2 ps after 671 s. The two added 9,615 and
8,803 hold buffers, most of them on scan inputs. Of 12,410 shift paths on the
three-level tree, 5,054 had under 15 ps of hold margin, because the chains had
been stitched at placement with no knowledge of the leaves. Re-ordering each
chain leaf by leaf on that tree (1,520 leaf changes along the 16 chains, 5
chain buffers freed) left 1,037 below 15 ps and 169 below zero, against 820
before.

.. list-table::
   :header-rows: 1

   * - Hold endpoints on the tree of M3 before repair
     - Chains as stitched
     - Re-ordered by leaf
   * - Scan inputs under 15 ps
     - 5,054
     - 1,037
   * - Scan inputs under 0 ps
     - 820
     - 169
   * - Macro inputs under 15 ps
     - 1,240
     - 1,009
   * - Data inputs under 15 ps
     - 347
     - 339

The kept tree
=============

``flow/cts.tcl`` now builds T11 with the macros fed three levels up and the
chains re-ordered. The base run rebuilt the placement with the new power grid
(81,224 cells, -6.0 ps, the same as before) and ran the stage at eight threads
in 402 s of repair. ::

  cts: 166 clock gates as ICGx2_ASAP7_75t_SL, 93 leaf copies added
  cts: 12322 scan flops re-ordered by leaf, 1520 leaf changes along the chains, 5 chain buffers removed
  cts: tree slow port registers up to 18.0 ps from the mean 333.7 ps, 0 of 305 over 47.1
  cts: tree fast port registers up to 14.6 ps from the mean 214.6 ps, 0 of 305 over 47.1
  cts: tree clock pin slew up to 57.0 ps at SS, 0 pins over 60
  [INFO RSZ-0046] Found 2401 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3922 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - cts-2 (former stage)
     - Kept tree
   * - ``clk`` skew at SS and FF (ps)
     - 214.4 and 159.2
     - 57.4 and 51.7
   * - Mean insertion at SS (ps)
     - 466.1
     - 357.9
   * - Worst port register from the mean, SS and FF (ps)
     - 75.0 before rebuffering
     - 18.0 and 14.6
   * - Clock pins over 60 ps at SS
     - 27 at TT after routing
     - 0
   * - Hold buffers at the stage
     - 8,974
     - 3,922
   * - Setup and hold after repair (ps)
     - -62.0 and -121.8
     - +4.6 and +9.0
   * - Stage time with repair
     - about 45 minutes
     - 7 minutes

What was not tried
==================

A buffered trunk of its own for the record-port registers was not needed, so
it was not built. Cluster sizes other than 20 sinks within 40 um were tried
once (16 within 30 um, T15, skew 62.8 / 46.2 ps) and not kept. The hold margin
of the stage stayed at 15 ps.
