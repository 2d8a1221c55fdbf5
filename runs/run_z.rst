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
(``make slice``, 8 threads). Its flow inputs are those of run X, whose figures it repeats up to
its views; the views follow the new view SDC.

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
