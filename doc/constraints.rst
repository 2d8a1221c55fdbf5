Timing constraints
==================

Each level is timed in two modes, and each mode has its own SDC. The SDCs are in ps and fF, the
units of the cell libraries.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Files
   * - ``func``
     - ``clk`` 1,176 ps, ``pclk`` 10,000 ps, ``scan_en`` held at 0
     - ``constraints/kv_write_scheduler.func.sdc``, ``constraints/kv_slice.func.sdc``
   * - ``shift``
     - ``clk`` and ``pclk`` 10,000 ps, ``scan_en`` free
     - ``constraints/kv_write_scheduler.shift.sdc``, ``constraints/kv_slice.shift.sdc``

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%,
early and late. The two SRAM macros come with a typical view only, so their cells are derated by
10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``), so they hold before and
after the clock tree is built.

The top's SDCs set the kit's 320 ps transition limit on every pin (``set_max_transition 320
[current_design]``). The kit's cells carry that limit on their output pins only, which is the
only place where OpenSTA applies a library's limit, and the slice's views carry none, so without
it the slices' input pins had no limit: in run X the gather query, acknowledgment and credit
broadcasts reached 204 of them at up to 1,839 ps, and flat timing read those paths 200 ps and
more worse than the top alone (``runs/run_x.rst``). The slice's own inputs are driven by the
``BUFx2`` of its SDC, so its sign-off is unchanged by this.

``constraints/kv_slice.view.sdc`` is used only to write the slice's timing views for the top. It
has no driving cell and no derate, because the top applies its own to the arcs of the view. Its
clock is propagated, since the views are written from the routed slice with its extracted
parasitics. ``scan_en`` is free in it, so the views carry setup and hold checks on the
``scan_en`` and ``scan_in`` pins.


Top budgets
-----------

The top's budgets are the specification's and are locked in ``signoff/kv_write_scheduler.limits.toml``.
Each figure is the time spent outside the block.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``chunk_``, ``append_``, ``ack_``, ``wr_ready``, ``scan_in[35:0]``
     - ``clk``
     - 470
     -
   * - ``wr_``, ``chunk_ready``, ``append_ready``, ``gather_query_ready``, ``scan_out[35:0]``
     - ``clk``
     -
     - 530
   * - ``gather_query_valid``, ``gather_query_page``
     - ``clk``
     - 640
     -
   * - ``gather_resp_valid``, ``gather_resp_hold``
     - ``clk``
     -
     - 590
   * - ``apb_``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``pclk``
     - 470
     - 530

In ``shift`` every port has 4,000 ps outside, on ``pclk`` for the APB ports and chain 36 and on
``clk`` for the rest.

``clk`` and ``pclk`` are asynchronous. Every path between them passes a synchronizer or a
register that the handshake holds stable, so each keeps a bound of 1,176 ps without clock
latency and has no hold check. ``rst_n`` and ``presetn`` are asynchronous inputs that reach only
the reset synchronizers, and they have the same bound.


Slice budgets
-------------

The slice's budgets are not locked. They are derived from the top, where every slice port faces
either a top port or a top register.

Repeated wire
~~~~~~~~~~~~~

A slice port can lie up to 600 um from the top cell on its other side. Over the slices that wire
runs on M7 with one repeater in every channel, about 150 um apart. A chain of
``BUFx12f_ASAP7_75t_L`` repeaters 150 um apart on M7, timed at the slow corner with the 5% late
derate on the platform's layer resistance and capacitance, takes 58 ps a segment on estimated
parasitics. Four segments and the load of the last one give 250 ps for 600 um.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Slice ports
     - Allowed outside the slice (ps)
     - Budget (ps)
     - Left inside (ps)
   * - ``chunk_``, ``append_`` and ``scan_in`` inputs, ``scan_en``
     - 470 at the top port, 25 in the port buffer, 250 of wire
     - 750
     - 391
   * - ``chunk_ready``, ``append_ready``, ``scan_out``
     - 250 of wire, 35 in the top's gate with the slice enable, 25 in the port buffer, 530 at
       the top port
     - 840
     - 301
   * - ``rst_n``, ``credit``, ``ack_valid``, ``ack_entry``, ``gather_query_``, ``step_``,
       ``scale_base``
     - 100 from the top register through its output gate, 250 of wire, 50 for the top's
       logic
     - 400
     - 741
   * - ``egress_``, ``gather_hit``, ``idle``, ``ack_dropped``, ``token_dropped``
     - 250 of wire, 400 for the top's input logic and setup
     - 650
     - 491

The last column is the period less the budget and the 35 ps of uncertainty. Every slice output
comes from a register, and the inputs on the center-facing edge go straight to registers, so
those paths need far less than is left inside. The ingress budget leaves 391 ps for the skid
buffer's load enable. Minimum delays are 0 on every port, so hold is met without help from the
wire.

In ``shift`` every slice port has 4,000 ps outside on the 10,000 ps clock.


Constraints in the flow
-----------------------

Placement and repair read the ``func`` SDC with ``scan_en`` released, so that the shift paths
through the ``SI`` pins and the ``SE`` pins are timed and get hold repair. The setup of paths from
``scan_en`` is judged in the ``shift`` mode, where ``scan_en`` is free.

Once the clock tree is built, the flow sets ``::clock_tree_built`` to 1 and reads the SDC again.
``at_mean_arrival`` then gives each port delay a reference pin at the register nearest the mean
clock arrival, so the port budgets follow the tree at every corner. Every later stage reads the SDC
that way from the start.


Top exceptions
--------------

The top's only exceptions are the bounds on its asynchronous inputs and on its crossings between
``clk`` and ``pclk``. Each is a ``set_max_delay`` of 1,176 ps with ``-ignore_clock_latency`` and a
``set_false_path -hold`` on the same points. No clock groups and no full false paths are used, so
every crossing keeps a bound, and a path that is added between the clocks later is timed as a
synchronous path rather than ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - From
     - To
     - Reason
   * - ``rst_n``, ``presetn``
     - ``kv_reset_sync`` (three instances)
     - The resets are asserted asynchronously and released through two stages, so the path has no
       fixed relation to either clock.
   * - ``transfer_request`` (``pclk``)
     - First stage of ``u_config_core.u_request_sync``
     - Two-flop synchronizer.
   * - ``transfer_period``, ``transfer_budget``, ``transfer_scale_base``, ``transfer_clear``,
       ``transfer_reload`` (``pclk``)
     - ``clk`` registers of ``kv_config_core``
     - The transfer register is loaded before the request rises and is held until the synchronized
       acknowledge falls. The core captures it no earlier than two ``clk`` edges after the request
       reached the synchronizer.
   * - ``clk`` registers
     - First stages of ``u_ack_sync``, ``u_reload_sync``, ``u_epoch_sync`` and the 17
       ``u_status_sync`` in ``u_apb_regs``
     - One synchronizer per bit. The epoch crosses in Gray code and the status bits are sticky
       levels, so a bit that is caught a cycle late is read correctly.

The bound of one core period is shorter than the two synchronizer stages that the request passes
before the capture, so the held data has settled whenever it is captured. On the synchronizer
chains it keeps the wire from eating into the resolution time of the first stage.

The exceptions name registers by their RTL names as Yosys keeps them (``u_apb_regs.u_ack_sync.meta``,
``transfer_period`` and so on), and the flow stops when a query in either SDC matches nothing, so
a rename in the RTL cannot silently drop an exception.

``scan_en`` is held at 0 in ``func``. In ``shift`` it is free, with the 4,000 ps input delay of
every port in that mode, so its tree to every scan flop's ``SE`` pin and every clock gate's test
enable is timed for setup at the slow corner and for hold at both. Both legs of each scan
flop's multiplexer are then timed at the shift period. The slice instances have slow and fast
views, so they take the 5% derate like the cells. The SRAMs lie inside the slices and are derated
by the slice's own constraints, and the top has no instance with a typical view only.


Top paths inside the block
--------------------------

What the budgets leave for the top at the slow corner, after the 35 ps of setup uncertainty, is
listed below. Port delays count from the mean arrival of the clock at the registers, so clock skew
between a port register and the mean comes out of these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Path
     - Inside (ps)
     - Placed as
   * - ``gather_query_`` port to query register
     - 501
     - Register in the center band beside the west middle pins
   * - Response register to ``gather_resp_`` port
     - 551
     - Register in the center band beside the west middle pins
   * - ``ack_`` port to top ack register, ``wr_ready`` to the write port registers
     - 671
     - Registers in the center band beside the east pins
   * - Write port register to ``wr_`` port
     - 611
     - Output register of each port beside the east pins
   * - Slice ``chunk_ready`` to port, through the AND with the registered enable
     - 611
     - Gate and port buffer in the west I/O column beside the slice
   * - ``chunk_`` and ``append_`` ports to the slice pins
     - 671
     - One port buffer in the west I/O column, level with the slice pin
   * - APB ports to and from ``pclk`` registers
     - 5,965
     - North band

The ingress figure is shared with the slice, whose own budget for those pins is derived under
`Slice budgets`_.
