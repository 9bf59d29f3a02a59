================================================
Run cts-3: where the late registers of cts-2 sit
================================================

This record reads the tree of run cts-2 (RTL of commit 76e444c) for the
cause of its 214 ps skew and of the hold misses on ingress scan inputs, and
reports one trial that did not help. The flow was not changed by it.

Reading the tree of cts-2
=========================

A script outside the repository loaded ``cts.odb`` of cts-2 with placement
parasitics at SS and FF, took each register's clock arrival from
``flow/clock_report.tcl``, and walked each clock pin's net up to the first
clock gate or tree delay buffer. The registers fall into these groups. Offsets
are from the mean arrival of all ``clk`` registers, 466.1 ps at SS and
306.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock path of the register
     - Registers
     - Mean offset at SS (ps)
     - Range at SS (ps)
     - Mean offset at FF (ps)
   * - Behind a clock gate
     - 7,688
     - -2.4
     - -63.2 to +43.0
     - -6.7
   * - Ungated register tree
     - 4,136
     - -0.9
     - -46.4 to +99.9
     - +7.8
   * - Ungated, behind a port buffer
     - 133
     - +60.5
     - -18.6 to +78.7
     - +58.3
   * - Ungated, behind a split buffer
     - 215
     - +62.9
     - +14.7 to +151.2
     - +56.9
   * - Gated, behind a port buffer
     - 128
     - -8.3
     - -14.8 to -6.4
     - -9.7

Two parts of ``flow/cts.tcl`` make the late tail. A split buffer hangs on the
slow leaf's own net, so the farther half of that leaf's sinks gets a whole
buffer stage more, about 60 ps. The ungated port registers stay late as
a group, because the buffers fed from up the branch reach them over long
wires.

The tree builder counts the 165 clock gates as macro sinks of ``clk`` and
puts the 4,472 ungated registers on a net of their own, ``clk_regs``, behind
seven delay buffers that match the gated registers at SS. The worst hold path
of cts-2 shows what that costs at FF. Its launch register is gated, its
capture register is an ingress port register on ``clk_regs``. ::

  Startpoint: u_ingress.beat_data[6]$_DFF_P_   clock at 245.7 ps (FF), 441.0 ps (SS)
  Endpoint: u_ingress.pin_data[102]$_DFF_P_    clock at 374.1 ps (FF), 468.9 ps (SS)
  wire15514/Y (BUFx16f_ASAP7_75t_SL)           58.9 ps at SS, 54.9 ps at FF
  port_clock_2_8/Y (BUFx4_ASAP7_75t_SL)        62.2 ps at SS, 56.1 ps at FF
  u_ingress.cell_5662/GCLK (ICGx1_ASAP7_75t_L) 60.4 ps at SS, 26.6 ps at FF
                                               -79.2 slack (VIOLATED, FF)

The two registers are 28 ps apart at SS and 128 ps apart at FF. The wire
delays of the port feed hardly change between corners, while the LVT clock
gate is more than twice as fast at FF. A tree balanced at SS is therefore
unbalanced at FF wherever these two meet, which is at the ingress.

Trial: split buffers beside their leaf
======================================

The trial fed each split buffer from the net ahead of its leaf buffer, so that
the two halves of a slow leaf sit side by side rather than one behind the
other. It ran from the tree of cts-2 before its split step (``cts_tree.odb``)
at 6 threads, with the rest of the stage unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - Trial
   * - Worst port register from the mean before repair (ps)
     - 75.0
     - 84.7
   * - Setup WNS at SS after repair (ps)
     - -62.0
     - -74.5
   * - Hold WNS at FF after repair (ps)
     - -121.8
     - -136.1
   * - Hold buffers
     - 8,974
     - 12,506
   * - ``clk`` skew at SS and FF (ps)
     - 214.4 and 159.2
     - 223.5 and 173.4

Every figure got worse, so the flow keeps cts-2's split. The port-register
balancing ran after the split in both and reached a worse result in the
trial, which suggests that the two steps interact. That was not read further.

What was not tried
==================

An SLVT or larger clock gate would bring the gated registers' corner ratio
closer to the buffers'. A trunk of its own for the ingress edge, driven with
buffers rather than long wires, would keep the port registers near the mean
at both corners. Neither was tried in this run.
