kv_slice clock tree and routing
===============================

The slice was taken from placement to GDS on the RTL as it stood while the admission timing change
of commit 4ca621c was being made, so the layout is older than that commit's RTL. Synthesis gave 53,519 cells with 9,360 scan flops, and the
floorplan a core of 109.188 x 185.760 um. All stages ran with 8 threads.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock net before the tree is built and joined to the tree
afterwards. A first trial joined them to the nearest net that drives ungated flops. Only about 200 of the
flops are ungated, and that net lay 72 to 155 um from the SRAMs, so one buffer drove all five clock
pins over a long wire::

    Clock clk
     850.45 source latency u_buffer.g_tile_ram[0].u_ram.u_macro/clk ^
    -304.91 target latency u_buffer.corner[1][946]$_DFFE_PP_/CLK ^

    [INFO RSZ-0046] Found 9085 endpoints with hold violations.
    0 |  0 |  0 |  0 | +0.0% | -419.094 | -147662.344 | u_buffer.g_tile_ram[0].u_ram.u_macro/wd_in[39]

The script now takes the nearest net of any level of the tree above the clock gates. Each SRAM then
has a driver of its own within 29 to 114 um, and the SRAM clock arrives 120 ps before the
latest flops instead of 545 ps after them::

    u_buffer.g_tile_ram\[0\].u_ram.u_macro clk on delaynet_26_clk, driver 113.5 um away
    u_buffer.u_scale_ram.u_macro clk on delaynet_7_clk, driver 28.5 um away
     289.87 source latency u_buffer.u_scale_ram.u_macro/clk ^
    -408.27 target latency u_buffer.corner[1][922]$_DFFE_PP_/CLK ^

Hold repair at the clock tree stage then found 9,051 endpoints within its 15 ps margin, most of
them scan inputs (``SI``) fed straight from the previous flop of the chain, whose clocks differ by
the tree's skew between gated branches. It inserted 3,371 hold buffers (8% more cell area) in
four minutes and left the worst hold at -17.7 ps after detailed placement.

Repair after global routing
---------------------------

Global routing of the clock tree database has no overflow. On its parasitics the worst setup slack
is -14.8 ps (the ``scale_addr`` sum in the combiner and clock-gate enables) and 675 endpoints have
less than 15 ps of hold slack, the worst at -8.0 ps. Repairing them took 648 buffers, but the
design could not then be routed again in reasonable time. The incremental update printed one
line and nothing more for six minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__50733_

A whole global route of the repaired, legalized netlist was still removing overflow after 18
extra iterations (four minutes), where the same design before repair needed five. Both were
stopped, and the global-route stage now only routes and reports. The clock tree stage's margins
carry the design into detailed routing.

Global route
------------

At the platform's 0.25 adjustment on every layer, a trial global route of the same design left M2
and M3 at 37% and 51% of their capacity and M4 and M5 at 16%. With 0.5 on M2, 0.4 on M3 and 0.2
above, the route has no overflow and the demand moves up::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              286584        131049           45.73%             0 /  0 /  0
    M3              467485        278730           59.62%             0 /  0 /  0
    M4              471429        122946           26.08%             0 /  0 /  0
    M5              489085        143802           29.40%             0 /  0 /  0
    M6              383554         20041            5.23%             0 /  0 /  0

The worst setup path runs from ``scale_base[17]`` (400 ps outside the slice) through the ripple of
``MAJx2`` cells that adds the page offset to ``u_buffer.u_combiner.scale_addr[30]``. Three hold
buffers that the clock tree stage put on the port's other loads sit on it and take about 110 ps.
Minimum input delays count from the mean clock arrival, which is 349 ps at SS, while the
registers' arrivals run from 310 to 388 ps, so registers clocked late get hold buffers on their
port paths.

Detailed route
--------------

Detailed routing started from the global route (its gate at -30 ps passed at -14.8 ps). Twelve
minutes in, at 20% of the first iteration, seven nets had found no path in their windows, all in
the pin channel beside ``u_buffer.g_tile_ram[1]``, and the router stopped the stage::

    [ERROR DRT-0255] Maze Route cannot find path of net u_buffer.g_tile_ram\[1\].u_ram.read_data\[10\] in worker of routeBox ( 23940 143640 ) ( 27930 147630 ).
    [ERROR DRT-0255] Maze Route cannot find path of net delaynet_26_clk in worker of routeBox ( 23940 183540 ) ( 27930 187650 ).
    Error: route.tcl, 20 DRT-0255

In this floorplan none of the 631 SRAM pins lies on an M4 track, since the macros stand 0.024 um
off the track grid. Pin access warned about 556 of them (DRT-0419) but still found an access point
for every pin, and the router could not then reach some of them. The floorplan now puts every
SRAM on a multiple of the 0.048 um M4 pitch, which puts all 631 pins on tracks in a trial
floorplan of the same netlist.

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
   * - 4_place
     - +33.9
     - 0
     - -11.1
     - 54,228
     - 54.6%
     - 129 s
   * - 5_cts
     - -3.6
     - -3.6
     - -17.7
     - 68,875
     - 61.4%
     - 506 s
   * - 6_groute
     - -14.8
     - -23.3
     - -8.0
     - 68,875
     - 61.4%
     - 777 s

Figures are at the slow corner except hold, which is the worse of both corners, with ``scan_en``
released as in the flow. They rest on estimated parasitics and the SRAMs' typical-only view.

Not run
-------

Detailed routing did not finish, so fill, extraction, the final reports at both corners, the GDS,
the views and the sign-off run were not run on this layout, and no DRC count, extracted slack or
picture of the routed slice is given here.
