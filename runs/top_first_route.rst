Run T: the first routed top, on the slice with spread south pins
================================================================

Run T takes the top from run S's global route (``runs/top_hot_spot.rst``) through detailed route,
ECO, fill, GDS and a full sign-off run, on a slice built by the committed flow with
``SLICE_SOUTH_PINS=spread``. Flow of commit 0ef324f (the top's route ends after 20 iterations; the
slice's ECO stage runs the setup swaps and the hold buffers of ``flow/eco_route.tcl``), RTL of
commit c6065ec. The slice ran at 8 threads, the top at 4 (8 in its detailed route), with other
runs beside them on the 15 cores.

Slice
-----

``make slice slice-views SLICE_SOUTH_PINS=spread``. Synthesis, floorplan and every stage up to the
clock tree's views came out byte for byte equal to run S's slice (``1_synth.v``, the south pin
report, and the LEF and the three Liberty views of ``cts_views``), so run S's top layout stands on
this slice. Its detailed route gave the same figures as run S's (violations after each iteration:
8,382, 1,304, 758, 20, 3, 3, 0), in 74 minutes beside the top's route (run S's: 72).

The ECO stage (52 minutes, 23.0 GB at its peak):

.. list-table::
   :header-rows: 1

   * - step
     - read in its log
   * - ``flow/eco.tcl``, hold and slew swaps
     - 444 hold endpoints under 3 ps; 360 cells made one flavour slower in three rounds; 76
       endpoints left; no pin over the 320 ps slew limit
   * - ``flow/top_eco_setup.tcl`` (target 5 ps)
     - setup -7.1 ps to +5.5 ps with 5 cells made faster (the path from append_data[12]
       through four hold buffers); hold -8.9 ps unchanged
   * - ``flow/eco_route.tcl``
     - 76 endpoints under 3 ps; 110 BUFx2 (RVT) in three rounds (76, 32, 2); no existing cell
       moved in legalization; 278 nets routed again (58 wires destroyed, the rest new); the
       detailed router took the changed nets' pins only and ended with 898, 547, 535 and 0
       violations
   * - ``8_final`` (the flow's report, extracted)
     - setup +5.0 ps, hold -6.1 ps (chunk_header[6] to chunk_entry_page[30], a register on a
       net whose other loads took buffers and which was routed again; it had been over 3 ps
       before the ECO)

The slice's full sign-off on this layout, ``signoff run signoff/kv_slice.toml -j 6``, read
setup -10.1 ps at SS in both modes (one endpoint, append_header[12] to lookup_page[36]) and one
pin at 329.1 ps of slew (limit 320 ps); its hold at FF was +1.3 ps on the chunk_header path that
the flow's report read at -6.1 ps (sign-off counts the port budgets from its own mean clock
arrival). The rest of that run is in ``runs/first_pass_signoff.rst``.

Not tried in this run: buffering, in ``flow/eco_route.tcl``, the other loads of each net that it
reroutes when their hold slack is within 10 ps more of the margin, and running the slew and setup
swaps again on the ECO's extracted parasitics.

Top
---

``make top-route`` (8 threads) from run S's ``5_groute.odb``: 3 h 05 min, 20.2 GB at its peak.
Violations after each iteration of the detailed route:

20,270, 8,102, 7,914, 2,023, 1,133, 872, 730, 569, 517, 420, 261, 215, 179, 135, 93, 76, 76, 84,
71, 71, 60.

Run S's route, on the same global route, had followed nearly the same counts (26,798 after the
first iteration, 71 after its nineteenth). Of the 60 left in ``6_route_drc.rpt``, 27 are shorts,
22 metal spacing, 6 end-of-line keep-out, 3 cut spacing and 2 end-of-line spacing; by layer 31 on
M3, 14 on M4, 8 on M6, 4 on M7 and 3 on vias; 43 of them lie at x = 65 to 70 um, y = 820 to
860 um, under the M7 strap pair at x = 65.4 to 67.4 um in the center band's hot spot, and the
other 17 are scattered over x = 13.8 to 93.0 um, y = 588 to 1,278 um.

``make top-eco top-finish top-gds`` against the routed slice's views:

.. list-table::
   :header-rows: 1

   * - stage
     - read in its log or report
   * - ``6_eco`` hold and slew swaps
     - 14 hold endpoints under 3 ps, 13 cells slowed, 4 left; 351 drivers of pins over 320 ps
       of slew, then 260; 567 swaps
   * - ``6_eco`` setup swaps (target 2 ps)
     - -294.0 ps before, -256.2 ps after 414 swaps in two rounds; 27 endpoints under 2 ps left
   * - ``7_final`` (extracted, slow and fast)
     - setup -256.2 ps (TNS -1,873.8 ps), hold -7.1 ps (scan_in[33] to slice 3's queue
       register ``addr[61]``), slew up to 599 ps (limit 320) at the D pins of slice 2's and
       slice 5's queue input registers; 399,392 cells with fill; SLVT 12.6% of cells
   * - GDS
     - 29 s

The routed top reads far worse than its global route (+11.2 ps setup, +8.7 ps hold; the
``6_route`` report read the same figures, since it was taken in the session that still held the
global router's parasitics). The worst setup path runs from ``budget_latched`` to the enable of
the write port 0 clock gate ``_61140__channel0`` through a chain of BUFx16f wire buffers, whose
nets run 200 to 300 um along the strip (for example from y = 585 to y = 882 um) at 136 to 208 ps
a stage. The slew misses are on the same kind of net: long runs from the crossbar to the slice
queues' input registers.

The top's sign-off run and the flat timing on these netlists are in
``runs/first_pass_signoff.rst``.

Pictures
--------

``make top-layout-image`` (``flow/layout_image.py``, M1 to M6 of the GDS):
``runs/kv_write_scheduler_routed.png`` (the whole strip, 240 by 3,300 pixels) and
``runs/kv_write_scheduler_center.png`` (the center band, x = 0 to 117.6 um, y = 760 to
920 um). ``runs/kv_slice_routed.png`` is run T's slice (``make slice-layout-image``).
