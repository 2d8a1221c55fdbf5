Run AB: the slice rebuilt again, placement trials against the crossbar hot spot, and the ECO's detailed route in a session of its own
======================================================================================================================================

The build folder was lost with the machine once more, so run AB builds both levels again from
the committed files (RTL of commit 112c44e, with the reload mend). The machine is a new one of
the same kind: 15 cores and 47 GiB.

The slice
---------

``make slice`` (8 threads, flow inputs unchanged since run AA):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - read in its log or report
   * - ``1_synth`` to ``5_cts``
     - 586 s
     - 52,852 cells synthesized
   * - ``6_groute``
     - 249 s
     -
   * - ``7_route``
     - 3,927 s, 22.3 GB
     -
   * - ``7_eco``
     - 3,079 s
     - reroute 1,034, 551, 545 and 0 violations
   * - ``8_final``
     - 91 s
     - setup +28.5 ps, hold -4.3 ps, 15.5% SLVT (the flow's own report)

These repeat run AA's slice: the same figures in ``8_final`` and the same violation counts in the
ECO's reroute. Its sign-off, ``signoff run signoff/kv_slice.toml --out build/signoff_slice -j 6``
(about 22 minutes beside the top's placement at 8 threads)::

    SIGNOFF PASS kv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    pass setup/func/SS: 0.014952 ns (at least 0), append_rope[37] to u_ingress_append.slot_rope[1][37]$_DFFE_PP_/D
    pass hold/func/FF: 0.002411 ns (at least 0), chunk_header[6] to chunk_entry_page[30]$_DFFE_PP_/D
    pass drop/VDD: 0.52714 % (at most 0.6), 3.69 mV at sram_clock (65.232, 177.39)
    pass drop/VSS: 0.47843 % (at most 0.6), 3.35 mV at sram_clock (65.232, 177.12)

with 36.139 mW and 48,231 timed endpoints, the figures of runs Z and AA.

The route stage's report and the extracted SPEF
-----------------------------------------------

Run AA's route stage had read +10.3 ps where the ECO, on the SPEF written and read back, read
-162.3 ps. On this slice's ``7_route.odb`` a session that extracted the routes
(``extract_parasitics`` with the platform's rules) and timed them without any earlier estimate
read +134.4 ps, and a session that read the SPEF that it wrote read +46.9 ps. The output net of
``_53421_`` read 0.5 fF in the first, its pins alone, and 0.7 fF in the second; the SPEF gives the
net 0.071 fF to ground and 0.126 fF of coupling. The extraction does not annotate the timing
corners by itself, so a report in the extracting session reads whatever estimate was set before
(in the route stages, the global route's). ``flow/top_route.tcl`` now writes ``6_route.spef`` and
reads it back at both corners before its report (commit 4da93c2). The slice's ``flow/route.tcl``
has the same omission in its report; it is left unchanged, since it is an input of the signed-off
slice, whose ECO, finish and sign-off read the SPEF.

Placement trials against the crossbar hot spot
----------------------------------------------

While the slice was routed, the top was placed against the slice's post-CTS views
(``make slice-cts-views``) in build folders of their own, to look for relief of the center
band's hot spot (x = 50 to 80 um, y = 820 to 840 um, where run AA's detailed route left 12 of
its 31 markers and its ECO's reroute most of its 52). The trials ran at 3 and 4 threads beside
the slice; none of their figures is a flow result.

What lies where
~~~~~~~~~~~~~~~

``runs/scripts/crossbar_map.tcl`` walks back from the D pins of the four write ports' registers
(1,192) through combinational cells to the first register, slice or port, and counts the cells
it meets in 8 by 10 um bins. On a global placement of the committed flow (``global_placement
-density 0.75``, before any repair) the walk finds 16,846 cells and 7,048 registers that feed
them. The registers are the eight crossbar queues: in the band's north rows (y = 850 to 880 um),
its south rows (y = 780 to 800 um) and its west columns (x = 8 to 32 um). The write ports'
registers stand in the east columns (x = 88 to 112 um), beside the ``wr_*`` ports. The select
logic between them fills the middle: 270 to 366 of the walk's cells per bin over x = 40 to 96 um
and y = 805 to 845 um, against 70 to 130 in the queue rows. Every queue output therefore runs
north or south into the middle, and every port's data east out of it, which is the vertical
demand that fills M3 and M5 there.

The band's cell area (``runs/scripts/density_map.tcl``) on the same placement: 44 to 49% over
the middle (x = 40 to 88 um, y = 810 to 840 um), 54 to 69% in the queue rows around it.

The committed flow's first global route on these views (``5_groute_before``, 3 threads,
1,421 s): no overflow, setup -22.9 ps, hold -51.7 ps, 60,398 cells, the figures of run AA's
trial on the same views. Its guides (``runs/scripts/guide_map.tcl`` and ``guide_map.py``, 5 um
bins) fill M3 to 79 to 113% of its tracks over x = 40 to 90 um and y = 815 to 840 um, and M5 to
58 to 103% over the same bins.

Trials
~~~~~~

- Padding the walk's 16,846 cells by four sites on each side (``set_placement_padding`` by
  instance) changed nothing: global placement read the same movable area (8,305.2 um2) and gave
  the same placement. Its padding is the global ``-pad_left``/``-pad_right`` alone; the padding by
  instance is the legalizer's.
- A placement blockage of 35% maximum density over x = 40 to 96 um and y = 805 to 845 um took
  the middle to 16 to 23% cell area, but the walk's cells crowded its north edge (273 to 343 a
  bin at y = 850 um) and 182 of them left the band. The same blockage at 40% over x = 36 to 100
  um and y = 800 to 850 um did not converge: after 1,890 iterations global placement stood at an
  overflow of 0.90 and 28 times the wirelength of the plain placement, and it was stopped.
- ``global_placement -routability_driven -routability_use_grt``, with the global route's layer
  adjustments and the slices routed as cells (so that they block M1 to M6 alone): the placer ran
  the global router three times, inflated 4.5% of the cell area, and took 1.5 minutes at 4
  threads. The middle fell to 33 to 43% cell area, with the queue rows at 57 to 69%. The placement
  stage after it read setup -38.5 ps (scan chain 35's end, before the tree stage stitches the
  chains again by leaf) where the committed flow read -4.7 ps. The tree stage then failed: its
  legalization after the hold repair left 31 cells unplaced (``DPL-0036``), tree inverters, hold
  buffers and wire buffers at x = 113 to 116 um in the channel at y = 1,075 um, whose 14 rows
  over x = 95 to 116.6 um stood at 97 to 108% of their width. The repair at placement had put 265
  wire buffers in that channel's east end against 132 in the committed flow's placement: 93
  configuration broadcasts (``core_scale_base``, ``broadcast_budget`` and others) took their
  trunk through it against 48. The routability mode's inflation follows the router's estimate
  over the whole strip, and moved the broadcasts' Steiner trunks with the band's cells.
- The same mode on the committed placement, with every cell outside the band fixed
  (``-skip_initial_place``): the worst 0.5% of its router's tiles averaged 1.007 of their
  capacity, under the mode's target of 1.01, and it inflated nothing; with a target of 0.95 it
  inflated 0.5 to 0.75% of the cell area a round. Its router reads a horizontal overflow of 47.8
  to 53.1 and a vertical one of 0.3 or less, where the global route's guides fill M3 and M5, so it does not see the hot spot.

None of these is taken into the flow: the one that spread the middle moved the broadcasts into a
channel that cannot hold them, and the two that the placer sees in the band either do not act
there or push the crossbar against their edges. The committed placement stands, and the hot
spot is left to the detailed route and the ECO's reroute, with the reroute's memory mended
below.

The ECO's detailed route in a session of its own
------------------------------------------------

Run AA's ECO ran its reroute's detailed route in the hold stage's session, which held both
corners' SPEF and the timing graph, and reached 45.3 GiB of the machine's 47 at 8 threads.
``flow/top_eco_hold.tcl`` now stops after the incremental global route and writes the design
with its guides (``6_eco_groute.odb``); ``flow/top_eco_droute.tcl`` reads it, checks that every
net without wires has guides, and routes in detail (``6_eco_buf.odb``). ``top-eco`` is split into
four keyed stages (commit a573bb7). Tried on this machine:

- On the routed slice, a scratch session put two buffers ahead of two D pins, legalized them,
  destroyed their nets' wires and routed them with the incremental global router: the four nets
  held 3 and 7 guides each after ``global_route -end_incremental``, and the written design kept
  them. ``flow/top_eco_droute.tcl`` on it found 4 nets without wires, none without guides, and
  started the detailed route (pin access, then iteration 0 at about 1.9 GB); it was stopped
  there, since the slice's own ECO was running beside it.
- On the slice's ``5_cts.odb``, which has no routes, it stopped with 63,744 nets without guides.

It has not yet run on a routed top.

The top to its last global route
--------------------------------

Flow of commit 4da93c2 up to the last global route (the same inputs as run AA's for these
stages), top stages at 8 threads, against the rebuilt slice's routed views; ``make top-groute``
from link, 1 h 42 min in all:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - overflow
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - ``3_place``
     - 275 s
     -
     - +3.5
     - -16.7
     - 52,748
   * - ``4_cts``
     - 642 s
     -
     - +20.3
     - -53.0
     - 60,765
   * - ``5_groute_before``
     - 1,094 s
     - 0
     - -53.6 (TNS -468.1)
     - -58.8
     - 60,773
   * - ``5_groute_repaired``
     - 2,011 s
     - 0 (full route)
     - -101.3, then +15.3 after the second setup pass on the incremental routes
     - repaired to 8 ps margin
     -
   * - ``5_groute``
     - 2,060 s
     - 0, both full routes
     - -38.8 (TNS -77.3)
     - -9.4
     - 61,728

Placement and the tree stage repeat run AA's second pass, and the first global route repeats its
-53.6 ps, where run AA on the rebuilt slice had read -42.8 ps on the same inputs: the global
route does not repeat exactly from one run to the next. The repair stage took 532 pins on 252
nets over the electrical limits to 1 pin on 1 net, and 124 pins after its full route. The last
global route read hold at -37.9 ps after its first full route, put in 10 hold buffers, and routed
again with no overflow; one hold miss is left, -9.4 ps at SS at the clock-gating check of
``_61303_`` from ``u_ack_return.held_tag[22]``, for the ECO's swaps.

The worst setup paths are again the acknowledgment returns: ``u_ack_return.held_tag[21]`` to
``slice_ack_entry[107]`` at -38.8 ps (run AA: -39.4 ps), through the hold buffer at the register
and 21 repeaters down the I/O column to channel 5. ``runs/scripts/net_layers.tcl`` on
``5_groute.odb`` gives the layers that the global router chose for the chain's nets; its two
slowest stages are its two longest runs, one on M3 and one on M5, both in the I/O column::

    driver      at (um)             guides (um)      net load    next stage on the path
    wire18429   10.58, 777.87       M2 15, M3 191    35.4 fF     175.3 ps
    wire18857    1.24, 588.60       M4 12, M5 200    35.7 fF     133.4 ps

and the chain's branch to the north has wire18430 (M3 181 um) and wire143 (M5 179 um).
The column (x = 1.08 to 5.42 um) is the only place for repeaters along the strip, so every
broadcast and return that the repairs buffer runs down it from repeater to repeater; its M3 is
held to a tenth of its tracks and its M5 left whole in the global route, and the router still
gives some of these 180 to 200 um runs to M3, where a run of the same load takes about 40 ps more
than on M5. On run AA's routed top such a run (187 um of M3)
took 294 ps on the extracted SPEF. The ECO's swaps cannot shorten a wire, so these paths
need repeaters closer together or the column's M5 and M7 for their long runs; neither is in the
flow yet.

The top was not routed in this run: the detailed route took 2 h 44 min in run AA, and the ECO,
finish, GDS and sign-off after it need one uninterrupted run of about six hours, which did not
fit in what remained of this session. The databases up to ``5_groute.odb`` stand in the build
folder.
