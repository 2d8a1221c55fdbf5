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
     - ``clk`` and ``pclk`` 10,000 ps, ``scan_en`` held at 1
     - ``constraints/kv_write_scheduler.shift.sdc``, ``constraints/kv_slice.shift.sdc``

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%,
early and late. The two SRAM macros come with a typical view only, so their cells are derated by
10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``), so they hold before and
after the clock tree is built.

``constraints/kv_slice.view.sdc`` is used only to write the slice's timing views for the top. It
has no driving cell and no derate, because the top applies its own to the arcs of the view.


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
``scan_en`` is left to the ``shift`` mode, because its functional input delay does not apply to a
signal that is static in that mode.
