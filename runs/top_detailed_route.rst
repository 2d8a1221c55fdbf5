Top detailed route, and the scan chains that crowded it
=======================================================

Detailed route of commit 20087a6's global route
-----------------------------------------------

``make top-route`` (8 threads) ran from ``5_groute.odb`` of commit 20087a6's global-route stage
(``runs/top_global_route.rst``; setup -19.5 ps on one endpoint, hold +8.1 ps, 65,327 cells). It
repeated the previous session's first two iterations exactly (43,062 and 18,067 violations) and
then went on. Violations at the end of each iteration, with its wall time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 43,062
     - 28.0
   * - 1
     - 18,067
     - 31.4
   * - 2
     - 18,798
     - 13.5
   * - 3
     - 8,725
     - 14.2
   * - 4
     - 6,408
     - 9.1
   * - 5
     - 5,456
     - 7.4
   * - 6
     - 4,989
     - 6.4
   * - 7
     - 4,393
     - 6.6
   * - 8
     - 4,008
     - 6.6
   * - 9
     - 3,719
     - 9.3
   * - 10
     - 2,902
     - 11.7
   * - 11
     - 2,468
     - 12.3
   * - 12
     - 2,234
     - 10.4
   * - 13
     - 2,099
     - 16.8

From iteration 9 on each iteration removed 6 to 22% of the violations in 9 to 17 minutes, with
2.5 to 3.5 of the 8 threads busy (processor time over wall time); at that rate the run would
have needed several more hours. It was stopped in iteration 14, after 3 h 12 min, with no routed
database. Iteration 13's violations were spread over every layer from M2 to M7 (shorts,
end-of-line keep-outs and cut spacing); the router writes its marker file only at the end, so
their places were not read.

Why the top is hard to route
----------------------------

Read on ``5_groute.odb`` (cells binned by their centre, 10 um bins):

* The center band (110.4 um of the strip's height, sized from the synthesized cell area at the
  slices' 54%) holds 50,358 of the top's cells: 8,235 um2 of cell area on about 12,700 um2, 65%
  on average, bins of 80 to 94% on both sides of its middle, and up to 1,744 signal pins in a
  100 um2 bin. Its middle (bins of 44 to 48% area but 1,600 to 1,700 pins each) holds the
  crossbar's AND2, AO22, AO21 and AO221 gates.
* The kit's hold buffers are 12,097 of the top's cells. ``flow/hold_buffer_loads.tcl`` counts
  them by what their chains end on: 8,519 on scan inputs (``SDFH/SI``), 3,191 on the input
  buffers of ingress ports, 349 on functional data inputs.

The scan chains were stitched by location after global placement, in 4.32 um strips, with no
regard to the clock tree. Neighbouring flops of a chain thus often hang on different clock gates
or leaves, whose clock paths share only the region's tap, and the 5% derates on the rest, with
the 15 ps hold margin of the tree stage, made nearly every shift path a hold repair.

Chains that follow the tree
---------------------------

Two changes, each run on the same synthesis, floorplan and placement (build folders apart from
the layout above, 4 threads):

* B: after global placement the chains walk all flops of one clock net (the gate's output) in one
  region before moving on (141 groups for ``clk``).
* C: B, and after the tree the top's own chains are stitched again leaf by leaf (1,359 leaf nets
  for ``clk``, 16 for ``pclk``), each leaf walked by location and the leaves in strips of
  alternating direction; the buffers left without loads go (46), and ``repair_design`` then
  buffers the new scan nets and the enables that the copied clock gates share with their
  originals (22 nets, 81 buffers). ``repair_design`` crashed with signal 11 in the session that
  had built the tree, and ran through on the same tree read from its database, so this half of
  the stage runs in a session of its own (``flow/top_cts_repair.tcl``).

Tree stage (``4_cts``), placement parasitics, slow corner for setup and both for hold:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - on ``SI``
     - Cells
     - Cell area um2
     - Setup ps
     - Hold ps
   * - previous layout
     - 12,007
     - 8,519
     - 64,158
     - 10,354.4
     - +14.5
     - -1.0
   * - B
     - 5,993
     - 2,673
     - 58,165
     - 9,742.4
     - +14.8
     - -0.5
   * - C
     - 4,665
     - 1,027
     - 56,858
     - 9,614.9
     - +14.1
     - +6.2

``make scan-check-level LEVEL=kv_write_scheduler`` on C's tree-stage database passes: 37 chains,
86,893 scan flops, every one in a chain (the check now reads the top after its tree, since its
chains change there).

B's global route before repair ended with an overflow of 4 after 40 extra iterations (where the
previous layout had needed 30 for none), on GCells of zero capacity beside slices 2 and 3, with
18,230 um more wire than the previous layout; C supersedes it.

C's global route before repair (``5_groute_before``, 4 threads, 18 min 54 s for the stage): no
overflow after 18 extra iterations (the previous layout needed 30), 1,345,047 um of wire
(1,347,181), setup -26.2 ps (TNS -181.1 ps) and hold +8.2 ps against -34.6 ps (TNS -283.3 ps)
and -1.9 ps, 56,866 cells against 64,166, and 540 lines in the electrical violator report
against 733.

A scratch detailed route of that database before repair (8 threads, iterations 0 and 1 only)
ended its first iteration with 32,968 violations in 23 min 8 s, where the previous layout's
route, started after its repair stage, had 43,062 in 28 min::

    [INFO DRT-0199]   Number of violations = 32968.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    684      0    558      0    163      0    278      0
    EOL                  0      0   1006      0    513      0    478      0    209      0     47      0     53
    Metal Spacing      104      0    504      0   1673      0    412      0    488      0    736      0    106
    Recheck             16      0   3657      0   2716      0    943      0    465      0    186      0     26
    Short                0      1   1334    126   1287     70    766    119    704     76    530     38    232
    eolKeepOut           0      0   6195      0   1549      0   2371      0    969      0    412      0    168

The two routes did not start from the same stage, so the comparison is indicative only.

C's repair stage (``5_groute``, ``flow/top_grepair.tcl`` unchanged, 25 min 52 s): electrical
violators 537 pins on 273 nets on the global route, then 355, 2 and 2 pins after the three
design rounds; the full route again without overflow, 132 pins on 92 nets over a limit on its
parasitics; setup on the incremental routes -141.0, -6.8 and -6.8 ps over the three passes of
the setup loop. ``5_groute.odb``: setup -6.8 ps (TNS -9.9 ps), hold +9.6 ps, 57,876 cells
(9,769.3 um2) against 65,327 (10,533.6 um2), and one pin over the slew limit
(``wire15998/A``, 448.2 ps against 320 ps) that the previous layout did not have. The detailed
route of this database has not been run.

Detailed route of run C
-----------------------

``make top-route TOP_DIR=build/kv_top_c`` (8 threads, commit 84ecabe's flow) routed C's
``5_groute.odb``. Violations at the end of each iteration, with its wall time and the threads
busy (processor time over wall time):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - Threads busy
   * - 0
     - 42,441
     - 24.2
     - 7.7
   * - 1
     - 18,306
     - 26.4
     - 7.6
   * - 2
     - 17,729
     - 10.7
     - 6.9
   * - 3
     - 7,902
     - 10.8
     - 5.6
   * - 4
     - 6,194
     - 6.8
     - 5.1
   * - 5
     - 4,954
     - 6.2
     - 4.9
   * - 6
     - 4,270
     - 5.4
     - 4.4
   * - 7
     - 3,842
     - 5.8
     - 3.6
   * - 8
     - 3,711
     - 4.9
     - 4.2
   * - 9
     - 3,242
     - 8.5
     - 2.6
   * - 10
     - 2,347
     - 10.2
     - 2.5
   * - 11
     - 2,006
     - 6.5
     - 3.2
   * - 12
     - 1,861
     - 9.3
     - 2.7
   * - 13
     - 1,754
     - 12.3
     - 2.3
   * - 14
     - 1,496
     - 30.7
     - 1.6

Each iteration ran ahead of the previous layout's (2,234 against 1,861 at iteration 12), but
iteration 14 took 31 minutes on 1.6 threads, and the run was stopped in iteration 15 after
3 h 20 min, with no routed database.

The marker files that the stage now writes every fourth iteration place the violations (10 um
bins; the die is 117.6 um wide and the center band spans y = 774.9 to 885.3 um):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Within 7.6 um of the east edge (x > 110 um)
     - x = 60 to 90 um
     - y = 800 to 860 um
   * - 4
     - 6,194
     - 2,134
     - 3,782
     - 6,118
   * - 12
     - 1,861
     - 1,290
     - 549
     - 1,846

At iteration 12, 69% of what was left sat in the east pin field, shorts and end-of-line
keep-outs on M3 to M5 between nets such as ``wr_data[328]`` and ``wr_tag[31]`` and their
neighbours. The scratch route of C's database before repair (above) showed the same at its
iteration 2: 3,594 of 13,020 violations at x = 112 to 118 um, and the band's worst 10 um bins
at y = 810 to 840 um and x = 50 to 90 um.

The east pins
-------------

The pins of C's tree-stage database, read with ``odb``: ``place_pins -min_distance 1
-min_distance_in_tracks`` had put the 632 M4 east pins (``wr_*``, ``ack_*``) on 632 consecutive
M4 tracks (0.048 um apart) from y = 823.4 to 853.7 um, and the 600 M6 pins on consecutive M6
tracks (0.064 um) from 815.3 to 853.6 um, in the middle of the band's 110 um. No via from M3 or M5
can reach a pin with a pin on the track beside it without an end-of-line or spacing conflict, and
the write-port registers and buffers that the placer drew toward the pins made the band's worst
bins the ones behind that stretch.

Two floorplans, each run from the same synthesis through the repair stage at 4 threads:

* D: the east pins of each layer were taken in their order and set evenly over the band (3.51
  M4 tracks and 2.77 M6 tracks apart). The tree stage left hold at -29.9 ps (ingress pins of
  slice 2, whose clock gate stood 17 um from its feed buffer against 7 um in C; 850 endpoints
  under 0 at the fast corner, where the stage's hold repair had reported +15 ps; not traced
  further), and the global route ended with an overflow of 9 after 40 extra
  iterations, on GCells of zero horizontal capacity over slices 2 and 3 at x = 68 to 70 um, each
  used by one net of the channel 3 and channel 2 broadcasts of ``scale_base`` and
  ``step_budget`` and by the ``gather_query_page[1]`` feed. Not adopted; the cause of the
  overflow was not found.
* E: ``-min_distance 2 -min_distance_in_tracks``, the slice's own setting (commit b54b6d5): the
  M4 pins now lie two tracks apart over 60.6 um (812.3 to 872.9 um) and the M6 pins over 76.7 um
  (802.5 to 879.2 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - C cells
     - C setup ps
     - C hold ps
     - E cells
     - E setup ps
     - E hold ps
   * - 4_cts
     - 56,858
     - +14.1
     - +6.2
     - 56,060
     - +18.7
     - +12.4
   * - 5_groute_before
     - 56,866
     - -26.2 (TNS -181.1)
     - +8.2
     - 56,068
     - -36.3 (TNS -154.1)
     - +5.9
   * - 5_groute
     - 57,876
     - -6.8 (TNS -9.9)
     - +9.6
     - 57,073
     - +12.7
     - +8.2

E's global route needed 17 extra iterations for no overflow (C 18), with 1,331,729 um of wire
(1,345,047), and its repair stage left no pin over a slew, capacitance or fanout limit (C one).
E's detailed route (8 threads) ended its first iteration with 38,364 violations in 24 minutes,
against C's 42,441::

    [INFO DRT-0199]   Number of violations = 38364.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    814      0    745      0    326      0    515      0
    EOL                  0   1020      0    632      0    560      0    267      0     95      0     53
    Metal Spacing      100    520      0   1931      0    551      0    626      0    989      0    106
    Recheck             24   3857      0   2567      0    930      0    527      0    285      0     45
    Short                0   1431    140   1471     65   1201    172    876    135   1152     52    371
    eolKeepOut           0   6108      0   1860      0   3087      0   1204      0    788      0    165

Violations at the end of each iteration of E's route, with C's at the same iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - E violations
     - E minutes
     - E threads busy
     - C violations
   * - 0
     - 38,364
     - 24.1
     - 7.7
     - 42,441
   * - 1
     - 16,401
     - 29.0
     - 7.6
     - 18,306
   * - 2
     - 16,850
     - 12.0
     - 7.2
     - 17,729
   * - 3
     - 6,599
     - 11.8
     - 5.9
     - 7,902
   * - 4
     - 5,213
     - 8.3
     - 4.8
     - 6,194
   * - 5
     - 4,213
     - 7.1
     - 4.4
     - 4,954
   * - 6
     - 3,575
     - 6.3
     - 4.3
     - 4,270
   * - 7
     - 3,236
     - 6.0
     - 3.8
     - 3,842
   * - 8
     - 2,835
     - 6.6
     - 3.7
     - 3,711

The route was stopped in iteration 9, about 2 h 10 min in, to land this work; it has no routed
database.

E's marker file after iteration 4 has no violation east of x = 110 um (C: 2,134 of 6,194): the
east pins are reached. All but 106 of its 5,213 violations lie in the band between y = 800 and
860 um, and 4,930 between x = 60 and 90 um. In 5 um bins they form two columns, x = 65 to 70 um
and x = 75 to 85 um, from y = 810 to 845 um (up to 631 in one 5 um bin), with few between them
at x = 70 to 75 um. The top's M7 supply straps cross the band in pairs at x = 65.4 to 67.4 um
and 78.2 to 80.2 um (read from E's floorplan database), and every M1 and M2 rail meets them
through a via stack from M2 to M7. The columns coincide with those two pairs where they cross the
densest part of the band; that the via stacks cause the violations is a reading of the
coincidence, not yet tested. Shorts and end-of-line keep-outs on M2 to M4 are most of them
(M3 1,638, M2 1,428, M4 1,012); 375 involve VDD or VSS. After iteration 8 the pattern is sharper: 2,723 of
the 2,835 violations lie at x = 65 to 70 um (527) and 75 to 85 um (2,196), and 7 at x = 70 to
75 um.

Narrow via stacks under the M7 straps (run F)
---------------------------------------------

Each rail met its M7 strap through a via stack as wide as the strap on every level (read from
E's floorplan database): an M3 pad 0.52 um wide, 10 to 15 cuts per level, every 0.54 um along each
strap. M3 and M5 could not pass under a strap, and every rail took an M4 and an M6 track across
it. pdngen gives each stack a single M5-to-M6 cut, so the wide levels did not lower its
resistance. Commit bd4405f limits the stack to two cuts per level (``add_pdn_connect -layers {M2
M7} -max_columns 2``): the pads are 0.05 to 0.12 um wide at one spot of the strap.

Run F is that floorplan on E's synthesis, with E's flow otherwise (``build/kv_top_f``, 4 threads to
the repair stage, 8 for the detailed route). Its placement and tree stage read the same figures as
E's (+18.7 ps setup, +12.4 ps hold, 56,060 cells). The global route before repair has 905,155 M3
and 817,653 M5 resource against E's 866,333 and 779,389, 1,319,910 um of wire (E 1,331,729),
no overflow after 17 extra iterations (E 17), and -36.3 ps of setup (TNS -423.8 ps, E -154.1) and
+0.4 ps of hold (E +5.9). After the repair stage: +8.9 ps setup (TNS 0), +8.2 ps hold, 57,029
cells, no electrical violator (E +12.7, +8.2, 57,073). ``signoff run --early`` on F's
``5_groute.odb`` passes (placement, constrained, exceptions, sdc).

Violations at the end of each iteration of F's detailed route, with E's (E's route was stopped
after iteration 8):

.. list-table::
   :header-rows: 1

   * - Iteration
     - F violations
     - E violations
   * - 0
     - 29,748
     - 38,364
   * - 1
     - 11,332
     - 16,401
   * - 2
     - 10,969
     - 16,850
   * - 3
     - 3,889
     - 6,599
   * - 4
     - 3,047
     - 5,213
   * - 5
     - 2,475
     - 4,213
   * - 6
     - 2,239
     - 3,575
   * - 7
     - 1,901
     - 3,236
   * - 8
     - 1,810
     - 2,835
   * - 9
     - 1,412
     - stopped
   * - 10
     - 889
     - stopped
   * - 11
     - 772
     - stopped
   * - 12
     - 632
     - stopped
   * - 13
     - 580
     - stopped
   * - 14
     - 464
     - stopped
   * - 15
     - 450
     - stopped
   * - 16
     - 380
     - stopped
   * - 17
     - 380
     - stopped
   * - 18
     - 317
     - stopped
   * - 19
     - 251
     - stopped
   * - 20
     - 248
     - stopped


The first two iterations took about an hour together, the later ones 6 to 14 minutes each (times
read off the log as it was written, not reported by the tool). The route was stopped in iteration 21 to land this work, about 3 h 50 min after
it started; it has no routed database.

F's marker files place what is left in the same two columns as E's. After iteration 4, 3,008 of
the 3,047 violations lie at x = 60 to 90 um and y = 800 to 860 um; in 2 um bins, x = 64 to 68 um
(952) and 76 to 82 um (1,927), with 56 at x = 68 to 76 um. After iteration 12, 609 of the 632
lie at x = 64 to 68 um (244) and 76 to 82 um (365) between y = 800 and 860 um; 148 of the 632
involve VDD or VSS. M3 (248), M2
(147) and M4 (96) hold most; end-of-line keep-outs (242), shorts (184) and metal spacing (111)
are most of the kinds. The strap pairs lie at x = 65.4 to 67.4 um and 78.2 to 80.2 um.

The columns are not where the band's cells are densest. Read on F's ``5_groute.odb`` (standard
cells by their centre, taps aside, 4 by 10 um bins), cell area is 43 to 53% of the bin at x = 48
to 96 um in the rows y = 810 to 830 um, and 51 to 86% in the rows y = 800 to 810 and 850 to
860 um: the placer spread the cells of this spot,
which is the band's routing hot spot. The nets with violations after iteration 8 (741) are of many
kinds: buffered fan-outs of ten (``BUFx2``), ``AO221`` and ``AOI22`` merges; of the 300 with the
most violations (287 found by name in the database), 108 span more than 20 um in x. So the reading is that two strap pairs, with their via stacks at
every rail, cross a spot whose routing is near capacity, and that the narrower stacks helped but
did not clear it.

A scratch probe tested that reading on F's ``5_groute.odb``: the two strap pairs were cut out
between y = 790 and 870 um with their 3,010 vias (M2-to-M7 stacks and M7-to-M8 vias), leaving the
rails there fed from the neighbouring straps 12.8 um away, and the detailed route ran with the same
settings at 6 threads. Its first iteration left 27,138 violations against F's 29,748 (-8.8%),
and its second 8,822 against F's 11,332 (-22%); but 4,267 of those 8,822 still lay at x = 60 to
90 um and y = 800 to 860 um, so the hot spot stays the worst place without the straps as well
(F's marker files start at iteration 4, so there is no figure of F's for the spot at iteration 1).
The probe was stopped after its second iteration. This was a probe on a scratch database, not a flow change: the grid without those
strap segments has not been through the IR check, and the rails between the neighbouring straps
carry the hot spot's current alone.

Finishing and GDS, tried ahead of the route
-------------------------------------------

``flow/top_finish.tcl`` and ``flow/gds.py`` had never run on the top. On a scratch copy of E's
``5_groute.odb`` (no detailed routes) the finishing script placed 334,946 filler cells, passed
``check_placement`` and wrote the database, DEF and netlist, then stopped where it must on an
unrouted design: extraction found no wires (``RCX-0107``) and wrote no SPEF. ``flow/gds.py`` then
streamed that DEF with the routed slice's GDS into a 127 MB GDS, with only the SRAM cells
without layout. KLayout warned ``Macro not found in LEF file: kv_slice - creating dummy macro``
although the slice LEF was in its list (named by a relative path); the slice's cell took its
layout from the slice's GDS all the same. The cause was not traced.
