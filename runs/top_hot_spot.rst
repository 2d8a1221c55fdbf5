The center band's routing hot spot
==================================

Runs E and F left their last detailed-route violations in one spot of the center band (x = 60 to
90 um, y = 800 to 860 um), most of them in the columns of the two M7 strap pairs that cross it
(``runs/top_detailed_route.rst``). The runs below read what fills that spot and try four ways to
relieve it. All ran on a new machine, from commit 8846143's files; the figures of this page are
from them.

Run F again, on the new machine
-------------------------------

``make slice`` rebuilt the slice, and ``make top-groute`` rebuilt run F's flow in
``build/kv_top_f`` (4 threads). Placement and tree stage repeated F's figures exactly (56,060
cells, +18.7 ps setup, +12.4 ps hold after the tree). The global route did not: before repair it
read -15.8 ps of setup (TNS -50.3 ps) and +6.1 ps of hold against F's -36.3 ps and +0.4 ps, and
after repair +7.9 ps, +8.4 ps and 57,056 cells against +8.9 ps, +8.2 ps and 57,029. Both had no
overflow. The global route therefore does not repeat exactly from one run to the next at the same
thread count, and its figures carry a few picoseconds of that spread.

What fills the spot
-------------------

``runs/scripts/guide_map.tcl`` sums the global router's guides per layer in 5 um bins over the
band, and ``runs/scripts/guide_map.py`` prints them as a share of the layer's tracks. On this run's
``5_groute_before.odb`` the guides fill M3 to 85 to 110% of its tracks, M5 to 80 to 109% and M7 to
60 to 95% at x = 55 to 90 um over y = 815 to 845 um, while M5 and M7 west of x = 45 um stand at 5
to 20%. M4 (75 to 94%) and M6 (55 to 79%) peak over the same columns. The guides are the demand
that the detailed router is handed, not the global router's capacity figures, which deduct the
blockages and adjustments and showed no overflow.

The cells there (x = 55 to 90 um, y = 805 to 850 um, read by ``runs/scripts/spot_cells.tcl`` on
``4_cts.odb``; 6,626 cells) are the write-port crossbar's select logic: 1,084 ``AO22x1``, 1,072 ``AND2x2``, 929
``BUFx2``, 741 ``AO21x1``, 654 ``AO221x1`` and 78 flops among them; the most connected nets are
buffered select lines of ten or eleven loads. Each of the four ports selects among the eight
slices' queue outputs, which reach the band on M7 from channels spread over the whole strip, and
the placer packs that logic into one spot at 43 to 53% cell area, ringed by rows at 64 to 87%
(``runs/scripts/density_map.tcl``, 8 by 10 um bins).

Cutting the M7 straps over the band
-----------------------------------

Cutting M7 strap pairs out over the band, with their via stacks, frees M7 tracks and the M3 to M6
tracks under the stacks. ``runs/scripts/ir_estimate.tcl`` compares supply grids with PSM on run
F's ``3_place.odb``: bumps at a 50 um pitch (16 um) from PSM's own pattern, the typical corner at an
input activity of 0.2 (20.9 mW for the top's own cells), the slices drawing nothing. It is an own
estimate for comparing grids, not the sign-off's analysis, and its absolute figures are not the
sign-off's. Worst drop of the top's cells:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - VDD over x = 60 to 90 um of the band (mV)
   * - Run F, all nine pairs
     - 22.1
     - 20.2
     - 13.8 to 15.5
   * - Pairs 2, 3, 5, 6 and 8 cut over the band (one in three kept)
     - 44.8
     - 46.2
     - 27.7 to 28.9
   * - Pairs 5 and 6 cut over the band (the two across the spot)
     - 26.8
     - 28.5
     - 26.0 to 26.8

The rails of M1 and M2 are thin, so the band's drop grows quickly with the distance between its
straps: cutting the two pairs across the spot raised the worst drop by a fifth on VDD and two fifths
on VSS, and one pair in three doubled it or more. A scratch probe on run F's global route
(``runs/top_detailed_route.rst``) had found that cutting the two pairs left a fifth fewer
violations after two iterations, with half of the rest still in the spot. Neither grid was adopted.

Fewer global-route tracks over the spot
---------------------------------------

Run G lowered the global router's capacity over the spot (x = 54 to 90 um from the core's west
edge, the band's middle rows) to make it spread the crossbar's wiring: adjustments of 0.55, 0.35,
0.35, 0.3, 0.35 and 0.25 on M2 to M7 in that region, against the band's 0.5, 0.2, 0.2, 0.05, 0.2
and 0. It started from run F's tree stage. Its global route was still running extra iterations
against overflow after 21 of them and 50 minutes (F's needed 17 and 12 minutes) and was stopped;
run G2, with milder figures (0.5, 0.3, 0.3, 0.2, 0.3, 0.15), was stopped at the same point. The
wiring that ends at the spot's own pins cannot leave it, so taking tracks away there only stalls
the global router. A run B that added the cut of pairs 5 and 6 to G was stopped with G.

Routability-driven placement
----------------------------

Run R placed the top with ``global_placement -routability_driven``. The placer's own congestion
estimate takes the slices as blocking M1 to M6, and read 77.7% of its tiles as overflowing in every
round (``GPL-0042``), so it inflated no cell (``GPL-0062``: +0.00%) and the placement came out as
without the option. It was stopped after placement.

The slice's south pins spread over its edge (run S)
---------------------------------------------------

``place_pins`` had packed the slice's 261 south pins (egress, acknowledgments, gather, step and
scale) within 25 um of the edge, x = 39 to 64 um of the slice's 111 um, beside its egress logic.
Run S spreads them in the same order over the middle 80% of the edge, seven M5 tracks apart
(x = 11.1 to 98.4 um): ``make slice SLICE_SOUTH_PINS=spread`` (``flow/slice_floorplan.tcl``; the
flow's setting stays ``packed``, and with it the slice's pins and synthesis came out the same as
before). The channel cells of the top follow the pins they drive. Same RTL and synthesis, the
same top flow as F:

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run F on the new machine
     - Run S
   * - Slice 4_place setup / hold (ps)
     - +19.2 / -11.1
     - +18.5 / -11.1
   * - Top 3_place setup / hold (ps), cells
     - +3.2 / -5.3, 49,168
     - +18.6 / -12.4, 49,097
   * - Top 4_cts setup / hold (ps), cells
     - +18.7 / +12.4, 56,060
     - +17.9 / +14.0, 54,468
   * - Top 5_groute_before setup (TNS) / hold (ps)
     - -15.8 (-50.3) / +6.1
     - -13.6 (-70.5) / -1.4
   * - Global route wirelength (um), runtime
     - 1,321,694, 12 min 24 s
     - 1,224,985, 8 min 22 s
   * - Global route demand on M2 / M3 / M4 / M5 / M6 / M7
     - 179,077 / 314,382 / 276,332 / 179,091 / 163,049 / 974,571
     - 153,345 / 287,794 / 217,644 / 140,402 / 120,389 / 1,010,022
   * - Top 5_groute setup / hold (ps), cells, cell area (um2)
     - +7.9 / +8.4, 57,056, 9,700.1
     - +11.2 / +8.7, 54,641, 9,417.8

The spot stays where it was: on S's guides, M3 is still at 90 to 111% over x = 40 to 90 um and
M7 at 55 to 83%, since the crossbar's inputs come from all eight channels whichever way the pins
lie. Around it the demand fell on every layer but M7, by 8 to 26%.

The slice itself did not close with its pins spread. Its flow (same settings, 8 threads) read
+18.5 ps of setup after placement and +6.7 ps (hold +2.5 ps) after its tree, against +15.3 ps and
+0.9 ps before, but -3.2 ps of setup and -11.5 ps of hold after its detailed route, and the
threshold-voltage ECO left -7.1 ps of setup and -8.9 ps of hold (8_final, flow figures; the
committed slice reads +19.5 ps and +0.5 ps there). The one setup miss runs from the west input
``append_data[12]`` into ``u_ingress_append.slot_data``; the final report's 20 hold paths, all
violated, start at input ports, 18 at ``chunk_header`` and one at ``chunk_rope`` (west edge) and
one at ``ack_valid[2]`` (south edge). The new pin places moved the whole placement, and the port
paths, which the committed slice meets by 0.26 ps of hold in sign-off, fell on the wrong side. The ECO swaps threshold voltages only and cannot mend a path
that is short of both setup and hold. Run S is therefore not adopted: the committed flow keeps the
packed pins until the slice's port paths have margin of their own (hold buffers on the west
inputs before the route, which the flow's tree stage repairs only to 5 ps).

Run S's detailed route (``make top-route``, 8 threads) against run F's, which ran on the same
flow with the packed pins (``runs/top_detailed_route.rst``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run S violations
     - Run F violations
   * - 0
     - 26,798
     - 29,748
   * - 1
     - 8,858
     - 11,332
   * - 2
     - 8,383
     - 10,969
   * - 3
     - 2,069
     - 3,889
   * - 4
     - 1,133
     - 3,047
   * - 5
     - 872
     - 2,475
   * - 6
     - 730
     - 2,239
   * - 7
     - 569
     - 1,901
   * - 8
     - 517
     - 1,810
   * - 9
     - 420
     - 1,412
   * - 10
     - 261
     - 889
   * - 11
     - 215
     - 772
   * - 12
     - 179
     - 632
   * - 13
     - 135
     - 580
   * - 14
     - 93
     - 464
   * - 15
     - 76
     - 450
   * - 16
     - 76
     - 380
   * - 17
     - 84
     - 380
   * - 18
     - 71
     - 317

Its first two iterations took 33 minutes each and the third 12; the later ones took three to nine
minutes (the tool's ``DRT-0267`` lines), against six to fourteen for F's iterations 9 to 20.
Iterations 15, 16, 18 and 19 were the router's guide-tile passes; from iteration 15 on the count
stood between 71 and 84.
After its fourth iteration 984 of its 1,133 violations lay at x = 60 to 90 um and y = 800 to
860 um, and after its eighth 452 of 517, most of them at x = 64 to 68 um and y = 820 to 840 um,
under the strap pair at x = 65.4 to 67.4 um, and at x = 54 to 56 um, under the pair at 52.6 to
54.1 um (``runs/scripts/markers.py`` on the marker files of iterations 4 and 8). The route was
stopped in iteration 19, 2 h 53 min after it started, to land this work; it has no database.
After iteration 16, 70 of the 76 violations lay in the same window, 63 of them at x = 64 to 68 um
and y = 820 to 840 um (M3 41, M2 14; shorts 35, metal spacing 29).

Where this leaves the top
-------------------------

With the slice's south pins spread, the top's detailed route had fewer violations after ten
iterations (420) than run F after sixteen (450), and 71 after nineteen against F's 248 after
twenty-one, with late iterations of half the length; but from its fifteenth iteration it stood at
71 to 84 under one strap pair in the hot spot, and whether it would have ended clean within its
limit of 64 iterations was not seen. The slice must first close with its pins spread: its
input-port paths (``chunk_header``, ``chunk_rope``, ``append_data``, ``ack_valid``) need hold margin of their
own before the route, since the ECO after it only swaps threshold voltages. Then the top's route on
that slice, and the rest of the top's flow and sign-off, can follow.
