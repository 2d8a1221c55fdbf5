Verification
============

The block is verified at its top ports by one self-checking testbench,
``kv_write_scheduler_tb`` in ``tb/kv_write_scheduler_tb.sv``, and a reference model in
``tb/kv_ref_pkg.sv``. Both are written from *KV-cache write scheduler* and *KV-cache write
scheduler interface*, not from the RTL. The testbench drives all eight slices, stands in for the
HBM controllers, the attention engine and the APB master, and checks every write burst, every
gather answer and the status registers against the model. It never looks inside ``dut``, uses no
DPI and writes no file. Each slice is tested where it stands: the slice configuration runs the
same testbench with ``dut.u_slice0`` as its instance.

The testbench runs under Verilator with ``--binary --timing``. A run is chosen with
``+test=NAME`` (and ``+seed=N`` where stated), prints ``FIGURE`` lines, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that passes its cycle limit, and a run
stops at the twentieth error.


Testbench
---------

Every bench input changes on the falling edge of ``clk`` and every output is sampled on the
rising edge, so a transfer in cycle n is one in which valid and ready are both high at the n-th
rising edge. Cycle numbers in this document and in the bench's messages count rising edges of
``clk``. ``clk`` runs at the period given by ``+period_ns`` (1.176 ns), and ``pclk`` at 10 ns
with an offset of 3.3 ns, so the two never line up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Ingress drivers
     - One per slice and port. Each sends whole tokens of 32 beats from its own queue, keeps
       ``valid`` and the beat stable until it is taken, and can pace beats (one beat every N
       cycles). Data is random BF16 with exponents from 100 to 150, with a zero or a subnormal
       in one element out of 32. Cos and sin are random BF16 of magnitude below 1.
   * - Write port model
     - Drives each ``wr_ready`` at random with a set probability, or low for a set time. Checks
       that an offered burst stays unchanged until taken, that the port is address bits [1:0],
       and each taken burst against the model. Returns one ack per burst after a random latency
       on a random lane, up to four per cycle, so acks return out of order.
   * - Gather driver
     - Offers a query every N cycles for a page drawn from the run's list, and checks every
       response against the model.
   * - APB master
     - Zero-wait-state accesses on ``pclk``. Checks read values, ``apb_pslverr``, and that
       ``apb_pready`` is high at once except while or just after ``presetn`` is asserted.
   * - Reset control
     - Asserts ``rst_n`` or ``presetn`` alone at any time, and both together at power-on.

Each page is used by one slice only, and a page is written either by chunk tiles or by appends.
K and V pages are distinct. Page numbers alternate between a high set, with bit 23 set, the
slice in bits 22 to 20 and a scrambled low part, and a low set below 2\ :sup:`17`, so that every
bit of the page field toggles. High pages lie at burst addresses from 2\ :sup:`30` up and low
pages below 2\ :sup:`24`, so no data page overlaps a scale area for the scale bases that the
runs use (2\ :sup:`25` to 2\ :sup:`27`).


Reference model
---------------

The model takes tokens in the order in which their first beats are taken at a slice's ports,
and steps in the order in which the bench predicts them. For each token it produces the bursts
that the slice must write, with their addresses, data, page and slice, and the count that the
token adds to its pages in the tracker.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - Rotation
     - Both products of a pair are formed exactly, their sum is exact, and the result is rounded
       once to BF16 (round to nearest even). Subnormal inputs are zero. A rounded magnitude below
       2\ :sup:`-126` gives +0, and one above the largest finite value saturates to
       ±0x7F7F.
   * - Quantization
     - Scale exponent ``S = M - 8`` for a block maximum exponent field ``M`` of 8 or more, else
       0. Each element is scaled by 2\ :sup:`127-S`, rounded to E4M3 (round to nearest even,
       with subnormals) and saturated to 448. A zero or subnormal element gives 0x00, any other
       keeps its sign.
   * - Layouts
     - Channel-major K tiles (burst c holds channel c of 32 slots, four scale bursts), token-major
       V and K pages (burst 4t+b, one scale burst per token), scale area at
       ``SCALE_BASE + 32 × page``.
   * - Tiles
     - Join, resume, new tile and drop, in that order of precedence, and flushes at slot 31, at
       the end of a chunk, when the allowance reaches zero, and when a new tile replaces a
       filling one. A resumed tile writes its whole page again, and unused slots are zero.
   * - Step allowance
     - Loaded at each step, decremented by every admitted token, append or chunk, saturating at
       zero. A chunk token that finds no allowance waits for the next step.
   * - Tracker counts
     - +5 to the K page of a token-major token at beat 0, +132 at beat 0 of the first token of an
       opened or resumed tile, +5 to the V page at beat 16, and nothing for a dropped token.
       Each ack subtracts one.

Write bursts are checked per address in order: each address has a queue of expected bursts, and
a write must match the head of its address's queue. The order between addresses is free. After a
run the memory image that the write port model has built is compared with the last expected
burst of every address, which checks every K, V and scale byte of every page.

Each taken burst must carry the current epoch and the slice that owns its page. A page whose
bursts are written and not yet acknowledged must keep one tracker entry, and one entry never
holds two such pages.

The gather rule is applied in port cycles. For a query taken in cycle q, the model adds the
counts of every beat taken in cycle q + 1 or earlier, subtracts every ack presented in cycle
q − 2 or earlier, and counts a chunk token that waits for allowance as present. The answer must
be hold exactly when the result is above zero, and must appear in cycle q + 5.

``STATUS`` is predicted from the bench's own events: an ack of an old epoch presented after
``core_run``, an ack injected for a free entry, and a dropped token. A core reset clears it.


Timing the bench cannot observe
-------------------------------

Some outcomes depend on cycles that are not visible at the ports. The bench does not ask at those
moments, rather than accept either answer.

- Step boundaries are predicted from the cycle in which ``gather_query_ready`` rises after a
  core reset and from ``STEP_PERIOD``. Runs that use the budget set the period and budget before
  a core reset, send no token within 40 cycles of a boundary, change ``STEP_BUDGET`` only in the
  middle of a step, and keep the two ports of a slice apart when the order of an append and a
  chunk token would move the allowance to zero.
- A dropped token leaves its beats at ingress for a time that the ports do not show. Its pages
  are not queried until three more beats have been taken on that port.
- Acks of an old epoch are presented only while ``rst_n`` is asserted (from its third cycle) or
  from the fifth cycle after ``core_run`` rises, never at the edges of the reset.
- ``SCALE_BASE`` is changed only when no burst is owed, or while a core reset is asserted.
- Queries taken before a core reset get no response, and the bench drops them at the
  assertion. From the first rising edge after the assertion every ready, ``wr_valid`` and
  ``gather_resp_valid`` must be low until three cycles after the release, and ``apb_pready``
  must be low at every ``pclk`` edge while ``presetn`` is asserted and at the first edge after
  its release.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - Run
     - Stimulus and checks
     - Review finding
   * - ``workload``
     - Three windows: idle (1000 cycles, clocks on, no traffic), full load (three 32-token
       channel-major tiles on every slice's ``chunk_`` port, random data, with a gather every 6
       cycles) and decode-only (eight appends per slice at one beat in eight). Prints the window
       limits, ``prefill_beats_permille`` over 2560 cycles of full load and
       ``gather_latency_cycles``.
     -
   * - ``appends``
     - Back-to-back appends on all slices, 32 tokens each, with ``append_beats_permille`` over 768
       cycles, which must be at least 990. Then every slice with acks held: 15 tracker entries,
       tokens on both ports whose pages match two of them (each entry is looked up from each
       port, and each token must be admitted with one entry free), and a token with two new
       pages (at most three beats taken and nothing written until the acks return). Every valid
       page of slice 0 is queried while all sixteen entries are in use, and the acks then return
       page by page, four for one entry in a cycle. Last, back-to-back appends and chunks on
       every slice against write ports that are ready a quarter of the time.
     - R8, R9
   * - ``tiles``
     - Budget 32, step period 1400. Slice 1: 5 appends and 27 chunk tokens (cut at slot 26), a
       zero-budget step with gathers that must answer hold and then no hold once the partial tile
       is acknowledged, 2 appends taken at zero budget, then the resume. Slice 0: the same cut
       across two steps with the waiting token resumed by the step. Slice 2: a closed partial page
       resumed, whose token must be dropped and counted in ``STATUS`` while the earlier keys stay.
       Slice 3: 31 chunk tokens and then an append that takes the last of the allowance, which
       must flush the filling tile, resumed two steps later.
     - R4, second review 1
   * - ``steps``
     - Budget 64, step period 4000. Slice 3: 20 appends, then chunk tokens, of which exactly 44
       are taken in the step. Slices 4 and 5: a full tile, a 4-token tail (channel-major and
       token-major) and the next chunk, with both tail stalls printed. Every slice then keeps
       chunk tokens waiting, and must take exactly 64 (44 on slice 3) in the first step and 63 in
       the second, whose budget is 63.
     - R10, second review 4 and 5
   * - ``core_reset``
     - Acks at 150 cycles. A 16-cycle ``rst_n`` in mid-traffic with a query in every cycle up to
       the assertion, tokens and queries offered from the first cycle after release, gathers of
       the first new pages, and late acks of the old epoch (``STATUS`` bit 0). An ack for every
       free entry of every slice, the first to slice 0 after 200 idle cycles, followed by
       appends on every slice to show that the trackers are unchanged. A reset with
       every slice idle and ``chunk_valid`` high. A 300-cycle reset with APB writes, during which
       the late acks arrive and are ignored, followed by a tile whose scale bursts must use the
       new ``SCALE_BASE``.
     - R1, R2, R3, R7
   * - ``apb_reset``
     - Register defaults, read-back, ``apb_pslverr`` on read-only and unmapped offsets.
       A ``STATUS`` bit set before ``presetn`` that must read the same after it. ``presetn``
       alone in mid-traffic with a read held across the release, and a read in the first cycle
       after a second release. Traffic keeps the core's ``SCALE_BASE`` until the next write
       moves the whole register set.
     - R3
   * - ``gating``
     - A slice that has written its page and is idle while its acks take 200 cycles must answer
       hold. Every slice and port is woken from idle by one token at one beat in eight, with a
       gather every two cycles. Slow appends to one V page with late scale acks, queried until
       only scale acks are owed. ``wr_ready`` low for 300 cycles in decode-only traffic.
     - R1, second review 2 and 3
   * - ``numbers``
     - Checks the model against known values, then blocks of zeros, of values below
       2\ :sup:`-119`, near the top of the range, of the full range, of small products, of
       cancelling pairs, of values with few significant bits (frequent rounding ties) and of the
       largest values with cos and sin near 1 (frequent saturation), as appends, a channel-major
       tile and token-major chunks.
     - second review 6
   * - ``findings``
     - The counterexamples of the Murphi models in ``model/``: a
       single beat that wakes a gated slice with queries from one cycle before to two cycles
       after it, a V scale burst held 40 cycles at the write port, slow appends whose acks
       outrun their bursts, a page restarted at slot 0 while filling, two acks for one entry
       in one cycle, and a second append admitted 1 to 5 cycles after its page's last ack. On
       every slice, a channel-major page resumed seven times with its acks held, so that it owes
       924 bursts: the eighth token must wait for the acks.
       Closed-page resume, the full tracker and late acks across a reset are in ``tiles``,
       ``appends`` and ``core_reset``.
     - R1, R2, R9, second review 1 and 3
   * - ``mixed``
     - Random tiles, token-major chunks and appends on every slice with random pacing,
       ``wr_ready`` high 70% of the time, ack latency from 5 to 300 cycles and a gather every 5
       cycles. Run with seeds 1 and 2.
     -

Every run also checks, at its end, that every expected burst was written, that every page's
count has returned to zero, the final memory image, ``STATUS`` and ``EPOCH``, and it queries
every page named by a beat in the run, each of which must answer no hold.


What the model leaves out
-------------------------

The model predicts what is written and answered, not when. It does not model the arbiter's
order between slices, bank-group preference, credit flow, clock gating or tracker entry
numbers, so these are checked only through their effects: a stall that never ends, a lost or
repeated beat, or a wrong answer. Throughput is measured, not predicted. Entry numbers are only
checked for consistency. A gated slice's credit count and tracker contents are internal and are
not checked directly. Scan is not exercised. Inputs with an exponent field of 255 are outside
the interface and are never sent.


Figures
-------

The figures below come from ``signoff run signoff/kv_write_scheduler.toml --only design,bench``
on the RTL, in which all eleven runs passed in 5.6 s of simulation.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Figure
     - Value
     - Run and window
   * - ``prefill_beats_permille``
     - 997
     - ``workload``, full load from 1674 to 4685 ns
   * - ``gather_latency_cycles``
     - 5
     - ``workload``, largest over the run
   * - ``append_beats_permille``
     - 998
     - ``appends``
   * - ``tail_stall_cycles_channel_major``
     - 440
     - ``steps``, 4-token tail, bound 640 - 32 × 4 = 512
   * - ``tail_stall_cycles_token_major``
     - 0
     - ``steps``, 4-token tail
   * - Idle window
     - 348 to 1524 ns
     - ``workload``
   * - Decode-only window
     - 5916 to 8324 ns
     - ``workload``

A tail stall counts the cycles by which the first token after the tail is taken later than at
one beat per cycle.


Mutants
-------

``signoff`` draws its mutants from the RTL and counts one as caught when a run fails or hangs.
The draw below is the default one, with the testbench and RTL as committed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``kv_write_scheduler``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 6
   * - ``kv_slice``
     - 26 of 30 (87%)
     - 20 of 20 (100%)
     - 4

The survivors are these. None changes anything that the ports show in the runs:

- A slice clock gate held open (its enable or test pin stuck at 1, or a busy or idle term that
  never clears) only costs power.
- The admission's check of a bank whose flush command is about to be queued. In every run a
  wrong answer there only delayed a new tile, and no case was found in which it lets a tile
  take a bank that is still being read.
- The tile scale record is loaded on every beat of a block instead of its last. All four beats
  carry the same block scale.
- A wrong trailing-zero count in the rotator moves its sticky bit by at most two positions. A
  rounding tie that the sticky bit could break would need an error of more than eight.
- The path that loads an ingress head register from the second skid entry is taken only after
  a stall, and stalls happen only before beats 4k + 3, whose header fields are not read.
- A slice reset register without its asynchronous clear delays that slice's reset by one cycle,
  while the top already holds every port quiet.


Coverage
--------

All runs together reach 1154 of 1157 RTL lines (99.7%) and 515 of 517 branches (99.6%). The
points left are the admission's wait for the rotator when it has fewer than four pairs, which
``ROTATOR_PAIRS`` = 4 switches off, and the default arm of the APB write decode, which no write
reaches because writes to other offsets are refused before it.

