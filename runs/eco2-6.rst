=====================================================================
Run eco2-6: eco2-5's repair stage with the sizes chosen apart
=====================================================================

This run repeated the repair stage of run eco2-5 on that run's closure
database, kept from that session, with the flow of this revision. It looked for why the repair route of eco2-5
stood at 283 violations, and it tried the change below. Its repair route came to 13 violations where eco2-5's stood at 283, and
stood there, so it shows the cause and only part of the cure.

Cause
=====

The repair route of eco2-5 had 31 nets without wires, where the stage
reported destroying 9. A read of ``repair/route.odb`` against the closure
database gave the three cells that the stage sized and the nets on them::

  sized u_scatter.queue_count[0]$_SDFF_PP0_  SDFHx1 -> SDFHx4   CLK clknet_leaf_3_clk_regs (21 pins), SE net12621 (51 pins)
  sized load_slew19027                       BUFx16f -> BUFx24  Y net19011 (231 pins)
  sized u_scatter.eco2_cell_7805             BUFx2 -> BUFx6f    2 pins each

The other 22 nets were those of the cells that the sizing tried and put
back, among them ``net18963`` and ``net18969`` of 117 pins. Every master
swap marks the cell's nets dirty in the global router's incremental mode,
and the router destroys the wires of dirty nets when the mode ends. A tried
cell therefore lost its wires whether the trial was kept or not. Two of the
kept sizes were poor choices too. One put a clock leaf net through a route
without the tree's spacing rules, and one freed a net of 231 pins among
kept wires.

Change
======

``flow/route_trial.tcl`` now makes the sizing trials in an OpenROAD session
of its own and writes the chosen masters to ``repair/sizes.txt``.
``flow/route_repair.tcl`` applies them to a fresh load of the closure
database before the router's incremental mode starts, so only the nets of
the sized cells and of the hold delay cells lose their wires. The trials
also leave out any cell with a pin on a clock net or on a net of more than
32 pins (``REPAIR_NET_PINS``).

Results
=======

The trial session took 132 s at 4 threads and chose three other cells::

  route_trial: setup -2.7 ps and hold 7.9 ps
  route_trial: setup round 1, 3 of 15 cells stronger, setup 6.1 ps, hold 7.9 ps
  route_trial: 3 cells sized, setup 6.1 ps, hold 7.9 ps after 132 s

The repair session then destroyed the wires of 5 nets, and its database had
5 nets without wires, of 2 to 3 pins each::

  route_repair: 3 sizes applied, setup 6.1 ps and hold 7.9 ps against margins of 3 and 5 ps
  route_repair: wires of 5 of 5 nets destroyed
  route_repair: wrote .../repair/route.odb after 536 s

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2-5
     - eco2-6
   * - Setup after sizing, on the old wires (ps)
     - +6.2
     - +6.1
   * - Nets without wires before the route
     - 31
     - 5
   * - Largest of them (pins)
     - 231
     - 3
   * - First route attempt
     - DRT-1231 on ``u_tokenizer.level_remaining[52]``, SE pin
     - the same
   * - Second route attempt
     - 713 violations after the first pass, then 283 for 60 passes
     - 40 after the first pass, then 13 for 61 passes
   * - First violation round
     - 283, the same report
     - 13, the same nets

Route
=====

The first run of the incremental route ran at 4 threads beside the base's
placement and clock tree. The kernel killed it at 50% of its second
attempt's first pass, when the base's detailed route began beside it. The
stage was run again alone at 14 threads. Its first attempt again stopped on
DRT-1231 at the same pin as in eco2-5, a pin of an untouched scan enable
net, and the stage destroyed that net's wire and started again. The second
attempt fell to 13 violations in three passes and stood there for the rest
of its 64, 2,339 s after the stage began::

  [INFO DRT-0199]   Number of violations = 40.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 13.
  route_incremental: 13 router violations
  route_incremental: violation round 1 freed 7 nets
  route_incremental: 13 router violations after round 1

Twelve of the 13 are shorts, cut spacing and end-of-line keep-outs of
``eco2_net_262052_Y``, the input net of ``u_scatter.eco2_cell_7805``, which
the trial sized from BUFx2 to BUFx6f, eight of them against the kept net
``net10915``. The first violation round routed the 7 nets named again and
came back to the same 13. The second round was stopped by hand.

What failed or went unchecked
=============================

The repair route still does not converge, though it ends 270 violations
closer than in eco2-5. The sizes are now chosen without destroying other
wires, but a cell that grows in place among kept wires can leave its own
pins without access. No closure round or sign-off ran on this stage. ECO 2
is laid out again on the new ECO 1, where the changed stage runs as ``make
eco2-final`` builds it.
