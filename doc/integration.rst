Integration notes
=================

The KV-cache write scheduler is placed once per HBM3E stack, as a north-south strip between the
tensor array on its west side and the HBM controllers on its east side. It is delivered as the
top level ``kv_write_scheduler`` with eight placed instances of the hardened slice ``kv_slice``.
Ports and registers are specified in *KV-cache write scheduler interface*, and the sizes below are
derived in *KV-cache write scheduler*.


Outline and pins
----------------

The strip's core is 115.5 um wide and 1,670.2 um tall (aspect 14.5), inside a die of 117.6 x
1,672.4 um. Slices 0 to 3 lie north of the center band and slices 4 to 7 south of it, each
111.1 x 187.4 um, with channels of 8.1 um between them. These are the figures of the top
floorplan on the slice of commit c6065ec. The outline joins the locked limits once the top is
routed.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Place
   * - West
     - ``chunk_`` and ``append_`` of slice s and its four scan chains
     - Beside slice s
   * - West
     - ``gather_query_``, ``gather_resp_``, ``clk``, ``rst_n``, ``scan_en``, the four top
       ``clk`` chains
     - Middle, beside the center band
   * - East
     - ``wr_`` of the four ports and the four ``ack_`` lanes (1,232 pins on M4 and M6)
     - Middle, within the center band
   * - North
     - ``apb_``, ``pclk``, ``presetn``, the ``pclk`` scan chain
     - North end
   * - South
     - none
     -

The ingress bits of each slice enter beside that slice, so the tensor array's outputs for head s
must be routed to that part of the west edge. The top routes signals on M1 to M7 and its power
grid on M7 to M9.


Clocks and resets
-----------------

``clk`` (1.176 ns) enters at the middle of the west edge and ``pclk`` (10 ns) at the north end.
The two are asynchronous, and every crossing between them is inside the block. In scan shift both
clocks run at 10 ns with ``scan_en`` high.

Both resets are active low, are asserted asynchronously and are released inside the block through
two-flop synchronizers. At power-on ``rst_n`` and ``presetn`` must be asserted together for at
least one ``clk`` edge with ``clk`` running, which clears the reset epoch. They may then be
released in either order. The core finishes its reset only after the APB side is out of reset,
because it reloads its registers from there. A core reset is required after scan shift.

A core reset alone abandons all queued work, and every page that was being written at the time
must be written again. Every ready output, ``wr_valid`` and the gather response fall as soon as
``rst_n`` falls. Acks of writes issued before the reset are recognized by their epoch and
dropped. The epoch has two bits and repeats after four core resets, so every write must be
acknowledged before the end of the third core reset that follows it. An APB reset that overlaps
a core reset clears the epoch, so every write issued before such a reset must be acknowledged
before that reset and its reload end. Acks are ignored while a core reset and its reload last,
so holding ``rst_n`` for longer than the HBM controllers' longest ack latency meets both rules.

An APB reset alone returns the registers to their defaults while the core keeps the values it
last received. The next write that changes a register sends the whole set to the core, so
software must write every register again after an APB reset. A write of a value equal to the
register's present value sends nothing.


Power
-----

The block takes VDD and VSS from bumps on a 50 um pitch through M8 and M9, with VDD and VSS
alternating. The top's M7 straps take 9.9% of the M7 tracks over a slice, within the limit of
10%, and each slice takes its supply on M6 pins. The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% at full-load power. The block shares it as 1.8% from the bumps to
the slice pins and 0.6% inside a slice. The drop from the package to the bumps is not part of
this budget.


Producer rules
--------------

The tensor array, as producer, must keep these rules. The block does not check them, except
where a dropped token is noted.

- A token is exactly 32 beats on one port of one slice, beats 0 to 31 in order, K beats first.
  Pauses between beats are allowed.
- Slice s receives one KV head only, and a page number is used by one slice only. The page
  number is 24 bits, and data page p occupies bursts 128 p to 128 p + 127.
- Page layout is read from beat 0. Every token of one page uses the same layout. A page is
  written either by channel-major chunk tiles or by token-major tokens, and decode appends are
  always token-major. The K and V halves of a token may name one token-major page at different
  slots.
- Chunk tokens of a channel-major page come in slot order from slot 0. After a partial flush the
  page stays open, and the next channel-major chunk token on that slice must be either its next
  slot or slot 0 of a new page. A new page closes the open one for good, and a later token of the
  closed page is dropped and recorded in ``STATUS``. A slot-0 token of the page that is filling
  flushes the slots written so far and starts a new image of the page.
- The end-of-chunk flag is set in beat 0 of the last token of a chunk. It flushes the partial
  tile so that the chunk's keys are readable in the same step.
- A page that a chunk will not fill should be flagged token-major. A channel-major tail after a
  full tile stalls the next chunk within the short-tail bound of the specification, and a
  token-major tail does not. A token-major page may later be continued by decode appends.
- Inputs with an exponent field of 255 (infinity and NaN) are outside the interface. Subnormal
  inputs are taken as zero. The header's spare bits are zero.


HBM controller rules
--------------------

- Every written burst is acknowledged exactly once with its tag unchanged, on any lane and in any
  order, and within the epoch bound under `Clocks and resets`_.
- Writes to one address on one port are performed in the order in which they were taken, because
  a resumed page is written again over its earlier image.
- ``wr_ready`` may stay low for any time, and the offered burst stays at the port.
- Appends that each name new pages run at one beat per cycle only while a token's tracker
  entries return within about 256 cycles of its admission, which bounds the useful ack latency.


Attention engine and software
-----------------------------

A gather query is answered exactly five cycles after it is taken. A hold answer means that the
page still has bursts owed or unacknowledged, and the engine asks again later. Each page is read
by its layout, and note that the two layouts place a page's scales differently.

``SCALE_BASE`` must place the scale areas (32 bursts per page, at ``SCALE_BASE`` + 32 p) clear of
every data page in use. A new value applies to every scale burst that the slices form from two
cycles after the core has received it, including those of tokens already taken, so it is written
while no burst is owed or during a core reset. ``STEP_PERIOD`` and ``STEP_BUDGET`` may be written at any time and take
effect at the next step boundary after the core has received them. ``STATUS`` records dropped
acks and dropped tokens and is cleared by a write to ``STATUS_CLEAR`` or by a core reset.
