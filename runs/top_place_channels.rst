Top placement with the channel registers
========================================

The top was built by ``make top-place`` into ``build/kv_write_scheduler/``, with 4 threads, from
the top RTL of commit ea03b98 and the slice's LEF and slow and fast Liberty that the slice flow
wrote from its placed slice. That RTL has a channel block (``g_channel[s]``) beside every slice,
which holds the slice's reset synchronizer and reset register, the copies of ``core_run``,
``scale_base`` and the step budget, ``step_pending``, the status capture and the slice clock
control. The slice's views rest on placement parasitics and ideal clocks, so every figure here is
an estimate.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Quantity
     - Result
   * - Slice die
     - 111.834 x 188.730 um
   * - Core, die
     - 116.208 x 1,680.480 um, 118.368 x 1,682.640 um
   * - Center band, from 6,884 um2 of cells at 54%
     - 109.89 um
   * - Channels, north band, west column
     - 8.1 um, 12.15 um, 4.32 um
   * - M7 straps over a slice
     - 17, 9.2% of its tracks

Cause and fix
-------------

The channel cells were first fenced into regions beside each slice's center-facing pins. Global
placement then placed the eight regions within 260 iterations, but the rest of the design
diverged and was reverted to an overflowed snapshot, and detailed placement failed on 342 cells::

   [WARNING GPL-0999] Revert to iter:  252 overflow: 0.247 HPWL: 1021102772
   [ERROR DPL-0036] Detailed placement failed.

The floorplan now sets each channel cell in the rows beside its slice, level with the slice pin
that it drives (through the inverter of a ``QN`` output), and keeps it fixed through global
placement. The slice's clock gate sits outside the clock pin. Global placement then converged as
before, at iteration 404 with an overflow of 0.099.

Detailed placement still failed, on 164 repeaters (``wire*``) that electrical repair had put on the
straight line over a slice, where there are no rows and the legalizer's default reach of 27 um
vertically does not get out. A reach of 100 um had not finished after nine minutes. The flow now
moves every cell that lies over a slice to the channel on the nearer side, which left 231 cells
unplaced at the default reach, because a bus's repeaters crowd the channel level with its slice
pins. With a reach of 60 um across and 30 um along the strip, legalization placed all cells, with
an average move of 1.3 um and at most 41.3 um, and HPWL grew by 7%. Electrical repair runs again
after it, and the same move and legalization follow setup repair.

Placement estimates every wire as M4 horizontally and M7 vertically (``set_wire_rc -signal
-layers {M4 M7}``). The slices block M1 to M6, so every wire that passes a slice runs north-south
on M7, and the east-west runs stay inside the 116 um width. The platform's average resistance is
2.6 times that of M7.

The RTL's ``scan_out`` tie reaches each port through a buffer from synthesis. Once the slice chains
are joined to ``scan_out[0]`` to ``scan_out[31]``, those 32 buffers drove nets with the port names
and no load, so a netlist written from the database had two drivers on each of these bits. The
flow now removes every buffer and tie that drives nothing, and renames any net that shares the
name of a cell. The nets ``u_slice0_reset`` to ``u_slice7_reset`` came from the floorplan's
copies of a reset register that synthesis had merged. The RTL now keeps a register in every
channel, so the copies are gone with their nets. No net shares a cell's name in this database, and each ``scan_out`` net has one
driver and the port. The single ``TIEHI`` cell from synthesis fed the ``D`` and ``SETN`` pins of
every reset synchronizer along the strip, with slews up to 1,920 ps, so every tie load now gets a
tie of its own (``repair_tie_fanout``, 33 ties).

The mirrored slices are placed with their M4 west pins on the top's tracks (413 of the 605 west
pins). No origin puts the M6 pins on their tracks as well.

Result
------

Slow corner, 5% derates, 35 ps setup and 8 ps hold uncertainty, placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - RTL 8ceee2f, start of setup repair
     - -2,269
     - -405,986
     - not run
   * - RTL ea03b98, start of setup repair
     - -106.5
     - -362.9
     - not run
   * - RTL ea03b98, placed
     - +8.6
     - 0
     - -0.1

Setup repair started from 9 violating endpoints after legalization and closed them by threshold
voltage swaps alone. The slowest endpoints after placement are these::

   u_apb_regs.g_status_sync[8].u_status_sync.d$_SDFF_PN0_/D    1105.8 1097.2    8.6 (MET)
   scan_out[35] (output)                                        611.0  598.6   12.4 (MET)
   slice_ack_valid[28]$_SDFF_PN0_/D                            1082.1 1064.9   17.2 (MET)
   slice_ack_valid[0]$_SDFF_PN0_/D                             1084.7 1067.5   17.2 (MET)

The first two start at ``g_channel[7].ack_dropped``. The status register that it feeds is the
core's sticky status bit, which global placement put at the north end beside its ``pclk``
synchronizer, so the pulse from slice 7's channel crosses the whole strip in one cycle through 24
repeaters (1,018 ps of the path). The ``slice_ack_valid`` lanes start at ``core_run``. Every path
through a slice pin has at least 224 ps of slack (``append_valid``), and no top path into or out
of a slice is among the slowest. Hold is -0.1 ps on ``slice_query_page[9]``, which is left to the
hold repair after the clock tree. No slew, capacitance or fanout limit is broken.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Quantity
     - Result
   * - Cells, without 13,506 taps and end caps
     - 49,102
   * - Port buffers, repeaters from electrical repair
     - 6,172, 3,994
   * - Flops, behind a clock gate
     - 12,019, 11,400 (94.9%)
   * - Clock gates
     - 127
   * - Cell area, SLVT share
     - 8,527 um2, 18.3%
   * - Run time of the stage
     - 658 s

The picture ``runs/top_place_channels.png`` comes from ``make top-image``. Slices are grey, and
cells are blue (LVT), green (RVT) or red (SLVT).

.. image:: top_place_channels.png
   :width: 120

Not checked
-----------

The clock tree, hold repair, global routing and the sign-off checks were not run on this
placement. The slice's views have no typical corner yet, so the early sign-off check cannot read
them. The shift mode was timed only in the report that the stage writes
(``3_place.shift.rpt``).
