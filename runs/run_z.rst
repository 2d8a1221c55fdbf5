Run Z: the reload fix, scan_en timed in shift, the slice's feed points from the top's grid, and enable trees rebuilt from placement on
======================================================================================================================================

Run Z rebuilds both levels for three repairs that need one new layout:

- The core reloads its registers only from a transfer started after a core reset's release
  (``rtl/kv_config_core.sv``, commit 112c44e). A core reset in cycle r + 2 to r + 4 after a reload,
  or during one, had ended the next reload on the transfer still pending from before, with the
  values of before the reset. Testbench run ``test=reload_race`` fails on the previous RTL and
  passes on this one.
- The ``shift`` SDCs no longer hold ``scan_en`` at 1, so its tree to every ``SE`` pin and every
  clock gate's test enable is timed. The slice's views are written with ``scan_en`` free, so they
  carry checks on the ``scan_en`` and ``scan_in`` pins (commit af3997d).
- The slice's IR check is fed at the vias that the top's grid drops on it, read from the top's
  floorplan by ``flow/slice_power_sources.tcl``, in place of fixed offsets that missed the top's
  straps by 3.2 um (VDD) and 6.7 um (VSS).

The build was lost with the machine before this run, so the slice was built again from RTL
(``make slice``, 8 threads). Its flow inputs up to the finish are those of run X (commit e489404),
whose figures it repeats; its views follow the view SDC of commit af3997d, and its sign-off ran
with the configuration of commit 1bcc3f1. The top's placement ran at commit 8c1b27f.

A trial top on the slice's post-CTS views
-----------------------------------------

Before the slice was routed, the top was taken to its tree stage against the slice's post-CTS
views in a build folder of its own, to try the new chain walk (``restitch_scan_by_leaf``) and the
feed-point script. Both ran: chains 32 to 35 took 2,789, 2,793, 3,121 and 3,130 flops, chain 36
165, and every slice got 280 VDD and 280 VSS vias (slice 7 eight VSS more).

Its placement read setup -217.8 ps, where run Y's had read +2.8 ps. Every failing path started at
``budget_latched``, which the floorplan sets in the middle of the center band::

    budget_latched$_SDFF_PN0_   51.0  828.4  SDFHx1
    _38172_                     51.1 1270.9  BUFx8      synthesized buffer
    _38173_                     72.1  582.7  CKINVDCx16 synthesized inverter
    _37896_                     61.7 1467.5  OA21x2     into g_channel[0].step_pending
                                             (x, y in um)

Global placement had left the synthesized buffer 440 um north of the register and the inverter
250 um south of it, between their loads in all eight channels, so the path to channel 0 ran
north, south and north again: 1,330 ps of repeaters for a 640 um distance. After the tree it read
-335.2 ps into channel 0's clock-gate copy. Run U had shown the same tree at its global route,
which is why the last global route rebuilds the enable trees (``flow/top_enable_trees.tcl``); the
placer puts these two cells wherever the rest of the netlist pulls it, and the RTL change was
enough to move them.

Fix: the trees are rebuilt at every stage that places or copies their cells. At placement, every
tree of repeaters below a scan flop's output or a clock gate's enable whose loads reach three
regions of the strip loses its repeaters, its inverted loads get one inverter in each region, and
the net from the source is buffered again on the M7 wire model. The tree stage does the same after
it copies the gates, and the last global route as before. On the same trial: 89 trees rebuilt,
setup +4.4 ps at placement (52,936 cells against 50,722).

The same trial went on to its first global route, which failed on an overflow of 19 on M6, every
one in the GCells at x 5.13 to 5.70 um that straddle the slices' west edge (capacity 0), on nets
of the I/O column: inverters of the rebuilt trees (``_00976__inv_gap2_y``), repair nets and
``clock_trunk_south_3_clk``::

    M6              605558        155584           25.69%             1 /  0 / 19
    Error: top_groute.tcl, 86 global route leaves overflow, see build/kv_write_scheduler/5_groute_congestion.rpt

Runs X and Y had no overflow at this route, and their repair routes had one or two in the same
GCells. The 2,000 more cells of the rebuilt trees put more north-south wire into the 4.3 um
column. Not yet mended: the last global route's column adjustment (M3 0.9, M5 0.0) is the first
candidate for the first route too.

The slice
---------

``make slice`` repeated run X: 52,852 cells synthesized; after the ECO setup +28.5 ps and hold
-4.3 ps in the flow's own report, 15.5% SLVT. Its detailed route took 9,672 s and its ECO 6,581 s
on this machine (the ECO's reroute took four iterations to clear 1,034 violations), with the
trial top beside it.

``signoff run signoff/kv_slice.toml -j 10`` on it, with the shift mode's ``scan_en`` free and the
new feed points, ended::

    SIGNOFF FAIL kv_slice (not signed off): 25 passed; failed: slack, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack: every path passed (setup +14.952 ps in ``func`` at SS, +3.727 ns in ``shift``; hold
  +2.4 ps in both modes), and the check failed only on the pending row kept for it, which is
  removed.
- record: ``timed_endpoints`` 48,231 where runs/signoff.csv held 38,736, and ``exceptions`` 1
  where it held 2. The shift mode now times the ``SE`` pins that the held ``scan_en`` left out.
  runs/signoff.csv takes run Z's figures.
- ir, fed at the 280 VDD and 280 VSS vias of the top's grid (``make slice-power-sources`` on the
  top's floorplan gave the same points as the trial)::

      fail drop/VDD: 0.65871 % (at most 0.6), 4.61 mV at u_buffer.u_scale_ram.u_macro (105.818, 122.112)
      fail drop/VSS: 0.74957 % (at most 0.6), 5.25 mV at u_buffer.u_scale_ram.u_macro (105.818, 121.728)

  The top's last VDD strap over a slice lies at x 100.1 um and its last VSS strap at 98.656 um of
  the slice's 111.078, so the scale SRAM at the east edge draws its current 5 to 7 um further
  along the M6 straps than the fixed offsets had assumed. Run X's 0.52% to 0.55% does not
  describe the assembled block. The mend belongs in the top's grid (a strap pair over the slices'
  east edge), which changes the top's floorplan; it stays open in signoff/pending.

With the row removed and runs/signoff.csv updated, ``signoff run signoff/kv_slice.toml --only
slack,record`` passed (36 of 36 and 4 of 4); the full run has not been repeated.

``scan_en`` in the slice, read by OpenSTA on the routed slice with the shift SDC (own query, not a
sign-off figure): setup +3,740.2 ps at SS, where its repeater tree takes 2,127 ps from the port to
the worst endpoint's ``SE`` pin; hold +40.1 ps at SS and +7.3 ps at FF at the ingress registers'
``SE`` pins. The tree meets the 10 ns shift period and would not meet a ``scan_en`` change timed
at the core period.

The top on the routed slice's views
-----------------------------------

``make top-cts`` started from the routed slice's views: placement read setup +5.5 ps and hold
-16.7 ps before the tree (52,948 cells, 9,153.5 um2, 89 trees rebuilt); the tree stage rebuilt two
trees after the gate copies, inserted 2,440 hold buffers for 4,198 endpoints, and read setup
+20.3 ps and hold -52.3 ps (``u_slice1`` into ``g_slice[1].u_queue.in_data[95]``), 60,312 cells,
10,228.5 um2. The top has not been routed globally in this run.
