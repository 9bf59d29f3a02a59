==================================================
Run signoff-9: the base signed off (SIGNOFF PASS)
==================================================

This run is the whole of ``signoff run signoff/knysna_rp.toml --record -j 12``
on the database of run droute-4 (RTL of commit 76e444c, flow of commit
6701caa), written to ``build/signoff_full6``. It ends::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
=============

Signoff-8 left one pin open, ``u_ingress.pin_data[21]`` at 323.8 ps of slew at
SS against 320 ps. Its net ran 130 um from the record input's port buffer and
came out 18% over its global-route estimate. Run route-5 repairs slew 25%
inside the limit at global route, which buffered that net and 60 others. The
worst slew at SS is now 298.9 ps on ``u_scatter.read_word[245]`` SI, and the
worst at any corner is 305.5 ps at FF on ``u_decode.cell_1524`` A.

A first start of this run failed the electrical group only because its pending
row no longer matched a failure (``nothing fails under the pending row
knysna_rp:electrical: remove the row``). It was stopped, the row was removed,
and the run was started again from the beginning.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
   * - Verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - Setup WNS at SS, ``func`` (ps)
     - +3.6
     - +3.8
   * - Hold WNS at FF, TT and SS (ps)
     - +2.8, +7.4, +8.1
     - +3.2, +7.4, +7.7
   * - Worst signal slew (ps)
     - 323.8 at SS
     - 305.5 at FF, 298.9 at SS
   * - Clock skew, all ``clk`` registers (ps)
     -
     - 63.4
   * - Port registers from the mean (ps)
     - 27.2
     - 27.0
   * - Clock pin slew at TT (ps)
     - 44.6
     - 44.5
   * - Static IR drop
     - 1.01%
     - 1.01% (7.0 mV)
   * - Power on the workload (mW)
     - 105.3
     - 105.4
   * - Cell area (um2)
     - 12,550
     - 12,566
   * - Wire length (um)
     - 798,361
     - 798,329

The project's own checks ran on the same database and netlist. The target
report gives 88,136 placed cells against the plan of 88,000 (PASS), 19.9%
SLVT (PASS) and the tokenizer loop at +35.8 ps against the 60 ps kept for
ECO 1 (MISS, listed in ``signoff/pending``). The scan shift passes through
all 16 chains (12,410 flops, lengths 775 to 776), and the four-state reset
simulation passes. Each of the three checks refused its broken input.

What stays unchecked
====================

The DRC group ran on 156 of the die's 780 windows, and 128,660 markers in 18
rules that stock blocks break are not judged. LVS is a trace of metal and vias
to the cells' pins, since the kit has no LVS deck. The SRAMs have typical
views only. The mutants group keeps three survivors of the base, which the
bench does not reach (``doc/spec.rst``, Verification).
