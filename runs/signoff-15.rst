=======================================================================
Run signoff-15: the base built from an empty build/ with a repair stage
=======================================================================

Two clean builds of commit 54545e5 on other machines ended ``make
signoff`` with one hold miss at FF in both modes, -1.061 ps from
``scan_in[15]`` to the scan input of ``u_tokenizer.position_length[269]``.
This run rebuilt the base of that commit from an empty ``build/`` on this
machine, then added the repair stage that the ECO revisions already had
after the closure round, and signed the result off.

Rebuild of commit 54545e5
=========================

``make final`` ran from an empty ``build/`` in about 2 hours 5 minutes of
stage time. Every stage repeated runs place-9 and signoff-14. Global routing
read +5.2 ps of setup and +11.8 ps of hold after its repair, detailed
routing came to no violation after 8 passes in 5,166 s at 11 threads, and
the closure round changed the same 531 cells::

  closure: hold round 1, 18 cells slower, setup 3.2 ps, hold -0.2 ps
  closure: 531 cells changed Vt, setup 3.2 ps, hold 4.3 ps after 425 s

``signoff run --only slack`` on that database passed 42 of 42 items with
setup at +3.2 ps and hold at +3.4 ps, as signoff-14 did. Here ``scan_in[15]``
reaches ``u_tokenizer.position_length[248]`` through a hold buffer and an
input buffer, so the other machines built another layout from the same
commit, from placement or the clock tree's chain order on. The cause of the
difference was not found.

Cause and change
================

The base's final database came straight from the closure round. That round
only swaps cells for their Vt twins, so it cannot slow a path that has no
cell left to slow, such as a port's path through an RVT buffer to its first
flop. The ECO revisions' repair stage puts a delay cell in front of such an
endpoint and routes the change, and the base now runs it too. The stage
also used to act only on a miss below zero on its own view. In signoff-14
that view read hold 0.9 ps better than sign-off at FF, so it now acts on
hold below its 5 ps margin.

Among the kept wires, the repair's one delay cell did not route. The cell
went in front of ``u_ingress.pin_data[49]`` (+4.3 ps on the round's view,
+3.4 ps at sign-off), and the stage freed 31 neighbouring nets and, after a
DRT-1231 stop, one ``scan_en`` net. The router stood at 184 violations from
the fourth pass to the 64th, on M4 shorts among the record inputs' nets
beside the ingress buffer, and the first violation round restarted at 473.
That attempt was stopped after about 40 minutes. The stage therefore takes
``REPAIR_ROUTE=full`` for the base. It destroys every signal wire after the
change and routes the whole base again, globally and then with the detailed
routing stage's own script, before its second closure round. The ECO
revisions keep their kept-wire route.

Results
=======

The repair stage put the delay cell in front of ``u_ingress.pin_data[49]``,
destroyed all 86,399 signal wires and routed the base again globally with no
overflow. Detailed routing came to no violation after six passes in 3,876 s
at 14 threads, with a peak of 40.3 GB. The second closure round read
-1.2 ps of setup and -3.2 ps of hold and changed 47 cells::

  route_repair: u_ingress.pin_data[49]$_DFF_P_/D hold 4.3 to 14.0 ps, setup 300.4 ps
  closure: setup -1.2 ps and hold -3.2 ps against margins of 3 and 5 ps
  closure: loop round 5, 0 cells faster, loop 44.2 ps, setup 4.5 ps, hold -3.2 ps, SLVT 19.2%
  closure: 47 cells changed Vt, setup 4.5 ps, hold 5.1 ps after 236 s

``make signoff-run SIGNOFF_JOBS=8`` ended::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14
     - signoff-15
   * - Setup WNS at SS (ps)
     - +3.2
     - +4.5
   * - Hold WNS at FF, TT and SS (ps)
     - +3.4, +8.1, +9.1
     - +4.3, +10.5, +11.8
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +5.9
     - +14.8
   * - Clock skew, all ``clk`` registers (ps)
     - 85.8
     - 85.6
   * - Worst signal slew at SS and FF (ps)
     - 283.8, 287.9
     - 295.1, 318.3
   * - Static IR drop
     - 1.00%
     - 1.00%
   * - Power on the workload (mW)
     - 103.8
     - 103.8
   * - Wire length (um)
     - 795,054
     - 795,261
   * - Placed cells (own report)
     - 85,596
     - 85,597
   * - Tokenizer loop at SS (own report, ps)
     - +45.6
     - +44.2

The mutants group caught 29 of 30 mutants and 18 of 20 control mutants, as
in signoff-14. The target report, the scan shift, the four-state
simulation, the ``scan_en`` report, the pin order check and ``make
handoff-base`` passed, and each own check refused its broken input.

What failed or went unchecked
=============================

The layout that failed on the other machines was not rebuilt here, so the
repair stage was not seen to act on ``scan_in[15]``. The target report still
misses the tokenizer loop reserve (+44.2 ps against 70 ps), which stands in
``signoff/pending``. The worst signal slew at FF is 318.3 ps, 1.7 ps inside
its limit, at ``u_decode.cell_1407/A2``. ``signoff run --release`` was not
run. ECO 1 and ECO 2 were not built on this base, so ``make signoff`` from
a clean checkout has still not run to its end.
