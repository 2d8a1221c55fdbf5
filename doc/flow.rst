Physical flow
=============

The flow is plain Yosys and OpenROAD Tcl, one script a stage, driven by the root ``Makefile``.
Each stage reads the database of the stage before it and writes its own, with a log, a run time
and reports beside it in ``build/<level>/``. The slice's stages are below. The top's stages are
in ``flow/top.mk`` and read the placed slice through its views.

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
   * - ``slice-views``
     - ``kv_slice.lef``, ``kv_slice_slow.lib``, ``kv_slice_fast.lib``
     - ``flow/views.tcl``: abstract and timing views for the top, one corner a session
   * - ``slice-image``
     - ``4_place_image.png``
     - ``flow/image.tcl`` and ``flow/image.py``: cells by threshold voltage, macros, keep-outs

A stage runs again only when the content of its inputs changes: its scripts, the SDC, the RTL,
the key of the stage before it, the tool versions or the settings. The key (a SHA-256 over these)
is stored beside the output as ``<output>.key``, so file dates play no part. ``NUM_THREADS``
(8 unless given) is part of the key, so that a run repeats exactly.

Every OpenROAD stage loads both corners, ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF), with the
LVT, RVT and SLVT libraries and the SRAMs' typical view in each, and reads the functional SDC.


Synthesis
---------

The RTL is read with ``read_slang`` and synthesized flat with ``synth -flatten -noabc``. The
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
edges of the core. The pairs, their channels and a 1.08 um halo are hard keep-outs, and the strip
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
     - M4, M6
     - ``chunk_`` (upper half), ``append_`` (lower half), ``scan_`` between them
   * - South
     - M5
     - ``clk`` at the middle, ``egress_``, ``credit``, ``ack_``, ``gather_``, ``step_``,
       ``scale_base``, ``idle``, ``ack_dropped``, ``token_dropped``, ``rst_n``

The supply grid has rails on M1 and M2 along every row and straps on M5 (0.12 um) and M6
(0.288 um) at a 5.4 um pitch. The M6 straps are the slice's supply pins. The SRAMs' M4 supply
pins are joined to the M5 straps that cross them.


Scan
----

Every ``DFFHQN`` flop is rebuilt as the ``SDFH`` of the same drive and threshold voltage at the
floorplan, with ``SE`` on ``scan_en``, so the outline already holds the scan flops. After global
placement the flops are split by height into four equal bands, and each band is walked in 4.32
um strips of alternating direction from ``scan_in[k]`` to ``scan_out[k]``. The tie that the RTL
puts on ``scan_out`` is removed. ``SDFH`` has only ``QN``, so each stage of a chain inverts.


Placement
---------

Global placement is timing and routability driven at a target density of 0.60, with one site
of padding on each side of a cell. The placement stage buffers every port, repairs slew and
capacitance, repairs setup with 20 ps of margin at both corners (the slow one binds), and
legalizes. ``scan_en`` is released from its case analysis in the flow, so that shift paths are
timed and repaired too, and paths from it are left to the ``shift`` mode for setup.
