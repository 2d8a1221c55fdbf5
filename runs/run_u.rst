Run U: the slice's two-pass ECO, and the top's new grid, estimates and control placement
=========================================================================================

Run U answers the misses of run T (``runs/top_first_route.rst``, ``runs/first_pass_signoff.rst``):
the slice's last setup and slew misses, and on the top the grid's DRC markers, the global route's
optimistic timing, the control paths across the strip and the slice LEF. RTL of commit c6065ec
throughout. The slice ran at 8 threads and the top at 4, side by side.

Slice
-----

The slice's ECO stage (``make slice-eco``, Makefile) now runs the threshold-voltage swaps, the
hold buffers of ``flow/eco_route.tcl`` and then the swaps once more on the parasitics of the
rerouted nets, with a setup target of 20 ps and a setup margin of 25 ps for the hold swaps
(sign-off read run T's port paths 15 ps worse than the flow). ``flow/eco_route.tcl`` also buffers
the other loads of each net it reroutes when their hold slack is within 10 ps of the margin.

First run (U1, commit 1491c91), read in its log:

.. list-table::
   :header-rows: 1

   * - step
     - read in its log
   * - hold and slew swaps on the routed slice
     - 444 hold endpoints under 3 ps, 360 cells slowed, 76 left
   * - setup swaps to 20 ps
     - 3 endpoints, 13 cells made faster; worst setup -7.1 ps to +31.2 ps
   * - hold buffers
     - 76 endpoints and 34 other loads of their nets; 110 and 31 buffers in two rounds, none left
       under 3 ps; no cell moved in legalization; 340 nets routed again
   * - swaps on the new routes
     - 35 hold endpoints under 3 ps, 37 cells slowed, 6 left (worst -4.3 ps, chunk_header[6],
       a port path); no pin over 320 ps; setup +28.5 ps
   * - sign-off (``signoff run signoff/kv_slice.toml -j 6``)
     - setup +15.0 ps, hold +2.4 ps; one pin over the slew limit, ``_65410_/Y`` at 329.1 ps (an
       AO21x1 that drives an SRAM address), which the flow's extraction had read under 320 ps;
       slack and record failed only on their stale pending rows

The flow's slew repair read only the loads' pins and its own parasitics, so the second run (U2,
commit 439e815) also reads each driver's own output and repairs the slice to 300 ps
(``ECO_SLEW_LIMIT``). In its first swap pass two drivers were over 300 ps and were made faster;
the second pass found none; setup +28.5 ps and hold -4.3 ps in the flow's report, as in U1.

The full sign-off of U2, ``signoff run signoff/kv_slice.toml -j 6`` with the slice's rows taken
out of ``signoff/pending``, ends ``SIGNOFF PASS kv_slice: 28 passed`` (frozen, antenna, rebuilt,
levels, goals and faults not applicable): setup +15.0 ps and hold +2.4 ps (``setup_slack_ns``
0.014952, ``hold_slack_ns`` 0.002411), no pin over the slew limit, 36.139 mW, 38,736 timed
endpoints, DRC, LVS and IR passed. A second full run with ``--record`` wrote ``runs/signoff.csv`` and
ended ``SIGNOFF PASS kv_slice: 27 passed`` (record not applicable while it writes).

Top
---

Power grid
~~~~~~~~~~

Run T's grid stacked vias from the M1/M2 rails straight to the M7 straps. The stack's landings on
M5 and M6 were two overlapping rectangles of different size, which the deck reads as bends, and
its V6 cuts stood 34 nm apart. The new grid (``flow/top_floorplan.tcl``) follows the slice's,
whose own sign-off DRC passes: rails to M5 straps (0.12 um on a 12.8 um pitch), M5 to M6 straps
(0.288 um on 5.4 um), M6 to the M7 straps with a cut pitch of 0.078 um; pdngen keeps the M5 and
M6 straps off the slices (the trial counted one M5 or M6 shape touching a slice). M8 and M9 went from 1.6 um
on 10 and 12.5 um pitches to 1.8 um on 5.6 um, about twice the metal, for the top's static drop
(2.97% at slice 7 in run T against 1.8%).

Grid trial, without the cells: ``runs/scripts/grid_trial.tcl`` rebuilt the grid on run T's
floorplan database, ``flow/gds.py`` wrote the GDS, ``runs/scripts/metal_only.py`` kept the top's
own M1 to M9 and vias, and a copy of the platform's KLayout deck cut to its M4 to M9 rules
(``runs/scripts/upper_metal_deck.py``, 95 rules) ran on the whole die:

.. list-table::
   :header-rows: 1

   * - grid
     - markers
   * - run T's (2_floorplan.odb of run T)
     - M5.AUX.3 41,452; V7.M8.AUX.2 147; V6.M7.AUX.2 30; V4.M5.AUX.2 4; V5.M6.AUX.2 1; V6.S.1-2-3 1
   * - run U's
     - V7.M8.AUX.2 161; V6.M7.AUX.2 28; V5.M6.AUX.2 20; V4.M5.AUX.2 4
   * - run V's, run U's with one M6 strap in four kept in the I/O column (commit 92b1d1c)
     - the same: V7.M8.AUX.2 161; V6.M7.AUX.2 28; V5.M6.AUX.2 20; V4.M5.AUX.2 4

The AUX.2 rules are among those that stock blocks break too and sign-off does not judge. The
trial holds no cells and no signal wires, so it does not show the V6 spacing markers that run T's
sign-off found between the grid's cuts and the routed vias (5,548); those wait for the routed top.

Estimates
~~~~~~~~~

On run T the global route's parasitics read the worst path at +11.2 ps and extraction at
-256.2 ps. ``flow/layer_rc.py`` read run T's routed DEF and SPEF: for each layer the median
resistance and capacitance per micron of the signal nets of at least 40 um with 90% of their
length on that layer (vias included), written to ``flow/top_layer_rc.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - extraction, ohm/um and fF/um
     - platform (setRC.tcl)
   * - M3
     - 120
     - 39.0, 0.167
     - 36.3, 0.154
   * - M4
     - 104
     - 25.1, 0.211
     - 20.3, 0.189
   * - M5
     - 126
     - 23.9, 0.164
     - 19.3, 0.172
   * - M6
     - 98
     - 19.0, 0.218
     - 11.9, 0.176
   * - M7
     - 2,551
     - 13.4, 0.184
     - 12.5, 0.147

M1 and M2 (0 and 7 nets) keep the platform's values. The top's stages from placement to global
route read these (``flow/top_common.tcl`` wraps ``flow_settings``); the slice keeps the platform's.

Control registers and the slice LEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T's placer drew the clock-domain copies of the configuration, the step scheduler and the
status synchronizers' first registers to the north band beside the APB registers, and core_run
and config_loaded into channels; their paths to the far channels ran 1,000 to 1,500 um. 114 such
registers are now set in the middle of the center band through global placement, as the channel
cells are set beside their slices (``flow/top_floorplan.tcl``). The top is laid out against the
routed slice's LEF (``flow/top.mk``); the slice's ECO left that LEF byte for byte the same.

Tree stage
~~~~~~~~~~

On the first try the tree as built had channel 2's flops at 817 ps; after the stage's repairs
(3,642 hold buffers, 13,000 um of legalization displacement) the delay buffers on that channel's
feed ran up to 16 ps slower each, the flops came at 935 ps and an input port path missed hold by
70.9 ps. The stage's legalizations now lock the cells that drive clock nets, as the global-route
repair already did (``flow/top_legalize.tcl``): hold +12.4 ps with 1,935 hold buffers.

Figures (``make top-groute``, commits af704a9 to 6e303fe; the flow's own reports at SS):

.. list-table::
   :header-rows: 1

   * - stage
     - run T
     - run U
   * - 3_place setup / hold
     - +18.6 / -12.4 ps
     - +3.2 / -13.2 ps
   * - 4_cts setup / hold
     - +17.9 / +14.0 ps
     - -5.0 / +12.4 ps
   * - 5_groute_before setup / hold, overflow
     - -13.6 / -1.4 ps
     - -53.8 / -4.5 ps, 0
   * - 5_groute (after repair)
     - +11.2 / +8.7 ps
     - failed: overflow 4; -96.1 / -0.3 ps read on the database it wrote

Run U's worst path at the global route before repair is the write-port clock-gate enable from
``budget_latched`` (now in the center band) to its copy in channel 0, 620 um north, through 20
buffers on the shared enable net (-53.8 ps); the global route now reads the long wires as
extraction did, where run T's read them 35% fast.

The first global-route repair of run U (commit 6e303fe) ended inside the incremental router at
-30.1 ps; after the router's final incremental routes the stage read -243.5 ps with 1,001
'missing route to pin' warnings, and its setup pass then stopped with RSZ-0074 (no tree from the
global routes of a net whose guides the router could not restore). The stage now leaves a failed
pass and routes every net again in full before it reports (commit fbceb32).

That run (commit fbceb32, on the same 5_groute_before.odb) went the same way: -30.1 ps inside the router,
-243.5 ps after the incremental routes, RSZ-0074 in the first setup pass. The full route that
followed ended with an overflow of 4, on M6 in GCells of no capacity at x = 5.1 to 5.7 um,
y = 1,092 to 1,146 um, where the I/O column meets slices 1 and 2 (four nets, one of them the
clock trunk), so the stage stopped and wrote ``5_groute_failed.odb``. Timing on that database's
global routes (``runs/scripts/groute_timing.tcl``): setup -96.1 ps, TNS -261.3 ps on five
endpoints, hold -0.3 ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``_61140__channel0/ENA``, the write-port clock-gate enable copy in channel 0
     - -96.1
   * - ``slice_ack_valid[30]``
     - -60.6
   * - ``scan_out[35]`` (output, 530 ps budget)
     - -46.9
   * - ``slice_ack_valid[2]``
     - -45.4
   * - ``slice_ack_valid[29]``
     - -12.3

Run T had routed to -256.2 ps on 26 endpoints, from five launching registers; of those, the
status synchronizer and step-scheduler paths no longer appear. Not done in this run, and next:

* the overflow lies in GCells that straddle the slices' west edge (x = 5.13 to 5.7 um), where
  the slice's obstruction leaves M6 no capacity. Run V (commit 92b1d1c) kept only one M6 strap
  in four in the I/O column beside the slices (414 straps and 828 vias removed; the grid trial
  above gave the same markers) and ran from the floorplan to global route: 4_cts -5.0 / +12.4 ps,
  5_groute_before -57.2 / -4.6 ps, and the first full route after the design repairs ended
  with an overflow of 3 on M6 in the same GCells beside slice 2 (nets net9407, net6849 and the
  clock trunk's ``clock_trunk_north_1_clk``). The straps were not the cause, and the change was
  reverted. The GCell grid's edge against the slices, or where the trunk and those nets cross
  into the column, is the next thing to look at;
* the incremental router's routes after repair leave pins without a route ('missing route to
  pin', 1,001 warnings) and read 200 ps worse than inside the router; the repair should be judged
  on a full route;
* the clock-gate enable from ``budget_latched`` runs 620 um to its copy in channel 0 and shares
  one buffered net with the other copies; the acknowledgment registers beside slices 0 and 7
  (``slice_ack_valid``) are one cycle from the center band's ack return; the last flop of scan
  chain 35 lies far from its port;
* the top is not routed in this run: DRC, LVS, IR and the rest of its sign-off stand at run T's.
