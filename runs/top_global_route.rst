kv_write_scheduler global route
===============================

The top's wiring between the center band and the channels crosses up to three slices. The slice's
abstract obstructs M1 to M6 over its whole outline, so M7 is the only vertical layer over a slice,
and the I/O column and the channels carry the rest.

First run
---------

The first global route of the clocked top (``flow/top_groute.tcl`` on ``4_cts.odb``) was still in
overflow removal after 18 extra iterations and 95 minutes when the kernel stopped it for memory. No
congestion map was written, because the router writes it only at the end.

Diagnosis
---------

Short runs from the same database, each with one or no extra iteration and a congestion report,
showed the cause. With one extra iteration the overflow lay on M3 and M5, which the slices block::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              802728        791585           98.61%             1 / 10 / 483932
    M5              794981        576660           72.54%             0 /  5 / 310702
    M7              680039        120428           17.71%             0 /  4 / 16850
    Total          4331948       2152368           49.69%            12 / 22 / 815192

Over a slice the report gave every vertical GCell a capacity of 0, M7 included, and the guides of
nets from channel 2 to the center band ran on M3 straight over slice 3 or along its west edge. The
router's resource table showed why: with the slice as a block instance, M7 had 777,619 tracks over
the strip, which is about its capacity outside the slices alone. Removing the obstructions from
the slice's abstract changed nothing, and marking the slice as a core cell raised M7 to 4,892,964
and the overflow without extra iterations from 848,830 to 1,937 (both without layer adjustments).
The global router thus takes the outline of a block instance as blocked on every routing layer,
whatever its obstructions, while the detailed router reads the obstructions.

Fix
---

``flow/top_groute.tcl`` marks the slice master as a core cell around ``global_route`` and marks it
as a block again before the database is written. The slice then blocks only M1 to M6, from its
abstract. With the flow's layer adjustments and no extra iteration, the overflow fell to 17,448,
left in three places: single GCell columns under the M7 straps, the center band (M3 and M5 at
60 to 72% cell utilization) and the mouths of channels 2 and 5.

Overflow left after the fix
---------------------------

Summed over the congestion report's GCells, the overflow before extra iterations (30,302) lies
mostly in the center band (y 750 to 850 um, 26,143), on M3 and M5 at a capacity of 25 to 26 tracks
a GCell against a demand of 27 to 36. The rest is in single GCell columns beside the M7 strap
pairs over the slices (capacity 1, demand 2 to 4) and at the mouths of channels 2 and 5. The
stage's run with the fix (``make top-groute``, pin access 18 minutes) did not converge. It ran
all 50 extra iterations in about 3 hours 10 minutes (3 to 6 minutes each, with other runs beside
it), then dropped the non-default rule of one clock net and began 50 more::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__34289_
    [INFO GRT-0102] Start extra iteration 1/50

It was stopped in the third of those. The stage writes its congestion map only when the router
returns, so the overflow left after the iterations was not read. The next run should bound the
iterations and allow congestion, so that the map is written, and attack the center band's
vertical demand directly.

Center band and leaf balance trial
----------------------------------

One trial, in a scratch folder from the same linked netlist, changed two things at once: the center
band sized at 40% of the synthesized cell area instead of 54% (149.31 um instead of 110.43 um,
core 1,709.1 um tall), and a step in the clock tree script that delays every leaf driver of the
main clock to the 90th percentile of its region (2,387 BUFx2, 2,259 of them in the center band),
since the flops behind a clock gate came 100 to 200 ps after the ungated ones. Neither helped:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the clock tree
     - Flow (``4_cts``)
     - Trial
   * - setup WNS (ps)
     - -24.3
     - -12.6
   * - hold WNS after repair (ps)
     - -38.3
     - -83.7
   * - endpoints under the 15 ps hold margin before repair
     - 12,175
     - 11,940
   * - hold buffers
     - 13,607
     - 12,956
   * - overflow before extra iterations, summed over GCells
     - 30,302
     - 30,763
   * - of it in the center band
     - 26,143 (y 750 to 850 um)
     - 25,737 (y 800 to 900 um)

A second trial kept the flow's clock tree script and changed the floorplan and the placer's target
density together (center band at 40%, density 0.60 instead of 0.75). The global router's own
total before extra iterations fell from 17,448 to 13,052, but hold after repair was -78.9 ps with
12,507 buffers (11,495 endpoints under the margin), against -38.3 ps, and setup -27.5 ps.

Most hold repairs are therefore not caused by the gated branches but by the hold margin of 15 ps
and the derates on the clock paths below each tap, and the center band's overflow follows its
wiring rather than its cell density. The flow was left unchanged.

Spacing rules off and vertical layers near full
-----------------------------------------------

Probes without extra iterations on the first ``4_cts`` (BUFx2 hold buffers) compared the router's
total overflow before overflow removal:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Setting
     - Overflow before extra iterations
   * - the flow's adjustments (0.5, 0.4, 0.2, 0.1 on M7)
     - 17,448
   * - M2 0.5, M3 0.2, M4 0.2, M5 0.05, M6 0.2, M7 0.0
     - 5,314
   * - the same, and every non-default rule removed
     - 3,925
   * - the CUGR router instead
     - 47,573

The tree's non-default rule doubles the spacing of the clock nets, which the center band cannot
afford, and the vertical layers carry the band's demand once their tracks are left to it. The
stage was changed to remove every non-default rule before global routing and to use the second
set of adjustments. With 20 extra iterations (26 minutes) the overflow fell to 6: five at the
east edge, in the GCells of the ``wr_data`` pins (GCell columns 114 and 115), and one at the west
edge of slice 1, at the GCell of its ``scan_en`` pin, whose capacity is 0. The stage failed on its
non-empty map as intended and wrote ``5_groute_failed.odb``.

Timing on the global routes
---------------------------

On that database's global-route parasitics, setup was -357 ps with 415 endpoints under 0. The
long paths ran between the center band and the far channels, and their nets had taken M3 runs of
about 200 um in two places the plan leaves for other wiring: the I/O column west of the slices
(308 nets, 52.9 mm of M3) and the 1.08 um strip along each slice's east edge that the slice's
abstract leaves open (its obstructions end at x = 109.998 um of 111.078 um). One net
(``net9612``) ran on M3 at x 115.14 to 115.71 um from y 883 to 1,073 um, and the stage
``wire9775`` to ``wire9774`` on it took 434 ps. Probes without extra iterations: an adjustment of
0.5 on M3 and M5 in the I/O column gave an overflow of 3,988 and -130.5 ps (80 endpoints under
0), and the router's resistance-aware mode gave -216 ps (28 endpoints). Region adjustments alone
did not move the M3 runs out of the slices' east strips.

``flow/top_groute.tcl`` now places routing obstructions on M3 and M5 over each slice's east strip
(from the end of the abstract's obstruction to the slice's east edge), sets an adjustment of 0.9
on M3 and M5 in the I/O column, allows 40 extra iterations, and then repairs on the global-route
parasitics: design repair, setup repair with 10 ps of margin, and hold repair with the HB cells
(8 ps of margin, at most 5% more buffers), with ``global_route -start_incremental`` and
``-end_incremental`` around the changes, failing again on any overflow. That run was started on
the ``4_cts`` with the HB hold buffers and was lost with its machine before it ended, so its
overflow and timing were not read.

A detailed route of the earlier ``5_groute_failed.odb`` (6 threads, in a scratch folder) was
run to see whether the layout routes at all; when the machine stopped it was 60% through its
first iteration with 13,509 violations. It gave no result beyond that.

Overflow 0, and the timing cause on the write ports
---------------------------------------------------

On a new machine the whole chain was rebuilt from the committed flow (``make top-groute`` on
commit af87468 with 4 threads; ``4_cts`` again +14.5 ps setup and -1.0 ps hold). With the
obstructions on the slices' east strips and 0.9 on M3 and M5 in the I/O column, the router left
no overflow (19 min 12 s of global routing, 1,354,105 um of wire, after pin access of 7 min)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              866333        306811           35.41%             0 /  0 /  0
    M7             4892964        980739           20.04%             0 /  0 /  0
    Total          8601752       2124974           24.70%             0 /  0 /  0

On its global-route parasitics (``5_groute_before``), setup was -262.8 ps with a TNS of
-51,926.9 ps and hold -62.1 ps. The repair after it stopped the session 40 minutes into setup
repair, inside the router's incremental update::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: top_groute.tcl, 88 GRT-0232

The same global route, run again with the stage's database written before repair, was read in a
scratch session: 904 endpoints under 0, of which 891 start at ``wr_ready[0..3]`` and hold 49.6 ns
of the 51.9 ns TNS. They end at the write ports' data, address and tag registers and the
arbiters, through the enable that ``wr_ready`` drives to 256 data registers a port; the largest
stage on most of them is that enable's NOR2x1 (101 to 104 ps). The clock arrivals of all 12,027
registers were compared between ``4_cts`` (placement parasitics) and the global route: the mean
moved from 823.0 to 873.1 ps, the write-port registers by +83 ps, the arbiters by +16 ps and the
slices' queue registers by +44 ps, so the tree's wires too had slowed on the layers they were
given. The one long-wire path left (``g_channel[7].token_dropped`` to a status synchronizer,
-262.8 ps) had its buffer chain, spaced for an M4/M7 wire, routed partly on thin layers.

A probe of the same stage with ``global_route -resistance_aware`` (4 threads, scratch folder, no
repair) also ended with no overflow (24 min 23 s, 1,347,181 um), and its parasitics gave -34.6 ps
of setup, a TNS of -283.3 ps and -1.9 ps of hold. The stage now routes resistance-aware, allows
the incremental router to overflow during repair (``-allow_congestion`` on
``-start_incremental`` and ``-end_incremental``, with 40 extra iterations at the end), fails on
any overflow left after repair, and writes ``5_groute_before.odb`` ahead of repair so that the
global route can be read without running it again.

Repair after the resistance-aware route
---------------------------------------

The rebuilt stage (commit 858759d) ended its global route exactly as the probe had (overflow 0,
-34.6 ps, TNS -283.3 ps, hold -1.9 ps) and wrote ``5_groute_before.odb``. Its repair, inside
``global_route -start_incremental``, was still in ``repair_design`` after 36 minutes, with the
iteration table at its first row (0 of 70,468 nets), and was stopped. Read in scratch sessions
from ``5_groute_before.odb``:

* ``estimate_parasitics -global_routing`` on the stored routes gave the stage's own figures
  (-262.79 ps and -51,926.9 ps on the earlier route's database), so the routes survive in the
  database;
* ``report_check_types -max_slew`` listed 727 pins over the 320 ps limit, the worst on the scan
  enable pins of the replicated clock gates (``_61141__channel7/SE`` at 4,668 ps), on clock-gate
  enables and on the slices' queue input registers (up to 1,078 ps);
* ``repair_design`` without the incremental mode, in a session that had marked the slice master
  as a core cell, passed 55,000 of the 70,468 nets in about two minutes by its progress table and
  then stopped at its first legalization (``DPL-0036`` on ``wire9181``), six minutes in;
* ``repair_timing -setup`` alone inside the incremental mode took about two minutes (41 cells
  resized, 2 buffers) and ended at +10.4 ps with no TNS.

The stage was therefore split: ``flow/top_groute.tcl`` ends with ``5_groute_before.odb``, and
``flow/top_grepair.tcl`` repairs on its stored routes, legalizes and routes the whole design again
with the same settings (commit 321cb47). In its first form all repairs ran outside the incremental
mode; a scratch run of it on a copy of ``5_groute_before.odb`` was still in ``repair_design``
(12 legalizations, no line from ``repair_timing`` yet) 37 minutes later, and was stopped. A second
form repaired setup and hold inside the incremental mode (1 min 20 s: 101 setup endpoints, 41
cells resized and 2 buffers; 92 hold endpoints and 92 hold buffers) and then design rules after
``-end_incremental``; ``repair_design`` there had not finished after 20 minutes, and the run was
stopped. The stage now runs ``repair_design`` first, outside the incremental mode, then setup and
hold repair inside it. That run (commit ef1cad4) was still in ``repair_design``, after 8
legalizations, 29 minutes in, when this record was written, and is stopped with the session.

``repair_design`` is therefore the stage's cost in every form tried: it legalizes the whole top
several times while it buffers the long nets that the global route made slower. Its largest
misses are on nets that the flow leaves to it (the clock gates' scan enables at up to 4.7 ns of
slew). A repair limited to the nets over the limit, or the slew repaired before global routing
with a wire model closer to the routed layers, are the next things to try; neither has run.

Repair limited to the nets over the limits
------------------------------------------

``repair_design`` legalizes the whole top every few buffers when its parasitics come from the
global route, and legalizes nothing on placement parasitics. ``flow/top_grepair.tcl`` now reads
the electrical violators of the stored global route from the tool's own report (a line it cannot
parse stops the stage), holds every other net with ``dont_touch``, and repairs those nets on
placement parasitics with a wire model of the lower layers; the incremental router then routes
the changed nets and the report is read again. Wire models read on ``4_cts`` (placement
parasitics, scratch session), against 727 pins over the limit on the global route:

.. list-table::
   :header-rows: 1

   * - ``set_wire_rc -signal -layers``
     - pins over the slew limit
     - setup WNS (ps)
     - setup TNS (ps)
   * - M4 M7 (the flow's model up to the tree)
     - 59
     - +17.3
     - 0
   * - M3 M4
     - 1,481
     - -634.8
     - -85,595.2
   * - M2 M3
     - 1,895
     - -695.7
     - -89,755.0

The scan enables of the copied clock gates were already over the limit at ``4_cts`` (3.9 ns on
``_61141__channel7/SE`` with the M4/M7 model): ``flow/top_cts.tcl`` connects each copy to its
original's enable nets, and no design repair runs after that in the tree stage.

First run of the limited repair (M3/M4 model in every round), stopped by hand after round 2::

    electrical violators in 5_groute_before.electrical.rpt: 727 pins on 320 nets
    [INFO RSZ-0038] Inserted 346 buffers in 178 nets.
    electrical violators in 5_groute_design1.electrical.rpt: 428 pins on 122 nets
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.

The 122 nets left were within the limit on the M3/M4 model. Read on ``5_groute_before`` (scratch
session), their global routes carried far more wire than their pins' span: ``_25988_``
(AOI211x1, one load 56 um away) 30.6 fF and 496 ps at the driver; ``net8315`` (a BUFx16f of the
placement stage's long-wire chain, one load 200 um away) 59.4 fF and 932 ps at the load. Later
rounds therefore use the M2/M3 model with ``-max_wire_length 40``.

Second run: the rounds took 727 pins to 428, then 4, then 2 (one net); setup repair ended at
+2.1 ps; hold repair found 867 endpoints, WNS -98.0 ps at SS on ``u_slice2/scan_in[1]``, added
1,056 hold buffers, and the legalization after it failed (``DPL-0036``, 23 cells: hold buffers
and input-port buffers in the I/O column). The database before hold repair, written in a scratch
run of the same script, showed the cause: slice 2's clock pin arrived at 640.0 ps at SS against
516.5 ps on ``5_groute_before``, and slice 5's at 559.4 against 521.2. On the feed to slice 2 the
delay buffers ``clock_delay_192`` and ``clock_delay_193`` took 79.1 and 63.6 ps against 39.3 and
33.2 ps; the legalizations after design repair had moved them (``clock_delay_192`` from x 57.3 to
26.1 um), and the incremental router had routed their nets again. The stage now locks every cell
that drives a clock net (2,198) while the repairs legalize, and writes ``5_groute_failed.odb`` if a
legalization fails.

Third run (commit 5452f12): the rounds again took 727 pins to 428, 4 and 2; setup repair ended at
-6.1 ps (one endpoint, ``u_apb_regs.g_status_sync[16].u_status_sync.d``, at the end of the
channel-7 status path), and hold repair found 84 endpoints and added 84 hold buffers, ending at
+8.0 ps. The full global route after it (36 min 1 s, 40 extra iterations) left overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              560500        185042           33.01%             1 /  0 /  3
    M6              653100        186624           28.58%             1 /  0 / 303
    M7             4892964        993758           20.31%             1 /  0 / 21
    Total          8601441       2198736           25.56%             4 /  1 / 332

Of the 332 GCells, 321 had no capacity and a usage of 1, at x 64 to 72 um over slices 2 to 5
(y 1,025 to 1,150 um and 500 to 700 um). The nets on them had all their pins in the 8 um channels
beside the center band, between slices 2 and 3 (y 1,072.7 to 1,080.8 um) and between slices 4 and
5 (y 579.4 to 587.6 um): for example ``clock_delay_110_clk`` (x 61.3 to 75.7 um, y 1,074.9 to
1,076.8 um) and ``net9254``, a stage of a long-wire buffer chain. Those channels' horizontal
tracks ran out, and the router spilled across the slices. A region adjustment of 0.05 on M4 and
M6 over the narrow channels was tried first (commit 1dacf20) and lowered the derated resources
(M4 849,155 to 823,338, M6 653,100 to 630,105): a region adjustment reduces a GCell's capacity on
top of the layer's own adjustment, and cannot raise it. That run was stopped.

A scratch probe routed the failed database of the third run again (4 threads), with the layer
adjustments themselves lowered for that route, to 0.05 on M4 and 0 on M6 (derated M4 1,039,173,
M6 847,036). It ended with no overflow after 17 extra iterations, in 9 min 41 s of global
routing, at 1,339,423 um::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1039173        294200           28.31%             0 /  0 /  0
    M6              847036        176673           20.86%             0 /  0 /  0
    Total          8985395       2109559           23.48%             0 /  0 /  0

Yet the congestion report file that the same call wrote listed 332 GCells, entry for entry those of
the third run, whose routes were stored in the database the probe had read. The stage's test of
a non-empty report would have failed it. The stage now lowers the M4 and M6 adjustments to those
values for the full route after repair, captures the router's output with ``tee``, and takes the
overflow from the ``Total`` line of the router's final congestion table; a missing table or line
fails the stage, as does any overflow. The parser was run on the third run's line (``Total ...
4 / 1 / 332``), which it read as 332, and on the probe's, read as 0.

Fourth run (commit 8ce5983, 4 threads, 25 min 37 s for the stage): the design rounds took 727
pins to 427, 4 and 2; setup repair ended at -6.1 ps and hold repair added 84 buffers; the full
route then ended with no overflow (9 min 36 s, 17 extra iterations, 1,338,235 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1039173        293759           28.27%             0 /  0 /  0
    M6              847036        176076           20.79%             0 /  0 /  0
    Total          8985395       2107796           23.46%             0 /  0 /  0
    final global route overflow: 0

On its parasitics setup read -149.5 ps (TNS -2,208.5 ps, 20 endpoints under 0), hold +5.7 ps,
and 108 pins were over the slew limit. The worst paths ran from ``core_run`` to
``u_step_scheduler.remaining[*]`` through the long-wire buffer chain that placement put in the
channels one slice pitch apart (``wire6263`` at y 1,075 um, ``wire6262`` at 1,270 um,
``wire6261`` at 1,466 um), whose stages took 294.6, 230.5 and 116.6 ps: the full route had
assigned their layers anew. In a scratch session on that database, ``repair_timing -setup``
inside the incremental router took it to -17.2 ps in about two minutes (3 buffers, 15 cells
resized; one endpoint left, the channel-7 status path), with hold at +5.7 ps. The stage now ends
with one more limited design round and setup and hold repair on the full route's parasitics,
inside the incremental router. The overflow check stays on the full route: the nets that the
last repairs touch are routed again by the incremental router, whose overflow the tool does not
print, so it is not read.

Fifth run (commit e585a78, 4 threads, 26 min 39 s): the same up to the full route, again with no
overflow (8 min 55 s of global routing) and 108 pins on 84 nets over the slew limit on it. The
design round after it added 453 buffers on those 84 nets; inside the incremental router setup
then read -27.4 ps, timing repair took it to -17.3 ps (1 buffer, 4 cells resized) and hold repair
added 6 buffers. On the routes that the incremental router then gave the changed nets, setup read
-110.4 ps (TNS -238.6 ps, four endpoints: three from ``core_run`` to
``u_step_scheduler.remaining[*]`` and the channel-7 status path), hold +8.1 ps, and no pin was
over an electrical limit. The worst path now ran through the 40 um pieces of the long-wire chain
(17 stages of BUFx3 to BUFx16f between ``load_slew6264`` and ``wire6261``).

A scratch session on that database ran setup repair on the routed result in a loop (repair inside
the incremental router, legalize, route the changed nets, read again): -110.4 ps, then -32.4 ps
after the first pass, and -32.4 ps again after the second, with one endpoint left and hold at
+8.1 ps. The stage now ends with that loop (up to three passes while setup is under 0).

Sixth run (commit 20087a6, 4 threads, 30 min 9 s for the stage): the same up to the repairs after
the full route (full route with no overflow again). The loop on the routed result then read::

    setup after the incremental routes, pass 1: -110.4 ps
    setup after the incremental routes, pass 2: -19.5 ps
    setup after the incremental routes, pass 3: -19.5 ps

(the scratch session of the same loop, started from the fifth run's database, had stopped at
-32.4 ps). ``5_groute.odb``: setup -19.5 ps on one endpoint, hold +8.1 ps, no pin over an
electrical limit, 65,327 cells. The endpoint left is the channel-7 status path
(``g_channel[7].token_dropped`` to ``u_apb_regs.g_status_sync[16].u_status_sync.d``), which
crosses the strip from the south end to the north through 23 SLVT repeaters (985 ps of data
delay) and whose launching flop is clocked 84 ps later than its capturing flop (779.6 against
696.0 ps at SS). Repair did not move it in any pass. It lies within the -30 ps at which the
detailed-route stage starts, and ``make top-route`` was started from this database (8 threads).

Detailed route started
----------------------

``make top-route`` (8 threads) was started from the sixth run's ``5_groute.odb``. Its first
iteration took 25 min 33 s and ended with 43,062 violations on 1,221,268 um of wire (the slice's
first iteration: 8,056 in 12 min)::

    [INFO DRT-0199]   Number of violations = 43062.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    965      0    811      0    383      0    869      0
    EOL                  0   1113      0    622      0    625      0    313      0    149      0    204
    Metal Spacing       95    562      0   1770      0    553      0    637      0   1035      0    401
    Short                0   1510    150   1566     78   1418    158    969    116   1637     88    531
    eolKeepOut           0   6480      0   1866      0   3487      0   1550      0   1027      0    639

The second iteration ended with 18,067 violations in 33 min 12 s, and the third began at 17,990 at
10%. The run was stopped there with the session, so the top has no routed database yet; the next
run of ``make top-route`` starts again from ``5_groute.odb``.
