===================================================
Run place-2: placement after the ready-chain change
===================================================

This run placed the design after the ``val_ready`` change of run place-1, on
the corrected outline (380.16 x 190.08 um die, 51,751 um2 L-shaped core,
45.9% utilization at floorplan on the scan netlist). Its synthesis read the
RTL with four lanes. It showed that the remaining setup misses sit in the
tokenizer's one-cycle loop.

Result
======

Setup at SS with ideal clocks, 5% OCV and 28 ps uncertainty gave WNS -56.9 ps
and TNS -3,109.5 ps. Of the 226 failing endpoints, 225 are tokenizer loop
registers. ::

  Startpoint: u_tokenizer.cursor[4]$_SDFFE_PP0P_
  Endpoint: u_tokenizer.defer_duplicate$_SDFF_PP0_
     2    4.7   69.8   81.3   81.3 ^ u_tokenizer.cursor[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    18   16.2   30.8   33.0  169.3 v place10462/Y (BUFx6f_ASAP7_75t_L)
     1    1.1   14.9   26.3  718.7 v u_tokenizer.cell_12917/Y (MAJx2_ASAP7_75t_SL)
                             940.6   data arrival time
                             -56.9   slack (VIOLATED)

The register port had +1,911 ps, the clock crossings +564 ps and hold at SS
+9.3 ps. The floorplan check passed every item, and the 16 chains held 741 to
742 flops each, with the 88 ``reg_clk`` flops behind the lockup latch at the
end of chain 8.

Cells by unit at synthesis (four lanes):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Name matcher
     - 26,315
   * - Tokenizer
     - 15,258
   * - Scatter writer
     - 11,148
   * - Ingress
     - 7,394
   * - Value decoders
     - 5,600
   * - Framing checker
     - 5,465
   * - Register port
     - 1,151
   * - Total
     - 71,903

After placement there were 73,387 cells (7,711 taps, 11,860 scan flops,
187 clock gates and 7,355 repair buffers). SLVT was 15.1% of the cells.

Cause and fix
=============

The cursor's fanout into the alignment shifter and the late checks that feed
``defer_duplicate``, ``defer_depth`` and ``run_active`` form the longest
paths. The tokenizer was reworked for them, with results in run place-3.

The matcher is the largest unit. Its 4,096 matrix flops, the 64 x 64 GF(2)
multiply and the register read-back multiplexer of the matrix make up most of
it, and it was left as it is for now.

What was not checked
====================

Clock tree, routing, parasitics and sign-off timing were not run. Shift-mode
timing was not reported by the flow (registers behind clock gates with
SE = 1 are left unclocked by OpenSTA).
