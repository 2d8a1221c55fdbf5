Run AA: the top's M7 straps centred on the slices, the slice signed off with their feed points, and the top's global route
==========================================================================================================================

Run AA keeps run Z's slice (``runs/run_z.rst``: the same build, databases and views; flow inputs
of commit e489404, views of af3997d) and lays the top out again from its floorplan with the grid of
commit f4c3ea6.

The top's grid
--------------

Run Z's slice sign-off, fed at the vias of the top's grid, read 0.659% (VDD) and 0.750% (VSS)
against the slice's 0.6% share at the scale SRAM by the slice's east edge: the top's M7 pattern ran
from the I/O column (offset 0.6 um, 12.8 um pitch), and its last pair over a slice stopped 11.0
and 12.4 um short of the east edge, where the slice is 111.078 um wide. ``flow/top_floorplan.tcl``
now lays one pair in the I/O column (``-number_of_straps 1`` at the old offset), which feeds the
column's rails, and nine pairs centred on the slices (offset 7.96 um). On the new floorplan
(``2_floorplan.log``)::

    M7 straps over a slice: 18, 9.9% of its tracks

    VDD M7 xMin (nm): 2852 10212 23012 35812 48612 61412 74212 87012 99812 112612
    VSS M7 xMin (nm): 1408 8768 21568 34368 47168 59968 72768 85568 98368 111168

The first VSS strap over a slice starts 3.3 um from its west edge (5.424 um) and the last VDD
strap ends 3.3 um from its east edge (116.502 um). ``make slice-power-sources`` on it gave every
slice 315 VDD and 315 VSS vias (slice 7 nine VSS more), which signoff/kv_slice.toml now carries.
Placement and the tree stage repeated run Z's figures on this floorplan (``3_place``: setup
+5.5 ps, hold -16.7 ps; ``4_cts``: setup +20.3 ps, hold -52.3 ps, 60,312 cells), since the
straps are above every cell's layers.

The slice's sign-off
--------------------

``signoff run signoff/kv_slice.toml --only ir`` with the new feed points::

    pass drop/VDD: 0.52714 % (at most 0.6), 3.69 mV at sram_clock (65.232, 177.39)
    pass drop/VSS: 0.47843 % (at most 0.6), 3.35 mV at sram_clock (65.232, 177.12)

and the check failed only on its pending row, which is removed. The full run on run Z's slice
(``signoff run signoff/kv_slice.toml -j 8``, 1,806 s) then ended::

    SIGNOFF PASS kv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +14.952 ps and hold +2.411 ps, 48,231 timed endpoints, 36.139 mW, as recorded in
runs/signoff.csv. The sign-off is read with the SRAMs' typical view at every corner (the kit
ships no other), so its timing and power figures are estimates.

The top's first global route
----------------------------

Run Z's trial had failed its first global route on an overflow of 19 on M6 in the GCells that
straddle the slices' west edge. ``flow/top_groute.tcl`` now keeps every M5 track in the I/O
column (M3 still at a tenth), as the last global route does. A trial on run Z's tree-stage
database (old grid) routed with no overflow after 17 extra iterations (setup -52.3 ps, hold
-60.0 ps before repair). On run AA's database, ``5_groute_before`` (2,240 s at 4 threads, 18
extra iterations): overflow 0, setup -23.4 ps (TNS -113.9 ps), hold -58.8 ps, 60,320 cells.

The repair stage
----------------

``5_groute_repaired`` (7,617 s at 4 threads): three design-repair rounds, then setup
repair on the incremental routes (-320.0 ps before, -13.2 ps after, at
``u_slice7/gather_query_page[1]``) and 34 hold buffers. Its full route, with the I/O column still
keeping a tenth of its M3 and M5 tracks, ended with an overflow of 82 (75 on M6, 2 on M4), every
one in the GCells at x = 5.13 to 7.41 um over the slices' west edge between y = 533 and 1,185 um,
where the first route, with the column's M5 open, had none. The repairs after it read -91.1 ps and
then -227.4 ps after the incremental routes, and the three setup passes ended at -78.9 and -80.6 ps.

Read on the stored routes (``runs/scripts/groute_timing.tcl`` on ``5_groute_repaired.odb``): setup
-80.6 ps (TNS -294.0 ps), hold -48.5 ps. The worst path runs from ``slice_query_page[0]`` in the
center band (x 2.5, y 833 um) to ``u_slice7/gather_query_page[0]``, whose pin faces the channel
above slice 7 (y 190 um)::

    rebuffer13733       2.54  832.95    wire buffers south along the I/O column
    wire1134            5.99  190.62
    wire1133            1.57   13.23    79.0 ps of wire from the channel down the column
    _00982__inv_south   1.19    9.99    the rebuilt tree's inverter for the "south" region
    wire18345           1.67    8.10    63.6 ps of wire back up the column
    wire18344          45.74  190.62    east along the channel to the pin
                                        (cell, x and y in um)

The enable and broadcast trees are rebuilt at placement with one inverter for each region of
inverted loads, placed at the loads' mean location; a slice's location is its lower-left corner,
so slice 7's loads were taken to the region south of it, and their inverter to the south end of
the I/O column, 180 um below their pins: 1,006 ps from the register to the pin for a 640 um
distance. ``flow/top_enable_trees.tcl`` now takes each load's position from the middle of its pin.
The repair stage's column setting is made that of the first and last routes (M3 0.9, M5 0.0).
The last global route of this database was stopped, and the top is laid out again from placement
with these changes.

Second pass, from placement
---------------------------

Flow of commit 4077ffc, the top's stages at 8 threads (the settings key changed, so synthesis,
link and floorplan ran again and repeated the first pass's).

- ``3_place`` (418 s): setup +3.5 ps, hold -16.7 ps, 52,748 cells, 9,108.1 um2 of cells. 86 trees
  rebuilt; the gather query's inverters now stand in the channel that each slice's pins face, for
  example for ``_00982_`` (x, y in um)::

      _00982__inv_gap6     79.97   190.62    slice 7's pin at 79.97, 188.39
      _00982__inv_gap3     79.92   830.25    the center band, slices 3 and 4
      _00982__inv_gap0     79.97  1469.34    slice 0's pin at 79.97, 1471.78

- ``4_cts`` (1,052 s): setup +20.3 ps, hold -53.0 ps (``u_slice1`` into
  ``g_slice[1].u_queue.in_data[95]``, left to the global-route repair), 60,765 cells,
  10,249.4 um2.
- ``5_groute_before`` (1,819 s, 18 extra iterations): overflow 0, setup -53.6 ps (TNS -468.1 ps;
  ``epoch[1]`` into ``slice_ack_valid[0]``), hold -58.8 ps before repair. No gather query path is
  among the failing ones.

The repair stage was started after it and was stopped unfinished at the end of the session; the
databases through ``5_groute_before`` stand in the build folder.
