kv_slice first placement
========================

The first slice run took RTL 320211c through ``make NUM_THREADS=6 slice-image`` to a placed
database. Synthesis gave more logic than planned, so the outline came out larger than the
plan's 89 x 151 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Synthesis
   * - Cells
     - 28,000
     - 51,635
   * - Flops
     - about 6,800
     - 9,242
   * - Cell area with scan flops
     - 4,100 um2
     - 7,432 um2
   * - Core at 54% and 1.7 : 1
     - 89 x 151 um
     - 108.162 x 184.140 um

The floorplan stage reported::

    scan flops: 9242
    outline: cells 7431.8 um2, macros 3160.1 um2, taps 139.0 um2, core 108.162 x 184.140 um
    macro row: channels 8.50 um, gap between pairs 24.28 um

A wider outline leaves 24 um between the two macro pairs. Rows are kept there, and only the
pairs, their channels and the halos are hard keep-outs.

Synthesis maps 17.9% of the cells to SLVT, and 14.7% remain SLVT after placement, within the
35% limit. 9,039 of the 9,242 flops (97.8%) take their clock from a clock gate, 145 gates in all.

Setup
-----

With repair at no margin, detailed placement left one endpoint short::

    Endpoint: idle$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    750.0  750.0 v input external delay
                  -3.9   slack (VIOLATED)

Repair now runs with 20 ps of margin. The same run then ends at +17.0 ps with no violating
endpoint.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - Run time
   * - 2_floorplan
     - +138.7
     - 0
     - -17.0
     - 51,630
     - 53.5%
     - 29 s
   * - 3_gplace
     - +10.6
     - 0
     - -11.2
     - 51,526
     - 54.2%
     - 393 s
   * - 4_place, margin 0
     - -3.9
     - -3.9
     - -11.1
     - 52,373
     - 54.5%
     - 81 s
   * - 4_place, margin 20 ps
     - +17.0
     - 0
     - -11.1
     - 52,373
     - 54.5%
     - 87 s

Synthesis took 106 s. The slowest endpoints after placement are the ingress path from
``chunk_valid`` to the ``idle`` register (+17 ps, against a 750 ps input budget), the sum of
``scale_base`` into ``u_buffer.u_combiner.scale_addr`` (+49 ps, from a port with a 400 ps
budget), and the admission verdict from ``u_admit.token_active`` to ``u_admit.verdict_start``,
``reserve_entry`` and ``add_entry`` (+64 to +85 ps). The rotator's 230 endpoints have +172 ps.

Not run
-------

The clock tree, routing and the checks after them were not run, so the figures above rest on
ideal clocks, estimated parasitics and the SRAMs' typical view. The hold misses (-11.1 ps) are
the 256x32 SRAM's write data inputs, which need the hold repair that follows the tree. The early
sign-off check (``--early``) passed its lock, placement, exceptions, constrained and sdc checks
on this database in both modes.

.. image:: kv_slice_placed.png
   :width: 300

The picture comes from ``make slice-image`` (``flow/image.tcl`` and ``flow/image.py``). LVT cells
are blue, RVT green and SLVT red, the SRAMs grey, hard keep-outs pink and soft blockages tan.
