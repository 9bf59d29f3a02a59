===========================================
Run eco1-trial: the ECO stage on the base
===========================================

This run tried the ECO stage (``flow/eco.tcl``, ``flow/eco_cones.tcl`` and
the targets in ``eco/eco_flow.mk``), first on a copy of the base's placed
database and then once on the routed base. It decided how the stage finds the
changed registers, which start nets it may reuse, how it places the copied
cones, and when it lets the global router follow the changes.

What ran
========

The placed trial ran the stage on a copy of ``build/base/place.odb`` of 22:26,
which has the netlist of the routed base without its clock tree, hold buffers
and fill. A placed start has no routes, so the stage skipped routing there and
estimated parasitics from placement, with ideal clocks. ECO 2 was then tried
on the result of that trial. The routed run was::

  make -f Makefile -f eco/eco_flow.mk -o build/base/final.odb ECO_THREADS=4 eco1-final

on ``build/base/final.odb`` of 02:18, with four threads. ``-o`` kept make from
rebuilding the base.

Finding the changed registers
=============================

A first version compared the two netlists by random simulation. It called the
cursor registers unchanged although the clamp changes them, because the
difference needs the walk to be ready and a deferred overrun at once, which
2,048 random patterns did not reach. Their old cones still read the removed
``check_length`` flops, and the stage stopped on a net with loads and no
driver. The stage now writes both netlists as logic between the same leaves
(registers by name, ports, macro outputs and ties) and lets ABC's
``dump_equiv`` prove which nets are equal. A net with no proven equal counts as
changed, and only proven equals are reused.

ABC dropped the names of constant nodes, which made every tie-driven macro pin
look changed, so tie cells are leaves of their own. ABC's listing also misses
some equal pairs: a check of the planned netlist against the new one found
buffer outputs that random simulation showed equal in separate classes. Such
pairs are copied rather than reused, so the stage copies more than the clamp
needs. That check was therefore dropped from the stage.

Placing the copied cones
========================

On the placed trial, the copied cells first went to the mean place of what
they connect to and were legalized there. Repair then built long buffer chains
from the cursor to the new cones, and the loop ended at -218.5 ps. With the
global placer run on the new cells alone, every other cell locked, it ended at
-111.4 ps.

Routing the changed nets
========================

The first routed attempt started the global router's incremental mode before
the edits, as the base flow's closure round does. After 170 iterations of the
setup repair it stopped with::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage now starts the incremental mode after the repair. It then takes one
pin off each net whose pins changed or moved and puts it back, which marks the
net for the router, and destroys the net's wires. The second attempt routed
6,905 nets globally in 14 s. Its detailed routing was killed by the kernel for
lack of memory after nine minutes, at 29 GB, while a sign-off run of the base
used the rest of the machine::

  Out of memory: Killed process 5917 (openroad.bin) total-vm:29661008kB, anon-rss:29146216kB

A third attempt ran on an otherwise idle machine and reached the same point
after 1,953 s. The detailed router then read the routed database with 4.1
million shapes on V1, found no violation in the first fifth of its first pass,
and reported over a million after 19 minutes, at 39 GB::

  Completing 30% with 1282190 violations.
  elapsed time = 00:19:11, memory = 39439.05 (MB).

The count had not changed at 40% of the pass, after 29 minutes. At that rate
the pass alone would take over an hour, and each repair pass more, so the run
was stopped. Its cause was not found. The next attempt should look at the
router's violation report for those regions, and try the remedy of the kit's
notes, which destroy every wire and keep the guides.

Results
=======

The tokenizer loop is every path from ``u_tokenizer.cursor_select*`` to
``u_tokenizer.level_remaining*`` at SS. On the routed base it was measured as
``flow/final_report.tcl`` measures it, with extracted parasitics and the built
tree. On the placed trial it used placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed trial
     - Routed base, until routing
   * - Tokenizer loop before (ps)
     - +22.2
     - +7.6
   * - Tokenizer loop after (ps)
     - -111.4
     - -112.2 after repair, before routing
   * - Worst setup before (ps)
     - -6.0
     - +3.6
   * - Endpoints changed or new
     - 659 of 14,093
     - 786 of 14,093
   * - Clock gates with a changed enable
     - 2 of 166
     - 6 of 259
   * - Registers added, removed
     - 13, 50
     - 13, 50
   * - Logic cells copied, swept
     - 3,012, 2,906
     - 3,298, 3,208
   * - Cells added, removed, resized
     - 4,113, 2,969, 454
     - 3,962, 3,274, 346
   * - Cells moved
     - 86 (0.11% of 81,236)
     - 44 (0.05% of 88,064)
   * - Scan chains
     - 749 to 778, spread 3.9%
     - 749 to 778, spread 3.9%
   * - Run time with 4 threads
     - 384 s
     - 1,953 s to global routing

The loop after repair on the routed base is the repair's own figure, with
extracted parasitics on unchanged nets and placement estimates on the others.
Run eco1-clamp found that the clamp synthesizes with more loop slack than the
base, so most of the loss is the stage's placement of about 3,300 copied cells
and the bounded repair, not the clamp itself.

What failed or was not checked
==============================

No routed ECO 1 database was written, so ``build/eco1/final.odb``, its GDS
and its routed timing do not exist, and nothing of the revision was signed
off. The loop figure after the change is therefore the repair's, before
routing, and not a routed one.

Equivalence was not run. A random simulation of all 14,093 endpoints of the
placed trial on 2,048 patterns found none that differs from the new netlist,
against 39 for the unpatched base, which shows only that the frequent
differences are gone.

ECO 2 on the placed trial's result could not prove the tokenizer against its
own new synthesis. With 100,000 conflicts a proof ABC had not finished after
20 minutes, and with 5,000 it gave up 1,775 proofs, so 798 endpoints counted
as changed and 4,284 cells were copied. That trial was stopped after placement
to free the machine for the routed ECO 1, so ECO 2 was never repaired, routed
or checked.
