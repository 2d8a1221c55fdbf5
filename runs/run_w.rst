Run W: the top's last global route in a stage of its own, enable trees built again, routed
=========================================================================================

Run W continues run U's top (``runs/run_u.rst``) in the same build folder, on the same RTL
(commit c6065ec), the same slice (run U, ``SIGNOFF PASS kv_slice``) and the same databases up to
the repair of the global route, which were left as they were: placement, tree, the first global
route and the repair stage repeat run U's at 4 threads (the repair's log read -243.5 ps after its
incremental routes and stopped its setup pass with RSZ-0074, as run U's had). Only the last full
global route changed. Flow of commit 0651d62.

Global route
------------

Run U's last full route after repair ended with an overflow of 4 on M6, one track in each of four
GCells at x = 5.13 to 5.70 um beside slice 2 (``5_groute_final_congestion.rpt``: capacity 0, usage
1), on ``clock_trunk_north_1_clk`` and three nets of the repair's wire buffers. Those GCells
straddle the slices' west edge (x = 5.424 um): their east side lies over the slice, where no
horizontal layer has a track. At y = 1,120 um, 56 nets ran north-south in the 4.3 um I/O column
beside the slice (17 on M3, 19 on M5, 20 on M7, counted from the stored routes), nearly all of
them nets of repair buffers placed in the column; with the column keeping a tenth of its M3 and M5
tracks, the router turned some of them east into the straddling GCells.

Setup on that route read -96.1 ps at the enable of the step-budget clock-gate copy in channel 0
(``_61140__channel0/ENA``). The tree stage gives each clock gate whose flops lie in several
regions a copy in each region, all on one enable net. That net, ``budget_latched`` through one
inverter, ran from the center band (y = 828 um) north to the inverter at channel 2 (y = 1,076 um),
south through channel 4 (y = 584 um) and north again to channel 0 (y = 1,468 um): 36 repeaters
and about 1,620 um of wire for a 640 um distance, 1,050 ps from the flop's output to the gate.

Each trial below routed one of run U's databases again in a session of its own, with the stage's
settings and 40 extra iterations, and read timing on the new routes (slow corner):

.. list-table::
   :header-rows: 1

   * - database and change
     - column M3 / M5 adjustment
     - overflow
     - setup WNS / TNS (ps)
     - hold (ps)
   * - run U as repaired (the stage's own route)
     - 0.9 / 0.9
     - 4
     - -96.1 / -261.3
     - -0.3
   * - run U as repaired, 80 extra iterations
     - 0.9 / 0.9
     - 4
     - -81.4 / -231.9
     - -3.4
   * - run U as repaired
     - 0.8 / 0.8
     - 1
     - -127.4 / -389.3
     - -0.3
   * - run U as repaired
     - 0.7 / 0.7
     - 0
     - -65.8 / -123.6
     - -0.1
   * - enable trees built again
     - 0.7 / 0.7
     - 2 (same GCells)
     - not read
     - not read
   * - enable trees built again
     - 0.5 / 0.5
     - 0
     - -20.2 / -23.6
     - -0.1
   * - enable trees built again
     - 0.3 / 0.3
     - 0
     - -17.3 / -23.0
     - -0.1
   * - enable trees built again
     - 0.7 / 0.0
     - 0
     - -19.5 / -20.4
     - -0.1
   * - enable trees built again
     - 0.9 / 0.0
     - 0
     - -12.7 / -12.7
     - -0.1

The route's timing moved by tens of picoseconds between trials that differ only in the column's
capacity: the long nets' layers and detours change with it. The 0.3 / 0.3 setting was committed
(commit 0651d62) and the route started before the last two trials had ended; those two left 101
pins over the 320 ps slew limit, against 178 in the committed route (below), and are the setting
for the next run.

The stage (``flow/top_groute_final.tcl``, ``make top-groute``) repeated the 0.3 / 0.3 trial:
overflow 0, setup -17.3 ps (TNS -23.0 ps), hold -0.1 ps, 58,819 cells, 10,098.9 um2 of cells,
16.1% of them SLVT. The enable trees: ``_00273_`` (``budget_latched``) lost 36 repeaters and
kept 10 loads, with 14 inverted loads behind 7 inverters; ``_12079_`` lost 11 repeaters, with 7
inverted loads behind 7 inverters; ``repair_design`` then put 62 buffers on the two nets.

178 pins stand over the 320 ps slew limit on the global route's parasitics, up to 523.3 ps
(``5_groute.electrical.rpt``). The worst eight are inputs of wire buffers whose nets run 180 to
222 um north-south on M3 in the I/O column, which the column's M3 at 0.3 now allows: the reason
it had been held to a tenth.
