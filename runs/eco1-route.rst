=====================================================
Run eco1-route: the retimed clamp on the routed base
=====================================================

This run tried ECO 1 again on the routed base of run signoff-8
(``build/base/final.odb`` of droute-3, kept as a copy), with two changes
since run eco1-trial. It decided how the ECO stage hands its database to
detailed routing and how hard its repair works.

What changed
============

The ECO 1 patch now keeps the overrun compare where the base has it, one
cycle after the push and from registers. A clamp holds the walk for that
cycle while the pushed level takes its parent's remainder. The first patch
compared the selected length with the parent's remainder in the push cycle,
which put a 24-bit compare and a select into the tokenizer loop. The patched
bench passes its 12 runs, mutants are 29 of 30 (the survivor is the base's
``lookup_match`` reset value, which ECO 2 shows), coverage is 100% of lines,
and ECO 2 still applies on top. A clamp case record that only a clamped level
mark left over from an earlier Feature could drop was added to the model's
cases.

The ECO stage no longer routes incrementally. It destroys every signal wire,
routes globally from scratch and writes ``route.odb`` and ``route.guide`` into
the revision's folder, where the base flow's detailed routing, closure round
and GDS stages take over. Incremental detailed routing had failed twice with
over a million violations (``runs/eco1-trial.rst``), and the kit's notes name
this remedy.

Result
======

::

  eco: 14142 endpoints compared, 929 changed or new
  eco: 4947 logic cells and 13 registers to copy, 929 endpoints and 7 clock gates to move
  eco: after placing, tokenizer loop -228.8 ps, worst setup -951.5 ps at SS
  eco: 5620 cells added, 4889 removed, 354 resized, 47 moved (0.05% of 88064)
  eco: tokenizer loop at SS 7.6 ps before, -54.6 ps at global route
  eco: worst setup at SS 3.6 ps before, -84.7 ps at global route
  eco: run time 2570 s with 2 threads

The hold added to the walk changes the enable of every register that the
walk loads, so 929 endpoints count as changed and their cones are copied from
the new synthesis. The repair at placement parasitics ended at -36.9 ps with
167 endpoints missing, on the base flow's tenth of the misses. The worst loop
path at global route has three cells more than the base's (the corrected
length's select), and its launch clock arrives 42.6 ps later than on the
extracted base, because the clock wires are estimated until they are routed
again.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - eco1-trial
     - eco1-route
   * - Clamp
     - In the push cycle
     - One cycle after
   * - Endpoints changed or new
     - 786
     - 929
   * - Logic cells copied
     - 3,298
     - 4,947
   * - Loop after repair (ps)
     - -112.2
     - -36.9 (worst endpoint)
   * - Loop at global route (ps)
     - not reached
     - -54.6
   * - Cells moved
     - 44
     - 47 (0.05%)

Detailed routing did not run on this database, because the base was being
routed again at the same time. The stage now repairs setup on every miss with
a 10 ps margin and up to 40 passes (``ECO_SETUP_MARGIN``), and the next run
starts from the new base.
