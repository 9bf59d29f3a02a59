=====================================================================
Run signoff-13: the base with the tag and FIFO_EMPTY mends, stopped
=====================================================================

This run rebuilt the base from an empty ``build/base`` on the RTL of commit
3c65af4, which gives VARINT for a tag of five continuing bytes at its
level's end and clears FIFO_EMPTY while a record waits for ENABLE, with the
flow of commit 1aea2ae. It was meant to be the layout that the base, ECO 1
and ECO 2 are signed off on. It was stopped in detailed routing, because
the placement, the clock tree and the global route all ended far from
timing, and the closure round swaps Vt twins only.

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-12, setup WNS at SS (ps)
     - signoff-13, setup WNS at SS (ps)
     - signoff-13, TNS (ps)
   * - Placement, after its repair
     - +5.5
     - -163.6
     - -58,568.9
   * - Clock tree, after its repair
     - +4.5
     - -191.1
     - -63,043.7
   * - Global route, after its repair
     - +2.1
     - -228.6
     - -61,082.6

Detailed routing read 28,562, 4,480 and 3,004 violations in its first three
passes, close to signoff-12's counts, when it was stopped after 97 minutes.
Nothing after it ran, so no closure round, sign-off or hand-off exists for
this RTL.

Cause
=====

A count of the failing endpoints on the placed database (placement
parasitics, SS) put every one of them in the tokenizer::

  viol    192   -116.5 u_tokenizer.level_remaining
  viol    159   -163.6 u_tokenizer.position_group_end
  viol    128    -84.9 u_tokenizer.key_data
  viol     98    -91.5 u_tokenizer.position_length
  viol     38    -78.5 u_tokenizer.position_header
  viol     32   -106.0 u_tokenizer.cursor_select_length

The worst ``level_remaining`` path runs from ``cursor_select[4]`` through
the header step and the stack subtract, where the mapped netlist has seven
majority cells in two chains, five of them in RVT. The worst
``position_group_end`` path has 29 cells from ``decode_terminators`` where
signoff-12's had 23. Both netlists are ABC's mapping of the same functions.

Synthesis repeats exactly. The flow's ``synth.tcl`` run on the RTL of
1aea2ae gave a netlist byte for byte equal to signoff-12's. The 19-line
change of 3c65af4 gave a tokenizer of 26,584 cells where signoff-12's had
26,635, and it also changed the scatter unit's mapping (10,094 cells where
there were 10,257), whose RTL did not change. ABC maps the flattened design
in one run, so any change reorders its whole network, and the tokenizer
lost about 100 ps on most of its paths.

ABC also chose slower cells. The tokenizer's netlist has 3,454 SLVT cells
where signoff-12's had 4,719, and 19,428 RVT cells where it had 18,079. On
signoff-12's placed database the worst ``level_remaining`` path had the same
chain of majority cells, all four in SLVT, and met by +8.7 ps.

The placement's setup repair is bounded at 20 passes. Those passes took
the tokenizer from -96.3 to -16.3 ps when the bound was set, and they left
it at -163.6 ps here. A trial placement of the same netlist with the bound
at 100 passes ended at -166.4 ps, with TNS -41,500.3 ps instead of
-58,568.9 ps, in 1,366 s. The repair took the worst path from -239.4 to
-166.4 ps in its first 1,795 moves and ended at -166.3 ps, so the
``position_group_end`` cone is too deep for sizing and Vt swaps to mend. The trial's bound was not
kept.

What failed or went unchecked
=============================

The base of the current RTL has no layout, and signoff-12 (RTL of ee8a093)
stays the base's last sign-off. ECO 1 and ECO 2 were not laid out on this
RTL. Why ABC's mapping of the unchanged scatter unit moved was not found. A
mapping that does not swing with small changes, or a shallower
``position_group_end`` decode, is the next step, and neither was tried.
