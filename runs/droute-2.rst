=================================================
Run droute-2: detailed routing of the frozen RTL
=================================================

This run took the globally routed database of run route-3 (RTL of commit
76e444c) through ``flow/droute.tcl`` and on to the GDS, the layout picture
and the congestion map, with ``make final THREADS=14`` alone on the machine.

Fill and routing
================

The rows took 176,431 decap and filler instances before routing. The router
then ran to the end for the first time on this design. Its first two passes
took 35 and 46 minutes, and the passes after them took from 21 minutes down
to seconds. Memory stayed under 39 GB. ::

  [INFO DPL-0001] Placed 176431 filler instances.
  [INFO DRT-0199]   Number of violations = 25393.
  [INFO DRT-0199]   Number of violations = 3472.
  [INFO DRT-0199]   Number of violations = 1890.
  [INFO DRT-0199]   Number of violations = 60.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 808349 um.
  Total number of vias = 1046859.
  droute: detailed routing done after 7118 s
  droute: 0 antenna rounds
  droute: wrote build/base/final.odb after 7143 s

``check_antennas`` found nothing after the route, so no antenna repair ran.
The GDS streamed with only the three empty memory abstracts allowed. The
picture ``runs/base-route.png`` and the map ``runs/base-congestion.png`` come
from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - droute-1 (RTL 1294bbb)
     - droute-2
   * - Router passes
     - 1, stopped by ``DROUTE_END_ITERATION=0``
     - 7, to zero violations
   * - Violations left
     - 19,701
     - 0
   * - Wire length (um)
     - not read
     - 808,349
   * - Vias
     - not read
     - 1,046,859
   * - Runtime (s)
     - about 2,700 for one pass
     - 7,143

Congestion
==========

The guide map still puts the densest tiles in the channel between the two
rows of buffer banks and along the notch's inner edge, as in route-1. The
router cleared both. ::

  congestion: notch corner x 151.7-191.7 y 54.8-94.8 um (64 tiles): usage 67.8%, worst tile 110.8% at x 155.0-160.0 y 55.0-60.0 um, over 80% 32.8%, over 100% 7.8%
  congestion: scatter banks x 21.2-124.0 y 0.0-193.9 um (819 tiles): usage 46.0%, worst tile 144.5% at x 45.0-50.0 y 70.0-75.0 um, over 80% 15.6%, over 100% 8.3%

What was not checked
====================

No timing repair ran after the router, so the routed setup and hold figures
are those that the sign-off run measures (run signoff-2).
