Power, clock gating and threshold checks
========================================

The sign-off command measures total power in one window of the workload run and the static IR
drop. The other power targets of the specification are checked by scripts of the project. Each
prints its figures and ends with a ``PASS`` or ``FAIL`` line, and its exit code follows that
line. A check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Measures
     - Limit
   * - ``power``
     - Standard-cell power (total less macros) at TT in the idle, full-load and decode-only
       windows, per slice, for the top and for the block, from the final netlists linked flat
       with their extracted parasitics, the share of net drivers annotated from the SPEFs, and
       the share of pins and nets annotated from simulation
     - idle at most 15% and decode-only at most 30% of full load, at least 90% annotated in
       each of the three shares
   * - ``power-estimate``
     - The same figures level by level, on parasitics estimated from placement
     - as ``power``, without the SPEF share
   * - ``power-sram``
     - Cycles in which each SRAM macro is enabled, per window and slice
     - no macro enabled in the idle window, the four 256x64 macros enabled in under 5% of
       decode-only cycles
   * - ``power-gating``
     - Flops whose clock comes through a clock gate, per level
     - at least 90%
   * - ``power-threshold``
     - SLVT cells, per level
     - at most 35%
   * - ``power-faults``
     - Every check above on a bad input
     - each must fail
   * - ``power-checks``
     - All of the above, each run whatever the others give, with a count at the end
     -

The targets are in ``tests/power.mk`` and write to ``build/power/``. They read these variables.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Variable
     - Default
     - Use
   * - ``POWER_SLICE_ODB``
     - ``build/kv_slice/8_final.odb`` once it exists, else ``build/kv_slice/4_place.odb``
     - slice database, simulated, and read by ``power-estimate``
   * - ``POWER_TOP_ODB``
     - ``build/kv_write_scheduler/7_final.odb`` once it exists, else
       ``build/kv_write_scheduler/3_place.odb``
     - top database, likewise
   * - ``POWER_SLICE_NETLIST``, ``POWER_TOP_NETLIST``
     - ``build/kv_slice/8_final.v``, ``build/kv_write_scheduler/7_final.v``
     - final netlists for ``power``
   * - ``POWER_SLICE_SPEF``, ``POWER_TOP_SPEF``
     - ``build/kv_slice/8_final.spef``, ``build/kv_write_scheduler/7_final.spef``
     - extracted parasitics for ``power``
   * - ``POWER_WINDOWS``
     - ``idle full_load decode``
     - the idle, full-load and decode-only windows, by the names the testbench prints

The simulation and the estimated power runs are make stages keyed on the content of their inputs,
like the flow's, so they run again only when a database, the testbench, the top RTL or a script
changes. The flat sessions of ``power`` run every time.


Activity
--------

Activity comes from the testbench's ``workload`` run (``+test=workload``) simulated with the
netlists of ``POWER_SLICE_ODB`` and ``POWER_TOP_ODB``. The testbench writes no file, so a wrapper, ``kv_power_tb`` in
``tests/power/``, instantiates it as ``bench`` and dumps the design through Verilator's own SAIF
trace.

Each database is written as Verilog by OpenROAD with its physical-only cells removed, as for the
scan check. Cell models come from the kit's Liberty functions, the clock gate has a latch model,
and the two SRAMs have models of their own that read in the cycle after an enabled read and
write the whole word. All eight slices are the one slice netlist, so every slice's power
comes from its own activity. ``kv_slice`` is kept as one module so that Verilator compiles it
once. The top is the top netlist when ``POWER_TOP_ODB`` exists. Until then the top is its RTL, the
top and the block are not measured, and ``power-estimate`` fails.

The run is zero-delay. With the top netlist it starts with every register holding ones, which
is the netlist's all-zero state because the kit's scan flop has only a ``QN`` output. With the
RTL top it starts from zeros. The run must end with ``BENCH PASS`` on the
netlists, or the simulation stage fails. The testbench prints each window as two
``FIGURE`` lines (``idle_start_ns``, ``idle_end_ns`` and likewise for ``full_load`` and
``decode``). Verilator's SAIF counts from time zero and is written only when the run ends, and
it counts the value that a net has when the dump starts as a toggle. The run is therefore
repeated once for every window edge, each stopping at its edge, and a window's toggles and high
time are the difference between the SAIFs at its two edges.

Yosys names most nets with a leading underscore, which Verilator traces only with
``--trace-underscore``. Cell ports are not traced. Instead each net's activity is copied onto
every pin on the net, and the window's SAIF is written per level with one instance per cell. In
that SAIF the brackets of instance names are escaped and their dots and dollar signs are not,
because that is the form in which OpenSTA finds the instances.

With four build jobs the Verilator build takes about 20 minutes and the seven runs about
5 minutes. The power sessions take about 6 minutes.


Power
-----

``make power`` reads each window in its own OpenSTA session, with the block linked flat as for
the flat timing check (``doc/checks.rst``): the LVT, RVT and SLVT libraries at TT (0.7 V, 25 C)
and the SRAMs' only view, the final slice netlist as the module ``kv_slice``, the final top
netlist, the top's SPEF at the top and the slice's SPEF on each of the eight instances, and the
functional SDC. The window's SAIFs, the top's and the eight slices', are all read with
``read_saif -scope kv_power_tb/bench/dut``, so that each slice's cells are found below its
instance. ``report_power`` gives the design's groups, the total of each slice and the total of
each SRAM. A slice's standard-cell power is its total less its five SRAMs, the top's is the
design's standard-cell power less the slices', and the block is the design's.

Three annotation figures must each reach 90% in every window: the net drivers annotated from the
SPEFs, counted over the drivers that reach a load, the pins that OpenSTA annotated from the SAIF
(``report_activity_annotation``), and the netlist nets found in the simulation. The databases
simulated must be the ones that the final netlists were written from. A cell that the
simulation did not see has no activity in the SAIF and lowers the pin figure.

``make power-estimate`` reads each window and level in its own OpenROAD session, with the same
libraries, the database, the functional SDC and ``estimate_parasitics -placement`` on the
platform's wire resistance and capacitance, so every figure from it is an estimate. Each
instance's SAIF is read with ``read_saif -scope`` and the instance's path in the testbench (for
example ``kv_power_tb/bench/dut/u_slice3``), and ``report_power`` gives the groups.
Standard-cell power is the total less the macro group, which holds the SRAMs. The top's session
reads no view of the slice, so the slices add nothing to the top's figure. The block is the sum
of the eight slices and the top. The pin and net figures must reach 90% as above.


SRAM enables
------------

The macro enables are taken from the same window SAIFs. A macro's enabled cycles are the high
time of its ``ce_in`` divided by the clock period. In the idle window no macro may have any high
time or toggle on ``ce_in``. In the decode-only window the enabled cycles of a slice's four
256x64 macros are added and divided by the window's cycles. The sum bounds the share of cycles in
which any of them is enabled, and it must stay under 5%. The full-load window is printed for
comparison and is not judged.


Clock gating
------------

A flop (``DFF``, ``SDF`` or ``ASYNC_DFF`` master) is gated when the net on its ``CLK`` pin,
followed back through buffers and inverters, is driven by an ``ICGx1_ASAP7_75t_R``. At the slice
level the slice's own flops are counted. At the top, the top's own flops are counted, and every
slice instance whose ``clk`` pin is driven through one of the top's gates adds all the flops of
the slice database as gated. A slice whose clock pin is not gated adds its flops as ungated.


Threshold voltage
-----------------

Every standard cell with a signal pin is counted by the threshold voltage in its name (``_L``,
``_R`` or ``_SL``). Taps and fill have no signal pin and are left out, and so are the SRAMs and
slices.


Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Input
     - Result
   * - ``power-fault-power``
     - the full-load window given as the idle window
     - idle at 100% of full load
   * - ``power-fault-annotation``
     - the slice SAIF read one level too high (``kv_power_tb/bench/dut``)
     - no pin annotated
   * - ``power-fault-parasitics``
     - the slice SPEF with every second net removed (``tests/cases/drop_spef_nets.py``)
     - fewer than 90% of net drivers annotated
   * - ``power-fault-sram``
     - the full-load window given as the idle window
     - macros enabled in the idle window
   * - ``power-fault-gating``
     - a slice database in which every load of a clock gate takes the gate's input clock
       (``tests/cases/bypass_clock_gates.tcl``)
     - no flop gated
   * - ``power-fault-threshold``
     - a slice database with every cell swapped to its SLVT twin
       (``tests/cases/swap_to_slvt.tcl``)
     - 100% SLVT

Each target fails when its check passes the bad input. ``power-fault-parasitics`` also fails
while there is no slice SPEF to damage. With the wrong scope, OpenSTA annotates
no pin and falls back on its default activity, which gives slice 0 the same 36.9 mW in every
window, nearly three times its full-load figure.


Results
-------

The figures below were made by the per-level sessions that ``make power-estimate`` now runs, on
the placed slice database (``build/kv_slice/4_place.odb``, stage key e2e6f53af90b) and the placed
top database (``build/kv_write_scheduler/3_place.odb``, stage key 195dcdd1d79b), with the
repository at commit 9598d04. The workload run passed on the nine
netlists. The parasitics were estimated from placement, so every power figure is an estimate.
The windows were 348 to 1524 ns (idle, 1000 cycles), 1674 to 4685 ns (full load, 2560 cycles)
and 5919 to 8328 ns (decode-only, 2048 cycles).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 22 16

   * - Level
     - Idle (mW)
     - Full load (mW)
     - Decode-only (mW)
     - Annotated
   * - Slice 0
     - 0.434 (3.3%)
     - 13.197
     - 2.097 (15.9%)
     - 100%
   * - Each of the eight slices
     - 0.434 (3.3%)
     - 13.187 to 13.255
     - 2.097 to 2.110 (15.8% to 16.0%)
     - 100%
   * - Top
     - 0.796 (6.3%)
     - 12.689
     - 2.643 (20.8%)
     - 100%
   * - Block
     - 4.266 (3.6%)
     - 118.404
     - 19.461 (16.4%)
     -

Annotated means both the pins annotated from the SAIF and the nets found in the simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Slice
     - Top
   * - SRAM enables, idle
     - no macro enabled in any slice
     -
   * - SRAM enables, decode-only
     - 0% of cycles in every slice (86% to 90% at full load)
     -
   * - Flops behind clock gates
     - 9,153 of 9,360 (97.8%)
     - 86,280 of 86,899 (99.3%), of which the top's own 11,400 of 12,019 (94.8%)
   * - SLVT cells
     - 9,905 of 53,925 (18.4%)
     - 8,981 of 49,102 (18.3%)

Every check passed, and every bad input made its check fail.

In the idle window the slice clock is stopped by the top's gate. Of a slice's 0.434 mW, 0.160 mW
is leakage and 0.27 mW is internal power that OpenSTA gives to 207 flops and the 149 clock gates
although none of their pins toggles in the window. That internal power is kept, so the idle
figure errs high. The top's clock runs in every window. Of the top's 0.796 mW idle figure,
0.62 mW is drawn by the 746 cells whose clock pin still toggles, which are the flops that no
gate stops and the gates themselves.

The flat sessions of ``make power`` have run only on the netlists and window SAIFs of that
simulation, since neither level had been extracted. Without SPEF they failed on the SPEF share as
they must (0%). With the top's SPEF alone, written by OpenROAD from placement estimates, they
failed on 10.00% of the 487,715 drivers that reach a load, in 6 minutes for the three windows.
Both runs read all 1,738,358 pins from the SAIFs. Their figures rest on no extracted wire and on
netlists without a clock tree, so they are not kept as results.


What the figures leave out
--------------------------

- Glitches. The simulation has no delays, so only functional toggles are counted.
- The clock tree. The placed databases have none, so clock power covers the gates and the flops'
  clock pins with estimated wires, and it will rise once the tree is built.
- Extracted parasitics. The figures above rest on estimates; ``make power`` on run T's routed
  levels reads extracted parasitics, and its figures stand in ``runs/first_pass_signoff.rst``
  (block 2.6% idle and 24.1% decode-only; the top level alone 15.6% idle, over its 15%).
- Other workloads. One seed of the testbench's workload gives all the activity.
- The macros. Their power is left out of every figure here. The IR analysis takes it as the
  specification states.
- Corners. Power is reported at TT only, as the specification asks.


Sources
-------

- *How far to trust RTL power estimates*, section 2 (the gate-level rung, where a figure with
  less than about 90% of its activity mapped is not to be trusted) and section 7 (every figure
  is reported with its method and window, and more than one window is run).
- *How do you choose activity and corners for power signoff?*, "What To Check" (the SAIF must
  annotate nearly all registers and clock nets, and each number names its activity source).
- *Switching activity capture and annotation*, part 3 (an activity file read under the wrong
  hierarchy path annotates nothing and leaves the tool on its default activity) and part 5 (the
  checklist asks for mapping coverage above 90%, a window that covers the real workload and a
  check of the clock activity).
- *PTPX power analysis, part 1*, section 2 (averaged power from a gate-level activity file, with
  the parasitics read and the unannotated objects listed).
- *Synthesis says 120 mW and signoff says 165 mW. How do you find the gap?*, "Technical
  Explanation" (the clock tree, wire capacitance, glitches and annotation coverage are what an
  early figure leaves out).
