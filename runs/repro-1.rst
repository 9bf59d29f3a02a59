=====================================================================
Run repro-1: the base's early stages repeated under other conditions
=====================================================================

Two clean builds of commit 54545e5 on other machines missed hold at FF by
1.061 ps from ``scan_in[15]`` to the scan input of
``u_tokenizer.position_length[269]``. On this machine the same commit gave
another layout, in which ``scan_in[15]`` feeds
``u_tokenizer.position_length[248]`` and that path has +12.5 ps of hold at
FF. This run looked for a setting of the machine that changes the layout,
and then checked that the repair stage acts on a port path of that kind.

Layout under other conditions
=============================

Each stage below was run again and its output compared with the signoff-15
build. The restricted CPU counts were set with ``taskset``, so every
OpenMP pool and every tool saw only those CPUs. The other folder was a fresh
``git clone`` of commit b6432d6, built with ``env -i``, a bare ``PATH`` and
an empty ``HOME``, as CI runs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Stage
     - Condition
     - Result
   * - Synthesis
     - other folder, bare environment
     - ``synth.v`` equal byte for byte
   * - Floorplan
     - other folder, bare environment
     - ``floorplan.odb`` equal byte for byte
   * - Scan swap and grid
     - other folder, bare environment
     - DEF, Verilog and the order of cells and nets equal
   * - Placement and scan stitch
     - other folder, bare environment, 4 CPUs
     - ``place.def`` and ``scan_order.txt`` equal
   * - Placement and scan stitch
     - signoff-15's grid database, 4 CPUs and 8 CPUs
     - ``place.def`` and ``scan_order.txt`` equal
   * - Clock tree
     - 4 CPUs
     - log equal line for line
   * - Global route and its repairs
     - 4 CPUs
     - log equal, setup +5.2 ps and hold +11.8 ps

The binary scan and grid databases of the other folder differ from this
build's in 54 bytes, although everything written from them is equal. The
layout therefore does not depend on the CPU count, the checkout's folder,
the environment or ``HOME``. Detailed routing was not repeated, since it
adds no timing endpoint.

The other machines' report counts 26,447 hold endpoints in ``func`` and
26,424 in ``shift``. This machine's sign-off of the same commit counts
26,446 and 26,423. Their netlist therefore differs from this one by at
least one checked pin, which a routed database cannot gain after global
routing. The divergence lies in a stage up to global routing, and none of
the conditions above reproduces it. The tools' builds and the CPU model of
those machines were not known here.

Repair of a port path
=====================

To see the repair stage act on a port path, a scratch copy of the base's
closure database (``build/base/closure.odb``, before the repair stage) had
the hold buffer ``hold13983`` between ``scan_in[15]`` and its input buffer
taken out, and was extracted again. The commands ran from the project's
root with ``FLOW_DIR`` set to the scratch folder::

  set buffer [$block findInst hold13983]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  # input9834/A moves from net13967 to scan_in[15]
  odb::dbNet_destroy $out_net
  odb::dbWire_destroy [$in_net getWire]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

``flow/route_trial.tcl`` and then ``flow/route_repair.tcl`` ran on the copy
with the Makefile's repair settings at 4 threads::

  route_trial: setup 3.2 ps and hold 1.8 ps
  route_repair: 0 sizes applied, setup 3.2 ps and hold 1.8 ps against margins of 3 and 5 ps
  route_repair: u_tokenizer.position_length[248]$_DFFE_PP_/SI hold 1.8 to 7.8 ps, setup 599.8 ps
  route_repair: u_ingress.pin_data[49]$_DFF_P_/D hold 4.3 to 14.0 ps, setup 300.4 ps
  route_repair: 0 cells sized, 2 delay cells, setup 3.2 ps, hold 5.0 ps

The stage put a delay cell in front of the scan input that ``scan_in[15]``
feeds. The flow of commit 54545e5 would have left this copy as it was,
since its stage acted only on hold below 0 ps. The session was stopped after
the fill went back, before routing, since only the choice of cells was
being checked.

What failed or went unchecked
=============================

The other machines' layout was not reproduced, so the repair stage was not
seen to act on the path to ``position_length[269]`` itself. The copy here
misses only the stage's own margin, not sign-off's limit. The stage runs
once. A hold miss that the second closure round leaves on a path whose
cells are already at their slowest Vt would still reach sign-off.
