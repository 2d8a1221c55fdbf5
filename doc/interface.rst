KV-cache write scheduler interface
==================================

The block is seen through its top ports (``kv_write_scheduler``), and each hardened slice through
its own ports (``kv_slice``). The top takes beats from the tensor array on the west edge, writes
bursts to four HBM pseudo-channel write ports on the east edge, takes their acknowledgments back,
answers gather queries from the attention engine and is configured over APB from the north end.
The design behind these ports is described in *KV-cache write scheduler*.

Buses indexed by slice are packed with slice 0 in the low bits, and buses indexed by write port
likewise with port 0 in the low bits. For example ``chunk_data[128s+127:128s]`` belongs to
slice s and ``wr_addr[31p+30:31p]`` to port p. A valid and ready pair transfers in a cycle in
which both are high at the rising edge of ``clk``. Every signal is active high except the two
resets.


Top ports
---------

The budget is the part of the clock period that is spent outside the block, counted from the mean
clock arrival at the port registers. In ``shift`` mode every port has 4 ns of the 10 ns shift
clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 9 9 46

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 1.176 ns. West edge, middle.
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``pclk``
     - 1
     - in
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``. North edge.
   * - ``presetn``
     - 1
     - in
     - async
     -
     - APB reset, active low.
   * - ``chunk_valid``
     - 8
     - in
     - clk
     - 470 ps
     - A prefill beat is offered to slice s.
   * - ``chunk_ready``
     - 8
     - out
     - clk
     - 530 ps
     - Slice s takes the beat.
   * - ``chunk_data``
     - 1024
     - in
     - clk
     - 470 ps
     - Eight BF16 elements per slice.
   * - ``chunk_rope``
     - 1024
     - in
     - clk
     - 470 ps
     - Cos and sin of four element pairs per slice.
   * - ``chunk_header``
     - 320
     - in
     - clk
     - 470 ps
     - 40-bit header per slice.
   * - ``append_valid``, ``append_ready``, ``append_data``, ``append_rope``, ``append_header``
     - as ``chunk_``
     -
     - clk
     - as ``chunk_``
     - Decode-append port, with the same format.
   * - ``wr_valid``
     - 4
     - out
     - clk
     - 530 ps
     - A burst is offered on write port p.
   * - ``wr_ready``
     - 4
     - in
     - clk
     - 470 ps
     - The HBM controller takes the burst.
   * - ``wr_addr``
     - 124
     - out
     - clk
     - 530 ps
     - 31-bit burst address per port.
   * - ``wr_data``
     - 1024
     - out
     - clk
     - 530 ps
     - 256-bit burst per port.
   * - ``wr_tag``
     - 36
     - out
     - clk
     - 530 ps
     - 9-bit write tag per port.
   * - ``ack_valid``
     - 4
     - in
     - clk
     - 470 ps
     - One acknowledgment on lane l. There is no ready.
   * - ``ack_tag``
     - 36
     - in
     - clk
     - 470 ps
     - The write tag of the acknowledged burst, 9 bits per lane.
   * - ``gather_query_valid``
     - 1
     - in
     - clk
     - 640 ps
     - A gather query is offered. West edge, middle.
   * - ``gather_query_page``
     - 24
     - in
     - clk
     - 640 ps
     - Page number of the query.
   * - ``gather_query_ready``
     - 1
     - out
     - clk
     - 530 ps
     - The query is taken.
   * - ``gather_resp_valid``
     - 1
     - out
     - clk
     - 590 ps
     - The answer to the query taken five cycles earlier.
   * - ``gather_resp_hold``
     - 1
     - out
     - clk
     - 590 ps
     - The queried page is being written and must not be read yet.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - 4 ns
     - APB control. North edge.
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - 4 ns
     - Byte offset of the register.
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - 4 ns
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - 4 ns
     - Read data.
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - 4 ns
     - Low while the APB side is in reset, high otherwise.
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - 4 ns
     - Error for an unknown offset or a write to a read-only register.
   * - ``scan_en``
     - 1
     - in
     - clk
     - 470 ps
     - Scan shift enable, also the test enable of every clock gate. Its paths are timed in
       the ``shift`` mode, at the 10 ns period.
   * - ``scan_in``, ``scan_out``
     - 37 each
     - in, out
     - clk, pclk
     - 470, 530 ps
     - Chains 4s to 4s + 3 belong to slice s, 32 to 35 to the top on ``clk`` and 36 to ``pclk``.


Slice ports
-----------

Every slice output comes from a register. The ingress inputs reach the slice through the top's
port buffers, and each valid through an AND with the slice's ``ingress_open`` register, so the
top's 470 ps budget applies to them with that delay added. Every other slice input is driven
from a register at the top, or from an AND of two registers for ``step_valid``. The slice's own
port budgets follow from flat timing and are set in its constraints.

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 14 46

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - center, middle
     - Gated core clock from the slice's gate at the top.
   * - ``rst_n``
     - 1
     - in
     - center
     - Core reset, synchronous, active low, one register after the reset synchronizer in the
       slice's channel.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - in, out
     - west
     - Four scan chains.
   * - ``chunk_valid``, ``chunk_ready``, ``chunk_data``, ``chunk_rope``, ``chunk_header``
     - 1, 1, 128, 128, 40
     - in, out
     - west
     - Prefill port of the slice's head.
   * - ``append_valid``, ``append_ready``, ``append_data``, ``append_rope``, ``append_header``
     - 1, 1, 128, 128, 40
     - in, out
     - west
     - Decode-append port.
   * - ``egress_valid``
     - 1
     - out
     - center
     - A link beat is sent.
   * - ``egress_last``
     - 1
     - out
     - center
     - The beat is the second (high) half of a burst.
   * - ``egress_data``
     - 128
     - out
     - center
     - Half of a burst, low half first.
   * - ``egress_addr``
     - 31
     - out
     - center
     - Burst address, valid on both beats.
   * - ``egress_entry``
     - 4
     - out
     - center
     - Tracker entry of the burst's page, valid on both beats.
   * - ``credit``
     - 1
     - in
     - center
     - One pulse for every burst that leaves the top's queue for this slice.
   * - ``ack_valid``
     - 4
     - in
     - center
     - An ack for this slice on lane l.
   * - ``ack_entry``
     - 16
     - in
     - center
     - Tracker entry of lane l in bits [4l+3:4l].
   * - ``gather_query_valid``, ``gather_query_page``
     - 1, 24
     - in
     - center
     - Broadcast query from the top's query register.
   * - ``gather_hit``
     - 1
     - out
     - center
     - Hit register of the compare.
   * - ``step_valid``
     - 1
     - in
     - center
     - A new step starts for this slice. High for one cycle, two cycles after the top's step
       boundary.
   * - ``step_budget``
     - 12
     - in
     - center
     - Tokens allowed in the step, read with ``step_valid``.
   * - ``scale_base``
     - 31
     - in
     - center
     - Burst address of the scale areas, from the channel copy.
   * - ``idle``
     - 1
     - out
     - center
     - The slice holds no work and may be gated.
   * - ``ack_dropped``
     - 1
     - out
     - center
     - High for one cycle in each cycle in which one or more acks are dropped because their
       entry has nothing owed.
   * - ``token_dropped``
     - 1
     - out
     - center
     - A chunk token was dropped because it would resume a closed page.

The parameter ``ROTATOR_PAIRS`` (2 to 4, default 4) sets the rotator width.


Transfers
---------

Ingress
~~~~~~~

A beat is taken when ``chunk_valid[s]`` and ``chunk_ready[s]`` (or the ``append_`` pair) are both
high. A token is exactly 32 beats on one port in order, and the producer may pause between beats.
``chunk_ready[s]`` is the slice's registered ready ANDed with the slice's ``ingress_open``
register and with the synchronized reset of its channel, so it falls as soon as ``rst_n`` falls.
``ingress_open`` is high only while the slice's gate is open and ``core_run`` has been high for
a cycle. The first beat offered to a gated slice is taken one cycle after ``valid`` rises at the
earliest.

A slice takes beats of a token that waits for admission until its skid buffer and held register
are full, so at most three beats of that port are taken before the token starts. While any
tracker entry of a slice owes more than 880 bursts, no token starts on that slice. A chunk token
also waits for a nonzero step allowance, and so does a chunk token that is then dropped for
naming a closed page.

Write ports and acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst is written when ``wr_valid[p]`` and ``wr_ready[p]`` are both high. Once offered, a burst
stays at the port with the same address, data and tag until it is taken, except that a core reset
withdraws it. The HBM controller returns exactly one ack per written burst, on any lane and in any
order, with the burst's tag. Up to four acks are taken per cycle.

Write tag
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [3:0]
     - Tracker entry of the burst's page
   * - [6:4]
     - Slice
   * - [8:7]
     - Reset epoch at the time the burst was offered

Gather
~~~~~~

A query is taken when ``gather_query_valid`` and ``gather_query_ready`` are both high, and one
query can be taken in every cycle. ``gather_query_ready`` is high from the cycle after
``core_run`` rises until the next core reset. For a query taken in cycle q, ``gather_resp_valid``
is high in cycle q + 5 for one cycle, with ``gather_resp_hold``. The response has no ready.

The answer is hold exactly when, in cycle q + 2, the page is valid in a slice's tracker or is
named by a beat that waits in a slice's skid buffer or held register. In port cycles:

- a beat that names the page and is taken at the port in cycle q + 1 is seen, and an earlier
  one while it still waits at ingress or its page is valid in the tracker,
- an ack presented at the port in cycle q - 2 or earlier has been applied, and one presented
  in cycle q - 1 or later has not.

A page is valid in the tracker from the admission of its first beat until its last ack is
applied. So a query answers hold from the cycle in which the page's first beat is taken
(c = q + 1) until the query taken two cycles after the page's last ack (q = k + 2), which
answers no hold.


APB registers
-------------

The APB slave has no wait states. ``apb_pready`` is low while ``presetn`` is asserted and until
its release has passed the synchronizer, so an access started then waits. Registers are read
zero-extended to 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``STEP_PERIOD``
     - RW
     - 4096
     - [15:0] step period in ``clk`` cycles. A value below 64 reads back as written and acts
       as 64.
   * - 0x004
     - ``STEP_BUDGET``
     - RW
     - 4095
     - [11:0] tokens per step per slice, appends included.
   * - 0x008
     - ``SCALE_BASE``
     - RW
     - 0
     - [30:0] burst address of the scale area of page 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] an ack of another epoch was dropped. [15:8] bit 8 + s, slice s dropped an ack for a
       free entry. [23:16] bit 16 + s, slice s dropped a token. All bits are sticky.
   * - 0x010
     - ``STATUS_CLEAR``
     - WO
     -
     - A write of any value clears ``STATUS``. Reads return 0.
   * - 0x014
     - ``EPOCH``
     - RO
     -
     - [1:0] current reset epoch.

Any other offset reads 0 and answers with ``apb_pslverr``. A write to ``STATUS`` or ``EPOCH``
answers with ``apb_pslverr`` and has no effect.

A write completes on the ``pclk`` side without waiting for the core. The register set then crosses
to the core as a whole in one transfer, which starts when a write has changed a value or
``STATUS_CLEAR`` was written, and when the previous transfer has finished. A write that leaves a
register at its present ``pclk``-side value starts no transfer. The core uses a new value from
the cycle after it captures the transfer, which is at most six ``pclk`` periods after the write,
and under two when no transfer is in flight.
The slices use ``SCALE_BASE`` from the cycle after that.
``STATUS`` and ``EPOCH`` reach the ``pclk`` side through two-flop synchronizers, so a read shows
an event or a clear a few cycles late. A status event in the same core cycle as a clear is kept.


Where requests meet
-------------------

Ack and admission on one tracker entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ack presented at a port in cycle k is applied to its tracker entry at the end of slice cycle
k + 3. If a token's count is added to the same entry in that cycle, both take effect, and the
count at the end of the cycle is the old count less the acks plus the addition. Admission reads
the counts one cycle before the token starts, and in between only acks lower them. A token whose
page matched an entry with bursts still owed therefore joins it even when an ack brings the count
to zero before the addition lands, and the entry keeps its page. An entry whose last ack is
applied in a cycle is not free in that cycle. Acks beyond the count are dropped and counted, even
when an addition lands on that entry in the same cycle, and the addition is applied in full. Up
to four acks for one entry in one cycle are applied together.

Gather query at admission or release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A query meets the admission or release of its page under the rule given under `Gather`_. A query
taken in the same cycle as the page's first beat answers hold. A query taken in the cycle in which
the page's last ack is presented, or in the cycle after, answers hold, and one taken two cycles
later answers no hold. A page with beats in two slices, or in a skid buffer and a tracker, answers
hold while either holds it.

Append and chunk token at one slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice chooses its next token one cycle before it starts, and an append beat 0 that waits then
goes first. At a slice with no token in progress, an append beat 0 taken in the same cycle as a
chunk beat 0, or earlier, starts first, and one taken a cycle later follows the chunk token.
With a token in progress the choice falls in the cycle in which its last beat leaves admission,
which the ports do not show, so the order of an append and a chunk token offered near the end of
a token is free. Both tokens are written in either order, and the order decides only which of
them the step allowance admits when it runs out.

Two slices on one write port and bank group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's arbiter grants one burst per cycle. When two slices' head bursts want the same port
and bank group, the bank-group preference does not separate them. A request that has waited 8
cycles has priority. Otherwise the round-robin pointer decides, taking the first requester at or
above the pointer, and the pointer then moves to one past the granted slice. The other request
waits. A slice granted in one cycle is not eligible in the next, because its queue head is being
removed. After reset the last bank group is taken as 0.

The order of two slices' bursts at a port is set by the arbiter and is not promised at the
interface. The bursts of one slice to one port keep the order in which the slice sent them, so a
page that is written again reaches each port after its earlier write. Bursts to different ports
have no order.

Budget change at a step boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step scheduler latches the core's ``STEP_BUDGET`` in the boundary cycle. A value that the core
captured in an earlier cycle is used by that step, and one captured in the boundary cycle itself
waits for the next boundary. ``STEP_PERIOD`` is read at the boundary in the same way and sets the
length of the step that starts there. The first boundary after a reset is the cycle in which
``core_run`` rises. Every slice sees ``step_valid`` exactly two cycles after the boundary, and its
gate is opened for that cycle.

The slice loads its allowance in the cycle of ``step_valid``. A token admitted in that same cycle
is admitted on the old allowance and is not counted against the new one.

APB write during the register reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write completes at once on the ``pclk`` side. The reload transfer carries the values that the
``pclk`` side held when that transfer started, and the first transfer captured after the reset
raises ``core_run``. A write after that start is carried by the next transfer, which follows as
soon as the reload transfer has finished. Whether a write made during the reload is in the first
transfer is therefore free, and the core holds the written value about one transfer later in
either case.

Core reset alone in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the assertion of ``rst_n`` until ``core_run`` rises after its release:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Port
     - Behaviour
   * - ``chunk_ready``, ``append_ready``, ``gather_query_ready``
     - Low as soon as ``rst_n`` falls, without waiting for a ``clk`` edge.
   * - ``wr_valid``
     - Low as soon as ``rst_n`` falls. A burst offered at the port is withdrawn without a
       transfer.
   * - ``gather_resp_valid``, ``gather_resp_hold``
     - Low as soon as ``rst_n`` falls. Queries taken before the reset get no response.
   * - ``ack_valid``
     - Ignored and not counted.
   * - ``wr_ready``
     - Ignored.
   * - APB
     - Unaffected. Accesses complete. ``STATUS`` reads 0 once the cleared bits have crossed.

All queued work is abandoned and every page that was being written is undefined. ``STATUS`` is
cleared. At the assertion ``EPOCH`` advances by one. A release shorter than three ``clk`` edges may
not end the reset, and the next assertion then does not advance the epoch. After the release the
core requests a reload, and ``core_run`` rises when it captures the first transfer that the
``pclk`` side started after seeing the request, about four ``pclk`` periods and seven ``clk``
cycles later. A transfer that was already in flight is captured first and delays the reload by one
transfer. ``gather_query_ready`` rises in the cycle after ``core_run`` rises, and ``chunk_ready``
and ``append_ready`` can rise in the cycle after that. The first step reaches the slices two cycles
after ``core_run`` rises. The reload needs the APB side, so while ``presetn`` is asserted the core
stays in reload with every ready low. An ack that arrives after ``core_run`` with a tag of an older
epoch is dropped and sets ``STATUS`` bit 0.

The 2-bit epoch repeats after four core resets. Every write must be acknowledged before the end
of the third core reset that follows it, or its ack could be taken as current.

APB reset alone in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pready`` is low from the assertion of ``presetn`` until its release has passed the
synchronizer. The APB registers return to their defaults, but no transfer starts, so the core
keeps the values it last received and traffic continues unchanged. The next write that changes a
value sends the whole register set, defaults included. A transfer in flight at the assertion may
or may not reach the core, and it carries the values from before the reset in either case. ``STATUS`` and
``EPOCH`` are kept in the core and read the same after the reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` and ``presetn`` are asserted together for at least one ``clk`` edge, the epoch is cleared to 0, which is the power-on rule. ``clk``
must run during that overlap. Because an APB reset that overlaps a core reset clears the epoch in
the same way, acks of writes issued before such a reset are taken as current when the epoch was
0 before it. Every write issued before a core reset that overlaps an APB reset must therefore be
acknowledged before the reset and its reload end, which holding ``rst_n`` for longer than the
longest ack latency assures.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access in the first cycle after
     - Outcome
   * - ``rst_n`` release, ingress beat
     - Not taken. Ready stays low until the second cycle after ``core_run`` rises, and the beat
       waits.
   * - ``rst_n`` release, gather query
     - Not taken. ``gather_query_ready`` stays low until the cycle after ``core_run`` rises.
   * - ``rst_n`` release, ack
     - Ignored and not counted, like every ack presented before the cycle in which ``core_run``
       rises (the cycle before ``gather_query_ready`` rises). An ack presented in that cycle or
       later is applied.
   * - ``rst_n`` release, APB access
     - Completes normally.
   * - ``presetn`` release, APB access
     - Waits with ``apb_pready`` low until the release has passed the two-flop synchronizer,
       then completes on the default values.
   * - ``presetn`` release, core ports
     - Unaffected.
