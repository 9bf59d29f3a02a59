===============================================
Run loop-1: the routed tokenizer loop, split up
===============================================

This record splits the worst routed path of the tokenizer's walk loop into
its parts. It read ``build/base/final.odb`` of run droute-3 (RTL of commit
76e444c) with the SS parasitics that sign-off run signoff-4 extracted, the
functional constraints and 5% OCV, in an OpenSTA session of its own with the
slow corner only. The loop's flops are those that ``flow/final_report.tcl``
names.

The path
========

::

  Startpoint: u_tokenizer.cursor_select[6]$_SDFFE_PP0P_
  Endpoint: u_tokenizer.level_remaining[95]$_DFFE_PP_
        -28.0 1200.3   clock uncertainty
         18.4 1218.7   clock reconvergence pessimism
        -28.4 1190.3   library setup time
                 7.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - Part of the cycle at SS
     - ps
   * - Period
     - 941.1
   * - Launch clock at the flop, late (OCV +5%)
     - 313.3
   * - Capture clock at the flop, early (OCV -5%)
     - 287.2
   * - Clock reconvergence credit on the common path
     - 18.4
   * - Clock cost (skew and OCV on the uncommon path)
     - 7.7
   * - Uncertainty and setup time
     - 56.4
   * - Cell delay, clock-to-QN included
     - 831.5
   * - Wire delay
     - 37.8
   * - Slack
     - +7.6

Both flops hang on ungated leaves of the ``clk_regs`` tree, which share the
tree down to its last two levels, so the clock costs only 7.7 ps. In run
cts-2's tree the same loop lost about 60 ps between placement and routing.
The 384 loop flops sit in a box of 108 x 37 um (x 179 to 287 um, y 39 to
76 um), inside the tokenizer's own spread, and wires are 4% of the path. The
path is made of cells.

What it means for ECO 1
=======================

The plan keeps 60 ps of the loop's routed slack for the ECO 1 clamp. The loop
now has 7.6 ps, so the reserve is missed by 52.4 ps, and the only parts left
that can give that much are the cells. A cut of that size needs either a
large share of the loop in SLVT (the design is at 19.4% of the 25% allowed)
or a shorter loop in the RTL. Neither was tried in this run. The clamp's own
cost on this routed database has not been measured yet, and that figure sets
the reserve. ``tokenizer_loop_reserve`` stays in ``signoff/pending``.
