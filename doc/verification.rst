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
       cycles, or after a random gap of up to N cycles). Data is random BF16 with exponents from
       100 to 150, with a zero or a subnormal in one element out of 32. Cos and sin are random
       BF16 of magnitude below 1.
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
   * - Clock gating
     - A slice whose bursts are all written and acknowledged, which keeps no tile, and which has
       seen no beat, ack, step or query for 40 cycles must be gated. The first beat then offered
       to it must not be taken in the cycle in which ``valid`` rises.

Each page is used by one slice only, and a page is written either by chunk tiles or by appends.
K and V pages are distinct. Page numbers alternate between a high set, with bit 23 set, the
slice in bits 22 to 20 and a scrambled low part, and a low set below 2\ :sup:`17`, so that every
bit of the page field toggles. Some runs also use low pages whose bits 9 to 0 are the
complement of a counter, which sets the upper bits of that field. High pages lie at burst
addresses from 2\ :sup:`30` up and low pages below 2\ :sup:`24`, so no data page overlaps a
scale area for the scale bases that the runs use (2\ :sup:`25` to 2\ :sup:`27`).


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
       the end of a chunk, when a token starts and leaves no allowance (an append started at
       zero allowance included), and when a new tile replaces a filling one. A resumed tile
       writes its whole page again, and unused slots are zero.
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
  its release. At power-on these checks start one edge later, as described below.


Start from an unknown state
---------------------------

Gate-level runs start with random or all-ones flops, memories and bench variables. Every input
and every bench variable is therefore set by the bench at time 0, none by a declaration, and the
bench drives no input at the falling edge before the first rising edge.

Both resets are low from time 0, so their synchronizers see no assertion edge and are cleared
by the first edge of their clock. The ports are judged from the second rising edge of ``clk``
with ``rst_n`` asserted, and ``apb_pready`` from the second ``pclk`` edge with ``presetn``
asserted. A reset asserted later is judged from its first edge, because the ports were defined
before it. The slice assertions are disabled by the slice's own reset pin, which is one register
after its channel's synchronizer and so holds its start value for two edges. The bench switches
all assertions off at time 0 and on after four edges of the power-on reset, by which every slice
flop has been reset.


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
       page by page, four for one entry in a cycle. Then back-to-back appends and chunks on
       every slice against write ports that are ready a quarter of the time, and appends with
       random gaps of up to three cycles on pages with the upper page bits set, twelve tokens
       to one K and one V page, so that the write port stalls catch every beat at admission.
       Last, four partial tiles of 24 tokens back to back on each slice, four slices at a time:
       each tile takes the bank that the tile before the last has left, and all must take the
       same number of cycles at the port in either bank.
     - R8, R9
   * - ``tiles``
     - Budget 32, step period 1400. Slice 1: 5 appends and 27 chunk tokens (cut at slot 26), a
       zero-budget step with gathers that must answer hold and then no hold once the partial tile
       is acknowledged, 2 appends taken at zero budget, then the resume. Slice 0: the same cut
       across two steps with the waiting token resumed by the step. Slice 2: a closed partial page
       resumed, whose token must be dropped and counted in ``STATUS`` while the earlier keys stay.
       Slice 3: 31 chunk tokens and then an append that takes the last of the allowance, which
       must flush the filling tile, resumed two steps later. Slice 4: five chunk tokens that
       still fill their tile when the zero-budget step arrives, then an append started at zero
       allowance, which must flush the tile, whose page must then read free in that step. The
       tile is resumed in the next step.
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
   * - ``reload_race``
     - A core reset asserted in cycle r + 2, r + 3 and r + 4 after the reload that follows
       power-on, and again 7, 10, 15, 20 and 25 cycles after a core reset's release, while that
       reload is under way. ``SCALE_BASE`` (and ``STEP_BUDGET`` in the second group) is written
       while ``rst_n`` is held. ``gather_query_ready`` must not rise sooner than a reload can end,
       the first append's K scale burst must be written at the new base, and with the new budget
       every chunk token offered must be written in the first step.
     - none (a reload ended on a transfer from before the reset)
   * - ``gating``
     - A slice that has written its page and is idle while its acks take 200 cycles must answer
       hold. Every slice and port is woken from idle by one token at one beat in eight, with a
       gather every two cycles, and all sixteen of these first beats must meet a gated slice.
       Slow appends to one V page with late scale acks, queried until only scale acks are owed.
       ``wr_ready`` low for 300 cycles in decode-only traffic.
     - R1, second review 2 and 3
   * - ``numbers``
     - Checks the model against known values, then blocks of zeros, of values below
       2\ :sup:`-119`, near the top of the range, of the full range, of small products, of
       cancelling pairs, of values with few significant bits (frequent rounding ties) and of the
       largest values with cos and sin near 1 (frequent saturation), as appends, a channel-major
       tile and token-major chunks. Two more tokens on each path carry six rotations, each with
       one result within 1/500 of a BF16 unit of a rounding tie, so that only the lowest bits of
       the smaller product decide it and the two candidates quantize to different E4M3 codes.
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
repeated beat, or a wrong answer. Throughput is measured, not predicted, except that tiles
placed in either bank must take the same time. Clock gating is seen only as the closed ingress
of a slice that must be gated. Entry numbers are only checked for consistency. A gated slice's
credit count and tracker contents are internal and are not checked directly. Scan is not
exercised. Inputs with an exponent field of 255 are outside the interface and are never sent.


Figures
-------

The figures below come from ``signoff run signoff/kv_write_scheduler.toml --only
lock,design,bench,coverage`` on the RTL with the testbench of commit 613de49, in which all eleven
runs passed in 6.6 s of simulation. The slice configuration gave the same figures in 6.3 s.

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


Gate-level runs
---------------

``signoff`` runs every bench run on each level's synthesized and final netlists from three random
starts (``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones. The runs below used the
testbench of commit 613de49. Each netlist run was also repeated from a start of zeros with the
command that ``signoff`` wrote beside its log, and the RTL was run the same way, built with the
same Verilator options. The slice row puts the slice netlist in all eight places of the RTL top,
and the top rows simulate the slices from their RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Design
     - Starts
     - Runs passed
   * - RTL
     - zeros, seeds 1 to 3, ones
     - 55 of 55
   * - Slice, synthesized netlist
     - zeros, seeds 1 to 3, ones
     - 55 of 55
   * - Top, synthesized netlist
     - zeros, seeds 1 to 3, ones
     - 55 of 55
   * - Top, placed netlist
     - zeros, seeds 1 to 3, ones
     - 55 of 55

Before the changes described under `Start from an unknown state`_, every run on the slice
netlist failed with ``ERROR cycle 1: gather response without a query``, and every RTL run from a
random or all-ones start stopped at a slice assertion (``no_credit_overrun``) in the first two
cycles.

The slice's final netlist did not exist yet, so that item of the slice configuration fails. The
top configuration names a typical slice Liberty and a final database that the flow has not
written yet, so its gate-level check cannot run either. The top rows were taken with a copy of
the configuration in which the slow slice Liberty stands in for the typical one and the placed
database (``3_place.odb``) for the final one. Gate-level runs use no delays, so the corner of
that view does not enter them.


Mutants
-------

``signoff`` draws its mutants from the RTL and counts one as caught when a run fails or hangs.
The draw below is the default one, with the RTL as committed and the testbench of commit
613de49 (``signoff run CONFIG --only mutants -j 3``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``kv_write_scheduler``
     - 28 of 30 (93%)
     - 18 of 20 (90%)
     - 4
   * - ``kv_slice``
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 0

Four slice survivors of the earlier draw are now caught: the rotator's trailing-zero constant
by the rotations near a tie in ``numbers``, the append head header bit by the appends with
random gaps in ``appends``, the idle term of the slice ack register by the closed ingress of a
gated slice, and the bank check of a flush about to be queued by the tiles in alternate banks.
The last also catches the top's survivor of that check in the other bank.

The top's survivors are these. None changes anything that the ports show:

- A channel's reset synchronizer whose first stage has no reset releases that slice one cycle
  early. Its ports stay closed until the register reload ends, many cycles later.
- A slice clock gate held open, by its test enable or its enable register stuck at 1 (two
  survivors), only costs power. The ingress of the slice is opened by its own register, which
  is unchanged.
- The tile scale record is loaded in every cycle that shows a block's index instead of at the
  block's last beat. Every beat with that index that passes before the record is written
  belongs to the same block and carries the same scale.


Coverage
--------

At the top, all runs together reach 1154 of 1157 RTL lines (99.7%) and 515 of 517 branches
(99.6%), and in the slice configuration 775 of 777 lines (99.7%) and 372 of 373 branches
(99.7%), with the testbench of commit 613de49. The points left are the admission's wait for the
rotator when it has fewer than four pairs, which ``ROTATOR_PAIRS`` = 4 switches off, and the
default arm of the APB write decode, which no write reaches because writes to other offsets are
refused before it.

