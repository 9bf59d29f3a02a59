======================================================
Run route-3: global routing with a bounded hold repair
======================================================

This run took the tree of run cts-2 (RTL of commit 76e444c) through
``flow/route.tcl`` at 8 threads. It differs from run route-2 only in the hold
repair, which now stops at a buffer count.

Cause and fix
=============

In route-2 the hold repair at FF reached -63.2 ps on an ingress scan input
within 20 moves, and its total stopped improving at -355.2 ps after about
170 moves and 590 buffers. It then kept adding buffers without gain until it
was stopped, with no database written. ``-max_passes`` does not bound it,
because a pass of OpenROAD's hold repair visits every failing endpoint once,
and the 1,340 endpoints here make one pass take about an hour.

``-max_buffer_percent`` does stop the repair within a pass, but with
``RSZ-0060``, an error that ends the script. The first attempt of this run,
at 0.75%, died there after 50 minutes. ``flow/route.tcl`` now catches that
one error, keeps the buffers placed, and goes on. Any other error still ends
the run. ``ROUTE_HOLD_BUFFER_PERCENT`` in the Makefile sets the bound, 0.6% of
the instances.

Result
======

Global routing and the setup repair repeated route-2's figures exactly (8
threads here, 12 there). The hold repair stopped after 648 buffers at the
same worst slack and total as route-2 after 978. ::

  [INFO GRT-0018] Total wirelength: 976746 um
  Total          6919669       1397140           20.19%             0 /  0 /  0
    final |       8 |     628 |       82 |      3 |   143 |    +0.0% |  -69.457 |    -1697.1 |   -17106.1 |    781 | u_tokenizer.level_remaining\[152\]$_DFFE_PP_/D
    final |       0 |     648 |            0 |    +0.2% | -63.214 | -355.160 | u_ingress.pin_data[102]$_DFF_P_/SI
  [ERROR RSZ-0060] Max buffer count reached.
  route: hold repair stopped at its buffer bound
  route: wrote build/base/route.odb after 2421 s
  tns max -17637.3
  worst slack max -70.4
  worst slack min -63.2

The three worst hold endpoints are ingress registers whose scan input comes
from a gated register. Run cts-3 reads why these pairs are 128 ps apart at
FF while 28 ps apart at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 976,746
     - 976,746
   * - Setup WNS at SS after repair (ps)
     - -69.5
     - -70.4 after the last legalization
   * - Setup TNS at SS after repair (ps)
     - -17,106.1
     - -17,637.3
   * - Hold WNS at FF after repair (ps)
     - -63.2 when stopped
     - -63.2
   * - Hold buffers added
     - 978 when stopped
     - 648
   * - Runtime (s)
     - stopped after about 3,000
     - 2,421
   * - Database written
     - no
     - yes

What failed or went unchecked
=============================

The setup repair took about 25 minutes for 22 ps. The routing congestion
reports after the repairs were not written, since the router writes them only
where it finds congestion. The tokenizer loop stays 130 ps short of the
+60 ps kept for ECO 1.
