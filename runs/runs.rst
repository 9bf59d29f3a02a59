====
Runs
====

Each row is one run of the flow on the RTL named, as far as the stage given.
Setup timing is at SS with 5% OCV and the specification's uncertainty, with
ideal clocks up to placement and the built tree after it. Hold is at SS up to
placement and at FF after the tree. Area is the standard-cell area at
placement, and the sign-off command's figure for the routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (um2)
     - Placed cells
     - Record
   * - place-1
     - c1bdd15 with the tokenizer in progress, 4 lanes
     - placement
     - -180.2
     - -45,063.8
     - +11.4
     - not run
     - not run
     - 10,967
     - 72,666
     - place-1.rst
   * - place-2
     - f9d2d85 with the ready-chain change, 4 lanes
     - placement
     - -56.9
     - -3,109.5
     - +9.3
     - not run
     - not run
     - 11,136
     - 73,387
     - place-2.rst
   * - place-2b
     - 11a608e, 2 lanes
     - placement
     - -102.6
     - -14,240.4
     - not read
     - not run
     - not run
     - 10,428
     - 69,525
     - this table
   * - place-3
     - 11a608e with the reworked tokenizer, 2 lanes
     - placement
     - -58.4
     - -689.0
     - not read
     - not run
     - not run
     - 11,206
     - 74,226
     - place-3.rst
   * - place-4
     - 5f043dd, 2 lanes
     - placement
     - -18.0
     - -152.5
     - +11.1
     - not run
     - not run
     - 11,196
     - 74,098
     - place-4.rst
   * - ci-clone
     - ba2988d in a fresh clone under ``.ci/run``, 2 lanes
     - placement
     - -45.3
     - -297.3
     - not read
     - not run
     - not run
     - not read
     - 74,103
     - this table

   * - place-5
     - 1294bbb, tokenizer ungated, 2 lanes
     - placement
     - -155.8
     - -64,454.0
     - not read
     - not run
     - not run
     - 11,755
     - 79,835
     - place-5.rst
   * - cts-1
     - as place-5
     - clock tree, hold repair at FF
     - -278.3
     - -146,353.2
     - -71.3 (FF)
     - not run
     - not run
     - not read
     - not read
     - cts-1.rst
   * - route-1
     - as place-5
     - global routing
     - -308.3
     - -193,587.8
     - -89.3 (FF)
     - 0
     - not run
     - not read
     - not read
     - route-1.rst
   * - droute-1
     - as place-5
     - detailed routing, first pass only, GDS
     - not read
     - not read
     - not read
     - 0
     - 26,448
     - not read
     - not read
     - droute-1.rst
   * - signoff-1
     - as place-5
     - every sign-off group on droute-1
     - -307.8
     - -160,600
     - -93.7 (SS)
     - 0
     - what the first pass left
     - 13,280
     - not read
     - signoff-1.rst
   * - place-6a
     - per-position header checks, not committed
     - placement
     - -293.2
     - -148,882.0
     - not read
     - not run
     - not run
     - 12,339
     - 86,071
     - place-6.rst
   * - place-6b
     - header step per position, without the framing change
     - placement
     - -96.3
     - -37,114.6
     - not read
     - not run
     - not run
     - not read
     - not read
     - place-6.rst
   * - place-7
     - 76e444c, setup repair at placement
     - placement
     - -6.0
     - -17.1
     - not read
     - not run
     - not run
     - 11,872
     - 81,224
     - cts-2.rst
   * - cts-2
     - as place-7
     - clock tree, setup repair at SS, hold repair at FF
     - -62.0
     - -10,976.7
     - -121.8 (FF)
     - not run
     - not run
     - not read
     - not read
     - cts-2.rst
   * - route-2
     - as place-7
     - global routing, hold repair stopped
     - -69.5
     - -17,106.1
     - -63.2 (FF, when stopped)
     - 0
     - not run
     - not read
     - not read
     - route-2.rst
   * - cts-3
     - as place-7
     - trial, split buffers beside their leaf, not kept
     - -74.5
     - -14,651.3
     - -136.1 (FF)
     - not run
     - not run
     - not read
     - not read
     - cts-3.rst
   * - route-3
     - as place-7
     - global routing, hold repair bounded at 648 buffers
     - -70.4
     - -17,637.3
     - -63.2 (FF)
     - 0
     - not run
     - not read
     - not read
     - route-3.rst
   * - droute-2
     - as place-7
     - detailed routing, fill, GDS
     - -60.8 (sign-off)
     - -8,891 (sign-off)
     - -56.0 (FF, sign-off)
     - 0
     - 0 router violations
     - 13,508
     - 100,580
     - droute-2.rst
   * - signoff-2
     - as place-7
     - every sign-off group on droute-2, FAIL on stale pending rows
     - -60.8
     - -8,891
     - -56.0 (FF)
     - 0
     - pass
     - 13,508
     - 100,580
     - signoff-2.rst
   * - signoff-3
     - as place-7
     - every sign-off group on droute-2, SIGNOFF OPEN
     - -60.8
     - -8,891
     - -56.0 (FF)
     - 0
     - pass
     - 13,508
     - 100,580
     - signoff-2.rst
   * - place-8
     - as place-7, new power grid (flow 8122dfd)
     - placement
     - -6.0
     - -17.1
     - not read
     - not run
     - not run
     - 11,872
     - 81,224
     - cts-4.rst
   * - cts-4
     - as place-8, tree built from the sinks
     - clock tree with repair
     - +4.6
     - 0.0
     - +9.0 (FF)
     - not run
     - not run
     - not read
     - not read
     - cts-4.rst
   * - route-4
     - as place-8
     - global routing with repair
     - -6.1
     - -43.3
     - +14.5 (FF)
     - 0
     - not run
     - not read
     - not read
     - route-4.rst
   * - droute-3
     - as place-8
     - detailed routing, closure round, fill, GDS
     - +3.6 (sign-off)
     - 0.0 (sign-off)
     - -0.83 (FF, sign-off)
     - 0
     - 0 router violations
     - 12,550
     - 88,052
     - droute-3.rst
   * - signoff-4
     - as place-8
     - every sign-off group on droute-3, FAIL on stale pending rows, open slack and electrical
     - +3.6
     - 0.0
     - -0.83 (FF)
     - 0
     - pass
     - 12,550
     - 88,052
     - signoff-4.rst
   * - signoff-5
     - as place-8
     - delay-cell closure round, stopped after LVS found an open and a short
     - not read
     - not read
     - -16.0 (FF)
     - 0
     - LVS fail
     - not read
     - 88,052
     - signoff-4.rst
   * - signoff-6
     - as place-8
     - slew-driver closure round, stopped after timing, electrical and LVS
     - +3.6
     - 0.0
     - -0.83 (FF)
     - 0
     - LVS pass
     - 12,550
     - 88,052
     - signoff-4.rst
   * - signoff-7
     - as place-8
     - flop-twin closure round, stopped when slack failed only on its stale pending row
     - +3.6
     - 0.0
     - met
     - 0
     - LVS pass
     - 12,550
     - 88,052
     - signoff-4.rst
   * - signoff-8
     - as place-8
     - every sign-off group on droute-3, SIGNOFF OPEN on electrical only
     - +3.6
     - 0.0
     - +2.8 (FF)
     - 0
     - pass
     - 12,550
     - 88,052
     - signoff-4.rst
   * - route-5
     - as place-8
     - global route of cts-4, slew repaired 25% inside the limit
     - -6.2
     - -44.1
     - +8.5 (FF)
     - 0
     -
     -
     -
     - route-5.rst
   * - droute-4
     - as place-8
     - detailed route of route-5, closure round with the loop's Vt round
     - +3.8
     - 0.0
     - +3.4
     - 0
     - 0 router violations
     -
     - 88,136
     - droute-4.rst
   * - signoff-9
     - as place-8
     - every sign-off group on droute-4, SIGNOFF PASS
     - +3.8
     - 0.0
     - +3.2 (FF)
     - 0
     - pass
     - 12,566
     - 88,136
     - signoff-9.rst
   * - signoff-10
     - as place-8
     - ``make signoff`` from an empty ``build/``, the whole flow and every sign-off group, SIGNOFF PASS
     - +3.1
     - 0.0
     - +3.5 (FF)
     - 0
     - pass
     - 12,566
     - 88,136
     - signoff-10.rst
   * - signoff-11
     - as place-8
     - the base rebuilt on a new machine from an empty ``build/``, sign-off run and own checks, SIGNOFF PASS
     - +3.1
     - 0.0
     - +3.5 (FF)
     - 0
     - pass
     - 12,566
     - 88,136
     - signoff-11.rst
   * - signoff-12
     - ee8a093, a record starts only while ENABLE is 1
     - the base rebuilt from an empty ``build/`` with ``scan_out[8]``'s hold checked and the loop rounds aimed at 70 ps, sign-off run and own checks, SIGNOFF PASS
     - +3.9
     - 0.0
     - +5.2 (FF)
     - 0
     - pass
     - 12,512
     - 87,673
     - signoff-12.rst
   * - eco1-route
     - ECO 1 patch on 76e444c
     - ECO stage on the base of signoff-8, to global route
     - -84.7
     -
     -
     -
     -
     -
     -
     - eco1-route.rst
   * - eco1-1
     - ECO 1 patch on 76e444c
     - ECO 1 on the signoff-9 base, routed, closure round, sign-off run
     - -41.6
     -
     - -13.0 (FF)
     - 0
     - 0 router violations
     -
     -
     - eco1-1.rst
   * - eco1-2
     - ECO 1 patch on 76e444c
     - ECO 1 repaired again on the global route, routed, closure round, sign-off run (FAIL on a stale row, slack open)
     - -14.4
     - -664.7
     - -9.4 (FF)
     - 0
     - pass
     - 12,702
     - 89,257
     - eco1-2.rst
   * - eco2-1
     - ECO 1 and ECO 2 patches on 76e444c
     - ECO 2 on the eco1-2 database, routed, closure round, sign-off of frozen, equiv, slack and electrical (PARTIAL, slack open)
     - -9.2
     - -37.2
     - -39.1 (FF)
     - 0
     - not run
     -
     -
     - eco2-1.rst
   * - eco1-3
     - ECO 1 patch on 76e444c
     - Closure round of eco1-2 again with faster capturing flops, sign-off run (OPEN, slack)
     - -9.3
     - -200.8
     - -9.6 (FF)
     - 0
     - pass
     - 12,702
     - 89,257
     - eco1-3.rst
   * - eco2-2
     - ECO 1 and ECO 2 patches on 76e444c
     - ECO 2 on the eco1-3 database with new flops beside their leaves, routed, closure round, sign-off run (PASS)
     - +5.9
     - 0
     - +5.1 (FF)
     - 0
     - pass
     - 12,753
     - 89,667
     - eco2-2.rst
   * - eco1-4
     - ECO 1 patch on 76e444c
     - Repair after detailed routing on eco1-3 (sizing, delay cells, second repair on a new global route), routed again, closure round, sign-off run (OPEN, slack)
     - -4.7
     - -24.8
     - +5.2 (FF)
     - 0
     - pass
     - 12,734
     - 89,592
     - eco1-4.rst
   * - eco1-5
     - ECO 1 patch on 76e444c
     - eco1-4's sizing on eco1-3, only the changed nets routed again with the fill in place (trial scripts); stopped after detailed routing with 1,573 router violations
     - +0.6 (eco1-3 wires)
     -
     - +7.1 (FF, eco1-3 wires)
     -
     - 1,573 router violations
     -
     -
     - eco1-5.rst
   * - eco1-6
     - ECO 1 patch on 76e444c
     - eco1-5's sized database routed in detail with the clock nets' non-default rules lifted, closure round, sign-off run (PASS)
     - +2.6
     - 0
     - +7.1 (FF)
     - 0
     - pass
     - 12,705
     -
     - eco1-6.rst
   * - eco2-3
     - ECO 2 patch on 76e444c
     - ECO 2 on eco1-6: full new route stopped after the ECO stage (loop -22.1 at global route), then an incremental trial stopped in its first detailed pass at 1.4 million router violations
     - -22.1 (loop, global route)
     -
     -
     -
     - 1.4 million router violations (trial)
     -
     -
     - eco2-3.rst
   * - eco2-4
     - ECO 2 patch on 76e444c
     - eco2-3's full-route ECO stage database routed in detail, closure round, repair stage with its incremental route, closure round
     - -16.3
     - -295
     - +5.6 (FF)
     - 0
     - pass
     -
     -
     - eco2-4.rst
   * - eco1-7
     - ECO 1 patch on 76e444c
     - ECO stage on signoff-11's base with the start's wires kept (loop -2.0 on extracted and placement parasitics), incremental detailed route stopped in its third pass on DRT-1231 (1,180 violations after the second)
     - -2.3
     -
     -
     - 0
     - not run
     -
     -
     - eco1-7.rst
   * - eco1-8
     - ECO 1 patch on 76e444c
     - eco1-7's ECO stage database with a global route of its own for the changed nets, incremental detailed route (0 violations after 7 passes), closure round, repair stage with a global route, closure round
     - -19.2
     - -527.5
     - +5.0
     - 0
     - pass
     - 12,663.2
     -
     - eco1-8.rst
   * - eco1-9
     - ECO 1 patch on ee8a093
     - ECO stage on signoff-12's base with a full new route (loop -19.7 at global route, -3.6 after repair), detailed route stopped in its fourth pass (3,209 violations after the third)
     - -6.1
     -
     -
     - 0
     - not run
     -
     -
     - eco1-9.rst
   * - eco1-10
     - ECO 1 patch on ee8a093
     - eco1-9's ECO stage routed in detail (0 violations after 7 passes), closure round, sign-off run, SIGNOFF PASS
     - +1.7
     - 0.0
     - +6.3 (FF)
     - 0
     - pass
     - 12,647
     - 88,833
     - eco1-10.rst
   * - eco2-5
     - ECO 2 patch on ee8a093
     - ECO stage on eco1-10 with the start's wires kept, detailed route (0 violations), closure round, repair route stalled at 283 violations in two routes and stopped
     - -2.7
     -
     - +7.9 (FF)
     - 0
     - not run
     -
     -
     - eco2-5.rst
   * - signoff-13
     - 3c65af4
     - full base flow, stopped in detailed routing (3,004 violations after three passes), tokenizer mapped about 100 ps slower
     - -228.6 (global route)
     - -61,082.6
     - +13.2 (FF)
     - 0
     - not run
     - 11,864
     - 81,169
     - signoff-13.rst
   * - place-9
     - 9e4532e
     - placement +16.6 ps, clock tree +5.7 ps, global route
     - +5.2
     - 0.0
     - +11.8 (FF)
     - 0
     - not run
     - not read
     - not read
     - place-9.rst
   * - eco2-6
     - ECO 2 patch on ee8a093
     - eco2-5's repair stage with the sizes chosen in a session of their own, 5 nets freed instead of 31, repair route stood at 13 violations around one resized buffer
     - +6.1 (old wires)
     -
     - +7.9 (FF)
     - 0
     - not run
     -
     -
     - eco2-6.rst
   * - signoff-14
     - 9e4532e
     - place-9's global route routed in detail (0 violations after 8 passes), closure round, sign-off run, SIGNOFF PASS
     - +3.2
     - 0.0
     - +3.4 (FF)
     - 0
     - pass
     - 12,445.6
     - 85,596
     - signoff-14.rst
   * - eco1-11
     - ECO 1 patch on 9e4532e
     - ECO stage on signoff-14's base with a full new route, detailed route (0 violations after 7 passes), closure round, sign-off run, SIGNOFF PASS
     - +6.9
     - 0.0
     - +5.3 (FF)
     - 0
     - pass
     - 12,560.3
     - 86,668
     - eco1-11.rst
   * - eco2-7
     - ECO 2 patch on 9e4532e
     - ECO stage on eco1-11 with the start's wires kept, detailed route of the changed nets stood at 955 violations, violation round with a 1 um window stood at 2,109, stopped
     - +10.2 (global route)
     -
     -
     - 0
     - not run
     -
     -
     - eco2-7.rst
   * - eco2-8
     - ECO 2 patch on 9e4532e
     - ECO stage on eco1-11 with a full new route, detailed route (0 violations after 6 passes), closure round, sign-off run, SIGNOFF PASS
     - +5.7
     - 0.0
     - +5.3 (FF)
     - 0
     - pass
     - 12,604.8
     - 87,067
     - eco2-8.rst
   * - signoff-15
     - 9e4532e
     - rebuilt from an empty ``build/``, closure round, repair stage with one delay cell and a full new route (0 violations after 6 passes), second closure round, sign-off run, SIGNOFF PASS
     - +4.5
     - 0.0
     - +4.3 (FF)
     - 0
     - pass
     - 12,445.7
     - 85,597
     - signoff-15.rst
   * - release-2
     - 9e4532e with the ECO patches
     - ``signoff run --release`` on the databases of signoff-14, eco1-11 and eco2-8, SIGNOFF PASS on each
     - +3.2, +6.9, +5.7
     - 0.0
     - +3.4, +5.3, +5.3 (FF)
     - 0
     - pass
     -
     -
     - release-2.rst
   * - repro-1
     - 9e4532e
     - stages up to global route again with 4 and 8 CPUs, in another folder and with an empty environment, all equal to signoff-15, and the repair stage on a copy without ``scan_in[15]``'s hold buffer
     - +5.2 (global route)
     -
     - +11.8 (global route)
     -
     - not run
     -
     -
     - repro-1.rst
   * - eco1-12
     - ECO 1 patch on 9e4532e
     - ECO stage on signoff-15's base with a full new route, detailed route (0 violations after 7 passes), closure round, repair stage with nothing to do, no sign-off
     - +3.9 (closure round)
     -
     - +5.6 (closure round)
     - 0
     - not run
     -
     -
     - eco1-12.rst
   * - signoff-16
     - 9e4532e
     - rebuilt from an empty ``build/`` with the hold check's rounds, closure round, hold check, repair stage with seven delay cells and a full new route (0 violations after 9 passes), second closure round, hold check with no miss, sign-off run, SIGNOFF PASS
     - +3.3
     - 0.0
     - +5.2 (FF)
     - 0
     - pass
     - 12,446.1
     - 85,603
     - signoff-16.rst
   * - probe-1
     - 9e4532e
     - signoff-16's closure database with the scan inputs' 19 hold buffers taken out (5 hold misses at FF, worst -30.6 ps), repair stage with 14 delay cells and a full new route (0 violations after 8 passes), second closure round, hold check with no miss, ``signoff run --only slack`` pass
     - +3.0
     - 0.0
     - +4.8 (FF)
     - 0
     - not run
     -
     -
     - probe-1.rst

Run ci-clone repeated place-4's flow on the same RTL and the same thread
count in a fresh clone and came out 27 ps worse, with 5 more cells. The two
runs therefore do not repeat exactly. The cause was not found in this
revision. Compare the synthesized netlists of the two runs first.
A later dry run of the CI steps in a fresh clone repeated run place-7
exactly (81,224 cells, WNS -6.0 ps, TNS -17.1 ps), so the difference no
longer shows on the frozen RTL.
