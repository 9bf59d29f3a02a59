========================================================
Runs signoff-2 and signoff-3: sign-off of the frozen RTL
========================================================

These runs judged the database of run droute-2 (RTL of commit 76e444c) with
every group of the command, in ``func`` and ``shift`` at SS, TT and FF::

  signoff run signoff/knysna_rp.toml --record -j 14 --out build/signoff_full2
  signoff run signoff/knysna_rp.toml --record -j 14 --out build/signoff_full3

Run signoff-2 took 29 minutes at 14 cores with nothing else on the machine.
Its verdict was::

  SIGNOFF FAIL knysna_rp-base (not signed off): 17 passed; failed: gatesim,
  rtl, crossings, routing, power, drc, lvs; open: ir, slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group that failed did so only because its pending row, written for
droute-1, had nothing left to hold. The fixes of commit 2e27aa2 and the
complete route of droute-2 cleared them all: the gate-level benches pass with
``scan_out`` gated, the framing unit has no constant flag flops, no chain ends
on a synchronizer, and routing, DRC and LVS find nothing. Those seven rows came
out of ``signoff/pending``.

Signoff-2 also showed one constraint fault. The shift mode's bound from
``reg_clk`` to ``clk`` (941.1 ps) also caught ``scan_out[8]``, whose chain ends
on a ``reg_clk`` register and whose output budget counts against ``clk``. ::

  fail output_setup/shift/SS: -3.3045 ns (at least 0), u_regs.u_front.acknowledge_seen$_SDFF_PP1_/QN to scan_out[8]

``constraints/shift.sdc`` now gives that port the shift period, since the
tester clocks both clocks from one source while shifting. Run signoff-3
repeated the whole command with the new pending list and this constraint.

Results by group
================

Run signoff-3 took 29 minutes at 14 cores and ended::

  SIGNOFF OPEN knysna_rp-base (not signed off): 24 passed; open: ir, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Items passed
     - What failed
   * - lock, design, size, structure, placement, bench, coverage, mutants,
       crossings, grid, equiv, macros, lvs, parasitics, corners, gatesim,
       power, exceptions, constrained, sdc, routing, rtl, drc, goals
     - all
     - nothing
   * - slack
     - 35 of 42
     - setup -60.8 ps at SS in ``func``, hold -56.0 ps at FF in both modes
   * - clocks
     - 11 of 16
     - port skew up to 66.7 ps at SS, clock pin slew up to 108.7 ps at TT
   * - electrical
     - 9 of 13
     - 28 pins at SS and 33 at FF over the 320 ps slew limit
   * - ir
     - 0 of 2
     - static drop 3.17% on VSS and 2.83% on VDD

The open figures of signoff-3 equal those of signoff-2, apart from the
``scan_out[8]`` output, which now passes.

Open items
==========

Setup at SS misses on the tokenizer loop, as at every stage since the
freeze. ::

  fail setup/func/SS: -0.060789 ns (at least 0), u_tokenizer.cursor_select[12]$_SDFFE_PP0P_/QN to u_tokenizer.level_remaining[162]$_DFFE_PP_/D; 435 of 26401 endpoints miss, by 8.891 ns in all

Hold misses on ingress scan inputs at FF and TT, and by 2.1 ps at SS. Run
cts-3 reads the cause: the port registers are fed over long wires whose delay
does not shrink at FF, while their gated chain neighbours speed up. ::

  fail hold/func/FF: -0.056044 ns (at least 0), u_ingress.g_skid[2].next_entry[90]$_DFF_P_/QN to u_ingress.side[125][1]$_DFFE_PP_/SI; 26 of 26355 endpoints miss, by 0.3786 ns in all

Port skew and clock pin slew both improved on signoff-1 but stay over their
limits, on the same ingress registers. ::

  fail port_skew/func/SS/clk: 0.066663 ns (at most 0.047055), u_ingress.pin_byte_en[3]$_DFF_P_/CLK at 0.468, mean 0.4013; 109 of 321 port registers over
  fail slew/func/TT: 108.66 ps (at most 60), u_ingress.in_record$_SDFFE_PP0P_/CLK; 27 of 12416 pins over

IR drop had its first figure. The worst point is at the ingress buffer macro
on the east edge, below the notch, which is the farthest point from most of
the M9 supply pins. ::

  fail drop/VSS: 3.1669 % (at most 2), 22.2 mV at u_ingress.u_fifo_lo.u_macro (381.38, 77.712)
  fail drop/VDD: 2.83 % (at most 2), 19.8 mV at u_ingress.u_fifo_lo.u_macro (381.38, 78.096)

Slew passes at every corner but on 28 pins at SS and 33 at FF, all within
8 ps of the 320 ps limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (droute-1, RTL 1294bbb)
     - signoff-2 (droute-2, RTL 76e444c)
   * - Setup WNS at SS, ``func`` (ps)
     - -307.8
     - -60.8
   * - Hold WNS, ``func`` (ps)
     - -93.7 at SS
     - -56.0 at FF, -2.1 at SS
   * - Hold WNS, ``shift`` (ps)
     - -286.6
     - -56.0 at FF
   * - Worst port register from the mean at SS (ps)
     - 103.9
     - 66.7
   * - Clock pin slew at TT (ps)
     - 141.7
     - 108.7
   * - Routing, DRC, LVS
     - fail after one router pass
     - pass
   * - Power on the workload (mW)
     - no figure
     - 112.9
   * - Static IR drop, VSS and VDD
     - no figure
     - 3.17% and 2.83%

What was not checked
====================

The DRC group ran its deck on 156 of the die's 780 windows, drawn by the
command. Its 70,798 markers in rules that stock blocks also break were not
judged. LVS traced the GDS's metal to the cells' pins, since the kit has no
LVS deck. The ``shift`` mode keeps no hold check from ``reg_clk`` to ``clk``,
which now includes ``scan_out[8]``.
