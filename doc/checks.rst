Scan, four-state and flat timing checks
=======================================

Every functional flip-flop of the slice and the top is replaced by an SDFH scan flip-flop after
floorplanning and stitched by location after global placement. A slice has four chains on
``clk``. The top adds four ``clk`` chains (32 to 35) and one ``pclk`` chain (36) through its
own flops, and chain c of slice s leaves the top at ``scan_out[4s+c]``. The synchronizer stages
and the reset synchronizers stay out of the chains. ASAP7's SDFHx1 has only a QN output, so a
chain inverts once for every flop it passes.

The sign-off command neither traces nor shifts these chains, it does not look for unknown
values after reset, and it times each level on its own. Three scripts cover this, and all are
run by make:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make scan-check LEVEL=kv_slice ODB=build/kv_slice/3_gplace.odb``
     - ``SCAN CHECK PASS`` or ``FAIL``, then the broken-chain case, which must fail
   * - ``make scan-check LEVEL=kv_write_scheduler``
     - the same for the top (``build/kv_write_scheduler/4_cts.odb``, after its tree, where its
       chains are stitched again leaf by leaf), after the slice of ``SLICE_ODB`` (default
       ``build/kv_slice/4_place.odb``). On the tree stage of commit 205502c's flow (run C of
       ``runs/top_detailed_route.rst``): 37 chains pass, 86,893 scan flops, every one in a chain
   * - ``make xcheck``
     - ``XCHECK PASS`` or ``FAIL``, then the case without a reset, which must fail
   * - ``make flat-timing``
     - ``FLAT TIMING PASS`` or ``FAIL`` for the final top and slices linked flat
   * - ``make flat-timing-fault``
     - the flat timing check on two bad inputs, where it must fail

The scan and four-state targets are in ``tests/checks.mk`` and write to ``build/checks/``, and
the flat timing targets are in ``tests/timing.mk`` and write to ``build/timing/``. Each exits
non-zero when its check fails, when its fault case passes, or when a tool stops.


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


Flat timing
-----------

Sign-off times the top with the slice's Liberty view in place of the slice, and the slice
against its own port budgets, so no run of it sees a path from a top register to a slice
register through the real cells and wires of both. The flat check links the final netlists of
both levels into one design and times the block as it is built.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Input
     - Default
     - Variable
   * - top netlist
     - ``build/kv_write_scheduler/7_final.v``
     - ``FLAT_TOP_NETLIST``
   * - top parasitics
     - ``build/kv_write_scheduler/7_final.spef``
     - ``FLAT_TOP_SPEF``
   * - slice netlist
     - ``build/kv_slice/8_final.v``
     - ``FLAT_SLICE_NETLIST``
   * - slice parasitics
     - ``build/kv_slice/8_final.spef``
     - ``FLAT_SLICE_SPEF``
   * - constraints
     - ``constraints/kv_write_scheduler.func.sdc`` and ``.shift.sdc``
     -
   * - libraries
     - the kit's SS or FF views in LVT, RVT and SLVT, and the SRAMs' only view
     -

``tests/timing/flat_timing.sh`` runs one OpenSTA session for each mode and corner: ``func`` and
``shift``, each at the slow and the fast corner, ``FLAT_TIMING_JOBS`` (2) at a time. A session
loads one corner only, because with several corners loaded a clock's latency mixes them. The
slice netlist is read as the module ``kv_slice``, not as a view, and the top is linked with no
black boxes. The top's SPEF is read at the top, and the slice's SPEF is read once for each of
the eight instances found by their cell (``read_spef -path u_slice0`` and so on).

The SDC is read with ``::clock_tree_built`` set, so every clock is propagated, and port delays
count from the mean clock arrival over every register of the block, the slices' included. The
top's own sign-off counts only the top's registers, so a port path can differ between the two
by the difference of the means. The SRAMs have a typical view only, so the session derates them
by 10%, as in the slice's own constraints, which the flat run does not read.

The check fails on any of the following:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Fails when
   * - files
     - an input is missing
   * - reading
     - reading the libraries, netlists, SPEFs or SDC gives any warning or error, a cell or module
       does not link, or the top holds other than eight ``kv_slice`` instances
   * - parasitics
     - fewer than 99% of the net drivers that reach a load are annotated
       (``report_parasitic_annotation``, with a partly annotated driver counted as not
       annotated), or no SPEF is given for a level. A driver without a load, such as a dummy
       load of the clock tree or an unused input, has no wire and is left out.
   * - ``scan_en``
     - a cell inside a slice does not see 0 in ``func``, or sees a constant in ``shift``, where
       ``scan_en`` is free and timed
   * - constraints
     - an endpoint is unconstrained or a register has no clock
   * - setup
     - the worst slack at the slow corner is negative, in either mode
   * - hold
     - the worst slack at the slow or the fast corner is negative, in either mode

For each session the check prints the ten worst endpoints of every path group among the paths
that enter the slices (through their pins other than ``clk``) and those that leave them, and
keeps the three worst full paths of each in ``build/timing/flat/``. It then prints a table of
setup WNS and TNS, hold WNS and TNS, the worst slack across the slice boundary, the annotated
share and the unconstrained endpoints, and ends with ``FLAT TIMING PASS`` or ``FAIL``. A session
that stops counts as failed.

Slew, capacitance and fanout limits, pulse width, clock slew and skew, port budgets, setup at
the fast corner and the typical corner are left to sign-off at each level. Coupling capacitance
is grounded as ``read_spef`` does by default, so crosstalk is not timed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault target
     - Input
     - Result
   * - ``flat-timing-fault-period``
     - ``tests/cases/tight_clock.sdc``, the functional SDC with ``clk`` redefined at 400 ps
     - setup fails
   * - ``flat-timing-fault-spef``
     - the slice SPEF with every second net removed (``tests/cases/drop_spef_nets.py``)
     - fewer than 99% of drivers annotated

Both run the functional mode at the slow corner only. Each fails when the check passes or when
it fails for another reason than its own. The SPEF case cannot be made before the slice is
extracted, so it fails until then.

Results
~~~~~~~

Neither final netlist existed when the check was written. It was run on the placed top
(``3_place.odb``, stage key 195dcdd1d79b) and the slice after global routing (``6_groute.odb``,
stage key 7b5d9812c945), each written as Verilog by OpenROAD with fill and taps left out. Without
SPEF, four sessions three at a time took 9.5 minutes and 3.9 GB each:

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 14 14 12 12

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Setup across the boundary (ps)
     - Hold across the boundary (ps)
     - Annotated
     - Unconstrained
   * - ``func``
     - slow
     - -1,143.2
     - -1,745.9
     - -975.3
     - -1,000.1
     - 0%
     - 0
   * - ``func``
     - fast
     -
     - -689.3
     -
     - -371.7
     - 0%
     - 0
   * - ``shift``
     - slow
     - 655.5
     - -1,963.4
     - 2,397.0
     - -1,100.1
     - 0%
     - 0
   * - ``shift``
     - fast
     -
     - -754.0
     -
     - -434.3
     - 0%
     - 0

Every session failed on the missing SPEFs, as it must. The slack is that of a top with no clock
tree. Its registers hang on the clock port's net, so at the slow corner the clock reaches a top
register after 2,720.1 ps with a slew of 1,609.9 ps, and a slice register behind the slice's own
tree after 1,440.9 ps::

                     2720.1 2720.1   clock network delay (propagated)
              1609.9    0.0 2720.1 ^ g_channel[0].scale_base[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                     1440.9 2616.9   clock network delay (propagated)
                            2581.9 ^ u_slice0/u_buffer.u_combiner.scale_addr[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The same netlists were then run with SPEFs that OpenROAD wrote from placement estimates
(``estimate_parasitics -placement -spef_file``), which carry the names of an extraction but not
its values. Each slice copy took its 69,005 nets and the top its 55,411. Of 607,316 drivers,
6,641 stayed unannotated: the outputs of the clock tree's 830 dummy loads in each slice
(``clkload*``) and the unused input ``apb_pwdata[31]``. None of them reaches a load, and every
driver that does was annotated (100%). The sessions took 13 to 21 minutes and 7.5 GB each, most
of it in the boundary reports, since the estimated wire of the top's unbuffered clock net puts
setup at -10,459.9 ps (``func``, slow) and hold at -10,827.3 ps.

The period case failed as it must, at -1,919.2 ps of setup against -1,143.2 ps::

    FAIL func slow: setup WNS -1919.2 ps, TNS -35708552.0 ps
    core clock at 400 ps: flat timing failed as it must

The SPEF case, on the estimated slice SPEF with 34,502 of its 69,005 nets removed, failed as it
must::

    FAIL func slow: 54.06% of 600675 net drivers with a load annotated, limit 99%
    half of the slice's nets without parasitics: flat timing failed as it must

Not yet run: the final netlists and their extracted SPEFs, which do not exist yet.
