Scan and four-state checks
==========================

Every functional flip-flop of the slice and the top is replaced by an SDFH scan flip-flop after
floorplanning and stitched by location after global placement. A slice has four chains on
``clk``. The top adds four ``clk`` chains (32 to 35) and one ``pclk`` chain (36) through its
own flops, and chain c of slice s leaves the top at ``scan_out[4s+c]``. The synchronizer stages
and the reset synchronizers stay out of the chains. ASAP7's SDFHx1 has only a QN output, so a
chain inverts once for every flop it passes.

The sign-off command neither traces nor shifts these chains, and it does not look for unknown
values after reset. Two scripts do, and both are run by make:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make scan-check LEVEL=kv_slice ODB=build/kv_slice/3_gplace.odb``
     - ``SCAN CHECK PASS`` or ``FAIL``, then the broken-chain case, which must fail
   * - ``make scan-check LEVEL=kv_write_scheduler``
     - the same for the top (``build/kv_write_scheduler/3_place.odb``), after the slice of
       ``SLICE_ODB`` (default ``build/kv_slice/4_place.odb``)
   * - ``make xcheck``
     - ``XCHECK PASS`` or ``FAIL``, then the case without a reset, which must fail

The targets are in ``tests/checks.mk`` and write to ``build/checks/``. Each exits non-zero when
its check fails, when its fault case passes, or when a tool stops.


Scan shift check
----------------

The placed database is written as a Verilog netlist by OpenROAD after every cell without a
signal pin (taps, fill) has been removed. Cell models come from the Liberty functions, read by
``read_liberty`` in yosys from the kit's typical views at run time. ``read_liberty`` leaves out
the integrated clock gate, so ``ICGx1_ASAP7_75t_R`` has a latch model of its own in
``tests/scan/``. The two SRAM macros are stubs whose read data stays low, since shift never
reads them.

Each chain is traced in the netlist from its ``scan_out`` back to a ``scan_in``, through SDFH
flops (QN to SI), buffers, inverters and, at the top, through the slice's own chain. The trace
gives the chain's length and its inversion (the parity of flops and inverters passed). A trace
fails when a net on the way has no single driver or is driven by any other cell, and when it
ends at another ``scan_in`` than its own.

Verilator builds a bench around the netlist. ``scan_en`` is held high, ``rst_n`` and
``presetn`` are held high, every other input is low, and ``clk`` and ``pclk`` run together at
the 10 ns shift period. Every ``scan_in`` receives its own stream of three segments, each as
long as the longest chain plus 8 cycles: a single one among zeros, random bits, and zeros that
push the random bits out. ``scan_in`` changes at the start of a cycle and ``scan_out`` is read
0.1 ns before the rising edge. Registers start at random values.

A chain passes when its output over the first two segments equals its input delayed by exactly
its traced length, inverted when its inversion is odd. The check also counts every SDFH in the
design, slices included, and fails unless each one lies in a chain. For a chain that fails, the
report says after how many cycles the pattern came back, if it did.

Shift is simulated without delays, so the check proves connection and order only. Hold on the
shift paths, the clock tree (which the placed databases do not contain yet) and any need for
lockup latches are left to timing in the ``shift`` mode. Capture is not simulated, and the bench
is two-state.

At the top, Verilator needed more than 20 minutes to convert the netlist with all eight slice
netlists and was stopped. The slices are therefore simulated as shift registers of the lengths
and inversions traced in the slice netlist, and ``make scan-check`` checks that slice netlist on
its own before the top. The trace of each top chain still runs through the slice netlist.

Results on a copy of the slice's ``3_gplace.odb`` (SHA-256 beginning ``2afddaf5b348``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverted
     - Result
   * - 0
     - 2327
     - yes
     - pass
   * - 1
     - 2327
     - yes
     - pass
   * - 2
     - 2327
     - yes
     - pass
   * - 3
     - 2324
     - no
     - pass

All 9305 scan flops lie in a chain. The check and its fault case took 4.6 minutes together,
most of it in the Verilator builds.

The top has not yet been placed in ``build/kv_write_scheduler``. A placed top from a scratch
build folder, made by the same placement script, was checked with the slice's ``4_place.odb``
of the same day. Every one of the 37 chains passed, and all 86,067 scan flops lie in a chain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inverted
     - Result
   * - 4s to 4s+2 (slice s)
     - 2327
     - yes
     - pass
   * - 4s+3 (slice s)
     - 2324
     - no
     - pass
   * - 32 to 34 (``clk``)
     - 2866
     - no
     - pass
   * - 35 (``clk``)
     - 2864
     - no
     - pass
   * - 36 (``pclk``)
     - 165
     - yes
     - pass

The top check took 2.1 minutes.

The broken-chain case (``tests/cases/break_scan_chain.tcl``) walks back 100 flops from the end
of chain 1 and connects that flop's SI to its own D net. The check then fails as it must::

    u_buffer.u_egress.queue_data\[0\]\[82\]$_DFFE_PP_: SI moved to _00616_
        1    100       no  FAIL, net _00616_ is driven by _64629_/Y (AO22x1_ASAP7_75t_SL) (the pattern never returns)
    9305 scan flops, 7078 of them in chains: FAIL
    SCAN CHECK FAIL

Where a net bears the name of an instance, or the name of a port bit that it does not reach,
Verilog would read it as that object. The netlist writer renames such nets with a ``_net``
suffix and the check prints how many it renamed. The placed top had 40: the nets
``u_slice0_reset`` to ``u_slice7_reset``, which share their names with the slice reset
registers, and nets named ``scan_out[0]`` to ``scan_out[31]`` that are driven by buffers of the
RTL's tie-off and reach no port. Any netlist written from that database without renaming shows
two drivers on those 32 scan outputs.


Four-state check
----------------

The top RTL is run in Icarus Verilog from power-up with every register unknown. Icarus 13
cannot elaborate the RTL as written (variable indices in constant expressions in
``kv_xbar_queue`` and ``kv_arbiter``, and concurrent assertions), so yosys reads it with
``read_slang``, removes the assertions, runs ``proc`` and writes plain Verilog, module by
module, with no initial values. Because ``proc`` turns each ``if`` and ``case`` into
multiplexers, an unknown select gives an unknown result here instead of taking the ``else``
branch, which is closer to gates than the RTL's own simulation. The clock gate uses the latch
model of the scan check. The SRAM models in ``tests/xcheck/`` start with unknown contents, and
an unknown enable makes their read data unknown.

The bench (``tests/xcheck/kv_xcheck_tb.sv``) drives the following sequence:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Time
     - Stimulus
   * - 0 to 50 ns
     - ``rst_n`` and ``presetn`` asserted, every valid, ``wr_ready``, ``apb_psel`` and
       ``apb_penable`` low, every data, tag, page and APB address input unknown
   * - 50 ns
     - ``presetn`` released, then ``rst_n`` at the next falling edge of ``clk``; checking
       starts
   * - 3 us
     - idle clocks end, and STEP_BUDGET is written over APB
   * - then
     - one decode token of 32 beats on slice 0 (K page 0x105, V page 0x106, random BF16
       data), a gather query of page 0x105 that must be held, ``wr_ready`` raised, every burst
       acknowledged in the next cycle, and a second gather that must not be held
   * - about 5.2 us
     - end, with a watchdog at 12 us

Data inputs are unknown whenever their valid is low, so that data which reaches control logic
is seen.

The following outputs are counted as control, because a neighbouring block acts on them in every
cycle without a qualifier of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Read
   * - ``chunk_ready``, ``append_ready``
     - every ``clk`` falling edge
   * - ``wr_valid``
     - every ``clk`` falling edge
   * - ``gather_query_ready``, ``gather_resp_valid``, ``gather_resp_hold``
     - every ``clk`` falling edge
   * - ``apb_pready``, ``apb_pslverr``
     - every ``pclk`` falling edge

``wr_addr``, ``wr_data`` and ``wr_tag`` are qualified by ``wr_valid``, and ``apb_prdata`` is read
only in an access phase, so they may be unknown at other times. ``scan_out`` is tied low in the
RTL. The check passes when no control output is unknown or high impedance at any read after the
release, all 32 beats are taken, 10 bursts are written (4 data and 1 scale burst per page), and
the two gathers answer held and not held.

The check does not cover a reset of one domain alone, a reset in mid-traffic or an access in the
first cycle after a reset, which the top testbench runs. Unknowns in the netlist are left to
the gate-level runs of sign-off, which start from random and all-ones states.

Result on the RTL of commit ``43bea4b``::

    4371 core samples, 10 write bursts, 2 gather responses, 0 unknown
    XCHECK PASS

The conversion, compilation and run take about 35 s together.

The fault case (``tests/cases/unreset_ingress.py``) copies the RTL and removes the reset of the
ingress skid occupancy (``slot_valid``). The registered ready behind it then stays unknown, the
unknown spreads to ``wr_valid``, and the check fails as it must::

    79.968 ns: chunk_ready is xxxxxxxx
    79.968 ns: append_ready is xxxxxxxx
    83.496 ns: wr_valid is xxxx
    only 0 beats of the token were taken
    4838 core samples, 0 write bursts, 2 gather responses, 14439 unknown
    XCHECK FAIL
