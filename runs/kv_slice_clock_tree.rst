kv_slice clock tree, hold repair and routing
============================================

The slice was rebuilt from synthesis on the RTL of commit c6065ec with the floorplan that puts the
SRAMs on the M4 pitch. Synthesis gave 52,852 cells with 9,362 scan flops, and the floorplan a core
of 108.918 x 185.220 um. Placement closed at +19.2 ps at the slow corner. All stages ran with 8
threads.

SRAM clock
----------

The SRAM clock pins are taken off the clock net before the tree is built. The script then hung
them on the tree net above the clock gates that lay nearest. Those nets are the upper levels of
an H-tree, and the nearest lay 80 to 110 um away, so the SRAMs were clocked 240 ps after the mean
flop. Every write into them then missed hold, and hold repair took 13,296 buffers (8.5% of the
cell area). The buffers on the ingress inputs cost 350 ps at the slow corner and the global route
missed setup by 132.8 ps::

    Clock clk
     555.52 source latency u_buffer.g_tile_ram[1].u_ram.u_macro/clk ^
    -316.92 target latency u_buffer.corner[1][458]$_DFFE_PP_/CLK ^

    [INFO RSZ-0046] Found 8400 endpoints with hold violations.
            0 |  0 |     0 | 0 |  +0.0% | -172.079 | -59367.898 | u_buffer.g_tile_ram[1].u_ram.u_macro/wd_in[19]
        final |  0 | 13296 | 0 |  +8.5% |   -1.885 |     -1.885 | u_tracker.page[0][121]$_DFFE_PP_/SI

A tree net with the right arrival near the SRAMs does not exist: the early nets are far away, and
a far net driving a buffer beside the SRAMs over 162 um of unbuffered wire put them at 450 ps.
``flow/cts.tcl`` now runs a line of BUFx12f every 50 um from the slice's clock pin to a buffer
beside the SRAMs, with delay buffers ahead of it to bring the SRAMs 60 ps ahead of the mean
flop. The line alone arrived at 325 ps against the target of 320 ps, so no delay buffer was
added::

    SRAM clock line: 186.2 um, 4 buffers
    SRAM clock at 325.2 ps, target 319.6 ps, -1 delay buffers more

Hold margin
-----------

With the SRAMs early, hold repair still found 8,208 endpoints within its 15 ps margin and added
12,517 buffers, most of them on scan inputs fed straight from the previous flop of a chain. The
SDC already holds 8 ps of hold uncertainty, so the margin is now 5 ps, with 20 ps of setup kept
on the paths that hold repair lengthens.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Cell area (um2)
     - 5_cts WNS / hold (ps)
     - 6_groute WNS / hold (ps)
   * - SRAMs on the far tree nets, margin 15 ps
     - 13,296
     - 9,198
     - +4.9 / -17.3
     - -132.8 / -32.5
   * - SRAM clock line, margin 15 ps
     - 12,517
     - not read
     - -6.3 / -28.4
     - not run
   * - SRAM clock line, margin 5 ps, setup kept at 20 ps
     - 7,111
     - 8,749
     - +15.3 / +0.9
     - +2.5 / -33.9

The global route has no overflow (M2 46%, M3 60%, M4 27%, M5 30%, M6 8% of capacity). Its worst
hold is -33.9 ps at the fast corner, on writes into the SRAMs (``fp8_data`` into ``wd_in``): the
fakeram views are typical only, so their hold time does not shrink at the fast corner as the
flops' delays do. That is left to the ECO stage after detailed routing, on extracted parasitics.

Detailed route
--------------

The first detailed route of this database was stopped by the kernel's out-of-memory killer at
60% of its first pass, at 16.5 GB, while other jobs held the rest of the 47 GB. It was started
again with less beside it and ended clean after seven passes, with a peak of 22 GB::

    [INFO DRT-0199]   Number of violations = 11117.
    [INFO DRT-0199]   Number of violations = 1365.
    [INFO DRT-0199]   Number of violations = 882.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 382116 um.
    Total number of vias = 594060.

Extracted with the platform's rules and read into both corners, the routed slice has +19.5 ps of
setup (TNS 0) and -8.4 ps of hold at the fast corner, again on ``fp8_data`` into an SRAM's
``wd_in``, and -7.4 ps at the slow corner on a scan input. Routing gained 17 ps of setup and 25 ps
of hold over the global-route estimate.

ECO
---

The ECO stage repaired hold on the extracted parasitics with 86 buffers (97 endpoints), found no
setup to repair, and took the wires off the 171 nets whose pins had changed. Its detailed route
then stood at 698,400 violations halfway through the first pass, so the rest of the routing was
not kept as the script intends. The run was stopped. Fill follows the detailed route until the
cause is found, so the final slice carries the -8.4 ps of hold.
