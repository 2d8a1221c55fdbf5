Top placement on an estimated slice abstract
============================================

The top was synthesized with ``kv_slice`` as a black box and placed through ``make top-place``
against an abstract that was written from the slice's floorplan database before the slice was
placed. The abstract (LEF from ``write_abstract_lef``, slow and fast Liberty from
``write_timing_model``, one corner a session, ideal clocks and no wires) is kept outside the
repository. Every figure below rests on it and is an estimate. The slice's ports came from a
port-only copy of ``kv_slice``, because the slice RTL was not complete.

Outline
-------

The floorplan derived the strip from the abstract (91.04 x 153.36 um) and from 6,740 um2 of the
top's cells after the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Quantity
     - Result
   * - Core, die
     - 95.42 x 1,418.58 um, 97.58 x 1,420.74 um
   * - Center band, from cells at 54% (east pins alone need 84.5 um)
     - 130.95 um
   * - North band, channels, I/O column
     - 12.15 um, 8.1 um (8.11 after snapping), 4.32 um
   * - M7 straps over a slice
     - 14, 9.3% of its tracks

Cause and fix
-------------

Four attempts were needed. The first, with routability-driven and timing-driven placement,
reverted at an overflow of 0.207 (``GPL-0999``) and then stopped on an error in the chain
stitching code.
The second, timing-driven only, stopped with ``scan_out[36] ends on the first stage of a
synchronizer``. The pclk chain is stitched by location and its last flop was a ``kv_sync`` first
stage, so the flow now moves the nearest other flop behind such stages. The third started setup
repair at a WNS of -3,200 ps on the ``SE`` pins, because ``scan_en`` was released from its case
analysis and kept its functional input delay. Its setup is judged in the ``shift`` mode, so the
flow now sets it false for setup in its own session, as the slice flow does. The fourth ran
through (1,128 s with 4 threads).

The placer still diverged in the fourth run, without routability inflation::

   [WARNING GPL-0999] Revert to iter:  367 overflow: 0.213 HPWL: 868464987

Legalization then moved cells by 2.5 um on average and up to 71.7 um, and HPWL rose by 15%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point in the fourth run
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - Start of setup repair
     - -408.1
     - -8,070
     - 54
   * - End of setup repair
     - -301.2
     - -3,254
     - 29
   * - After legalization
     - -613.2
     - -23,680
     - 126

Result
------

Slow corner, placement parasitics, ideal clocks. Hold is +0.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Endpoints
     - Violating
     - Worst (ps)
   * - ``u_slice*/scale_base``
     - 89
     - -613.2
   * - ``u_slice*/step_budget``
     - 24
     - -201.4
   * - Register ``D`` pins in the top
     - 8
     - -269.3
   * - ``chunk_ready`` ports
     - 2
     - -98.6
   * - ``append_ready`` ports
     - 3
     - -57.1

The worst paths are the broadcasts from the center band to the southern slices. The path from
``scale_base[4]`` to ``u_slice7`` runs through an inverter and 12 buffers to 1,101 ps, and the estimated view
asks for a setup time of 653 ps at that pin. Placement estimates every wire with the platform's
average signal resistance (32 ohm/um), while these wires are meant to run on M7 (12.5 ohm/um).
Timed again on the same placement with every signal wire taken as M7 (``set_wire_rc -signal
-layer M7``, optimistic for the short wires), WNS is -197.9 ps and TNS -1,098 ps, and the five
worst endpoints are ``scale_base`` pins of slices 6 and 7.

The top has 38,743 cells at the floorplan and 49,545 placed, of which 6,181 are port buffers and
about 4,570 are buffers that timing-driven placement put on long wires. It has 11,633 flops, of
which 11,056 sit behind a clock gate, and 125 clock gates, besides 11,417 taps and end caps. Cell
area is 7,841 um2 and 15.5% of the cells are SLVT.

The picture ``runs/top_place_estimate.png`` is a copy of the one that ``make top-image`` writes
from the placed database. Slices are grey, and cells are blue (LVT), green (RVT) or red (SLVT).

.. image:: top_place_estimate.png

Not checked
-----------

The run was not repeated on the placed slice's abstract, which did not exist yet. Congestion,
the clock tree, hold repair, the shift mode's slack and the sign-off checks were not run. The
mirrored slices were placed with ``-exact`` because their M4 and M6 west pins cannot both lie on
the top's tracks, so their M6 pins are off the tracks.
