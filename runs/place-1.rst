==========================================
Run place-1: first full placement, 4 lanes
==========================================

This run took the whole RTL (``LANES`` = 4) through ``make flow-ci`` for the
first time. It decided two things. The ready chain from the scatter writer
into the tokenizer had to become shallow, and the lane count had to drop to
its smallest allowed value.

Result
======

The worst paths at SS started at the core reset flop and ran through the
scatter writer's ``val_ready``, the decoder's ``tok_ready`` and the
tokenizer's advance enables. ::

  Startpoint: core_reset$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_tokenizer.key_count[4]$_SDFFE_PP0P_
     2    6.4  115.0  149.9  292.8 v u_scatter.cell_27/Y (INVx1_ASAP7_75t_R)
     2   21.3  142.6  147.6  440.4 v u_scatter.cell_28/Y (OA211x2_ASAP7_75t_R)
     2    6.5   39.2   98.5  538.9 v u_decode.cell_130/Y (OR2x2_ASAP7_75t_SL)
                            1064.0   data arrival time
                            -180.2   slack (VIOLATED)

The placement counted 72,666 cells, 7,697 of them taps, against the
specification's estimate of about 50,000 placed cells, and this before the
clock tree and hold repair.

Cause and fix
=============

``val_ready`` held the core reset and the sweep flag as well as the
record-close hold. No operation can reach the scatter writer during reset or
the sweep, so the two terms were removed and ``val_ready`` became a function of
two flops. A spare register in the decoder, which would have made
``tok_ready`` a flop output, was tried as well and dropped. It moved the stall
at a record's close into the next record's value list, so the bench run
``offsets`` counted more value cycles than the specification allows.

Every lane count from 2 to 6 lies above the 50,000-cell estimate, so
``LANES`` is 2, the count nearest it.

What was not checked
====================

This run's floorplan sized the L-shaped core from an early area formula
(34.8% utilization at placement). The flow was corrected before run place-2.
Clock tree, routing and sign-off timing were not run.
