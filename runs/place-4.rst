==============================================
Run place-4: placement of the committed design
==============================================

This run took commit 5f043dd (two lanes, the reworked tokenizer of run
place-3 and the registered sweep term in ``rec_ready``) through
``make flow-ci``. Its figures are the ones the README quotes.

Result
======

Setup at SS with ideal clocks, 5% OCV and 28 ps uncertainty gave WNS -18.0 ps
and TNS -152.5 ps, within the 5% of the period (about -47 ps) aimed for at
placement. ``rec_ready`` no longer fails. Every remaining miss is a register
read-back path from the command address through the 128-way matrix
multiplexer into ``u_regs.response_data``. ::

  Startpoint: u_regs.matrix_half$_DFF_P_
  Endpoint: u_regs.response_data[18]$_DFF_P_
                             -18.0   slack (VIOLATED)

Hold at SS was +11.1 ps. The die is 383.40 x 191.70 um, with the L-shaped core
at 45.9% at floorplan and 46.3% after placement. The placement counted 74,098
cells (7,833 taps, 12,378 scan flops, 187 clock gates, 5,835 repair buffers),
and SLVT was 15.3% of them. The 16 chains hold 773 to 774 flops, with the 88
``reg_clk`` flops behind the lockup latch at the end of chain 8. Every item of
the floorplan check passed.

Cells by unit at synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Name matcher
     - 26,411
   * - Tokenizer
     - 21,702
   * - Scatter writer
     - 10,100
   * - Ingress
     - 7,424
   * - Framing checker
     - 5,468
   * - Value decoders
     - 2,619
   * - Register port
     - 1,148
   * - Total
     - 74,906

What is left
============

The matrix read-back path needs a second stage (a registered partial
selection), or a read through the multiplier, before the clock tree. The
tokenizer loop has no ECO 1 reserve yet. The clock tree, routing and sign-off
timing were not run.
