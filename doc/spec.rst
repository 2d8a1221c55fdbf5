KV-cache write scheduler
========================

The KV-cache write scheduler (``kv_write_scheduler``) takes the keys and values that the
tensor array produces for one HBM3E stack and writes them to HBM in the page layout that the
attention engine reads. Keys are rotated (RoPE), and keys and values are quantized to FP8 E4M3
with one power-of-two scale per block of 32 elements. While a page is still being written, the
block answers the attention engine's gather queries for that page with a hold flag.

The chip has four of these blocks, one per HBM3E stack. Each is a north-south strip that is
placed between the tensor array on its west side and the HBM controllers on its east side. The
block is built in ASAP7 for an 850 MHz core clock (1.176 ns). It contains eight hardened copies
of one slice (``kv_slice``, instances ``u_slice0`` to ``u_slice7`` from north to south) and a
top level. Each slice writes one KV head of 128 channels. The top connects the slices to four
256-bit HBM pseudo-channel write ports, returns acknowledgments to the slices, answers gather
queries, schedules steps and holds the APB registers.

Every port, register and cycle-level outcome is specified in *KV-cache write scheduler
interface*. This document describes the design behind them.


Data flow
---------

A token of one head arrives at one slice as 32 beats on one of two ingress ports, the 16 key
(K) beats first and then the 16 value (V) beats. Prefill chunks use the ``chunk_`` port and
decode appends use the ``append_`` port. Each beat carries eight BF16 elements, the cos and sin
values of its four element pairs and a 40-bit header. A slice takes one beat per cycle, so a
token's K and V take 32 cycles.

K beats are rotated, and both halves are then quantized. V beats, the K beats of decode appends
and the K beats of pages flagged token-major are combined into 32-byte bursts as they arrive.
The K beats of channel-major chunk pages are collected in the combining buffer as 32-token tiles
and are turned into channel bursts when the tile is flushed. Every burst leaves the slice as two
128-bit beats with its address and tracker entry, crosses to the top on a credit link and is
written through one of the four write ports. The write tag names the slice, the tracker entry
and the reset epoch, and the HBM controller returns it as an acknowledgment.

Each slice keeps a tracker of the pages for which bursts are owed or unacknowledged. A gather
query is broadcast to all slices, compared with every tracker entry and with every beat that
waits at ingress, and the eight hit bits are merged into one answer exactly five cycles after
the query was accepted.


Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``kv_ingress``
     - One per port. Two-entry skid buffer with a registered ready.
   * - Step admission
     - ``kv_admit``
     - Chooses the next token, reserves tracker entries, keeps the tile state and issues flush
       commands.
   * - Key rotator
     - ``kv_rotator``
     - Rotates ``ROTATOR_PAIRS`` element pairs per cycle in three stages. V beats pass with the
       same delay.
   * - Quantizer
     - ``kv_quantizer``
     - Four-beat delay line, block maximum and E4M3 conversion of eight lanes.
   * - Combining buffer
     - ``kv_buffer``
     - Channel-major tile writes into four ``fakeram_256x64`` macros, scale records in one
       ``fakeram7_256x32`` macro, and the flush engine.
   * - Token-major combiner
     - ``kv_token_combiner``
     - Packs four FP8 words into one burst and adds the scale burst of each token half.
   * - Egress
     - ``kv_egress``
     - Four-burst queue and the credit link to the top. Produces ``advance``.
   * - Tracker
     - ``kv_tracker``
     - Sixteen entries of page, owed count and reservation. Gather compare.
   * - Memory wrappers
     - ``kv_ram_256x64``, ``kv_ram_256x32``
     - Enable, write, address and data around the macros. Read data follows an enabled read by
       one cycle.

Ingress
~~~~~~~

Each ingress port has a two-entry skid buffer. Its ready output is registered and is high when
the buffer will have room in the next cycle, so one beat per cycle is sustained. The page fields
of both buffer entries are given to the gather compare.

Step admission
~~~~~~~~~~~~~~

Admission handles one token at a time and passes its beats on one per cycle. When no token is in
progress and a beat 0 waits, an append is taken first. A chunk token is taken only when the step
allowance is above zero. Appends are taken whatever the allowance. Every admitted token, append
or chunk, decrements the allowance, which saturates at zero. The allowance is loaded with the
step budget in the cycle in which the slice sees ``step_valid``.

A token is admitted only when the tracker can take it. Its K page must match a valid entry or
find a free one, and one more free entry must exist, which is reserved for the V page. The V page
number is read from beat 16, so the reservation keeps a token from stalling both ports halfway
through. An entry whose count is above 880 blocks the admission of a token that needs it. The
largest single addition is 132, so the 10-bit count never passes 1,012.

When ``ROTATOR_PAIRS`` is below 4, admission leaves ceil(4 / ``ROTATOR_PAIRS``) - 1 empty cycles
after every K beat, and key throughput falls by the same factor. All stages from admission to the
buffer input move together on one registered enable (``advance``) from the egress unit. While it
is low no stage changes and admission takes no beat.

Key rotator and quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator has three stages and a latency of three advancing cycles. ``ROTATOR_PAIRS`` may be
2, 3 or 4, and the default is 4. The rope field of V beats is ignored.

The quantizer holds the four beats of a block in a delay line while it finds their largest
exponent, then converts the eight lanes of each beat in two stages. Beats leave in the order in
which they arrived, and the latency is not fixed because empty cycles may fall between the beats
of one block.

Combining buffer and flush engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combining buffer holds chunk K tiles only. A tile is one channel-major K page of 32 token
slots, 512 words of 64 bits. Bank 0 consists of macros 0 and 1 and bank 1 of macros 2 and 3.
Slot t of a tile is written to macro 2 x bank + t[0] at address {t[4:1], kbeat[3:0]}, where
kbeat is the K beat index 0 to 15. The token's four K block scales are written as one 32-bit
record to the scale macro at address {3'b000, bank, t[4:0]}, with the scale of block b in byte b.

A flush command gives the bank, the number of valid slots (1 to 32), the page, the tracker entry
and whether the tile is kept. Commands pass from admission to the buffer through a small queue.
A command starts when the beat that carries its marker reaches the buffer, so the last write to
the tile has been done. The flush engine performs a corner turn. For each kbeat j from 0 to 15 it
reads the 32 words of that kbeat, two per cycle (even and odd slot from the two macros of the
bank), into a 32 x 64-bit register, with slots at or above the valid count taken as zero. It then
sends the eight channel bursts 8j to 8j + 7. After the data it reads the 32 scale records and
sends four scale bursts. Token-major bursts take priority over the flush engine at the egress
queue.

A macro is enabled only in a cycle in which it is read or written. Appends and token-major pages
never enable the 256x64 macros, so decode-only traffic leaves them off.

Token-major combiner
~~~~~~~~~~~~~~~~~~~~

V beats and token-major K beats are combined without SRAM access. The four FP8 words of one block
make one burst, and after block 3 of a half one scale burst follows. Each token therefore sends
five bursts per token-major half.

Egress
~~~~~~

The egress queue holds four bursts with their addresses and tracker entries. A burst is sent
only when a credit is available, as two link beats with the low 128 bits first. The slice starts
with three credits and gets one back with each ``credit`` pulse.

Tracker and gather compare
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 entries holds a page number, a 10-bit count of bursts owed or unacknowledged and a
reserved flag. An entry is valid while its count is above zero, and free when its count is zero
and it is not reserved. The counting rules are given under `Tracker and gather ordering`_.

The gather compare registers the query page, compares it with every valid entry and with the page
field of every beat in either skid buffer, and registers the result in the hit register. The hit
register is zero in a cycle that follows no query.

Idle
~~~~

The slice's ``idle`` output is registered. It is high only when both skid buffers are empty, no
token is in progress, the pipeline, combiner and flush engine are empty, no flush is queued, the
egress queue is empty, all three credits are back, no tracker entry is valid or reserved, no
tile is filling or open, the hit register is clear and the ack register is empty. It follows
the slice's state by one cycle, which the top allows for when it gates the slice.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Crossbar input queues
     - ``kv_xbar_queue``
     - One per slice. Registers the egress beats, assembles bursts, holds three and returns a
       credit for each burst that leaves.
   * - Arbiters
     - ``kv_arbiter``
     - One per write port, eight requesters, bank-group aware.
   * - Write ports
     - ``kv_write_port``
     - Two-entry skid buffer and the output register of each port.
   * - Acknowledgment return
     - ``kv_ack_return``
     - Registers the ack lanes, drops acks of another epoch and routes the rest to their slice.
   * - Gather merge
     - ``kv_gather_merge``
     - Query register, registered broadcast, OR of the eight hits and response register.
   * - Step scheduler
     - ``kv_step_scheduler``
     - Step period counter and budget broadcast.
   * - Slice clock control
     - ``kv_slice_clock``
     - Registered enable and clock gate of each slice.
   * - APB registers
     - ``kv_apb_regs``
     - APB slave on ``pclk`` and the sending side of the register transfer.
   * - Core register copy
     - ``kv_config_core``
     - Receiving side of the register transfer, reload request, sticky status and reset epoch.
   * - Wrappers
     - ``kv_clock_gate``, ``kv_sync``, ``kv_reset_sync``
     - Clock gate cell, two-flop synchronizer and reset synchronizer.

Ingress ports pass straight to the slice pins through port buffers only. Each ready output is
the slice's ready ANDed with the slice's registered gate enable and with ``core_run``, which is
high once the core is out of reset and its register reload has finished.

Crossbar and arbiters
~~~~~~~~~~~~~~~~~~~~~

Each crossbar input queue holds three bursts. Only its head burst requests a write port, chosen
by address bits [1:0], so the bursts of one slice reach any one port in the order in which the
slice sent them. Each port's arbiter grants at most one burst per cycle by these rules, in order:

#. A request that has waited 8 cycles or more has priority, with round robin among such
   requests.
#. Otherwise a request whose bank group (address bits [3:2]) differs from that of the port's
   last grant is preferred, with round robin among them.
#. If no request differs, round robin among all requests decides.

The round-robin pointer moves to one past the granted input. A grant moves the burst into the
port's two-entry skid buffer, and ``wr_valid``, ``wr_addr``, ``wr_data`` and ``wr_tag`` come
from its output register. A burst that has been offered stays at the port until ``wr_ready``
takes it, except that a core reset withdraws it.

Acknowledgment return
~~~~~~~~~~~~~~~~~~~~~

An ack presented at a port is registered in the center band. There its epoch is compared with the
current one, and an ack of another epoch is dropped and sets the sticky status bit. The rest are
decoded by slice into a lane register for each slice and registered again in the slice, where the
tracker applies them. Acks are ignored while the core is in reset or reloading its registers.

Gather merge
~~~~~~~~~~~~

The query is registered beside the port, broadcast to the eight slices, compared there, and the
eight hit bits are ORed into a merge register and then a response register. The registers and
their cycles are listed under `Gather pipeline`_.


Data formats
------------

Beat and header
~~~~~~~~~~~~~~~

A beat carries 128 bits of data with BF16 element j in bits [16j+15:16j], 128 bits of rope with
the cos of pair i in bits [32i+15:32i] and its sin in bits [32i+31:32i+16], and a 40-bit header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [23:0]
     - Page number. K beats carry the K page and V beats the V page.
   * - [28:24]
     - Token slot in the page, 0 to 31.
   * - [33:29]
     - Beat index, 0 to 15 for K and 16 to 31 for V. The slice counts beats itself and does not
       check this field.
   * - [34]
     - End of chunk. Read from beat 0 of a chunk token.
   * - [35]
     - Page layout, 0 for a channel-major tile and 1 for token-major. Read from beat 0.
   * - [39:36]
     - Spare, zero.

The slice takes the K page and slot from beat 0 and the V page and slot from beat 16. A token is
exactly 32 beats on one port, in order. Its K page is channel-major only when the token came on
``chunk_`` with layout 0 in beat 0. Appends are always token-major, whatever the flag, and every
V page is token-major.

Rotation
~~~~~~~~

Rotation acts on K beats only. Pair i consists of elements x = 2i and y = 2i + 1 with cos c and
sin s, and gives x' = x c - y s and y' = x s + y c. The products and their sum are exact, and each
result is rounded once to BF16, round to nearest even.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - Input with exponent field 0 (zero or subnormal)
     - Taken as zero
   * - Exact zero result
     - +0 (0x0000)
   * - Rounded magnitude below 2^-126
     - +0 (0x0000)
   * - Rounded magnitude above the largest finite BF16
     - 0x7F7F with the sign kept
   * - Input with exponent field 255
     - Outside the interface, result unspecified

Quantization
~~~~~~~~~~~~

A block is four consecutive beats of one half (K beats 4b to 4b + 3 after rotation, or V beats
16 + 4b to 16 + 4b + 3), which is 32 channels of one token, with block index b from 0 to 3. For
each element E is its biased BF16 exponent field, taken as 0 for zero and subnormal values. The
block exponent M is the largest E of its 32 elements.

The stored scale S is M - 8 when M is at least 8 and 0 otherwise. The scale's value is
2^(S - 127). An all-zero block has M = 0 and so S = 0. Without the clamp at 0 the 8-bit scale
would wrap for blocks whose largest element is below 2^-119.

Each element x is encoded as v = x 2^(127 - S), rounded to nearest even into E4M3 (bias 7,
exponent field 0 worth mantissa/8 x 2^-6) and saturated to 448 (magnitude 0x7E). The encodings
0x7F and 0xFF are never produced. An element that is zero or subnormal in BF16 encodes as 0x00.
Any other element keeps its sign, even when its magnitude rounds to zero (0x80). With the offset
of 8 the largest elements of a block scale into [256, 512), so those above 448 saturate.

The FP8 word of a beat is 64 bits with element j in bits [8j+7:8j].

Pages and scales
~~~~~~~~~~~~~~~~

A burst is 32 bytes. The slice sends it as two 128-bit link beats with the low half first, and
the write port writes it as one 256-bit word. The burst address is a 31-bit burst index. Data
page p starts at burst p x 128 (128 bursts, 4 KiB), and its scale area starts at ``SCALE_BASE``
+ 32 p, wrapping at 31 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Page
     - Burst
     - Contents
   * - Channel-major K page
     - base + c, c = 0 to 127
     - Channel c of the 32 slots. Byte t (bits [8t+7:8t]) is slot t's FP8 value of channel c.
       Slots that were not written are zero.
   * - Token-major page
     - base + 4t + b
     - Block b of slot t. Bits [64w+63:64w] are the FP8 word of beat 4b + w of that half.
   * - Channel-major K scales
     - scale area + k, k = 0 to 3
     - Slots 8k to 8k + 7. Bits [32u+8b+7:32u+8b] are the scale of block b of slot 8k + u.
       Slots that were not written are zero.
   * - Token-major scales
     - scale area + t
     - Bits [8b+7:8b] are the scale of block b of slot t. All other bits are zero.

A channel-major tile sends its 128 data bursts and then its four scale bursts. A token-major half
sends its four data bursts and right after them its scale burst. Note that the two layouts place
the scales of one page differently, so the attention engine reads each page by its layout flag.

Address map
~~~~~~~~~~~

The write port (HBM pseudo-channel) of a burst is address bits [1:0] and its bank group is
address bits [3:2].

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Burst
     - Write port
     - Bank group
   * - Channel-major data, channel c
     - c[1:0]
     - c[3:2]
   * - Token-major data, slot t, block b
     - b
     - t[1:0]
   * - Channel-major scale k
     - (``SCALE_BASE`` + k)[1:0]
     - (``SCALE_BASE`` + k)[3:2]
   * - Token-major scale, slot t
     - (``SCALE_BASE`` + t)[1:0]
     - (``SCALE_BASE`` + t)[3:2]

The four blocks of a token half therefore go to the four ports, and consecutive slots move to
the next bank group. The eight bursts of one kbeat of a tile visit every port twice, in two bank
groups.

Write tag
~~~~~~~~~

The write tag is 9 bits: the tracker entry in [3:0], the slice in [6:4] and the reset epoch in
[8:7]. The HBM controller returns it unchanged as the ack tag.


Tracker and gather ordering
---------------------------

A page stays in the tracker from the admission of its first beat until its last owed burst is
acknowledged. Counts are added at admission, before any burst of the token exists, so a page
never looks free while a burst for it is still inside the slice or the top.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Page
     - Added
     - When
   * - K page, token-major
     - 5
     - Beat 0 of the token (4 data bursts and 1 scale burst)
   * - K page, channel-major
     - 132
     - Beat 0 of the first token of a tile after the tile is opened or resumed (the tile is
       then armed, and its next flush disarms it)
   * - V page
     - 5
     - Beat 16, to the matching entry or else to the reserved entry

V scales are written per token, right after the token's V data, so the five bursts added at
beat 16 cover everything the token writes to its V page. Each ack decrements its entry. Up to
four acks, one per lane, apply in one cycle and may name the same entry. An ack for an entry with
count zero, or one more than the count, is dropped, leaves the count at zero and pulses
``ack_dropped``, which sets the slice's bit in ``STATUS``.

A gather answer is hold when the queried page is valid in any slice's tracker or names a beat
that waits in any skid buffer. The skid buffer compare covers the cycles between a beat's
acceptance and its admission, so a page is visible from the cycle after its first beat is
accepted until its last ack has been applied. The same rule in port cycles is given in the
interface document.


Channel-major tiles
-------------------

A slice keeps at most one current tile, which is filling or open, and any number of banks that
are flushing. A chunk K token of page P and slot s with layout 0 is placed at its beat 0 by the
first rule that applies:

#. The current tile is filling page P and s is its next slot. The token joins it.
#. The current tile is open (flushed partly and kept) with page P and a fill count of s. The
   token resumes it once that bank's flush has finished, and waits until then. The tile is armed
   again and the whole page will be written again.
#. s is 0. The token starts a new tile. A filling current tile of another page gets a partial
   flush and is closed, with the flush marker on this token's beat 0. An open current tile is
   closed. The new tile takes a bank that is neither flushing nor held by the current tile, and
   the token waits for one.
#. Otherwise the token is dropped whole. Its 32 beats are consumed, nothing is written, the
   tracker and the allowance are unchanged, and ``token_dropped`` pulses, which sets the slice's
   bit in ``STATUS``. A closed page is therefore never resumed, because resuming it would
   overwrite its earlier keys with zeros.

A tile is flushed in these cases:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - Kept open
     - Marker
   * - The token in slot 31 fills the tile
     - no
     - That token's beat 31
   * - The token has end of chunk set
     - yes
     - That token's beat 31
   * - The allowance reaches zero with the admission of any token while the tile is filling
     - yes
     - That token's beat 31
   * - A new tile replaces it (rule 3)
     - no
     - The new token's beat 0

A partial flush writes the unused slots of the K bursts and scale bursts as zero, so the tokens
written so far are readable in the same step. The tile stays in its bank with its scale records
until a chunk token of another page closes it. V bursts are written per token only, so a partial
V page needs no fill.


Step scheduling
---------------

The step scheduler counts a fixed period of ``STEP_PERIOD`` core cycles. A value below 64 acts as
64. At each boundary it sets a pending step for every slice and latches the core's current
``STEP_BUDGET`` into the broadcast budget register, so a new budget takes effect at the first
boundary after the core has received it. One step is also issued right after each register
reload.

A pending step reaches slice s as ``step_valid`` only in a cycle in which that slice's gate
enable is high, and the pending bit clears then. The slice loads its allowance with the budget
on that pulse. Appends count against the budget and are never blocked by it, and chunk tokens
fill the rest. A budget above ``STEP_PERIOD`` / 32 never cuts a chunk, because a slice admits at
most one token per 32 cycles. The defaults (4,096 cycles and 4,095 tokens) leave
chunks uncut.


Clock gating and idle
---------------------

Each slice's clock is gated at the top by one ``kv_clock_gate`` in the channel outside the
slice's clock pin. The gate enable is registered, and its next value is high when any of these
holds:

- the core reset or the register reload is in progress,
- ``chunk_valid`` or ``append_valid`` of the slice is high, or was high in the previous cycle,
- a step is pending for the slice,
- the top's ack register or the slice's ack lane register holds an ack for the slice,
- the slice's crossbar input queue holds a beat, a burst or a credit,
- the slice does not report ``idle``.

The term for the previous cycle's ``valid`` keeps the gate open while ``idle`` still shows the
state before a beat was taken, to avoid stopping the slice with that beat in its skid buffer.

The slice's ready outputs and its ``step_valid`` are ANDed with the registered enable. A beat is
therefore accepted only in a cycle in which the slice is clocked, and a step is held until the
slice is clocked. The first beat offered to a gated slice is accepted one cycle after ``valid``
rises, when the enable has opened the gate. An ack opens the gate through the top's ack register
one cycle before it reaches the slice. Credits and gather queries need no such term, because a
gated slice has all its credits and holds no page. The top takes an egress beat only when the
slice was clocked as it was launched, and the gather merge ignores the hit of a slice that was not
clocked in its compare or hit cycle.

Inside the slice every data register loads only under a valid or enable, and synthesis maps
these enables onto clock gates, which gives the per-unit gating. Every gate takes ``scan_en`` on
its test enable. The specification's limit is 90% of flops behind a gate at each level.


Resets
------

Each clock domain has a ``kv_reset_sync`` (asynchronous assertion, two-stage release), and these
are the only flops with an asynchronous reset. Every other flop has a synchronous reset or none.
The synchronized core reset reaches each slice's ``rst_n`` pin through one register stage in the
channel beside the slice.

Core reset
~~~~~~~~~~

A core reset alone (``rst_n``) abandons all queued work in the slices and the top. From its
assertion until the register reload has finished, every ready output is low, ``wr_valid`` and
``gather_resp_valid`` are low, acks are ignored, and every slice gate is held open so that the
slices' synchronous resets act. A burst offered at a write port is withdrawn without a transfer.
Pages that were being written are undefined and must be written again.

After the release the core requests a reload of the whole register set from the ``pclk`` side.
The first register transfer that the core captures after the reset finishes the reload and
raises ``core_run``, and one step is issued. The reset epoch in the write tags advances by one,
so acks that arrive late for writes issued before the reset are dropped and counted in
``STATUS``.

APB reset
~~~~~~~~~

An APB reset alone (``presetn``) returns the APB registers to their defaults, and ``apb_pready``
stays low until the release has passed the synchronizer. The APB reset starts no transfer, so the
core keeps running on the values it last received. Note that the next transfer carries the whole
register set, so the first APB write after an APB reset also sends the defaults of every register
that was not written again.

Register transfer
~~~~~~~~~~~~~~~~~

Register values cross from ``pclk`` to ``clk`` through a four-phase request and acknowledge
handshake with the transfer register held stable while the request is high. A transfer starts
when a write has changed a value, or a reload has been requested, and the synchronized
acknowledge is low. An APB write completes without waiting for the core. ``STATUS`` crosses back
with one ``kv_sync`` per bit, since its bits are sticky levels.

Reset epoch
~~~~~~~~~~~

The 2-bit reset epoch is kept in the ``clk`` domain and is not cleared by the core reset. At each
core reset it advances by one. When both resets are asserted together, which is taken as
power-on, it is cleared instead. The APB reset is brought into the ``clk`` domain for this by a
second ``kv_reset_sync``.

The design cannot tell an APB reset asserted during a core reset from power-on, and such a reset
clears the epoch. When the epoch was already zero, acks of writes issued before the reset carry
the current epoch and are taken as current, and they can free a new entry early. The epoch also
repeats after four core resets. Both cases are avoided when ``rst_n`` is held asserted for longer
than the longest acknowledgment latency, because every late ack then arrives while acks are
ignored.


Floorplan
---------

The block is a strip with slices 0 to 3 north of a center band and slices 4 to 7 south of it.
Slices 4 to 7 are mirrored about the x axis, so every slice's center-facing edge faces the band.
A west I/O column about 4 um wide runs the full height and holds the ingress and scan port
buffers beside each slice.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region, north to south
     - Height (um)
     - Contents
   * - North band
     - 12
     - APB slave and registers, ``pclk`` scan chain
   * - Slices 0 to 3 and three channels
     - 4 x 151 + 3 x 8
     - Slice gates and reset registers in the channels
   * - Center band
     - 90
     - Crossbar, arbiters, write ports, ack return, gather merge, step scheduler
   * - Slices 4 to 7 and three channels
     - 4 x 151 + 3 x 8
     -
   * - Total
     - 1,358
     -

With the I/O column the strip is about 93 um wide, and the floorplan rounds it to 94 um. The
aspect ratio is about 14.5, against the specification's 15. The channels of 8 um are within the
specification's 10 um.

Slice outline
~~~~~~~~~~~~~

The outline follows the slice's cell area with scan flops, and not its instance count. The
specification's 54% utilization is taken over cells, taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Quantity
     - Estimate
     - First synthesis
   * - Scan flops
     - 6,800 x 0.3645 um2 = 2,480 um2
     - not yet run
   * - Other cells
     - 21,000, about 1,620 um2
     - not yet run
   * - Cell area
     - 4,100 um2
     - not yet run
   * - Macro area
     - 4 x 702.2 + 351.1 = 3,160 um2
     - 3,160 um2
   * - Outline area at 54%
     - (4,100 + 3,160) / 0.54 = 13,440 um2
     - not yet run
   * - Outline at 1.7 : 1
     - 89 x 151 um
     - not yet run

The cell figures are estimates until first synthesis reports the cell area with scan flops, and
the outline is then recomputed from that area. The four 256x64 macros (16.72 x 42 um each) form a
row along the edge away from the center, as two facing pairs (FN then N). Each pair shares one
pin channel of about 8.5 um that is kept free of cells, which takes 66.9 + 17.0 = 83.9 um of the
89 um width and leaves 5.1 um for halos. The 256x32 macro (8.36 x 42 um) stands at the east edge
on the center side of the row with its pins facing west. Every SRAM input needs about 50 ps of
hold delay at every corner, so room for about five buffers per input is kept near the pins.
Ingress enters on the west edge, the rotator and quantizer occupy the middle, and the egress
queue, tracker and gather compare lie along the center-facing edge with their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 30

   * - Edge
     - Signals
     - Pins
     - Room
   * - Slice west, 151 um, M4 and M6
     - 2 ports x (297 inputs + ready), 8 scan, ``scan_en``
     - 605
     - 5,505 tracks, 9.1 a pin
   * - Slice center-facing, 89 um, M5
     - 169 outputs, 92 inputs with ``clk`` and ``rst_n``
     - 261
     - 1,854 tracks, 7.1 a pin
   * - Top east, center band, 90 um, M4 and M6
     - 4 write ports x 298, 4 ack lanes x 10
     - 1,232
     - 3,281 tracks, 2.7 a pin
   * - Top west, 1,358 um
     - 8 x 596 ingress, 64 slice scan, top scan, gather, ``clk``, ``rst_n``
     - about 4,870
     - in the I/O column beside each slice
   * - Top north, 94 um, M5
     - APB, ``pclk``, ``presetn``, ``pclk`` scan chain
     - 85
     - 1,958 tracks

An ingress port brings 297 input bits (valid, 128 data, 128 rope and 40 header) and returns one
ready. A write port has 297 output bits (valid, 31 address, 256 data and 9 tag) and one ready
input, and an ack lane has 10 inputs. The 169 slice outputs on the center-facing edge are the 165
egress link bits and ``gather_hit``, ``idle``, ``ack_dropped`` and ``token_dropped``.

Egress routing over the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices route M1 to M6, so every signal between a slice and the center band runs north or
south on M7 over the slices between them. The busiest cross-section lies over slice 3 (and
slice 4), where the signals of the three slices beyond it pass.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Signals over slice 3
     - Per slice
     - Wires
   * - Egress and status outputs of slices 0 to 2
     - 169
     - 507
   * - Acks, credit, ``step_valid`` and reset of slices 0 to 2
     - 23
     - 69
   * - Shared broadcasts (gather query, step budget, scale base)
     -
     - 68
   * - Register transfer between the north band and the center band
     -
     - about 80
   * - Total
     -
     - about 724

Over an 89 um slice M7 has 1,390 tracks at a pitch of 0.064 um. Supply straps take at most 10%,
which leaves 1,251 tracks for signals. The egress bits alone take 41% of them and all signals
about 58%. Each wire gets one repeater in every channel it crosses, so the longest run (slice 0
to the middle of the band, about 520 um) has three repeaters, and every transfer between a slice
and the top is a single-cycle path from register to register.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns
     - Core, all slices and the center band
   * - ``pclk``
     - 10 ns
     - APB slave and registers, asynchronous to ``clk``
   * - ``clk``, ``pclk`` in ``shift``
     - 10 ns
     - Scan shift, with ``scan_en`` high

``clk`` enters at the middle of the west edge and is one tree with a spine north and south over
the slices on M7 and buffers in the channels. Each slice's clock pin is at the middle of its
center-facing edge and is driven by the slice's gate in the channel outside it. The tree balances
the top's registers to the slices' internal registers, because every transfer between the top
and a slice is a single-cycle path. The only crossings between ``clk`` and ``pclk`` are the
register transfer, the ``STATUS`` and ``EPOCH`` bits and the APB reset into the epoch logic.

There are 37 scan chains: four per slice with their ports at that slice's west edge, four top
``clk`` chains at the middle of the west edge and one ``pclk`` chain at the north end. A core
reset is required after scan shift.


Throughput and latency
----------------------

Full-load egress
~~~~~~~~~~~~~~~~

At full load every slice takes one beat per cycle on sustained prefill, one token per 32 cycles.
A token then sends 4 channel-major K bursts (128 per 32 tokens), 4/32 of a K scale burst and 5 V
bursts, which is 9.125 bursts. Back-to-back appends send 5 K and 5 V bursts per token.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Traffic
     - Bursts per cycle per slice
     - Of the credit limit (0.43)
     - Write port busy
   * - Sustained prefill
     - 0.285
     - 67%
     - 57%
   * - Back-to-back appends
     - 0.3125
     - 73%
     - 62.5%

A burst occupies the link for two cycles, so the link is busy in 57% and 62.5% of the cycles.
The credit limit is derived under `Credit loop`_. The port figure assumes all eight slices and an
even spread over the four ports, which the address map gives for data bursts.

Credit loop
~~~~~~~~~~~

A credit that the slice spends in cycle 0 can be spent again in cycle 7 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - The slice starts a burst and spends a credit
   * - 1, 2
     - The two beats are in the slice's egress register
   * - 2, 3
     - The two beats are in the top's input register
   * - 4
     - The assembled burst requests its write port, and the arbiter decides
   * - 5
     - The registered grant pops the burst from the queue
   * - 6
     - The credit pulse is registered at the top
   * - 7
     - The slice's credit register holds it, and the next burst can start

With n credits a slice sends at most n/7 bursts per cycle. Two credits would give 0.286, below
the 0.3125 of back-to-back appends. Three credits give 0.43, and they absorb a mean wait at the
arbiter of up to 2.6 cycles per burst (3 / (7 + 2.6) = 0.3125). The link alone could carry one
burst per two cycles.

Gather pipeline
~~~~~~~~~~~~~~~

The gather answer takes exactly 5 cycles from port to port, the specification's limit.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Cycle
     - Register
     - Place
   * - q
     - Query accepted at the port
     - West edge, middle
   * - q + 1
     - Top query register
     - Center band, beside the port
   * - q + 2
     - Slice query register, compare
     - Each slice, center-facing edge
   * - q + 3
     - Slice hit register
     - Each slice, center-facing edge
   * - q + 4
     - Merge register (OR of the eight hits)
     - Center band
   * - q + 5
     - Response register, visible at the port
     - Center band, beside the port

The query input has 640 ps outside and the response 590 ps outside, so the first and last
registers sit beside the ports. The two trips to the end slices, about 520 um each way, get a
full cycle each.

Tracker occupancy
~~~~~~~~~~~~~~~~~

Sustained prefill uses few entries, because 32 consecutive tokens share one K page and one V page.
Appends that each name their own pages take two entries per token, so at most eight such tokens
are in flight, and appends run at one beat per cycle only while a token's entries come back within
about 8 x 32 = 256 cycles of its admission. The ack latency that the HBM controllers add must fit
within that, less the time the token's bursts spend in the slice and the top.

Tile drain and the short-tail bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full tile fills in 32 x 32 = 1,024 cycles. Its flush reads the 32 words of a kbeat in 16
cycles, needs 2 cycles to capture the last pair and start, and then hands the 8 channel bursts to
the egress queue in about 13 cycles. The queue takes flush bursts while it holds at most one
other burst, and the credits spent in one kbeat come back during the next one's reads. A kbeat
therefore takes about 31 cycles and the data about 496. The 32 scale records and their four
bursts add about 40, so the tile drains in D = 540 cycles on a free link. Token-major bursts of
the tokens that follow take priority and lengthen D. The buffer's unit testbench (tests/unit)
measures 576 cycles from the flush marker to the last burst on sustained full tiles, with the V
bursts of the following tokens and a credit returned six cycles after each burst. The drain is
little more than half the next tile's fill time, so full tiles never stall ingress.

A chunk tail of r tokens after a full tile fills the other bank in 32 r cycles. The next chunk's
first tile needs the first bank, so ingress stalls for D - 32 r cycles when that is positive.
With D between 540 and 580 cycles, tails of up to 16 or 17 tokens stall. Verification holds the
stall after a tail of r tokens to at most 640 - 32 r cycles, about 10% above the measured drain. The two tile banks in
the four macros and the 128-bit egress set this bound, and it is not removed within the
specification's memories. The testbench measures the stall of a
short tail. The full-load figure is measured on sustained prefill, where no tail occurs.

The stall is avoided when the producer flags a page that the chunk does not fill as token-major
(layout 1). The tail's K bursts then go through the token-major combiner without a bank, the next
chunk's first tile takes the free bank, and the full tile drains while the tail and the next tile
fill. A tail left channel-major still follows the bound above. A page flagged token-major can
later be continued by decode appends, which are token-major as well.


Power and IR drop
-----------------

The specification allows a static drop of 3% per rail at 1.25 times full-load power. Drop is
linear in current, so this is 2.4% at full-load power, which is the figure measured. The drops
of the two levels add, and the budget is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Drop
     - At 0.70 V (TT)
   * - Inside a slice, slice pins to cells
     - 0.6%
     - 4.2 mV
   * - Top, bumps to slice pins
     - 1.8%
     - 12.6 mV
   * - Total at full load
     - 2.4%
     - 16.8 mV

Three quarters go to the top, because its M7 straps may take only 10% of the M7 tracks over a
slice and carry each slice's whole current from the M8 and M9 grid, while inside a slice the
current spreads over short M5 and M6 straps. Slices take their supply on M6 pins. M8 and M9 are
fed from bumps on a 50 um pitch with VDD and VSS alternating. For the IR analysis every 256x64
macro is taken at 1.4 mW and the 256x32 macro at 0.8 mW, as if each were enabled every cycle,
which is 6.4 mW of macro power per slice.
