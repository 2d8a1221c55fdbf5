Top detailed route, and the scan chains that crowded it
======================================================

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
