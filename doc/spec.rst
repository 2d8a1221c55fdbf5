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
     - Rotates ``ROTATOR_PAIRS`` element pairs per cycle. V beats pass with the same delay.
   * - Quantizer
     - ``kv_quantizer``
     - Block store, block maximum and E4M3 conversion of eight lanes.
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
the buffer will have room in the next cycle, so one beat per cycle is sustained. Behind each
buffer, admission keeps one held register per port, and a beat reaches the rotator input two
cycles after it was accepted at the earliest. A token that waits for admission therefore holds
at most three beats of its port. The page fields of both buffer entries and of the held register
are given to the gather compare.

Step admission
~~~~~~~~~~~~~~

Admission handles one token at a time and passes its beats on one per cycle. Its verdict for the
next token is registered one cycle before that token starts, from the held registers and the
skid buffer heads. When no token is in progress, or the last beat of one is leaving, an append
beat 0 goes first. The choice is made in the cycle before the start, so a chunk token starts
when no append beat 0 was visible then, even if one arrives in the start cycle. A chunk token is
taken only when the step allowance of the start cycle is above zero, which includes a
``step_valid`` seen in the decision cycle. Appends are taken whatever the allowance. Every token
that starts, append or chunk, decrements the allowance, which saturates at zero. The allowance
is loaded with the step budget in the cycle in which the slice sees ``step_valid``, and that
load wins over a decrement in the same cycle. It is zero after reset.

A token is admitted only when the tracker can take it. Its K page must match a valid entry or
find a free one, and one more free entry must exist, which is reserved for the V page. The V page
number is read from beat 16, so the reservation keeps a token from stalling both ports halfway
through. The V beat never waits once beat 0 has started. While any valid entry holds a count
above 880, no token starts, because the entry of the V page is not yet known. The largest
single addition is 132, so the 10-bit count never passes 1,012. A chunk token that the tile
rules drop (see `Channel-major tiles`_) takes no entries and does not wait for the tracker or
a bank, but it waits for a nonzero allowance like every chunk token.

When ``ROTATOR_PAIRS`` is below 4, admission leaves ceil(4 / ``ROTATOR_PAIRS``) - 1 empty cycles
after every K beat, and key throughput falls by the same factor. All stages from admission to the
buffer input move together on one registered enable (``advance``) from the egress unit. While it
is low no stage changes and admission takes no beat.

Key rotator and quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator takes three advancing cycles at four pairs and four at two or three pairs, for K and
V beats alike. Below four pairs a K beat is split into two pieces, and the second piece uses the
empty cycle that admission leaves after it. ``ROTATOR_PAIRS`` may be 2, 3 or 4, and the default
is 4. The rope field of V beats is ignored.

The quantizer holds the beats of a block in a four-entry store while it finds their largest
exponent, then converts the eight lanes of each beat. Beats leave in the order in which they
arrived, one in every cycle in which one arrives. The first beat of a block leaves six advancing
cycles after it arrived when the beats come back to back, and the latency is not fixed because
empty cycles may fall between the beats of one block.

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

The gather compare registers the query page and compares it with every valid entry, with the
page field of every beat in either skid buffer and with both held registers. The result goes to
the hit register, which is zero in a cycle that follows no query.

Idle
~~~~

The slice's ``idle`` output is one register. It is high only when, in the cycle before:

- ``chunk_valid`` and ``append_valid`` are low at the slice pins,
- both skid buffers are empty and neither takes a beat,
- admission holds no beat, has no token started or in progress and no tile filling or open,
- the rotator, quantizer, combiner and flush engine are empty and no flush is queued,
- the egress queue and link register are empty and all three credits are back,
- no tracker entry is valid or reserved,
- the hit register and the ack register are clear.

The valid term keeps ``idle`` low while a beat is offered, so the top never closes the clock on a
beat that the skid buffer takes in the next cycle. A slice that reports ``idle`` has all its
credits, sends no link beat and has a clear hit register, and the top relies on this when it
gates the slice.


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

The crossbar, arbiters, write ports, ack return, gather merge, step scheduler and core register
copy sit in the center band, and the APB registers in the north band. A few registers of each
slice are placed in the channel beside it, so that every slice pin faces a register or one gate
near it.

Slice channels
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Function
   * - Reset synchronizer
     - A ``kv_reset_sync`` of ``rst_n`` for the slice, so its ready outputs fall at the assertion.
   * - Run copy
     - ``core_run`` delayed by one cycle. It holds the gate open and the ingress closed until the
       reload has finished.
   * - Slice reset register
     - The slice's ``rst_n``, one register after the channel synchronizer.
   * - ``scale_base`` copy
     - Loaded one cycle after the core copy captures a transfer.
   * - ``step_budget`` copy and pending step
     - Loaded one cycle after each step boundary, together with the pending step bit.
   * - Status capture
     - ``ack_dropped`` and ``token_dropped`` of the slice, taken only when the slice was clocked as
       it launched them, so a pulse held in a gated slice counts once.
   * - Clock control (``kv_slice_clock``)
     - Gate enable, the previous cycle's ingress valid, the ingress open register and the clock
       gate.

Synthesis would merge the eight identical copies of the reset and run registers and of the two
broadcast copies, so their blocks carry ``keep``.

Ingress ports
~~~~~~~~~~~~~

Ingress data passes straight to the slice pins through port buffers. Each valid input is ANDed
with the slice's ``ingress_open`` register before it reaches the slice, and each ready output is
the slice's ready ANDed with the same register and with the channel's synchronized reset.
``ingress_open`` is the next gate enable ANDed with the run copy, so a beat is taken only in a
cycle in which the slice is clocked and the reload has finished. Masking the valid as well keeps
the slice from taking beats that the port did not accept while its gate is held open during a
reset and reload.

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

The round-robin pointer moves to one past the granted input. The grant is registered, and the
burst moves into the port's two-entry skid buffer in the next cycle, when its queue pops. A
queue granted in one cycle is therefore not eligible in the next. A port has room for a grant
when its skid buffer, output register and the burst in flight leave a place, counting a
transfer on ``wr_ready`` in the same cycle. ``wr_valid``, ``wr_addr``, ``wr_data`` and
``wr_tag`` come from the port's output register. A burst that has been offered stays at the port
until ``wr_ready`` takes it, except that a core reset withdraws it.

Acknowledgment return
~~~~~~~~~~~~~~~~~~~~~

An ack presented at a port in cycle k is registered in the center band in k + 1. There its epoch
is compared with the current one, and an ack of another epoch is dropped and sets the sticky
status bit. In the same cycle a decoded copy of the slice field opens that slice's gate. The
other acks go into the lane register of their slice (k + 2) and the slice's ack register
(k + 3), and the tracker applies them at the end of k + 3. Acks are ignored while the core is in
reset or reloading its registers.

Gather merge
~~~~~~~~~~~~

The query is registered beside the port, broadcast to the eight slices, compared there, and the
eight hit bits are ORed into a merge register and then a response register. The registers and
their cycles are listed under `Gather pipeline`_. The hit bits are merged as they come, because a
gated slice was idle when its gate closed and its hit register is therefore clear.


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
result is rounded once to 8 significant bits with no lower exponent limit, round to nearest even.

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
beat 16 cover everything the token writes to its V page. The reserved flag is cleared by that
add, whichever entry takes it. Each ack decrements its entry. Up to four acks, one per lane,
apply in one cycle and may name the same entry. Acks beyond the entry's count are dropped,
leave the count at zero and pulse ``ack_dropped``, which sets the slice's bit in ``STATUS``.

A count is added on the edge on which its beat (beat 0 or beat 16) leaves the held register for
the rotator. Until that edge the beat is in a skid buffer or a held register, where the gather
compare sees its page, so a page is never outside both the compare and the tracker. Every
decision reads the registered counts. Admission decides one cycle ahead and so reads the counts
of the previous cycle, which in between only acks can lower. Each count is updated once a cycle
to its old value less the acks applied plus the add. An entry whose last ack is applied in a
cycle is therefore not free in that cycle, and a token that matches it in that cycle keeps its
page (1 - 1 + 5 = 5). An ack that finds the count exhausted is dropped even when an add lands on
the entry in the same cycle, and the add is applied in full.

Only valid entries are compared, for gathers and for admission, so a reserved entry never
answers a gather. A gather answer is hold when the queried page is valid in any slice's tracker
or names a beat that waits in a skid buffer or held register. A page is therefore visible from
the cycle after its first beat is accepted until its last ack has been applied.

Channel-major tiles
-------------------

A slice keeps at most one current tile, which is filling or open, and any number of banks that
are flushing. A chunk K token of page P and slot s with layout 0 is placed at its beat 0 by the
first rule that applies:

#. The current tile is filling page P and s is its next slot. The token joins it.
#. The current tile is open (flushed partly and kept) with page P and a fill count of s. The
   token resumes it once that bank's flush has finished, and waits until then. The tile is armed
   again and the whole page will be written again.
#. s is 0. The token starts a new tile. A filling current tile gets a partial flush and is
   closed, whatever its page, with the flush marker on this token's beat 0. A slot-0 token for
   the page that is filling therefore closes the old image and starts a new one. An open current
   tile is closed. The new tile takes a bank that is neither flushing nor held by the current
   tile, and the token waits for one.
#. Otherwise the token is dropped whole. Its 32 beats are consumed, nothing is written, the
   tracker and the allowance are unchanged, and ``token_dropped`` pulses, which sets the slice's
   bit in ``STATUS``. A closed page is therefore never resumed, because resuming it would
   overwrite its earlier keys with zeros.

Chunk tokens with layout 1 and appends never join, resume or close the current tile.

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
   * - A channel-major chunk token of the tile has end of chunk set
     - yes
     - That token's beat 31
   * - A token starts while the tile is filling, and the allowance after it is zero (this
       includes an append started when the allowance is already zero)
     - yes
     - That token's beat 31
   * - A new tile replaces it (rule 3)
     - no
     - The new token's beat 0

A partial flush writes the unused slots of the K bursts and scale bursts as zero, so the tokens
written so far are readable in the same step. The tile stays in its bank with its scale records
until a chunk token of another page closes it. V bursts are written per token only, so a partial
V page needs no fill.

A filling tile holds its tracker entry until a later token flushes it. A token that waits behind
it needs two more entries, so the tracker needs at least three, and the 16 entries leave 15 for
other pages. An open tile's flush is already queued, so no second entry can be held this way.


Step scheduling
---------------

The step scheduler counts a fixed period of ``STEP_PERIOD`` core cycles. A value below 64 acts as
64. The first boundary is the first cycle in which ``core_run`` is high, and the period is read
again at every boundary. At each boundary the scheduler latches the core's current
``STEP_BUDGET`` into the broadcast budget register, so a new budget takes effect at the first
boundary after the core has received it.

In the next cycle each slice channel copies the broadcast budget and sets its pending step, and
the latch opens every slice gate for the cycle after. Every slice therefore sees ``step_valid``
exactly two cycles after the boundary, and the pending bit clears then. No path runs from the
center band to a slice's allowance in one cycle. The slice loads its allowance with the budget
on that pulse. Appends count against the budget and are never blocked by it, and chunk tokens
fill the rest. A budget above ``STEP_PERIOD`` / 32 never cuts a chunk, because a slice admits at
most one token per 32 cycles. The defaults (4,096 cycles and 4,095 tokens) leave chunks uncut.


Clock gating and idle
---------------------

Each slice's clock is gated at the top by one ``kv_clock_gate`` in the channel outside the
slice's clock pin. The gate enable is registered, and its next value is high when any of these
holds:

- the channel's run copy is low, that is, from the first edge of a core reset until the cycle
  after ``core_run`` rises,
- ``chunk_valid`` or ``append_valid`` of the slice is high at the port, or was high in the
  previous cycle,
- the cycle follows a step boundary, or a step is pending for the slice,
- the top's ack register or the slice's ack lane register holds an ack for the slice,
- the slice does not report ``idle``.

The term for the previous cycle's ``valid`` keeps the gate open while ``idle`` still shows the
state before a beat was taken, to avoid stopping the slice with that beat in its skid buffer.
The budget latch opens the gate for the cycle in which the pending step is delivered, so
``step_valid`` reaches every slice on a clocked edge.

Ingress is open only with the gate, as described under `Ingress ports`_, and ``step_valid`` is the
pending bit ANDed with the registered enable. The first beat offered to a gated slice is
accepted one cycle after ``valid`` rises, when the enable has opened the gate. An ack opens the
gate through the top's ack register one cycle before it reaches the slice. Credits, egress beats
and gather hits need no term of their own, because a slice reports ``idle`` only with all its
credits, an empty link register and a clear hit register. The status capture in the channel takes
a slice's ``ack_dropped`` and ``token_dropped`` only in a cycle whose values were launched by a
clocked edge.

Inside the slice every data register loads only under a valid or enable, and synthesis maps
these enables onto clock gates, which gives the per-unit gating. Every gate takes ``scan_en`` on
its test enable. The specification's limit is 90% of flops behind a gate at each level.


Resets
------

``kv_reset_sync`` (asynchronous assertion, two-stage release) holds the only flops with an
asynchronous reset. Every other flop has a synchronous reset or none. The top has one for
``rst_n`` in the center band, one for ``presetn`` on ``pclk``, one that brings ``presetn`` into
the ``clk`` domain for the epoch rule, and one for ``rst_n`` in each slice channel. Each slice's
``rst_n`` pin is one register after its channel's synchronizer, and that register is placed
beside the slice.

Core reset
~~~~~~~~~~

A core reset alone (``rst_n``) abandons all queued work in the slices and the top. The ready
outputs, ``wr_valid``, ``gather_query_ready``, ``gather_resp_valid`` and ``gather_resp_hold`` are
ANDed with a synchronized reset, so they fall as soon as ``rst_n`` falls, without waiting for a
``clk`` edge. They stay low until the reload has finished. Acks are ignored, and every slice gate
is held open so that the slices' synchronous resets act. A burst offered at a write port is
withdrawn without a transfer. Pages that were being written are undefined and must be written
again.

After the release the core requests a reload of the whole register set from the ``pclk`` side.
The ``pclk`` side marks a transfer that it starts while it sees the request, and only a marked
transfer finishes the reload and raises ``core_run``. A transfer that was in flight through the
reset may carry values older than APB writes made during it, so it updates the core copy but
does not end the reload. The reload takes a few ``pclk`` periods, and one transfer more when one
was in flight. After ``core_run`` rises:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``core_run`` rises, first step boundary
     - r
   * - ``gather_query_ready`` rises
     - r + 1
   * - ``chunk_ready`` and ``append_ready`` may rise, first ``step_valid`` at every slice
     - r + 2

The reset epoch in the write tags advances by one, so acks that arrive late for writes issued
before the reset are dropped and counted in ``STATUS``.

APB reset
~~~~~~~~~

An APB reset alone (``presetn``) returns the APB registers to their defaults, and ``apb_pready``
stays low until the release has passed the synchronizer. The APB reset starts no transfer, so the
core keeps running on the values it last received. The transfer register keeps its value through
the reset, so a transfer in flight at the assertion carries the values from before the reset
whether or not the core captures it. Note that the next transfer carries the whole register set,
so the first APB write after an APB reset also sends the defaults of every register that was not
written again.

Register transfer
~~~~~~~~~~~~~~~~~

Register values cross from ``pclk`` to ``clk`` through a four-phase request and acknowledge
handshake with the transfer register held stable while the request is high. A transfer starts
when a write has changed a value, ``STATUS_CLEAR`` was written, or a reload has been requested,
and the synchronized acknowledge is low. An APB write completes without waiting for the core.
The core uses a new value from the cycle after it captures the transfer, and the slices use
``SCALE_BASE`` from the cycle after that, through their channel copies. ``STATUS`` crosses back
with one ``kv_sync`` per bit, since its bits are sticky levels, and the epoch crosses in Gray
code.

Reset epoch
~~~~~~~~~~~

The 2-bit reset epoch is kept in the ``clk`` domain and is not cleared by the core reset. It
advances by one in the first cycle of each core reset. In every cycle in which both synchronized
resets are low, which is taken as power-on, it is cleared instead.

The epoch repeats after four core resets, so an ack of a write issued four resets earlier would
be taken as current and could free a reused entry. Every write must therefore be acknowledged
before the end of the third core reset that follows it. Acks that arrive during a core reset or
its reload are ignored, so an ack within that bound can never be applied to the wrong entry.

The design cannot tell an APB reset asserted during a core reset from power-on, and such a reset
clears the epoch. When the epoch was already zero, acks of writes issued before the reset carry
the current epoch and are taken as current. Every write issued before a core reset that overlaps
an APB reset must therefore be acknowledged before that reset and its reload end, which holding
``rst_n`` for longer than the longest acknowledgment latency assures.


Floorplan
---------

The block is a strip with slices 0 to 3 north of a center band and slices 4 to 7 south of it.
Slices 4 to 7 are mirrored about the x axis, so every slice's center-facing edge faces the band.
A west I/O column runs the full height and holds the ingress and scan port buffers beside each
slice. The floorplan script derives the strip from the slice abstract and from the top's
synthesized cell area. The figures below are those of the top placed on the abstract of the
first placed slice (die 110.32 x 186.30 um, top RTL 8ceee2f, record *Top placement on the placed
slice's views*). They rest on that abstract and are estimates until the top is placed on the
routed slice.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region, north to south
     - Height (um)
     - Contents
   * - North band
     - 12.15
     - APB slave and registers, ``pclk`` scan chain
   * - Slices 0 to 3 and three channels
     - 4 x 186.30 + 3 x 8.1
     - Slice channel registers and gates in the channels
   * - Center band
     - 108.81
     - Crossbar, arbiters, write ports, ack return, gather merge, step scheduler, core register
       copy
   * - Slices 4 to 7 and three channels
     - 4 x 186.30 + 3 x 8.1
     -
   * - Total
     - 1,659.96
     -

With the 4.32 um I/O column the core is 114.7 um wide, and the aspect ratio is 14.5, against
the specification's 15. The channels of 8.1 um are within the specification's 10 um. The center
band holds 6,736 um2 of top cells at the slices' 54%, and its 1,232 east pins alone would need
84.5 um. The strip follows the slice abstract, so the current slice (below) makes it about
11 um taller and 1 um wider.

Slice size
~~~~~~~~~~

The slice as synthesized is about twice the plan's estimate of 28,000 instances. The outline
follows its cell area with scan flops, and the specification's 54% is taken over cells, taps
and macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Quantity
     - Plan
     - RTL 320211c
     - RTL 4ca621c
   * - Cells, synthesized and placed
     - 28,000
     - 51,635 and 52,373
     - 53,226 and 53,925
   * - Flops
     - 6,800
     - 9,242
     - 9,360
   * - Cell area with scan flops, synthesized and placed (um2)
     - 4,100
     - 7,432 and 7,634
     - 7,620 and 7,821
   * - Macro area (um2)
     - 3,160
     - 3,160
     - 3,160
   * - Core at 54% and 1.7 : 1 (um)
     - 89 x 151
     - 108.16 x 184.14
     - 109.08 x 185.49

The 320211c figures are those of the record *kv_slice first placement*, and the 4ca621c figures
come from the same flow run through placement on that commit. Trial synthesis of each unit
alone shows where the plan fell short:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Plan
     - Trial synthesis
   * - Key rotator, four pairs
     - 8,000 cells
     - 16,054 cells, 1,312 flops
   * - Combining buffer with combiner and egress
     - 2,100 flops in the buffer
     - 14,818 cells, 4,090 flops
   * - Quantizer
     - 3,000 cells
     - 5,417 cells, 995 flops

Each of the four pair units is about 3,500 cells (two exact products, an exact sum and one
rounding). The buffer's flops are the 2,048 of the corner-turn register, 1,354 in the egress
queue and link register and 318 in the combiner. The planned slice is corrected to about 54,000
cells with 9,400 flops and 7,800 um2 of cells, which at 54% gives a core of about 110 x 187 um.

``ROTATOR_PAIRS`` stays at 4. Two pairs would save about 5,300 cells, but a K beat would then
take two cycles and a token 48, while the throughput that verification holds the slice to (at
least 990 beats per 1,000 cycles) needs one K beat every cycle.

Top size
~~~~~~~~

The top synthesizes to 38,743 cells with 11,633 flops (top RTL 8ceee2f, slice as a black box),
against 17,000 instances in the specification's estimate and 24,000 in the plan. Placement adds
6,181 port buffers. Most of the flops are in the crossbar input queues, 8 x (165 in the top-side
egress register + 3 x 292 burst bits) = 8,328, and in the write ports, 4 x 2 x 296 = 2,368. The
crossbar multiplexes 296 bits from eight queues onto each of the four ports. The slice channel
registers of commit e16f18c add 54 flops a slice, which brings the top to about 12,000 flops.
The planned top is corrected to about 39,000 cells before port buffers and 12,000 flops.

Slice outline
~~~~~~~~~~~~~

The four 256x64 macros (16.72 x 42 um each) form a row along the edge away from the center, as
two facing pairs (FN then N). Each pair shares one pin channel of 8.5 um that is kept free of
cells. At a core width of about 109 um the row leaves about 25 um between the pairs, which holds
rows. The 256x32 macro (8.36 x 42 um) stands at the east edge on the center side of the row with
its pins facing west. Every SRAM input needs about 50 ps of hold delay at every corner, so room
for about five buffers per input is kept near the pins. Ingress enters on the west edge, the
rotator and quantizer occupy the middle, and the egress queue, tracker and gather compare lie
along the center-facing edge with their pins.

Pins
~~~~

Pins sit on M4 (pitch 0.048 um) and M6 (0.064 um) on vertical edges and on M5 (0.048 um) on
horizontal edges. The west pins of a slice are on M4 alone, because after mirroring no slice
origin puts both M4 and M6 pins on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 30

   * - Edge
     - Signals
     - Pins
     - Room
   * - Slice west, 186.3 um, M4
     - 2 ports x (297 inputs + ready), 8 scan, ``scan_en``
     - 605
     - 3,881 tracks, 6.4 a pin
   * - Slice center-facing, 110.3 um, M5
     - 169 outputs, 92 inputs with ``clk`` and ``rst_n``
     - 261
     - 2,298 tracks, 8.8 a pin
   * - Top east, center band, 108.8 um, M4 and M6
     - 4 write ports x 298, 4 ack lanes x 10
     - 1,232
     - 3,967 tracks, 3.2 a pin
   * - Top west, 1,660 um
     - 8 x 596 ingress, 64 slice scan, top scan, gather, ``clk``, ``rst_n``
     - about 4,870
     - in the I/O column beside each slice
   * - Top north, 114.7 um, M5
     - APB, ``pclk``, ``presetn``, ``pclk`` scan chain
     - 85
     - 2,389 tracks

An ingress port brings 297 input bits (valid, 128 data, 128 rope and 40 header) and returns one
ready. A write port has 297 output bits (valid, 31 address, 256 data and 9 tag) and one ready
input, and an ack lane has 10 inputs. The 169 slice outputs on the center-facing edge are the 165
egress link bits and ``gather_hit``, ``idle``, ``ack_dropped`` and ``token_dropped``.

Routing over the strip
~~~~~~~~~~~~~~~~~~~~~~

The slices route M1 to M6, so every signal between a slice channel and the center band runs
north or south on M7 over the slices between them. ``idle`` and the raw status pulses stay in
the channel, and the channel sends two registered status bits. The busiest cross-section lies
over slice 3 (and slice 4), where the signals of the three slices beyond it pass.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Signals over slice 3
     - Per slice
     - Wires
   * - Egress, ``gather_hit`` and status of slices 0 to 2
     - 168
     - 504
   * - Ack lanes, credit and ack wake of slices 0 to 2
     - 22
     - 66
   * - Shared broadcasts (gather query, scale base and its load, step budget and its latch,
       ``core_run``, ``rst_n``)
     -
     - 72
   * - Register transfer, status, epoch and APB reset between the north band and the center band
     -
     - 84
   * - Total
     -
     - 726

Over a 110.3 um slice M7 has 1,723 tracks at a pitch of 0.064 um. The 18 supply straps take
9.9% of them, which leaves 1,552 for signals. The egress bits alone take 32% of those and all
signals 47%. Each wire gets one repeater in every channel it crosses. The longest run, from
slice 0's pins to the middle of the band, is 3 x 186.3 + 3 x 8.1 + 54.4 = 638 um with three
repeaters, and every transfer between a slice channel or slice and the center band is a
single-cycle path from register to register.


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
     - The slice's start register, set from the pulse, starts the next burst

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
registers sit beside the ports. The two trips to the end slices, about 640 um each way, get a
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
With D between 540 and 580 cycles, tails of up to 17 tokens stall. Verification holds the stall
after a tail of r tokens to at most 640 - 32 r cycles, about 10% above the measured drain. The two
tile banks in the four macros and the 128-bit egress set this bound, and it is not removed within
the specification's memories. The full-load figure is measured on sustained prefill, where no
tail occurs.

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
slice (18 straps, 9.9%, in the placed strip) and carry each slice's whole current from the M8 and M9 grid, while inside a slice the
current spreads over short M5 and M6 straps. Slices take their supply on M6 pins. M8 and M9 are
fed from bumps on a 50 um pitch with VDD and VSS alternating. For the IR analysis every 256x64
macro is taken at 1.4 mW and the 256x32 macro at 0.8 mW, as if each were enabled every cycle,
which is 6.4 mW of macro power per slice.
