=====================================
Run place-3: tokenizer loop reworked
=====================================

This run placed the tokenizer after five changes aimed at the loop paths of
run place-2, with two lanes. It decided that the loop closes at placement
without the ECO 1 reserve, and that the last misses lie outside the tokenizer.

Cause and fix
=============

The worst paths of run place-2 started at ``cursor[4]``, which drove the
128-bit alignment shifter through buffers with 35 loads before the first
gate, and ended in the late checks. The tokenizer now has:

* its own cursor copies for the data shifter and for a 16-bit terminator
  shifter, each with a different reset so that synthesis does not merge them
  back into the cursor,
* the pushed length and its too-big flag decoded per position in the decode
  stage and picked by a one-hot select with its own cursor copy,
* the last terminator of a packed run decoded per position,
* the overrun, depth and duplicate compares moved to the cycle after the
  push, from registered operands, with the same check order and the same
  cycle of effect on the walk,
* the tail terminators loaded with each beat.

An intermediate version with only the first two changes placed worse
(WNS -137.7 ps on ``position_group_end``), which led to the last change.
A trace of every token, key chunk, beat, framing pop and mismatch pulse over
all 11 bench runs matched the previous RTL cycle for cycle.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - WNS at SS (ps)
     - -56.9
     - -58.4
   * - TNS at SS (ps)
     - -3,109.5
     - -689.0
   * - Failing tokenizer endpoints
     - 225
     - 0
   * - Worst tokenizer loop register (ps)
     - -56.9
     - +4.5 (``mode[1]``)
   * - Placed cells (taps)
     - 73,387 (7,711)
     - 74,226 (7,833)
   * - Scan flops
     - 11,860
     - 12,377

The remaining misses were ``rec_ready``, fed by the scatter writer's sweep
flag across the die (-58.4 ps), and 26 register read-back endpoints from
``u_regs.matrix_half`` through the matrix multiplexer (worst -48.7 ps), which
had met in run place-2. ::

  0.0 ^ u_scatter.sweep_busy$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
  1    2.7   76.1  138.4  386.7 v u_ingress.cell_5838/Y (NOR3x1_ASAP7_75t_R)
                             501.5   data arrival time
                             -58.4   slack (VIOLATED)

The ingress now takes a registered copy of the sweep flag for ``rec_ready``.

What was not checked
====================

The loop has +4.5 ps at placement, not the 60 ps kept for ECO 1. The ECO 1
clamp was not synthesized on a copy of the tokenizer. Clock tree and routing
were not run.
