Runs
====

Each row is one run of the flow, at the slow corner with the 5% derates. Until the clock tree is
built the clock is ideal and parasitics are estimated from placement, and hold misses at the
SRAM inputs are left to hold repair after the tree. Overflow is global placement's final density
overflow up to placement and the global router's total overflow from global routing on. Cell area
excludes taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 9 9 9 9 7 11 8

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``kv_slice`` first placement, margin 0
     - 320211c
     - 4_place
     - -3.9
     - -3.9
     - -11.1
     - 0.099
     - not run
     - 7,634
     - `kv_slice_first_placement`_
   * - ``kv_slice`` first placement, margin 20 ps
     - 320211c
     - 4_place
     - +17.0
     - 0
     - -11.1
     - 0.099
     - not run
     - 7,634
     - `kv_slice_first_placement`_
   * - ``kv_write_scheduler`` placement, estimated slice abstract
     - uncommitted
     - 3_place
     - -613.2
     - -23,680
     - +0.4
     - 0.213
     - not run
     - 7,841
     - `top_place_estimate`_
   * - ``kv_write_scheduler`` placement, placed slice's views, in setup repair
     - 8ceee2f
     - 3_place, repair
     - -2,269.1
     - -405,986
     - not run
     - 0.099
     - not run
     - not run
     - `top_place_slice_views`_

   * - ``kv_slice`` placement
     - 4ca621c
     - 4_place
     - +33.9
     - 0
     - -11.1
     - 0.100
     - not run
     - 7,836
     - `kv_slice_route`_
   * - ``kv_slice`` clock tree
     - 4ca621c
     - 5_cts
     - -3.6
     - -3.6
     - -17.7
     -
     - not run
     - 9,193
     - `kv_slice_route`_
   * - ``kv_slice`` global route
     - 4ca621c
     - 6_groute
     - -14.8
     - -23.3
     - -8.0
     - 0
     - not run
     - 9,193
     - `kv_slice_route`_
   * - ``kv_slice`` detailed route, SRAM pins off the M4 tracks
     - 4ca621c
     - 6_groute (DRT-0255 in detailed route)
     - -14.8
     - -23.3
     - -8.0
     - 0
     - not run
     - 9,193
     - `kv_slice_route`_

   * - ``kv_write_scheduler`` placement, channel registers, placed slice's views
     - ea03b98
     - 3_place
     - +8.6
     - 0
     - -0.1
     - 0.099
     - not run
     - 8,527
     - `top_place_channels`_

   * - ``kv_slice`` placement, SRAMs on the M4 pitch
     - c6065ec
     - 4_place
     - +19.2
     - 0
     - -11.1
     - 0.098
     - not run
     - 7,784
     - `kv_slice_clock_tree`_
   * - ``kv_slice`` clock tree, SRAMs on the far tree nets, hold margin 15 ps
     - c6065ec
     - 6_groute (stopped before detailed route)
     - -132.8
     - -808.9
     - -32.5
     - 0
     - not run
     - 9,198
     - `kv_slice_clock_tree`_
   * - ``kv_slice`` clock tree, SRAM clock line, hold margin 5 ps
     - c6065ec
     - 6_groute
     - +2.5
     - 0
     - -33.9
     - 0
     - not run
     - 8,749
     - `kv_slice_clock_tree`_
   * - ``kv_slice`` detailed route, fill and extraction
     - c6065ec
     - 8_final, GDS, views
     - +19.5
     - 0
     - -8.4
     - 0
     - 0 (router); sign-off drc pass
     - 8,749
     - `kv_slice_signoff`_
   * - ``kv_write_scheduler`` placement on the slice's views after its tree
     - c6065ec
     - 3_place
     - +6.7
     - 0
     - -5.9
     - 0.100
     - not run
     - 8,530
     - `top_clock_tree`_
   * - ``kv_write_scheduler`` hand-built trunk, gates copied by region
     - c6065ec
     - 4_cts
     - -24.3
     - -26.1
     - -38.3
     -
     - not run
     - 10,120
     - `top_clock_tree`_
   * - ``kv_write_scheduler`` global route on M2 to M7
     - c6065ec
     - 5_groute, stopped in overflow removal
     - not read
     - not read
     - not read
     - not read after 18 extra iterations
     - not run
     - 10,120
     - `top_clock_tree`_
   * - ``kv_write_scheduler`` global route probe, slice as a block, one extra iteration
     - c6065ec
     - 5_groute probe
     - not read
     - not read
     - not read
     - 815,192
     - not run
     - 10,120
     - `top_global_route`_
   * - ``kv_write_scheduler`` global route, slice as a core cell
     - c6065ec
     - 5_groute, stopped after 50 extra iterations and 3 more
     - not read
     - not read
     - not read
     - 17,448 before extra iterations
     - not run
     - 10,120
     - `top_global_route`_
   * - ``kv_write_scheduler`` trial, center band at 40%, leaf delays
     - c6065ec
     - 4_cts
     - -12.6
     - -24.4
     - -83.7
     - 29,391 before extra iterations
     - not run
     - 10,258
     - `top_global_route`_
   * - ``kv_write_scheduler`` trial, center band at 40%, placement density 0.60
     - c6065ec
     - 4_cts
     - -27.5
     - -47.6
     - -78.9
     - 13,052 before extra iterations
     - not run
     - 10,063
     - `top_global_route`_

   * - ``kv_slice`` threshold-voltage swap ECO, full sign-off run
     - c6065ec
     - 8_final, ``signoff run --record``: SIGNOFF PASS
     - +24.0
     - 0
     - +0.26
     - 0
     - 0 (router); sign-off drc pass
     - 8,749
     - `kv_slice_signoff`_
   * - ``kv_write_scheduler`` hold repair with the kit's hold buffers
     - c6065ec
     - 4_cts
     - +14.6
     - not read
     - -1.0
     -
     - not run
     - not read
     - `top_clock_tree`_
   * - ``kv_write_scheduler`` global route, no non-default rules, vertical layers near full, 20 extra iterations (BUFx2 ``4_cts``)
     - c6065ec
     - 5_groute, failed on its map
     - -357
     - not read
     - not read
     - 6
     - not run
     - 10,120
     - `top_global_route`_
   * - ``kv_write_scheduler`` global route with obstructions on the slices' east strips and repair (HB ``4_cts``)
     - c6065ec
     - 5_groute, lost with the machine before it ended
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` global route with obstructions on the slices' east strips, 40 extra iterations, then repair (rebuilt chain)
     - c6065ec
     - 5_groute, stopped by GRT-0232 in setup repair
     - -262.8 before repair
     - -51,926.9
     - -62.1
     - 0
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` the same global route, resistance-aware (probe, no repair)
     - c6065ec
     - 5_groute before repair
     - -34.6
     - -283.3
     - -1.9
     - 0
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` resistance-aware global route, then repair in three forms (``top-groute``, commits 858759d to ef1cad4)
     - c6065ec
     - 5_groute_before; repair stopped in ``repair_design`` each time
     - -34.6 before repair
     - -283.3
     - -1.9
     - 0
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` repair limited to the nets over the limits, M3/M4 model in every round (``top-groute``, commit 5452f12's first form; stopped)
     - c6065ec
     - round 2 of design repair
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` the same, M2/M3 with 40 um wires from round 2 (second run; legalization failed after 1,056 hold buffers)
     - c6065ec
     - hold repair; 5_groute not written
     - +2.1 after setup repair
     - not read
     - -98.0 before hold repair
     - not read
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` clock drivers locked while legalizing (commit 5452f12; third run)
     - c6065ec
     - full route after repair, failed
     - -6.1 after repair (incremental routes)
     - not read
     - +8.0 after repair
     - 332
     - not run
     - not read
     - `top_global_route`_
   * - ``kv_write_scheduler`` M4 0.05 and M6 0 for the full route (commit 8ce5983; fourth run)
     - c6065ec
     - 5_groute (full route, no repair after it)
     - -149.5
     - -2,208.5
     - +5.7
     - 0
     - not run
     - 10,483.2
     - `top_global_route`_
   * - ``kv_write_scheduler`` repair again after the full route (commit e585a78; fifth run)
     - c6065ec
     - 5_groute
     - -110.4
     - -238.6
     - +8.1
     - 0 at the full route; later incremental routes not read
     - not run
     - 10,533.1
     - `top_global_route`_
   * - ``kv_write_scheduler`` setup repair on the routed result in up to three passes (commit 20087a6; sixth run)
     - c6065ec
     - 5_groute
     - -19.5
     - -19.5
     - +8.1
     - 0 at the full route; later incremental routes not read
     - not run
     - 10,533.6
     - `top_global_route`_
   * - ``kv_write_scheduler`` detailed route of the sixth run's global route (commit 20087a6; stopped in iteration 14 after 3 h 12 min)
     - c6065ec
     - 6_route, not finished
     - not read
     - not read
     - not read
     - 0 at the global route
     - 2,099 after iteration 13
     - 10,533.6
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` scan chains stitched by clock gate after placement (run B, build folder of its own)
     - c6065ec
     - 5_groute_before (failed on overflow)
     - +14.8 at 4_cts
     - 0.0 at 4_cts
     - -0.5 at 4_cts
     - 4 after 40 extra iterations
     - not run
     - 9,742.4 at 4_cts
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` chains also stitched again leaf by leaf after the tree (commit 205502c; run C, build folder of its own), tree stage
     - c6065ec
     - 4_cts
     - +14.1
     - 0.0
     - +6.2
     - not run
     - not run
     - 9,614.9
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run C, global route before repair
     - c6065ec
     - 5_groute_before
     - -26.2
     - -181.1
     - +8.2
     - 0
     - 32,968 after the first iteration of a scratch detailed route
     - not read
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run C, after the repair stage
     - c6065ec
     - 5_groute
     - -6.8
     - -9.9
     - +9.6
     - 0 at the full route; later incremental routes not read
     - not run
     - 9,769.3
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run C, detailed route (stopped in iteration 15)
     - c6065ec
     - 6_route, no database
     - not read
     - not read
     - not read
     - 0
     - 42,441 after iteration 0, 1,861 after 12 (1,290 in the east pin field), 1,496 after 14
     - 9,769.3
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run D, east pins spread evenly (not adopted)
     - c6065ec
     - 5_groute_before, failed
     - not read
     - not read
     - -29.9 after the tree
     - 9 after 40 extra iterations
     - not run
     - 9,550.6 after the tree
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run E, east pins two tracks apart (commit b54b6d5)
     - c6065ec
     - 6_route, not finished
     - +12.7
     - 0.0
     - +8.2
     - 0
     - 38,364 after iteration 0, 5,213 after 4 (none in the east pin field), 2,835 after 8; not finished
     - 9,700.1
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run F, M2-to-M7 via stacks two cuts wide (commit bd4405f)
     - c6065ec
     - 6_route, not finished
     - +8.9
     - 0.0
     - +8.2
     - 0
     - 29,748 after iteration 0, 3,047 after 4, 632 after 12, 248 after 20; not finished, the rest in the two M7 strap columns
     - 9,696.3
     - `top_detailed_route`_
   * - ``kv_write_scheduler`` run F rebuilt on a new machine (commit 8846143)
     - c6065ec
     - 5_groute
     - +7.9
     - 0.0
     - +8.4
     - 0
     - not run
     - 9,700.1
     - `top_hot_spot`_
   * - ``kv_write_scheduler`` runs G and G2, global-route tracks lowered over the band's hot spot
     - c6065ec
     - 5_groute_before, stopped
     - not read
     - not read
     - not read
     - not cleared after 21 extra iterations
     - not run
     - 9,550.0 after the tree
     - `top_hot_spot`_
   * - ``kv_write_scheduler`` run R, routability-driven placement
     - c6065ec
     - 3_place, stopped
     - not read
     - not read
     - not read
     - 77.7% of the placer's tiles over, no cell inflated
     - not run
     - not read
     - `top_hot_spot`_
   * - ``kv_slice`` run S, south pins spread over 80% of the edge
     - c6065ec
     - 8_final
     - -7.1
     - -7.1
     - -8.9
     - 0
     - not run
     - 8,800.9
     - `top_hot_spot`_
   * - ``kv_write_scheduler`` run S, on run S's slice
     - c6065ec
     - 6_route, not finished
     - +11.2
     - 0.0
     - +8.7
     - 0
     - 26,798 after iteration 0, 1,133 after 4, 420 after 9, 71 after 18; stopped, the rest under one M7 strap pair in the hot spot
     - 9,417.8
     - `top_hot_spot`_
   * - ``kv_slice`` run T, south pins spread, ECO with setup swaps and hold buffers
     - c6065ec
     - 8_final
     - +5.0 (sign-off -10.1)
     - 0 (sign-off -10.1)
     - -6.1 (sign-off +1.3)
     - 0
     - 0 after the route and after the ECO's route
     - 8,809 (sign-off)
     - `top_first_route`_
   * - ``kv_write_scheduler`` run T, on run T's slice, from run S's global route
     - c6065ec
     - 7_final, GDS
     - -256.2
     - -1,873.8
     - -7.1 (sign-off -13.9 at FF)
     - 0
     - 60 after iteration 20 (43 under one M7 strap pair in the hot spot)
     - 19,186.8 with fill
     - `top_first_route`_
   * - ``kv_slice`` run U, two-pass ECO (hold buffers, then the swaps again on the new routes)
     - c6065ec
     - 8_final, GDS, sign-off
     - +28.5 (sign-off +15.0)
     - 0 (sign-off 0)
     - -4.3 (sign-off +2.4)
     - 0
     - 0 after the ECO's route; sign-off DRC passes
     - 8,811.2 (sign-off)
     - `run_u`_
   * - ``kv_write_scheduler`` run U, new grid, extracted layer RC, control registers in the center band
     - c6065ec
     - 5_groute (failed: overflow 4)
     - -96.1 (read on the failed database)
     - -261.3
     - -0.3
     - 4 (M6, beside the I/O column)
     - not run
     - 9,999.5 (4_cts)
     - `run_u`_
   * - ``kv_write_scheduler`` run W, enable trees built again, I/O column at 0.3 in the last global route, routed
     - c6065ec
     - 7_final, GDS; sign-off partly read (machine replaced)
     - -53.9 (5_groute -17.3)
     - -106.5
     - -35.1 at FF (port inputs into slices 1 and 2)
     - 0
     - 0 after detailed-route iteration 16; sign-off DRC not read
     - 10,098.9 (5_groute)
     - `run_w`_
   * - ``kv_slice`` run X, rebuilt from the repository (commit e489404)
     - c6065ec
     - 8_final, GDS, sign-off
     - +28.5 (sign-off +15.0)
     - 0 (sign-off 0)
     - -4.3 (sign-off +2.4)
     - 0
     - sign-off DRC passes
     - 8,811.2 (sign-off)
     - `run_x`_
   * - ``kv_write_scheduler`` run X, routed slice views in every stage, I/O column M3 0.9 / M5 0.0 in the last global route
     - c6065ec
     - 5_groute
     - -25.0
     - -40.9
     - -0.1
     - 0
     - not run
     - 10,112.1
     - `run_x`_
   * - ``kv_write_scheduler`` run Y, run X with a 320 ps transition limit on every pin
     - c6065ec
     - 5_groute
     - -67.6
     - -102.6
     - -9.0
     - 0
     - not run
     - 10,183.4
     - `run_x`_
   * - ``kv_write_scheduler`` run Z trial on the slice's post-CTS views, chains ending beside their ports
     - 112c44e
     - 4_cts
     - -335.2
     - -3,068.9
     - -23.9
     -
     - not run
     - 10,106.6
     - `run_z`_
   * - ``kv_write_scheduler`` run Z trial, enable and broadcast trees rebuilt at placement and after the gate copies
     - 112c44e
     - 4_cts
     - +19.2
     - 0
     - -47.0
     -
     - not run
     - 10,284.4
     - `run_z`_
   * - ``kv_write_scheduler`` run Z trial, first global route
     - 112c44e
     - 5_groute_before (failed on overflow)
     - not read
     - not read
     - not read
     - 19
     - not run
     - not read
     - `run_z`_
   * - ``kv_slice`` run Z, rebuilt (flow of run X), views with ``scan_en`` free, sign-off with it free in ``shift`` and fed at the top grid's vias
     - c6065ec
     - 8_final, GDS, sign-off (IR fails)
     - +28.5 (sign-off +15.0)
     - 0 (sign-off 0)
     - -4.3 (sign-off +2.4)
     - 0
     - sign-off DRC passes
     - 8,811.2 (sign-off)
     - `run_z`_
   * - ``kv_write_scheduler`` run Z on the routed slice's views
     - 112c44e
     - 4_cts
     - +20.3
     - 0
     - -52.3
     -
     - not run
     - 10,228.5
     - `run_z`_

   * - ``kv_slice`` run Z's slice, sign-off fed at the vias of run AA's top grid
     - c6065ec
     - sign-off (SIGNOFF PASS)
     - +15.0 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - sign-off DRC passes
     - 8,811.2 (sign-off)
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA, first global route
     - 112c44e
     - 5_groute_before
     - -23.4
     - -113.9
     - -58.8
     - 0
     - not run
     - 10,228.4
     - `run_aa`_

   * - ``kv_write_scheduler`` run AA, repair stage (loads of the rebuilt trees at their instance's corner)
     - 112c44e
     - 5_groute_repaired
     - -80.6
     - -294.0
     - -48.5
     - 82 (its full route)
     - not run
     - not read
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA, second pass (trees' loads at their pins), first global route
     - 112c44e
     - 5_groute_before
     - -53.6
     - -468.1
     - -58.8
     - 0
     - not run
     - 10,249.4
     - `run_aa`_
   * - ``kv_slice`` rebuilt on a replaced machine (flow of run Z)
     - c6065ec
     - 8_final, GDS, sign-off (SIGNOFF PASS)
     - +28.5 (sign-off +15.0)
     - 0 (sign-off 0)
     - -4.3 (sign-off +2.4)
     - 0
     - sign-off DRC passes
     - 8,811.2 (sign-off)
     - `run_aa`_
   * - ``kv_write_scheduler`` trial on the rebuilt slice's post-CTS views, last global route
     - 112c44e
     - 5_groute
     - -11.3
     - -16.9
     - -40.4
     - 0
     - not run
     - not read
     - `run_aa`_
   * - ``kv_write_scheduler`` same trial, hold repair after the last full route
     - 112c44e
     - 5_groute
     - +7.7
     - 0
     - +10.3
     - 0
     - not run
     - 10,336.8
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA on the rebuilt slice, first global route
     - 112c44e
     - 5_groute_before
     - -42.8
     - -90.2
     - -58.7
     - 0
     - not run
     - not read
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA on the rebuilt slice, last global route with hold repair
     - 112c44e
     - 5_groute
     - -39.4
     - -106.7
     - +9.2
     - 0
     - not run
     - 10,394.5
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA on the rebuilt slice, detailed route (stage report: read on the estimate made before the route, not on the extraction; run_ab)
     - 112c44e
     - 6_route
     - +10.3
     - 0.0
     - +11.3
     - 0
     - 31 route markers
     - 10,394.5
     - `run_aa`_
   * - ``kv_write_scheduler`` run AA on the rebuilt slice, ECO swaps (SPEF written and read again)
     - 112c44e
     - 6_eco_setup
     - -22.8
     - -43.5
     - -12.9
     - 0
     - 31 route markers
     - 10,394.5
     - `run_aa`_

   * - ``kv_slice`` run AB, rebuilt from RTL on a replaced machine (``8_final``, the flow's report)
     - 112c44e
     - 8_final
     - +28.5
     - 0
     - -4.3
     - 0
     - 0 route markers
     - not read
     - `run_ab`_
   * - ``kv_write_scheduler`` run AB, first global route
     - 112c44e
     - 5_groute_before
     - -53.6
     - -468.1
     - -58.8
     - 0
     - not run
     - not read
     - `run_ab`_
   * - ``kv_write_scheduler`` run AB, last global route with hold repair
     - 112c44e
     - 5_groute
     - -38.8
     - -77.3
     - -9.4
     - 0
     - not run
     - 10,397.5
     - `run_ab`_

.. _kv_slice_first_placement: kv_slice_first_placement.rst
.. _top_place_estimate: top_place_estimate.rst
.. _top_place_slice_views: top_place_slice_views.rst
.. _kv_slice_route: kv_slice_route.rst
.. _top_place_channels: top_place_channels.rst
.. _kv_slice_clock_tree: kv_slice_clock_tree.rst
.. _top_clock_tree: top_clock_tree.rst
.. _kv_slice_signoff: kv_slice_signoff.rst
.. _top_global_route: top_global_route.rst
.. _top_detailed_route: top_detailed_route.rst
.. _top_hot_spot: top_hot_spot.rst
.. _top_first_route: top_first_route.rst
.. _run_u: run_u.rst
.. _run_w: run_w.rst
.. _run_x: run_x.rst
.. _run_z: run_z.rst
.. _run_aa: run_aa.rst
.. _run_ab: run_ab.rst
