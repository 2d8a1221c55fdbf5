Design review
=============

The architecture was reviewed before design work by working concrete cases through it, and the
changes that followed were reviewed again in the same way. Findings R1 to R10 come from the first
review and S1 to S6 from the second. M1 to M4 are the cases that the Murphi models of the tracker
found or left open.

Testbench runs are named by their ``+test`` argument. The other checks are make targets:
``model`` (the Murphi models), ``check-floorplan`` (the placed slice against the floorplan and
scan targets), ``power-gating`` (the share of flops behind clock gates), ``scan-check`` and
``xcheck`` (scan shift and four-state simulation). Run records are named by their titles.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Slice 3 writes page 0xA1 and is gated while its acks are away, so a query for 0xA1 answers
       no hold, returned credits are lost and a core reset never reaches the slice.
     - high
     - ``idle`` requires all work done, every credit back, an empty tracker, no open tile and a
       clear hit register. Gate enables are registered, and every gate is held open from a core
       reset until the reload has finished.
     - ``gating``, ``core_reset``, ``findings``, ``model``, ``power-gating``
   * - R2
     - A 16-cycle core reset while entry 0 has 9 bursts at HBM lets the late acks free entry 0
       after it is reused, so a gather of the new page answers no hold.
     - high
     - A 2-bit reset epoch in the write tag, kept through the core reset. Acks of another epoch
       or for a free entry are dropped and counted in ``STATUS``.
     - ``core_reset``, ``model``
   * - R3
     - After a core reset alone the core runs on default registers while APB reads show the
       written ones, and an APB write during a held core reset never completes.
     - high
     - The core reloads the whole register set after every core reset, from a transfer started
       after its request, with every ready low until it has finished. APB writes complete on the
       ``pclk`` side alone.
     - ``core_reset``, ``apb_reset``, ``xcheck`` (power-up only)
   * - R4
     - A budget cut at slot 26 of page 14 is followed by a tile that rewrites slots 0 to 26 with
       zeros, because channel-major bursts carry all 32 slots.
     - high
     - The partial tile is flushed with zero fill and kept with its scale records, and the whole
       page is written again when the chunk continues at the next slot.
     - ``tiles``, ``model``
   * - R5
     - At 84 x 143 um and 54%, 3,326 um2 remain for cells, but the scan flops alone take
       2,140 um2 and the macro row leaves 0.12 um for halos.
     - high
     - The outline follows the cell area with scan flops. Synthesis gave about twice the planned
       cells (51,635 at RTL 320211c), and the core became 108.2 x 184.1 um at 54%, with 24 um
       between the macro pairs.
     - *kv_slice first placement*, ``check-floorplan``, ``scan-check``
   * - R6
     - A 70 um center band would hold its 4,000 um2 of cells at 68%, and the top counts about
       24,000 instances against the estimate of 17,000.
     - medium
     - The band is sized from the top's cells at the slices' density (108.8 um for 6,736 um2).
       The top synthesizes to 38,743 cells, which the specification states. The band's
       congestion is not yet known, because the top has not been routed.
     - *Top placement on an estimated slice abstract*, *Top placement on the placed slice's
       views*
   * - R7
     - An ack for idle slice 0 enters at 470 ps and cannot reach the gate 530 um away before its
       setup at SS (80 to 180 ps short).
     - medium
     - Acks are registered in the center band first, and every gate enable comes from a register.
       The gate timing is not yet checked, because the top has no clock tree.
     - ``core_reset`` (ack to slice 0 after 200 idle cycles), ``gating``
   * - R8
     - Back-to-back appends need 0.3125 bursts per cycle per slice, and two credits over the
       7-cycle credit loop carry 0.286.
     - medium
     - Input queues of three bursts and three credits, which carry 0.43.
     - ``appends`` (at least 990 beats per 1,000 cycles)
   * - R9
     - With 15 entries in use an append takes the last entry for its K page, and at beat 16 its
       V page finds none, which stalls both ports in mid-token.
     - low
     - A token is admitted only with two entries free or matching, one reserved for its V page.
     - ``appends``, ``model``
   * - R10
     - After a full tile, a tail of r tokens fills in 32 r cycles while the full tile drains for
       about 580, so a tail of up to 17 tokens stalls the next chunk.
     - limit
     - None within the specification's memories, because the two tile banks and the 128-bit
       egress set it. The stall is bound to 640 - 32 r cycles. S4 removes it for tails flagged
       token-major.
     - ``steps``
   * - S1
     - Resuming a closed partial page would overwrite its earlier keys with zeros.
     - high
     - The token is dropped whole, takes no tracker entry, and ``STATUS`` records it.
     - ``tiles``, ``model``
   * - S2
     - The first beat offered to a clock-gated slice could be acknowledged at the port and lost.
     - high
     - Each ready and each valid at the slice pins is ANDed with a register that is high only
       while the slice is clocked, and a step waits until the gate is open.
     - ``gating``, ``model``
   * - S3
     - A value page could leave the tracker before its scales were written, and slow appends
       could be freed in the middle of a token.
     - high
     - V scales are written per token with the token, and the bursts are owed from admission.
     - ``gating``, ``findings``, ``model``
   * - S4
     - A short chunk tail stalls ingress until the previous tile has drained.
     - medium
     - Fixed where the producer flags the pages that a chunk does not fill as token-major. A
       channel-major tail still follows the R10 bound.
     - ``steps``
   * - S5
     - No event ended a step, so once a slice's allowance reached zero no chunk token was
       admitted again.
     - high
     - A fixed step period (``STEP_PERIOD``). Appends count against the budget and are never
       blocked by it.
     - ``steps``, ``tiles``
   * - S6
     - The scale exponent wrapped for blocks whose largest element is below 2^-119.
     - medium
     - The scale is clamped at 0, and an all-zero block gives 0.
     - ``numbers``
   * - M1
     - A single beat wakes a gated slice and its valid drops. The idle register still shows the
       empty slice, the gate closes for one cycle, and a query compared then answers no hold.
     - high
     - ``idle`` is also low while ``chunk_valid`` or ``append_valid`` is high at the slice pins,
       and the top keeps the gate open for one cycle after a valid.
     - ``findings``, ``gating``, ``model``
   * - M2
     - Four core resets within one ack latency bring the epoch back, and an old ack lands on a
       reused entry.
     - medium
     - None in the design, and the epoch stays at 2 bits. The specification requires every write
       to be acknowledged before the end of the third core reset that follows it.
     - ``model`` only
   * - M3
     - No rule covered a slot-0 chunk token for the page whose tile is filling.
     - medium
     - The filling tile gets a partial flush and is closed whatever its page, and the token
       starts a new tile.
     - ``findings``, ``model``
   * - M4
     - A filling tile holds its entry, so with two entries the next token can wait for ever.
     - low
     - None needed, because three entries suffice and the tracker has 16. No other state holds an
       entry without a queued write.
     - ``model`` only
