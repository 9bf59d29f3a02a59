==================================================
Runs signoff-4 to signoff-8: sign-off of droute-3
==================================================

These runs signed off the routed design of run droute-3 (RTL of commit
76e444c) with the whole of ``signoff run signoff/knysna_rp.toml --record``
at 12 jobs, each into its own folder. Between them only the closure round
changed.

Runs
====

signoff-4 read the database after the first Vt round (12 cells changed). It
ended SIGNOFF FAIL on two stale pending rows, clocks and IR drop, whose checks
now pass, and left two items open, one hold endpoint at FF and one slow pin.

signoff-5 read a round that also used the delay cell ``HB2xp67`` as the slower
twin of an RVT ``BUFx2``. The cell has the buffer's size, but its output pin
is narrower and its input pin wider. Sign-off's trace found the routed wire
of ``input15233`` open at the old output access and shorted to the cell's
new input shape. ::

  fail shorts: 1 shorts: net15233 to the inside of input15233
  fail opens: 1 of 88876 nets open: net15233 (input15233/Y on M1 at 23.987 2.394 um does not reach u_scatter.combine[326]$_SDFF_PP0_/SI)

The run was stopped, and the round went back to true Vt twins only.

signoff-6 read a round of 17 cells: the setup and hold swaps of signoff-4
and five slow drivers moved to their faster twin. It was stopped once its
timing, electrical and LVS groups had reported, when the next round was
ready. The slow pin had fallen from 340.2 to 323.8 ps, and the hold endpoint
stayed at -0.83 ps, on a path whose only cell between port and flop is an
input buffer already at RVT. ::

  fail hold/func/FF: -0.000829 ns (at least 0), scan_in[10] to u_matcher.g_matrix[94].stored[1]$_DFF_P_/SI; 1 of 26448 endpoints miss
  fail slew/func/SS: 1 pins over; worst u_ingress.pin_data[21]$_DFF_P_/D 0.3238 ns (at most 0.32)

A flop's hold time and clock pin differ between its Vt twins by a few ps,
in either direction with the edge and the slews, so the round now tries the
capturing flop's twins and keeps the one that helps the endpoint without
making the worst hold or setup slack worse. It moved two flops to RVT, 19 cells in all, and
its own extraction read +1.9 ps of hold. signoff-7 on that database passed
every timing check and was stopped when the slack group failed only on its
pending row, which no longer had anything to hold. signoff-8 is the run of
record with that row removed.

signoff-8 ends SIGNOFF OPEN with 27 groups passed and one item open, the
slow pin. ::

  pass setup/func/SS: 0.003574 ns (at least 0), u_regs.matrix_half$_DFF_P_/QN to u_matcher.matrix_rdata[0]$_DFF_P_/D
  pass hold/func/FF: 0.002778 ns (at least 0), scan_in[10] to u_matcher.g_matrix[94].stored[1]$_DFF_P_/SI
  fail slew/func/SS: 1 pins over; worst u_ingress.pin_data[21]$_DFF_P_/D 0.3238 ns (at most 0.32)
  pass drop/VDD: 1.0053 % (at most 2), 7.04 mV at u_ingress.u_fifo_lo.u_macro (381.38, 78.096)
  pass drop/VSS: 0.96657 % (at most 2), 6.77 mV at u_ingress.u_fifo_lo.u_macro (381.38, 77.712)
  pass port_skew/func/SS/clk: 0.02722 ns (at most 0.047055), 0 of 321 port registers over
  pass slew/func/TT: 44.612 ps (at most 60), u_regs.record_count[15]$_SDFF_PP0_/CLK; 0 of 12416 pins over
  SIGNOFF OPEN knysna_rp-base (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (droute-2, former tree and grid)
     - signoff-8 (droute-3)
   * - Setup WNS at SS, ``func`` (ps)
     - -60.8, 435 endpoints
     - +3.6
   * - Hold WNS at FF (ps)
     - -56.0, 26 endpoints
     - +2.8
   * - Port registers from the mean at SS (ps)
     - 66.7, 109 of 321 over 47.1
     - 27.2, none over
   * - Clock pin slew at TT (ps)
     - 108.7, 27 pins over 60
     - 44.6
   * - Signal slew (ps)
     - 327.7, 33 pins over 320
     - 323.8, 1 pin
   * - Static IR drop, VSS and VDD
     - 3.17% and 2.83%
     - 0.97% and 1.01%
   * - Power on the workload (mW)
     - 112.9
     - 105.3
   * - Standard-cell area (um2)
     - 13,508
     - 12,550
   * - Verdict
     - SIGNOFF OPEN, 4 groups
     - SIGNOFF OPEN, electrical

The last miss and the attempts
==============================

The slow pin needs a buffer where the routed design has none, and three
attempts to add cells on the routed database failed.

1. An incremental global and detailed route around new buffers in the
   session that held both corners' parasitics ran out of the machine's 48 GB.
2. The same edits routed in a second session made the router read every
   existing wire as an obstacle (2,281,140 violations halfway through its
   first pass).
3. The Vt round moved the pin's driver, the record input's port buffer, to
   SLVT, which took the pin from 340.2 to 323.8 ps. No stronger cell has its
   footprint. The delay-cell swap of signoff-5 showed that a cell of the same
   size but other pin shapes breaks the routing.

The cause lies before routing. The port buffer sits at the notch edge and
drives a long wire to ``u_ingress.pin_data[21]``. The tree and global-route
repairs work 10% inside the slew limit, but on estimated wires, and the
placement repair still works to the limit. The next rebuild should repair
slew with margin at placement.

What went unchecked
===================

DRC ran on 156 of the 780 windows, and 128,640 markers in 18 rules that stock
blocks break too were not judged. LVS is a metal trace, since the kit has no
deck. Macro timing rests on typical-only views, as the command notes.
