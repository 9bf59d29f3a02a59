=======================================================
Run place-9: the packed group end decoded with OR trees
=======================================================

This run placed the RTL of the commit that decodes ``position_group_end``
with OR trees, with the flow of commit d3b582a, from synthesis to the global
route. It judged that change at placement, after run signoff-13 had
stopped on the old decode.

Cause and fix
=============

In signoff-13 the worst placed path ran 29 cells from
``decode_terminators`` to ``position_group_end`` and missed by 163.6 ps.
The old decode counted the terminators below every byte with one prefix
adder, compared that count at 256 byte positions with the count at the
group's start plus ``LANES``, and took the first hit. A trial with the
placement's setup repair at 100 passes did not move it above -166.4 ps.

The new decode works on each position's 16-byte window alone. It drops the
lowest terminator ``LANES`` minus one times, with a mask of the bytes that
have a terminator below them, and encodes the lowest one left. Both steps
are OR trees. A scratch Icarus run compared the old and new functions for
``LANES`` 2 to 6 over every 16-bit window and random 32-bit vectors at all
16 positions and found no mismatch. The bench passed on all three revisions.

Results
=======

::

  place: wrote build/base/place.odb after 1097 s
  worst setup slack 16.6 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
     - place-9
   * - Setup WNS at placement, SS (ps)
     - +5.5
     - -163.6
     - +16.6
   * - TNS at placement (ps)
     - 0.0
     - -58,568.9
     - 0.0
   * - Tokenizer cells after synthesis
     - 26,635
     - 26,584
     - 25,423
   * - Placement time at 8 threads (s)
     - 1,233
     - 1,182
     - 1,097

``runs/place-9.png`` shows the placed cells, written by
``flow/layout_image.py`` from this run's ``place.def``.

.. image:: place-9.png
   :width: 600
   :alt: placed cells of run place-9

Clock tree and global route
===========================

The placed database was then taken through the clock tree and global
routing stages with the committed flow, as ``make route`` builds them::

  cts: wrote build/base/cts.odb
  worst slack max 5.7
  worst slack min 10.6
  route: before repair
  worst slack max -59.0
  worst slack min 8.4
  route: wrote build/base/route.odb after 672 s
  worst slack max 5.2
  worst slack min 11.8

The global route had no overflow and used 20.65% of the tracks. signoff-12
read +4.5 ps after its clock tree and +2.1 ps after its global route, with
hold at +12.2 and +7.2 ps.

What failed or went unchecked
=============================

Detailed routing, the closure round, the sign-off and the ECO revisions on
this RTL are still to be run.
The equivalence check of the two decodes was a scratch file and is not in
the tree. Coverage and mutants of the new RTL ran only in the CI run of
this revision.
