=================================================================
Run signoff-14: the base of the current RTL routed and signed off
=================================================================

This run took the placed, tree-built and globally routed database of run
place-9 (RTL of commit 9e4532e) through detailed routing, the closure round
and the GDS, and signed it off with the flow and constraints of this
revision. Run place-9 had ended at the global route in an earlier session,
so this run started from its ``route.odb`` and was not one ``make``
invocation from an empty ``build/``. The RTL carries both mends of the
fifth-byte tag and FIFO_EMPTY faults (commit 3c65af4) and the OR-tree decode
of the packed group end. The sign-off ended::

  SIGNOFF PASS knysna_rp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, scan and grid (run place-9)
     - about 5
   * - Placement at 8 threads (run place-9)
     - 18
   * - Clock tree (run place-9)
     - about 20
   * - Global routing and repair at 12 threads (run place-9)
     - 11
   * - Detailed routing, 0 violations after 8 passes at 11 threads
     - 83
   * - Closure round and GDS
     - 8
   * - ``signoff run --record -j 6``, beside the ECO 1 stage
     - 37

Results
=======

The closure round read setup -6.1 ps and hold -3.9 ps on the extracted
wires. Two setup rounds took setup to +3.2 ps with 16 Vt swaps. Six loop
rounds took the tokenizer loop from +9.9 ps to +45.6 ps against its 70 ps
aim, and the hold rounds and seven flop swaps took hold to +4.3 ps. In all
531 cells changed Vt::

  closure: tokenizer loop 9.9 ps against a margin of 70 ps
  closure: loop round 6, 10 cells faster, loop 45.6 ps, setup 3.2 ps, hold -3.9 ps, SLVT 19.1%
  closure: 531 cells changed Vt, setup 3.2 ps, hold 4.3 ps after 416 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-14
   * - Setup WNS at SS (ps)
     - +3.9
     - +3.2
   * - Hold WNS at FF, TT and SS (ps)
     - +5.2, +17.0, +18.8
     - +3.4, +8.1, +9.1
   * - ``scan_out[8]`` hold in ``shift`` at FF (ps)
     - +30.9
     - +5.9
   * - Clock skew, all ``clk`` registers (ps)
     - 76.9
     - 85.8
   * - Port registers from the mean at SS (ps)
     - 39.2
     - 37.2
   * - Clock pin slew at TT (ps)
     - 54.0
     - 46.8
   * - Worst signal slew at SS and FF (ps)
     - 291.8, 283.5
     - 283.8, 287.9
   * - Static IR drop
     - 1.01% (7.0 mV)
     - 1.00% (7.0 mV)
   * - Power on the workload (mW)
     - 105.2
     - 103.8
   * - Wire length (um)
     - 791,596
     - 795,054
   * - Placed cells (own report)
     - 87,673
     - 85,596
   * - SLVT share (own report)
     - 19.5%
     - 19.1%
   * - Tokenizer loop at SS (own report, ps)
     - +29.5
     - +45.6

The ``scan_en`` report gave these times at the block's pins::

  scan_en: clk     slow settle 3496.7 ps before the edge, hold 284.5 ps after it
  scan_en: reg_clk slow settle 1819.6 ps before the edge, hold   0.0 ps after it
  scan_en: clk     fast settle 2045.1 ps before the edge, hold 191.8 ps after it
  scan_en: reg_clk fast settle 1083.2 ps before the edge, hold   0.0 ps after it

The target report, the scan shift through all 16 chains, the four-state
simulation and the pin table check passed, and each refused its broken
input. ``make handoff-base`` wrote the hand-off views and passed its notch,
abstract and model checks. ``runs/base-route.png`` and
``runs/base-congestion.png`` now show this run's layout and global route.

What failed or went unchecked
=============================

The target report misses its one known row, the tokenizer loop's reserve for
ECO 1 (+45.6 ps against 70 ps), which stands in ``signoff/pending``. The
mutants group caught 29 of 30 mutants and 18 of 20 control mutants, with the
three survivors of signoff-12 and no new test. The DRC group covers 156 of
the die's 780 windows. ``signoff run --release`` was not run. The hand-off
functional SDC was not timed again outside the hand-off session, as it was
for signoff-12.
