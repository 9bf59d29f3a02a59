==============================================================
Run signoff-16: the base rebuilt with the hold check's rounds
==============================================================

This run rebuilt the base of the RTL of commit 9e4532e from an empty
``build/`` with the flow of commit c4fbb74, whose repair stage checks hold
at FF in ``func`` and ``shift`` with only the fast corner loaded, as sign-off
times them, and repairs again while that check finds a miss. It ran ``make
build/base/closure.odb`` and then ``make build/base/final.gds`` in this checkout,
then ``make signoff-run SIGNOFF_JOBS=3`` and the project's own base checks
one after another. It is not a ``make signoff`` from a clean checkout.

Cause and change
================

The repair stage of commit dda6c48 judged hold on its own view, a session
with both corners loaded. There ``at_mean_arrival`` picks the register whose
clock arrival lies nearest the mean at both corners, and sign-off's session
at FF picks the one nearest the mean at FF. On the clock tree database the
two are ``u_tokenizer.g_header_step[12].wire_here[1]`` and
``u_tokenizer.window_data[190]``. Every input and output budget counts from
that register, so a port path reads differently in the two views, while a
path between registers does not. The stage then ran once, and its final
database came straight from a closure round of Vt swaps, which cannot slow a
path whose cells are already at their slowest Vt.

``flow/repair_rounds.sh`` now begins with ``flow/hold_check.sh``. The check
extracts the database once, times each mode in a session of its own with
only the fast corner, and lists every endpoint under the 5 ps margin. The
repair stage aims each listed endpoint on its own view higher by as much as
that view reads better, and puts an output port's delay cell in front of its
output buffer. After the routed change and its closure round the check runs
again. While it finds an endpoint under 0 ps the stage runs again, up to
three times, and then the flow stops without a final database.

Stages
======

Global routing read the same figures as in signoff-15, setup +5.2 ps and
hold +11.8 ps after its repair. Detailed routing came to no violation after
seven passes in 5,143 s at 11 threads, where signoff-15's took eight. The closure round
changed 522 cells::

  closure: setup -5.9 ps and hold -3.4 ps against margins of 3 and 5 ps
  closure: hold round 1, 18 cells slower, setup 5.5 ps, hold 0.4 ps
  closure: 522 cells changed Vt, setup 5.5 ps, hold 5.1 ps after 333 s

The check on that database found no miss, but six record inputs and
``scan_out[8]`` under the margin. The repair stage's own view read each
record input 1.0 ps better than the check, and ``scan_out[8]`` 5.7 ps better,
since that view holds the ``func`` budget for it::

  hold_check: func at FF, worst hold 4.1 ps at u_ingress.pin_data[49]$_DFF_P_/D
  hold_check: shift at FF, worst hold 0.6 ps at scan_out[8]
  route_repair: u_ingress.pin_data[49]$_DFF_P_/D hold 5.1 to 14.6 ps, 4.1 ps at the check, setup 299.1 ps
  route_repair: scan_out[8] hold 6.3 to 14.3 ps, 0.6 ps at the check, setup 515.1 ps
  route_repair: 0 cells sized, 7 delay cells, setup 5.5 ps, hold 6.2 ps

The stage destroyed all 86,275 signal wires and routed the base again
globally with no overflow (20.66% of the tracks). Detailed routing came to
no violation after nine passes in 3,989 s at 14 threads, with a peak of
39.6 GB. The second closure round changed 56 cells, and the check on its
result found nothing under the margin, so that database is final::

  closure: setup -3.6 ps and hold -1.0 ps against margins of 3 and 5 ps
  closure: 56 cells changed Vt, setup 3.3 ps, hold 5.2 ps after 232 s
  hold_check: func at FF, worst hold 5.2 ps at none under the margin
  hold_check: shift at FF, worst hold 8.2 ps at none under the margin
  repair_rounds: wrote build/base/final.odb after round 2

Results
=======

``make signoff-run SIGNOFF_JOBS=3`` ended::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read the worst hold at FF as +5.178 ps, from ``rec_data[31]`` to
``u_ingress.pin_data[31]``, in both modes. The check on the same database
had read +5.2 ps, so the two agree to the check's printed tenth.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15
     - signoff-16
   * - Setup WNS at SS (ps)
     - +4.5
     - +3.3
   * - Hold WNS at FF, TT and SS (ps)
     - +4.3, +10.5, +11.8
     - +5.2, +10.3, +11.9
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +14.8
     - +38.0
   * - Clock skew, all ``clk`` registers (ps)
     - 85.6
     - 84.4
   * - Worst signal slew at SS and FF (ps)
     - 295.1, 318.3
     - 292.5, 285.9
   * - Static IR drop
     - 1.00%
     - 1.00%
   * - Power on the workload (mW)
     - 103.8
     - 103.8
   * - Wire length (um)
     - 795,261
     - 795,326
   * - Placed cells (own report)
     - 85,597
     - 85,603
   * - Tokenizer loop at SS (own report, ps)
     - +44.2
     - +36.4

The mutants group caught 29 of 30 mutants and 18 of 20 control mutants, as
in signoff-15. ``make hold-check``, ``make hold-check-bad``, the target
report, the scan shift, the four-state simulation, the ``scan_en`` report,
the pin order check and ``make handoff-base`` passed, and each own check
refused its broken input. ``make hold-check-bad`` took 41 buffers out
between the sixteen scan inputs and their first flops, and the check found
20 misses, the worst at -54.5 ps.

What failed or went unchecked
=============================

This is not one ``make signoff`` from a clean checkout. The stages ran in
this checkout from an empty ``build/``, and the first try of the repair
stage was stopped after its global route and started again, once output
ports were given their delay cell in front of their output buffer. The
tokenizer loop keeps +36.4 ps against its 70 ps reserve, 7.8 ps less than in
signoff-15, which stands in ``signoff/pending``. Detailed routing took
seven passes where signoff-15's took eight at the same thread count, and the
closure round then changed 522 cells where signoff-15's changed 531, so the
detailed route did not repeat signoff-15's. The cause was not looked into. ECO 1 and ECO 2 were not
built on this base, and ``signoff run --release`` was not run on it.
