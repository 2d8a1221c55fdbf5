Design review
=============

The architecture was reviewed before design work by working concrete cases through it, and the
changes that followed were reviewed again in the same way. Findings R1 to R10 come from the first
review and S1 to S6 from the second. A testbench run is named as the testbench names it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 37 18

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
       clear hit register. Gate enables are registered, and every gate is held open through a
       core reset and the reload.
     - ``test=gating``, ``test=core_reset``
   * - R2
     - A 16-cycle core reset while entry 0 has 9 bursts at HBM lets the late acks free entry 0
       after it is reused, so a gather of the new page answers no hold.
     - high
     - A 2-bit reset epoch in the write tag, kept through the core reset. Acks of another epoch
       or for a free entry are dropped and counted in ``STATUS``.
     - ``test=core_reset``
   * - R3
     - After a core reset alone the core runs on default registers while APB reads show the
       written ones, and an APB write during a held core reset never completes.
     - high
     - The core reloads the whole register set after every core reset, with every ready low
       until it has finished. APB writes complete on the ``pclk`` side alone.
     - ``test=core_reset``, ``test=apb_reset``
   * - R4
     - A budget cut at slot 26 of page 14 is followed by a tile that rewrites slots 0 to 26 with
       zeros, because channel-major bursts carry all 32 slots.
     - high
     - The partial tile is flushed with zero fill and kept with its scale records, and the whole
       page is written again when the chunk continues at the next slot.
     - ``test=tiles``
   * - R5
     - At 84 x 143 um and 54%, 3,326 um2 remain for cells, but the scan flops alone take
       2,140 um2 and the macro row leaves 0.12 um for halos.
     - high
     - The outline follows the cell area with scan flops (89 x 151 um estimated) and is fixed by
       first synthesis.
     - not built yet
   * - R6
     - A 70 um center band would hold its 4,000 um2 of cells at 68%, and the top counts about
       24,000 instances against the estimate of 17,000.
     - medium
     - The band is sized from its cells at the slices' density (90 um), and the specification
       states the count of 24,000.
     - not built yet
   * - R7
     - An ack for idle slice 0 enters at 470 ps and cannot reach the gate 530 um away before its
       setup at SS (80 to 180 ps short).
     - medium
     - Acks are registered in the center band first, and every gate enable comes from a register.
     - ``test=core_reset`` (ack for a gated slice), gate timing not built yet
   * - R8
     - Back-to-back appends need 0.3125 bursts per cycle per slice, and two credits over the
       7-cycle credit loop carry 0.286.
     - medium
     - Input queues of three bursts and three credits, which carry 0.43.
     - ``test=appends``
   * - R9
     - With 15 entries in use an append takes the last entry for its K page, and at beat 16 its
       V page finds none, which stalls both ports in mid-token.
     - low
     - A token is admitted only with two entries free or matching, one reserved for its V page.
     - ``test=appends``
   * - R10
     - After a full tile, a tail of r tokens fills in 32 r cycles while the full tile drains for
       about 580, so a tail of up to 17 tokens stalls the next chunk.
     - limit
     - None within the specification's memories, because the two tile banks and the 128-bit
       egress set it. The bound is stated in the specification. S4 removes it for tails flagged
       token-major.
     - ``test=steps``
   * - S1
     - Resuming a closed partial page would overwrite its earlier keys with zeros.
     - high
     - The token is dropped whole, and ``STATUS`` records it.
     - ``test=tiles``
   * - S2
     - The first beat offered to a clock-gated slice could be acknowledged at the port and lost.
     - high
     - Each ready is ANDed with the slice's registered gate enable, and a step is held until the
       slice is clocked.
     - ``test=gating``
   * - S3
     - A value page could leave the tracker before its scales were written, and slow appends
       could be freed in the middle of a token.
     - high
     - V scales are written per token with the token, and the bursts are owed from admission.
     - ``test=gating``
   * - S4
     - A short chunk tail stalls ingress until the previous tile has drained.
     - medium
     - Fixed where the producer flags the pages that a chunk does not fill as token-major. A
       channel-major tail still follows the R10 bound.
     - ``test=steps``
   * - S5
     - No event ended a step, so once a slice's allowance reached zero no chunk token was
       admitted again.
     - high
     - A fixed step period (``STEP_PERIOD``). Appends count against the budget and are never
       blocked by it.
     - ``test=steps``
   * - S6
     - The scale exponent wrapped for blocks whose largest element is below 2^-119.
     - medium
     - The scale is clamped at 0, and an all-zero block gives 0.
     - ``test=numbers``
