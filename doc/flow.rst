Physical flow
=============

The flow is plain Yosys and OpenROAD Tcl, one script a stage, driven by the root ``Makefile``.
Each stage reads the database of the stage before it and writes its own, with a log, a run time
and reports beside it in ``build/<level>/``. The slice's stages are below. The top's stages are
in ``flow/top.mk`` and read the routed slice's LEF and timing views from synthesis to GDS.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Target
     - Writes
     - Script and contents
   * - ``slice-synth``
     - ``1_synth.v``
     - ``flow/synth.tcl``: read_slang, flat synthesis, clock gates, flops, ABC
   * - ``slice-floorplan``
     - ``2_floorplan.odb``
     - ``flow/slice_floorplan.tcl``: scan flops, outline, macros, keep-outs, taps, pins, grid
   * - ``slice-gplace``
     - ``3_gplace.odb``
     - ``flow/gplace.tcl``: global placement, scan chains by location
   * - ``slice-place``
     - ``4_place.odb``
     - ``flow/place.tcl``: port buffers, repair at the slow corner, detailed placement
   * - ``slice-cts``
     - ``5_cts.odb``
     - ``flow/cts.tcl``: clock tree, SRAM clock pins, repair of setup and hold, detailed placement
   * - ``slice-groute``
     - ``6_groute.odb``
     - ``flow/groute.tcl``: global route, repair on its parasitics, congestion map
   * - ``slice-route``
     - ``7_route.odb``
     - ``flow/route.tcl``: detailed route, antenna check
   * - ``slice-eco``
     - ``7_eco.odb``
     - ``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/top_eco_setup.tcl`` and
       ``flow/eco_route.tcl``: hold, slew and setup repair by threshold-voltage swaps on
       extracted parasitics, then hold buffers with the changed nets routed again (below)
   * - ``slice-finish``
     - ``8_final.odb``, ``8_final.def``, ``8_final.v``, ``8_final.spef``
     - ``flow/finish.tcl``: fill, final netlist, extraction, timing at both corners
   * - ``slice-gds``
     - ``kv_slice.gds``
     - ``flow/gds.py``: the DEF streamed with the platform's layer map and cell layouts
   * - ``slice-views``
     - ``kv_slice.lef``, ``kv_slice_slow.lib``, ``kv_slice_typical.lib``, ``kv_slice_fast.lib``
     - ``flow/views.tcl``: abstract and timing views of the routed slice for the top, one corner a
       session
   * - ``slice-cts-views``
     - ``cts_views/kv_slice.lef`` and the three Liberty views
     - ``flow/views.tcl`` on ``5_cts.odb`` with estimated parasitics, for the top's layout
   * - ``slice-image``
     - ``4_place_image.png``
     - ``flow/image.tcl`` and ``flow/image.py``: cells by threshold voltage, macros, keep-outs
   * - ``slice-layout-image``
     - ``kv_slice_image.png``
     - ``flow/layout_image.py``: the routed GDS drawn with the platform's layer colours

A stage runs again only when the content of its inputs changes: its scripts, the SDC, the RTL,
the key of the stage before it, the tool versions or the settings. The key (a SHA-256 over these)
is stored beside the output as ``<output>.key``, so file dates play no part. ``NUM_THREADS``
(8 unless given) is part of the key, so that a run repeats exactly.

Every OpenROAD stage loads both corners, ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF), with the
LVT, RVT and SLVT libraries and the SRAMs' typical view in each, and reads the functional SDC.
The views are the exception: each is written in a session that loads only its own corner
(``slow``, ``typical`` or ``fast``), because with several corners loaded every view gets the slow
corner's clock-to-output.


Synthesis
---------

The RTL is read with ``read_slang``, its assertions are dropped with ``chformal -remove``, and it
is synthesized flat with ``synth -flatten -noabc``. The
stock adder map is left out, because ABC maps the adders faster on its own. Registers keep their
RTL names. Yosys ``clockgate`` puts an ``ICGx1_ASAP7_75t_R`` on every group of at least four
flops that share an enable, ahead of flop mapping, and each gate's ``SE`` is tied to
``scan_en``. Flops are mapped from the LVT library with ``DFFHQx4`` excluded, because it has no
scan twin. ABC then maps for delay at the 1,176 ps period with LVT, RVT and SLVT allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Excluded cells
     - ``*x1p*``, ``*xp*`` (the platform's list), ``SDF*``, ``ICG*``, ``DFFHQx4*``
   * - ABC script
     - ``flow/abc_delay.script`` (``map -B 0.9``, then buffering and sizing)
   * - SLVT share
     - measured at every stage and held to at most 35% of cells


Floorplan
---------

The slice is drawn with its center-facing edge at the south. Its outline follows the synthesized
cell area with scan flops, the macros and the taps at 54% utilization, with a core 1.7 times as
tall as wide and a 1.08 um margin to the die edge.

The four 256x64 SRAMs form a row along the north edge as two pairs, MY (FN) then R0 (N), whose
pins face each other across a channel of 8.5 um. The pairs are flush with the west and east
edges of the core and lie within 0.048 um of its north edge. Every SRAM stands on a multiple of the
M4 pitch (0.048 um), because its pins lie 0.012 um above such a multiple, as the M4 tracks do. The pairs, their channels and a 1.08 um halo are hard keep-outs, and the strip
between the pairs holds rows when it is wider than 5.4 um. The 256x32 SRAM stands at the east
edge under the row, R0, pins facing west, inside a hard keep-out of the same halo. Soft
blockages keep global placement away from the channel mouths and from a 3 um strip beside the
256x32 pins, which leaves room for the hold buffers that the SRAM inputs need after the clock
tree is built.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Layers
     - Pins
   * - West
     - M4
     - ``chunk_`` (upper half), ``append_`` (lower half), ``scan_`` between them
   * - South
     - M5
     - ``clk`` at the middle, ``egress_``, ``credit``, ``ack_``, ``gather_``, ``step_``,
       ``scale_base``, ``idle``, ``ack_dropped``, ``token_dropped``, ``rst_n``

The west pins stay on M4 alone. The top mirrors slices 4 to 7 about the x axis, and no
mirrored origin puts both M4 and M6 pins on the top's tracks. The ``clk`` pin is a 0.5 um M5 pin
at the middle of the south edge, drawn inside the die from its edge. The other south pins
are spread evenly over the middle 80% of the edge, in the order that ``place_pins`` gives them,
seven M5 tracks apart (``SLICE_SOUTH_PINS=spread``, the flow's setting). Left where ``place_pins``
puts them (``SLICE_SOUTH_PINS=packed``), they stood within 25 um of the edge beside the egress
logic, and in the top all eight slices' write data met the crossbar in one column of the center
band; spread, they cut the top's global-route wirelength by 7% and its detailed-route violations
by four fifths at every iteration (``runs/top_hot_spot.rst``). The slice's port paths are then
longer, and its ECO adds hold buffers for the few that the swaps cannot close (below).

The supply grid has rails on M1 and M2 along every row and straps on M5 (0.12 um) and M6
(0.288 um) at a 5.4 um pitch. The M6 straps are the slice's supply pins. The SRAMs' M4 supply
pins are joined to the M5 straps that cross them. The slice's own IR check is fed where the top's
grid drops its M7-to-M6 vias on the slice: ``make slice-power-sources`` runs
``flow/slice_power_sources.tcl`` on the top's floorplan, takes every such via back into the
slice's coordinates, and prints the points for ``signoff/kv_slice.toml``.


Scan
----

Every ``DFFHQN`` flop is rebuilt as the ``SDFH`` of the same drive and threshold voltage at the
floorplan, with ``SE`` on ``scan_en``, so the outline already holds the scan flops. After global
placement the flops are split by height into four equal bands, and each band is walked in 4.32
um strips of alternating direction from ``scan_in[k]`` to ``scan_out[k]``. The tie that the RTL
puts on ``scan_out`` is removed. ``SDFH`` has only ``QN``, so each stage of a chain inverts.

The top's own chains (``scan_in[32:36]``) follow its clock tree. After global placement each
chain walks all flops of one clock net (a clock gate's output) in one region of the strip before
it moves on (``stitch_scan_chains_by_gate`` in ``flow/top_place.tcl``). After the tree they are
stitched again leaf by leaf (``restitch_scan_by_leaf`` in ``flow/top_common.tcl``, run by
``flow/top_cts_repair.tcl``): every flop on one leaf net, walked by location, then the next
leaf. The leaves north and south of the ports' height are shared out among the chains by x, in
proportion to their flops, and each chain walks away from its ports over the west half of its
leaves and back over the east half, so both of its ends lie beside its ports. A chain that would
end on a synchronizer's first stage ends on its last other flop; port buffers stay at both ends, the
buffers left without loads go, and ``repair_design`` buffers the new nets. Consecutive flops then
share their clock path but at the leaf boundaries, so the shift paths need hold buffers only
there: on the same placement the tree stage's hold buffers fell from 12,007 (8,519 of them on
scan inputs) to 4,665 (1,027), ``runs/top_detailed_route.rst``. ``repair_design`` crashed with
signal 11 in the session that had built the tree and ran through on the tree read from its
database, so the tree stage is two sessions (``flow/top_cts.tcl``, ``flow/top_cts_repair.tcl``).


Placement
---------

Global placement is timing and routability driven at a target density of 0.60, with one site
of padding on each side of a cell. The placement stage buffers every port, repairs slew and
capacitance, repairs setup with 20 ps of margin at both corners (the slow one binds), and
legalizes. ``scan_en`` is released from its case analysis in the flow, so that shift paths are
timed and repaired too, and paths from it are left to the ``shift`` mode for setup.


Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the south edge with LVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12f``, the last at the root), sink clustering and the clock wire
estimate of M5 (``set_wire_rc -clock -layer M5``). The platform's estimate is for thin wires
(51 ohm/um against 19 on M5) and would overstate the insertion delay.

The SRAM clock pins are disconnected before the tree is built, because the tree builder would
otherwise give the five macros a tree of their own, clocked well before the flops. The nets of the
tree near the SRAMs arrive too late, and the early ones lie 100 um or more away, so the SRAMs get
a line of their own: a BUFx12f every 50 um from the ``clk`` pin to one BUFx12f beside the SRAMs,
which drives all five clock pins. Delay buffers ahead of that buffer bring the SRAMs to 60 ps
before the mean flop, which covers the 50 ps hold of their inputs and gives their read the time.
The SRAMs stay ungated as in the RTL.

The SDC is then read again with the tree built, and timing is repaired on placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Repair
     - Margin (ps)
     - Corners
   * - Setup
     - 20
     - slow and fast (the slow one binds)
   * - Hold, keeping 20 ps of setup
     - 5
     - slow and fast

The SDC's 8 ps of hold uncertainty covers the change from estimated to extracted parasitics, so
the margin is small. A hold buffer costs about four times its fast delay at the slow corner, and a
15 ps margin took 12,500 buffers, whose delay on the ingress inputs broke setup. Detailed
placement follows the repair.


Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6. M1 is left to the cells' pins and rails, and
nothing routes above M6, which the top keeps for its own straps. Global routing reserves part of
each layer's capacity:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Layer
     - Adjustment
   * - M2
     - 0.5
   * - M3
     - 0.4
   * - M4 to M6
     - 0.2

At the platform's 0.25 on every layer, M2 and M3 carried 37% and 51% of their capacity and M4 to
M6 less than 17%, so the lower layers get more room for pin access and the long wires move up.
The stage stops with the congestion map (``6_groute_congestion.rpt``) when global routing leaves
any overflow. Timing is reported on the global-route parasitics but not repaired there. After such
a repair the incremental reroute of the changed nets stalled for over ten minutes, and a whole
reroute of the repaired netlist ran past 18 extra iterations against overflow, so the margins of
the clock tree stage carry the design into detailed routing.

Detailed routing starts only when the global-route parasitics leave the worst setup slack above
-30 ps, because routing usually gains some picoseconds over that estimate and a run takes most
of an hour. The ASAP7 technology LEF has no antenna rules, so the antenna check finds nothing and
the repair after it is not expected to run.

The ECO stage repairs the routed database by swapping cells between the three threshold-voltage
flavours, which share one layout, so no wire changes and no routing is needed. Hold paths under
3 ps at either corner have their data cells (the launching flop included, the capturing cell
left out) made one flavour slower where setup keeps 10 ps. Drivers of pins over the 320 ps slew
limit are made one flavour faster where hold keeps its 3 ps. Extraction drops the router's
patches from the database held in its session, so ``flow/extract.tcl`` writes the SPEF in a
session of its own and ``flow/eco.tcl`` reads it. The swaps are listed in ``7_eco.swaps``.

``flow/top_eco_setup.tcl``, the top's setup ECO, then takes each path under 5 ps of setup slack
and makes its cells (the launching flop included) one flavour faster, undoing a swap that leaves
a hold slack under 3 ps at the cell. With the south pins spread, the chunk_header inputs reach the
chunk entry registers through one input buffer that is already of the slowest flavour, while
those registers' clock arrives about 33 ps after the mean that the port budgets count from, so
swaps cannot close their hold. ``flow/eco_route.tcl`` therefore puts a BUFx2 (RVT) ahead of the
D pin of each endpoint still under 3 ps of hold where setup keeps 50 ps, up to three rounds,
places each at its register and legalizes incrementally, destroys the wires of every net whose
pins were added or moved, and routes those nets again with the incremental global router and
the detailed router. A design with no endpoint under the margin is written unchanged. The other
loads of each net that it reroutes are buffered too when their hold slack is within 10 ps more of
the margin, since a rerouted net can take hold slack from the loads that it keeps.

The top's ECO runs the same steps in the same order, with ``flow/top_eco_hold.tcl`` for the
buffers. It places each buffer at its load pin, moved out of a slice to the nearest channel or
column, legalizes only the new buffers, and routes with the top's layers (M2 to M7) and its
slices treated as cells during the incremental global route, as the global-route stages do.

After the buffers, the ECO extracts the new routes and runs the swaps once more (hold and
slew, then setup), since the rerouted nets change their loads' timing (run T's slice left a pin
at 329 ps of slew and a register at -6.1 ps of hold on such nets). The slice asks more than the
defaults: setup repaired to 20 ps, hold swaps only where setup keeps 25 ps, and slew to 300 ps,
read at each driver's own output as well as at its loads. Sign-off read run T's port paths 15 ps
worse than the flow, and one SRAM address driver at 329.1 ps where the flow's extraction read it
under 320 ps (``runs/run_u.rst``).

An earlier form of the stage inserted hold buffers without the incremental global router. The
detailed router then started over on the whole slice and stood at 698,400 violations halfway
through its first pass. With ``global_route -start_incremental`` before the edits and
``-end_incremental`` after them, the router took only the changed nets' 5,203 pins; on run S's
routed slice, 110 buffers for 76 endpoints left 374 violations at 40% of the first iteration,
when that trial was stopped to free memory for the slice's route.


Finishing and views
-------------------

The rows are filled with ``FILLER`` and ``FILLERxp5`` cells only. Decap cells are left out,
because their metal can break spacing to wires that are already routed. The database and DEF are
written before extraction, since extraction drops the router's patches. Parasitics are extracted
once with the platform's rules and read into each corner, and the final setup and hold reports are
written for both corners.

The GDS is streamed from the DEF with KLayout, using the layer map of the platform's
``asap7.lyt`` and every LEF by its full path, so that the vias survive. Standard cells stay
instances of the kit's layouts. The SRAMs have no layout in the platform and remain empty cells.

The timing views are written from the routed database and its parasitics, one corner a session,
with ``constraints/kv_slice.view.sdc``. The abstract comes from the slow session. The same script
writes the views after the clock tree from ``5_cts.odb`` with placement parasitics. Their outline
and pins equal the routed slice's, but their obstructions stop about 0.3 um short of the routed
abstract's, and sign-off's macros check failed on run T's top, which had been laid out against
them. The top now takes the routed slice's LEF and timing views in every stage, as sign-off and
flat timing do: run W, laid out against the post-CTS timing views, found hold -37.2 ps at FF on
port inputs into slices 1 and 2 only when its ECO read the routed ones. The post-CTS views remain
a target of their own (``slice-cts-views``) and no stage reads them.


Top clock tree
--------------

The top's clock enters at the west middle of the strip. A tree built over the whole strip put its
branch points over the slices, where there are no rows, so ``flow/top_cts.tcl`` builds the upper
tree by hand:

* every clock gate becomes ICGx4 (LVT), because the ICGx1 that synthesis maps drove a slice's
  clock pin or a subtree root with a 300 to 400 ps slew;
* a clock gate whose flops lie in more than one region gets a copy in each other region, beside its
  flops there (the gates of the channel copies of ``scale_base`` and ``step_budget`` serve all
  eight channels);
* a BUFx12f trunk runs north and south along the I/O column west of the slices, with a stop every
  100 um and one level with each region (the north band, the center band and the six channels
  between slices);
* each region's sinks move to a tap at their middle, and each slice's clock gate gets its own feed
  buffer from the trunk stop of its channel;
* the tree builder builds only below the taps and the clock gates (``-clk_nets``).

Each slice's flops are clocked at its pin's arrival plus the ``max_clock_tree_path`` of its slow
view. Delay buffers ahead of each tap and each feed bring every region and every slice to the
latest of them, in three rounds, the later ones at the delay that each chain has shown. Timing is
then repaired as in the slice, and buffers that repair places over a slice are moved to the nearer
channel before legalization.

The top's pins other than ingress and scan (which stand level with the slice pins they feed) are
placed by ``place_pins`` on M4 and M6 with at least two tracks between neighbours, as the slice's
are. With one track, the 632 M4 and 600 M6 east pins (``wr_*``, ``ack_*``) sat on consecutive
tracks over 30.3 and 38.3 um of the band's 110 um; after the first iterations of the detailed
route a third of its violations lay within 6 um of that stretch of the edge and most of the rest
in the write-port logic behind it (``runs/top_detailed_route.rst``).

The top's supply grid (``flow/top_floorplan.tcl``) follows the slice's in the top's own rows:
rails on M1 and M2, M5 straps (0.12 um, 12.8 um pitch) that the rails climb to, M6 straps
(0.288 um, 5.4 um pitch), and M7 straps (0.544 um, VDD and VSS 0.9 um apart, 12.8 um pitch) that
meet the M6 straps with a cut pitch of 0.078 um and the slices' M6 pins; pdngen keeps the M5 and
M6 straps off the slices. One M7 pair stands in the I/O column and feeds the column's rails; the
other nine pairs are centred on the slices, the first VSS strap starting and the last VDD strap
ending 3.3 um inside a slice's edges, so that no point of a slice lies more than 6.4 um
from a strap. They take 9.9% of the M7 tracks over a slice. Laid as one pattern from the column,
the last pair over a slice stopped 11.0 and 12.4 um short of its east edge, and the slice's own
drop, fed there, read 0.659% and 0.750% against its 0.6% share (``runs/run_z.rst``). M8 and M9 straps of 1.8 um on a 5.6 um pitch carry the bump current.
Until run U each rail met an M7 strap through a via stack from M2 to M7, whose M5 and M6 landings
the deck read as bends and whose V6 cuts stood 34 nm apart; sign-off found 22,192 and 5,548
markers on them (``runs/first_pass_signoff.rst``), and a trial of the new grid without cells
shows neither (``runs/run_u.rst``).

The top's stages from placement to global route estimate wires with layer resistance and
capacitance that extraction read on run T's routed top (``flow/top_layer_rc.tcl``, written by
``flow/layer_rc.py``): M7 at 13.4 ohm and 0.184 fF a micron against the platform's 12.5 and
0.147. With the platform's values the global route read run T's worst path at +11.2 ps and
extraction at -256.2 ps.

The clock-domain registers that serve every channel (the step scheduler, the core copies of the
configuration, core_run, config_loaded and the status synchronizers' first registers, 114 in
all) are set in the middle of the center band through global placement, as the channel cells are
set beside their slices; from there every channel lies within 650 um. The tree stage's repairs and
the global-route repairs legalize with every cell that drives a clock net locked
(``flow/top_legalize.tcl``).

The top's later stages follow the slice's: global route on M2 to M7 (M7 keeps 90% of its tracks,
since it is the only layer over the slices), detailed route, fill and extraction. The top's
detailed route ends after 20 iterations: on run S's layout it fell to 93 violations by its
fourteenth and then stood at 71 to 84 under one M7 strap pair of the hot spot through its
nineteenth, at 3 to 9 minutes an iteration, so later iterations would not fit a session. What is
left stands in ``6_route_drc.rpt`` and in sign-off's DRC. The route stage then extracts the
routes, writes ``6_route.spef`` and reads it back at both corners for its report:
``extract_parasitics`` does not annotate the timing corners by itself, and a report in the
extracting session reads whatever estimate was made before (``runs/run_ab.rst``). The top's
GDS takes each slice's cell from the slice's own GDS.

The global router blocks every routing layer over a block instance, whatever the block's abstract
obstructs, so it saw no vertical track over the slices and drove the north-south wiring into the
I/O column. For global routing only, the slice master is therefore marked as a core cell, whose
obstructions (M1 to M6 from the abstract) the router reads like any cell's. It is marked as a
block again before the database is written, and the detailed router reads the same obstructions
(``runs/top_global_route.rst``). Before routing, the stage removes every non-default rule,
sets the layer adjustments to 0.5 on M2, 0.2 on M3, M4 and M6, 0.05 on M5 and 0 on M7, 0.9 on M3
and 0.0 on M5 in the I/O column (with M5 also at 0.9 there, run Z's trial overflowed by 19 and
run AA's repair stage by 82 in the GCells over the slices' west edge: ``runs/run_aa.rst``), and places routing obstructions on M3 and M5 over the 1.08 um strip along
each slice's east edge that the abstract leaves open, since long nets took 200 um M3 runs there.
The router assigns layers resistance-aware (``-resistance_aware``), which kept the long nets
and the tree's wires off the thin layers: the same route without it read -262.8 ps of setup and
-62.1 ps of hold, with it -34.6 ps and -1.9 ps. The router stops after 40 extra iterations, and the
stage fails with the congestion map (``5_groute_congestion.rpt``) if any overflow remains. The
database as routed is written to ``5_groute_before.odb``; its stored routes serve
``estimate_parasitics -global_routing`` in a later session. ``flow/top_grepair.tcl`` then repairs
design rules in up to three rounds, each limited to the nets that the tool's violator report on
the global-route parasitics names: every other net is held by ``dont_touch``, and the nets are
repaired on placement parasitics, on which ``repair_design`` does not legalize (on global-route
parasitics it legalized the whole top every few buffers and never finished in 37 minutes). The
first round uses a wire model of M3 and M4, the later ones M2 and M3 with wires cut at 40 um,
since the nets left after the first round carried two to three times the wire of their pins'
span on the global route. Each round ends inside the router's incremental mode, so that the
changed nets are routed again before the report is read. Setup (10 ps of margin) and hold (8 ps,
with the kit's hold buffers) are then repaired inside the incremental mode, allowed to overflow
(otherwise the session stops at the first GCell over capacity, GRT-0232). Every legalization
moves new buffers off the slices and locks the cells that drive clock nets, since moved delay
buffers on a slice's clock feed made its clock 124 ps late. The whole design is then routed again
with the same settings. Its overflow is reported and left to the last full route, which routes
every net again and fails on any: this route only gives the layer assignment that the stage's
last repairs read, and in run X it ended with one track over on M6 in the GCell that straddles
the slices' west edge beside slice 2, where run U's had ended clear (``runs/run_x.rst``).
After that route the nets that the violator report names get one more limited round, and setup and
hold are repaired inside the incremental mode again, setup up to three times while it stays under
0; a setup pass that stops with RSZ-0074 (no tree from a net's stored global routes) ends the
loop. The result is written to ``5_groute_repaired.odb``.

The last full global route runs in a stage and a session of its own
(``flow/top_groute_final.tcl``, ``5_groute.odb``), since a region adjustment applies on top of
those set earlier in a session. It first builds the buffer trees of the clock-gate enables again
(``flow/top_enable_trees.tcl``): the tree stage gives a gate whose flops lie in several regions a
copy in each, all on one enable net, and in run U the step-budget gates' enable reached its eight
copies through a 1,620 um chain of repair buffers for a 640 um distance (channel 0 at -96.1 ps).
Each enable tree that reaches gates in three regions or more loses its buffers and inverters; its
inverted loads get one inverter a region, at the mean position of their pins (a slice's own
location is its lower-left corner, and run AA's first pass put slice 7's inverter at the south end
of the I/O column, 180 um from its pins), and the source net is buffered again by
``repair_design`` on an M7 wire model, every other net held. The route gives the I/O column
all of its M5 tracks and a tenth of its M3 (adjustments 0.0 and 0.9), as the first route and the
repair stage do: with a tenth of both, north-south nets of the repair's buffers in the column
ran out of vertical tracks and turned east into the GCells that straddle the slices' west edge,
where no horizontal layer has a track (run U: overflow 4); with 70% of both (run W's stage), the
route ran wire-buffer nets 200 to 270 um along the column on M3, whose 290 ps stages ended on run
W's worst setup paths after the detailed route. The
stage fails on any overflow (``runs/run_w.rst``).

The full route gives the clock nets new layers, which moves the arrival of a gated branch against
the registers' tree by some tens of picoseconds. Hold is therefore read on the route's
parasitics, and if any path misses, hold buffers (8 ps of margin) go in on the incremental router
and the whole design is routed once more. On a trial top against the slice's post-CTS views, one
scan hop from ``config_loaded`` to ``core_step_period[0]`` read -40.4 ps after the first route;
two buffers and the second route left setup at +7.7 ps and hold at +10.3 ps, with no overflow
(``runs/run_aa.rst``).

``top-eco`` first renames every net that bears an instance's name (``flow/top_net_names.tcl``):
run W's enable-tree inverters and their nets shared names, and sign-off's Yosys and OpenSTA could
not read the final netlist and SPEF. The inverters' nets now take names of their own, so the step
finds none, and it stays as a guard. ``top-eco`` then extracts the routed top in a session of its
own and repairs hold and slew by threshold-voltage swaps, as the slice's ECO does
(``6_eco_hold.odb``). ``flow/top_eco_setup.tcl`` then takes each path under 2 ps of setup slack
and makes its cells, the launching flop included and the capturing flop left out, one flavour
faster, reads the parasitics again, and undoes each swap that leaves a hold slack under 3 ps at
the cell; up to three rounds, listed in ``6_eco_setup.setup_swaps`` (``6_eco_setup.odb``).
``flow/top_eco_hold.tcl`` buffers the hold endpoints that are still under 3 ps, destroys the
wires of the changed nets and routes them with the incremental global router
(``6_eco_groute.odb``). The same reroute takes the markers that the top's detailed route leaves
at its 20-iteration cap: every signal net named in ``6_route_drc.rpt`` loses its wires, and one
of its pins is disconnected and connected again so that the incremental global router takes it.
``flow/top_eco_droute.tcl`` then routes those nets in detail in a session of its own, which reads
the design with its guides and holds no timing data (``6_eco_buf.odb``), at 8 threads, with the
markers written after every iteration. On run AA the detailed route ran in the hold stage's
session, with both corners' SPEF loaded, and its 'stubborn tiles' iteration reached 45.3 GiB of
the machine's 47 at 8 threads and outgrew it at 12. The detailed router takes about as long on a
routed design as on a first route (the slice's ECO route: 44 min against 55 min), so one route
serves both. Then the extraction, the swaps and the setup swaps run once more on the new routes
(``6_eco.odb``). Each of these four steps writes its database and runs again only when its
inputs change. ``top-finish`` adds fill, writes the final netlist, DEF
and SPEF, and reports timing at both corners from ``6_eco.odb``.
