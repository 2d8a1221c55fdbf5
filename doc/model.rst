Model checking of the tracker
=============================

The tracker, the acknowledgment return and the gather compare decide together whether the
attention engine may read a page, so their ordering is checked in Murphi before the tracker
RTL is written. Two models are kept in ``model/``. The message model (``messages.m``) takes one
slice with its share of the top as atomic steps that may interleave in any order. The pipeline
model (``pipeline.m``) advances the slice tracker pipeline and the top's ack and gather
registers one clock cycle per rule firing, with the latencies of the specification. Both are
checked with Rumur, the Debian package ``rumur``.

Both models carry a ghost page in every burst and ack. The design never reads it, but the
checks use it to tell which page a write or an ack belongs to.

Message model
-------------

A token arrives as a K beat and a V beat through a one-entry skid buffer. Admission takes the K
page onto a matching or free entry and reserves a second free entry. The V beat resolves its
page onto a matching valid entry or the reserved one. Each page half owes two bursts from that
moment. Bursts leave under credits into the top queue and are written to memory, which
acknowledges them in any order and after any delay. The top drops an ack of another epoch, and
the slice applies the rest. A gather query compares the page against valid entries and the
skid buffer.

The slice clock stops only when the slice is idle and no wake term is present (core reset,
ingress valid, an ack in the top ack register). A credit or an ack that reaches a stopped slice
is an error, and a stopped slice answers a gather from its frozen hit register. A core reset
clears the slice and the top queue, leaves the writes in memory, and advances the 2-bit epoch.

Pipeline model
--------------

Every rule firing is one cycle, and its parameters are that cycle's inputs: a beat offered on
the ingress port, the set of memory writes acknowledged at the ack port, a gather query and a
core reset. The model holds the tracker table (page, count, reserved flag), the two-entry skid
buffer, the token state, the tile state (page, fill, bank, armed), the flush queue and engine,
the token-major combiner, the top ack register (k+1), the lane register (k+2), the slice ack
register (k+3), the top and slice query registers and the hit register, the registered gate
enable and the ``idle`` register. Slice registers change only in cycles in which the gate
enable is set.

The stalls and bypasses are those of the specification and no others. Admission needs two
entries. The V page is resolved when the V beat leaves the skid buffer. Counts are added on the
edge that pops the beat, acks are applied at the end of k+3, and the gather compares in q+2.
Ingress ready is masked by the gate enable. A chunk K token joins, resumes, opens a tile or is
dropped by the rules of the specification, and the flush starts when its marker beat reaches
the buffer.

The file is run in two configurations. The token configuration offers token-major K beats and
V beats and allows one core reset. The tile configuration also offers channel-major K beats and
leaves the reset out, because with both the state space does not finish within five minutes.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - tracker entries
     - 16
     - 2
     - 2
   * - pages
     - 2\ :sup:`24`
     - 3
     - 2 K pages and 1 V page
   * - bursts owed per page half of a token
     - 5
     - 2
     - 2
   * - bursts of a tile flush
     - 132
     - not modelled
     - 2
   * - slots per page
     - 32
     - not modelled
     - 2
   * - count range, guard
     - 0 to 1023, 880
     - 0 to 6, 2
     - 0 to 6, 2
   * - acks per cycle
     - 4
     - 1 per step
     - 2
   * - writes outstanding in memory
     - unbounded
     - 2
     - 2
   * - egress credits
     - 3
     - 1
     - not modelled
   * - beats per token
     - 32
     - 2
     - 2
   * - reset epoch
     - 2 bits
     - 2 bits
     - 1 reset

Two entries are the smallest tracker on which a token can run out of entries (R9), and that
needs three pages, because one page occupies at most one entry. The guard is scaled so that a
tile add and a V add after admission still fit in the count.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no two valid entries hold the same page; a reserved entry holds no count; a burst of
       the current epoch still owed or in memory has a valid entry of its page; an ack is
       applied to an entry that holds the ack's page
   * - data
     - a gather answers hold whenever a burst of the page of the current epoch is owed or
       unacknowledged, including bursts owed by an armed tile; the answer equals the compare
       against valid entries and skid buffer entries; no flush zero-fills slots below its
       first slot
   * - order
     - an ack of another epoch is never applied; an ack of a live burst is never dropped; in
       the pipeline model every count equals the bursts owed to its entry in every cycle
   * - deadlock
     - no state without a successor; from every state all memory writes can be acknowledged
       and every entry freed (Rumur ``liveness``); the tile configuration exempts the entry
       of a filling tile (see below)
   * - clock gate
     - no credit or ack reaches a stopped slice; in the pipeline model a slice whose gate
       enable is low is empty and has its ``idle`` register set

Running the models
------------------

``make model`` (or ``make -f model/model.mk model`` from the repository root) translates each
model with ``rumur --threads 2 --deadlock-detection stuck``, compiles the verifier with
``-O2 -mcx16``, runs it with a limit of 300 seconds and prints its status. The target fails when
a verifier reports an error, exceeds the limit or does not print ``No error found``. Outputs go
to ``build/model/``. The tile configuration is produced from ``pipeline.m`` by setting
``TILE_TOKENS`` with ``sed``. Idle fields are undefined in every model, because defined but
unused values multiply the states.

Results
-------

Measured with two threads on the development machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - messages
     - 553,376
     - 3,977,576
     - 32 s
     - no error
   * - pipeline, token configuration
     - 29,072
     - 363,615
     - 19 s
     - no error
   * - pipeline, tile configuration
     - 207,150
     - 4,507,878
     - 180 s
     - no error

Compilation adds about one minute to the whole target.

Findings
--------

**Gate closes for one cycle after a single-beat wake.** Pipeline model. In cycle 0 the slice is
empty with its gate open, and beat 0 of page P and a gather query for P are accepted. Valid is
low in cycle 1. The ``idle`` register sampled the empty slice in cycle 0, so the gate enable
for cycle 2 is low, and the compare of cycle 2 never reaches the hit register. The query
answers hold = 0 while P is admitted. The same happens when a stopped slice is woken by one
beat whose valid then drops. Rule: ``idle`` is also low in any cycle in which ``chunk_valid``
or ``append_valid`` is high at the slice pins.

**Epoch comes round after four core resets.** Message model. A burst of entry 0 is written in
epoch 0 and four core resets follow before its ack. The epoch is 0 again, entry 0 is reused,
and the old ack would be applied to the new page. Rule: every write must be acknowledged
before the third following core reset has ended. The models assume this bound by not allowing
a reset that reopens an epoch with a write outstanding.

**A filling tile pins an entry.** Pipeline model, tile configuration. A channel-major tile
holds its entry until a later chunk token flushes it. With two entries a token at the skid
head that needs two free entries waits for ever behind it. The liveness property excludes that
entry in the model. Rule: the tracker needs at least three entries for this case, and no state
other than a filling tile may hold an entry without a queued write. Sixteen entries leave
fifteen for other tokens.

**Decisions settled while writing the models.** These follow the specification where it
speaks and fill it where it does not.

- Counts are added on the edge that pops the beat from the skid buffer (beat 0 for K, beat 16
  for V), so the page is never outside both the skid buffer and the tracker.
- Admission, the guard and the drop of an ack use the counts registered at the start of the
  cycle. The new count is the old count less the applied acks plus the add. An entry whose
  last ack is applied in a cycle is not free in that cycle.
- A slot-0 chunk token that does not join the current tile closes a filling tile with a
  partial flush whatever its page, including a new tile for the same page.
- A token that is dropped because it would resume a closed page takes no entries, so it does
  not wait for the two-entry check.
- The guard applies to the K entry. The V entry at beat 16 is not guarded. Neither model
  could overflow it, and a V page collects at most 160 bursts in one fill.

Checks that can fail
--------------------

Copies of the models with one rule changed were run to confirm that each check catches the
fault it is meant for. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - change
     - model
     - first error
   * - counts added when a burst is sent instead of at admission
     - both
     - gather answered without hold, in the cycle after admission
   * - no entry reserved for the V page
     - messages
     - no entry for the V page
   * - reset allowed while a write of the reopened epoch is outstanding
     - messages
     - a burst of the current epoch without its entry
   * - ``idle`` without the ingress-valid term
     - pipeline
     - gather answered without hold
   * - ingress ready not masked by the gate enable
     - pipeline
     - beat order (beat 0 lost at a gated slice)
   * - a chunk token at a nonzero slot opens a tile instead of being dropped
     - pipeline, tiles
     - flush writes zeros over earlier keys

Testbench cases
---------------

Each finding and each review case is driven at the ports of ``kv_write_scheduler``. The
expected gather answers come from the reference model under the observable rule of the
specification.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - single-beat wake
     - slice idle and gated; ``append_valid`` for beat 0 of page P held until accepted, then
       low for 8 cycles; gather of P in the acceptance cycle and of an unwritten page next
     - hold = 1 for P, hold = 0 for the other page
   * - tracker full (R9)
     - acks delayed 400 cycles, 15 entries valid, then a token with a new K page and a new V
       page
     - no burst of that token until two entries are free, no stall inside a token
   * - value page and its scale burst
     - one append, acks after 4 cycles, ``wr_ready`` low for 40 cycles after the last V data
       burst
     - hold = 1 for the V page until two cycles after the scale burst's ack
   * - slow append
     - one append beat in eight cycles, acks after 4 cycles, a second token after it
     - hold = 1 for both pages of the first token until their last acks, no shared entry in
       ``wr_tag``
   * - closed partial page
     - chunk page A slots 0 to 4 ending the chunk, page B slot 0, page A slot 5
     - the slot 5 token is consumed without writes, token dropped status set, page A keys
       unchanged
   * - page restarted at slot 0
     - chunk page A slots 0 to 2, then page A slot 0
     - partial flush of the first tile, then the new tile
   * - late acks across a reset (R2)
     - acks after 150 cycles, 16-cycle core reset with 9 bursts outstanding, new pages after
       reload
     - old acks dropped with the stale-epoch status set, new pages hold until their own acks
   * - two acks for one entry
     - both remaining acks of one entry on two ack lanes in one cycle
     - count reaches zero, no ack dropped status
   * - add in the cycle of the last ack
     - a second token for page P with beat 0 accepted 1 to 5 cycles after the last ack of P
     - hold = 1 without a gap, no ack dropped status

What the models leave out
-------------------------

The data values, rotation, quantization and burst addresses are not modelled, so a flush is
checked only for its first slot and not for its contents. The message model has no tiles, no
step budget and no separate credit delay. Credits return with the write, which is earlier than
any ack. The pipeline model has no egress credits, crossbar or arbiter, and a burst enters
memory in the cycle after it leaves the combiner or the flush engine. The step allowance is
left out, so a partial flush is caused only by the end-of-chunk flag or by a new tile. One
gather query is in flight at a time, so consecutive queries with a frozen query register are
not covered. A stray ack with the current epoch is not injected, because it cannot be told
from a real ack once its entry is reused. The tile configuration has no core reset, and neither
pipeline configuration has more than one reset, so the epoch wrap is checked only in the
message model.
