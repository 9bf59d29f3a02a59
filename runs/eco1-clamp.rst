======================================
Run eco1-clamp: ECO 1 in the walk loop
======================================

This run sized the tokenizer loop's reserve for ECO 1. It synthesized the
unchanged tokenizer and a copy with the ECO 1 clamp, each alone and with the
flow's synthesis settings, and timed the loop of both at SS. It decided that
synthesis alone cannot size the reserve, and that the placed base has none.

Cause and aim
=============

The plan keeps 60 ps of the loop's routed setup slack at SS for ECO 1, so the
loop's logic gets 718 ps. Run place-3 found +4.5 ps at placement and noted that
the clamp had never been synthesized. The aim was to measure what the clamp
costs the loop, and so how large the reserve has to be.

The change on the copy
======================

The copy was ``experiments/eco1_clamp/rp_tokenizer.sv``, which has since become the ECO 1 patch in ``eco/eco1/rtl.patch`` and is no longer in the repository. Its ports are those of
``rtl/rp_tokenizer.sv``, and ``rtl/`` is not changed. It follows the ECO 1 rule
of the interface guide (``doc/interface.rst``, Late changes).

* A pushed length that overruns its parent is clamped in the push cycle. The
  compare of the length against the parent's remainder only chooses the data
  written into the new level, so it stays off the walk's enables. The overrun
  no longer holds the walk, and the registered compare of the base is gone.
* Each level carries a clamped bit. Inside a clamped level, a header or value
  that crosses the level's end is cut. The header's operation does not go, and
  a registered cut flag makes the next operation skip to the end. A packed
  varint cut by the end is dropped, and a clamped float run drops its last
  partial value.
* The summary reports TRUNCATED (bit 12) instead of OVERRUN. The END token of a
  Feature that holds a clamped level carries a truncated bit in ``tok_count``
  bit 0, which ``rp_scatter`` does not read yet.
* A crossing outside any clamped level still gives PARSE or VARINT.

A first draft wrote the clamped end in the cycle after the push and held the
walk for that cycle. It came out at 59.1 ps. Its worst path ended at one of the
five low bits of a level's remaining length, because each level then had its
own enable for those bits. The 40 flops fell below the clock-gating width and
took the enable into their data path. Write the clamp through the existing
push data, as the copy does, so that the stack keeps its enables.

How to repeat it
================

The scripts of this run were removed with ``experiments/`` once the clamp
became the ECO 1 patch, so the run can only be repeated from the commit
before that removal. There, from the repository root, with the placed
database of the base (here a copy of run place-4's ``place.odb``)::

  PLACED_DB=build/base/place.odb experiments/eco1_clamp/run.sh
  experiments/eco1_clamp/bench.sh

``run.sh`` lints both tokenizers, synthesizes each alone with
``time_tokenizer.tcl`` (LVT, RVT and SLVT at SS, the flow's dont-use lists,
ABC script and 941.1 ps target, two lanes), and times it with
``time_tokenizer_sta.tcl``. The timing script swaps every flop for its
``SDFHx*`` twin as the flow does, and applies 28 ps of setup uncertainty and 5%
OCV with ideal clocks and no wires. The loop is every path between the cursor
and its copies, the length stack, the walk's mode and control flops, the late
check flops and ``tok_valid``, including the clock gates in front of them.
Port paths are not timed. Everything is written under ``build/eco1_clamp/``.
To synthesize the tokenizer without clock gates, set ``CLOCK_GATE_MIN_BITS``
above every register width (100000 was used).

Result
======

The clamp copy synthesized with 47.3 ps more loop slack than the base. Both
worst paths start at the terminator cursor copy and run through the packed
varint end check into the walk's enables. ::

  time_tokenizer: 21062 cells, 2935 flops
  time_tokenizer_sta: loop slack                     72.9
  Startpoint: cursor_terminator[3]$_SDFFE_PP1P_
  Endpoint: value_emit$_SDFFE_PP0P_

  time_tokenizer: 22062 cells, 2896 flops
  time_tokenizer_sta: loop slack                     120.2
  Startpoint: cursor_terminator[4]$_SDFFE_PP1P_
  Endpoint: cursor_select[31]$_SDFFE_PP0P_

.. list-table::
   :header-rows: 1

   * - Figure (SS, no wires)
     - Base
     - Clamp copy
   * - Loop slack (ps)
     - 72.9
     - 120.2
   * - Second and third loop endpoints (ps)
     - 77.9, 79.8
     - 127.4, 128.3
   * - Worst path of the whole tokenizer (ps)
     - 48.4
     - 111.4
   * - Cells
     - 21,062
     - 22,062
   * - Flops
     - 2,935
     - 2,896
   * - Loop slack with no clock gates in the tokenizer (ps)
     - 69.2
     - 68.8
   * - Cells with no clock gates in the tokenizer
     - 25,991
     - 26,403

The difference is not the clamp's cost. Without clock gates in the tokenizer
the two loops come out within 0.4 ps of each other. Moving one ``always_ff`` block of the
base to another place in the file, which changes nothing the block does, moves
its loop slack across 63.5 ps and its cell count across 260 cells. The same
moves spread the clamp copy across 38.8 ps and 988 cells.

.. list-table::
   :header-rows: 1

   * - Block moved
     - Base loop (ps)
     - Base cells
     - Clamp loop (ps)
     - Clamp cells
   * - None
     - 72.9
     - 21,062
     - 120.2
     - 22,062
   * - Fixed32 flag, before the late errors
     - 70.6
     - 21,200
     - 107.4
     - 21,218
   * - Run cycle counter, before the outputs
     - 134.1
     - 20,940
     - 120.2 (same netlist)
     - 22,062
   * - Feature kind, before the outputs
     - 88.4
     - 21,194
     - 81.4
     - 21,074

The placed base of run place-4, timed with the same loop definition and
placement parasitics, misses the loop by 6.3 ps. ::

  time_tokenizer_sta: loop slack                     -6.3
  Endpoint: u_tokenizer.cursor_select_length[19]$_SDFFE_PP0P_

The bench passes every run with the clamp copy except ``+test=errors``. A copy
of the bench that does not stop at the first error shows that exactly four
records change, the four overrun records. Record 41 is now kept with TRUNCATED,
two image words and its matched feature. Records 43, 45 and 47 clamp their
Features level and then meet a field number of zero, so they are dropped with
PARSE and TRUNCATED (flags 0x1101) instead of OVERRUN. Every other summary is
the same. Six directed records from ``clamp_cases.py`` (a clamped list, a half
float, a cut packed varint, a cut tag, a cut unknown varint and half a fixed32,
each in a clamped level) give exactly the image of the same record written
without the cut item, with TRUNCATED set. The base fails them, as it should.

The reserve
===========

Synthesis alone cannot show a cost of 60 ps or less, because rearranging the
unchanged tokenizer moves its loop by as much. Across the moves the clamp copy
is not slower than the base (81.4 to 120.2 ps against 70.6 to 134.1 ps), and
without clock gates the two are equal. Read its structure instead. The ECO
gates only flop outputs into the walk (the clamped bit of the top level and
the cut flag), so a patch that places those gates on the register side adds
load to the current worst path but no gate.

The one path that grows is the pushed length through the new compare and
multiplexer. At no wires the path from the decoded header to the stack went
from 205.6 to 144.3 ps. The compare and multiplexer therefore take about
216 ps after the parent's remainder, which the base registers with 360.0 ps to
spare. In the placed base that remainder arrives with 248.2 ps to spare, so the
path would land near +30 ps before the patch's own wires (estimate).

These figures do not support lowering the 60 ps reserve. They also show that
the base does not hold it. The placed loop is at -6.3 ps, 66.3 ps short of the
reserve, so the loop must gain that much before netlist freeze.

What was not checked
====================

* No wires, placement or repair for either synthesized tokenizer. The placed
  base loses about 79 ps of the zero-wire loop slack, and the clamp copy was
  not placed.
* The patch itself was not built. The +30 ps for the compare path is an
  estimate from zero-wire depth and the placed base.
* Paths from the tokenizer's inputs (``tok_ready``, ``match_valid`` and the
  beat stream) into the loop.
* ``rp_scatter`` does not write the count word's TRUNCATED bit (bit 14), so
  the per-Feature flag was not checked.
* The model has no ECO 1 rule. The directed records are predicted from their
  clean twins, and the ``+test=errors`` differences were read, not predicted.
* A clamped key, a clamp together with DEPTH, and whether TRUNCATED belongs in
  the summary of a dropped record, which the interface guide does not say.
* Equivalence of the copy with the base on records without an overrun was
  shown only by the bench, not by a formal check.
* The bench was built from the working tree at 8179f22, and the synthesis
  settings are those of ``flow/synth.tcl`` at that commit, which gates the
  tokenizer's wide registers.
