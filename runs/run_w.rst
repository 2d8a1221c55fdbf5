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

Detailed route
--------------

``make top-route`` (8 threads): 2 h 02 min (7,313 s), peak 38.8 GB. Violations after each
iteration, read in ``6_route.log``: 25,809 after iteration 0, 8,956, 8,520, 1,394, 531, 350,
202, 75, 40, 40, 27, 16, 10, 10, 2, 2, and 0 after iteration 16. 1,197,747 um of wire and
736,810 vias. Run T's route, on the old grid, had ended its 20 iterations with 60 violations,
and runs C and E had been stopped with over 1,400 left.

The stage's own report, extracted in the routing session against the slice's post-CTS views, read
setup +29.1 ps and hold -1.2 ps.

ECO and final
-------------

From the ECO on the top is timed against the routed slice's views. The first ECO run stopped
nothing but left 14 nets named as their inverters (the enable trees' inverters and their output
nets had one name each): OpenSTA read those nets' SPEF nodes as inverter pins (STA-1652, 1,122
warnings in flat timing), and sign-off's Yosys refused the final netlist ("Cannot add cell
``\_00273__inv_gap0`` because a signal with the same name was already created"), so rtl,
structure and crossings ended in error. ``flow/top_net_names.tcl`` (commit of this record's
ECO) now renames such nets on the routed database before extraction; it renamed 14, and the ECO,
finish and GDS ran again. No wire changed.

Read in ``6_eco.log``, ``6_eco_hold*`` and ``7_final*`` (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - step
     - read in its log or report
   * - extraction before the ECO, routed slice views
     - setup -195.4 ps; hold -37.2 ps at FF (port inputs ``chunk_header[*]`` into slice 1)
   * - hold and slew swaps
     - 402 hold endpoints under 3 ps, 403 cells slowed, 358 left; 445 and then 367 drivers of
       pins over 320 ps; 1,105 cells swapped in all
   * - setup swaps
     - 24, 6 and 3 endpoints under 2 ps, 242 cells made faster: -180.0 ps to -71.8 and -53.9 ps
   * - 7_final
     - setup -53.9 ps (TNS -106.5 ps), hold -35.1 ps at FF, 524 lines of slew violators
       (``7_final.electrical.rpt``)

The worst setup paths run from ``u_ack_return.held_tag`` in the center band to
``slice_ack_entry`` registers in the channels, through wire buffers of which two stages carry
about 45 fF and take 290 ps each: 200 to 270 um runs on M3 in the I/O column, which the last
global route's column setting (M3 at 0.3) allowed. The hold misses are port inputs
(``chunk_header``, ``scan_in``, ``chunk_valid``) into slices 1 and 2: the top's repairs were timed
against the slice's post-CTS views and the ECO against the routed ones.

The finishing stage streamed a 207.8 MB GDS with the slices' layout (``make top-layout-image``
drew ``runs/run_w_top_routed.png`` and ``runs/run_w_top_center.png``, the center band).

Flat timing
-----------

``make flat-timing`` on run W's final netlist and SPEF with run U's slices (both levels' netlists
and every SPEF, after the net rename: OpenSTA's STA-1652 warnings were gone) ended ``FLAT TIMING
FAIL``:

- functional mode: setup -253.2 ps at SS (TNS -1,334.1 ps), the worst from ``slice_query_page``
  to ``u_slice7/u_tracker.query_page_q[9]`` across the slice's boundary; hold -54.0 ps at SS and
  -46.8 ps at FF;
- shift mode: hold -106.7 ps at SS and -91.3 ps at FF.

The top timed alone against the slice's routed views read -53.9 ps on the same database; the
200 ps between the two on the gather query paths into the slices has not been traced. The
check's period fault failed as it must.

Sign-off
--------

``signoff run signoff/kv_write_scheduler.toml`` on run W, every check but DRC at 6 jobs, with DRC
in a run of its own: lock, size, placement, structure (7 of 7), design, equiv, crossings and grid
passed; rebuilt, frozen and antenna reported N/A. The machine that held the build was replaced
while the other checks (timing, electrical, routing, LVS, IR, power, clocks, levels among them),
the DRC run and ``make power-checks`` were still running; their results and run W's databases
were lost with it, and nothing further of run W was read. Run W's figures above are the last
measured on the top; the next run repeats its flow with the changes that it called for.
