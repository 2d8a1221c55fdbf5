kv_slice sign-off run
=====================

The first ``signoff run`` of the routed slice read ``build/kv_slice/8_final.odb``, its GDS and
``1_synth.v`` from the flow on the RTL of commit c6065ec, with the testbench of commit 613de49.
To end within the working period its checks ran as six ``--only`` groups side by side, each with
its own output folder: project (lock, design, bench, coverage, size and the constraint checks),
logic (gatesim, equiv, rtl, structure, crossings), layout (placement, macros, grid, routing,
antenna, corners, parasitics, slack, clocks, electrical), power (power, ir), drawn (drc, lvs) and
mutants. The groups needed more memory together than the machine has: the kernel stopped one
routing tile, so routing and antenna ran again alone, and the mutant group was stopped to make
room. Mutants were last run on the same RTL and testbench outside this run (30 of 30, 20 of 20).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, size
     - pass
     - 52,852 cells synthesized, within the slice's limit
   * - bench, coverage
     - pass
     - 14 of 14 items; 3 of 3 items
   * - gatesim
     - pass
     - 22 of 22 items, on ``1_synth.v`` and the final netlist, from three random starts and from
       all ones
   * - equiv, rtl, structure, crossings
     - pass
     - compared with ``scan_en`` at 0, the four ``scan_out`` ports left out
   * - placement, macros, grid, corners, parasitics
     - pass
     -
   * - drc
     - pass
     - the deck ran on 46 of the die's 228 windows; 16,101 markers in 13 rules that stock blocks
       break too are not judged; the SRAMs are black boxes with their LEF pins
   * - lvs
     - pass
     - ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - slack
     - fail
     - hold at SS -10.6 ps (``scan_in[1]`` into the scan input of ``u_buffer.corner[1][77]``, 1
       endpoint), at TT -3.0 ps (2 endpoints), at FF -8.4 ps (``fp8_data[9]`` into an SRAM's
       ``wd_in[9]``, 39 endpoints, 110.8 ps in all), the same in both modes; setup is met
   * - electrical
     - fail
     - six pins over the 320 ps slew limit at SS, the worst ``place2324/A`` at 353 ps and three
       ``u_buffer.corner`` inputs at 321 to 339 ps
   * - routing
     - pass
     - 6 of 6 items, in the run again alone after the kernel stopped a tile of the first
   * - clocks, sdc, constrained, exceptions
     - pass
     - 38,736 timed endpoints, 2 exceptions
   * - power
     - pass
     - activity of the workload run's full-load window (1,674 to 4,685 ns) without cell delays;
       the SRAMs' power is only what their Liberty and ``power.macro_mw`` state
   * - ir
     - pass
     - static drop 0.55% on VDD and 0.52% on VSS at 36.0 mW (the full-load window), fed at the
       280 VDD and 315 VSS points where the top's M7 straps cross the slice's M6 straps; the
       slice's share of the IR budget is 0.6%
   * - levels, goals, faults, frozen, rebuilt
     - not applicable
     - nothing of these is listed for the slice
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the slice, because no single run with ``--record``
       has covered every check yet

Diagnosis
---------

The hold misses are those that the flow's own extraction showed (-8.4 ps at FF, -7.4 ps at SS).
At FF the fakeram's hold time stays at its typical value while the flops' delays shrink, and the
SRAM's clock line is 60 ps early only at SS. The ECO stage would repair them with about 90
buffers, but it is out of the chain until its detailed route keeps the existing routing. The slew
misses are on long nets of the corner-turn buffer that placement's repair left at the edge of the
limit, and that routing lengthened.

Full run with ``--record``
--------------------------

``signoff run signoff/kv_slice.toml --record -j 6`` then ran every check in one run on the same
databases (commit 3d8d1ee, the slice's build unchanged since the grouped run). It took 2,485 s of
wall time, with the top's global route beside it, and wrote the slice's 24 main figures to
``runs/signoff.csv``. Every check gave the same verdict and figures as the grouped run, and the
mutants ran inside it this time (2 of 2 items). The run's only failure was the pending row for
the record itself, under which nothing failed any more, so the row was removed::

    OPEN  electrical   11 of 13 items passed, 294 s
    OPEN  slack        30 of 36 items passed, 303 s
    PASS  drc          3 of 3 items passed, 2432 s
    PASS  mutants      2 of 2 items passed, 2485 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kv_slice:record: remove the row
            note: 24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kv_slice (not signed off): 25 passed; failed: record; open: slack, electrical

With the row gone, the slice's open items are the hold and slew misses above.

ECO trials
----------

The ECO stage (``flow/eco.tcl``) ran a second time on a copy of ``7_route.odb`` with the same
script, to see where its detailed route goes wrong. Hold repair on the extracted parasitics found
97 endpoints and inserted 86 buffers, and 171 nets lost their wires. The detailed router then ran
pin access and track assignment over the whole slice and started a full first pass, whose
violation count jumped at the same point as in the first trial and kept growing::

    Completing 20% with 0 violations.
    Completing 30% with 698400 violations.
    Completing 50% with 698400 violations.
    Completing 60% with 1115594 violations.

The run was stopped there, about 35 minutes in, before the pass wrote its marker report, so the
cause is not known. The router keeps none of the existing routing as settled, so an ECO round
costs at least a full detailed route of the slice (about 2 hours 20 minutes).

A second trial swapped threshold voltages only, which keeps every footprint and wire: cells on
hold paths to a slower flavour where setup allowed, and drivers of pins over the slew limit to a
faster one. It was measured with the flow's own extraction of ``8_final``. After 73 swaps hold was
worse (-10.8 ps at FF against -8.4 ps, -15.3 ps at SS against -7.4 ps). The swap list shows why:
on paths launched by an SRAM, whose clock pin the script did not recognize as a path start, it
also slowed clock tree buffers (``clkbuf_0_clk_regs`` and others), which moved the clock of many
flops. Most other hold paths had no cell left to slow, since their hold buffers are already the
slowest flavour. The two drivers of the slew misses became SLVT, and the slew after the swaps was
not read, because the run ended before its last report. The script is not in the flow.

Threshold-voltage swap ECO in the chain
---------------------------------------

``flow/eco.tcl`` now changes only cell flavours, which share one layout in the kit, so no wire
moves and no routing runs. On the extracted parasitics of ``7_route`` at SS and FF it takes every
hold path under 3 ps and makes the cells of its data path one flavour slower (the path as
OpenSTA reports it, from the launching register's clock pin, so the launching flop is included
and the clock network is not; the capturing cell is left out) where setup keeps 10 ps, and makes
the driver of each pin over the 320 ps slew limit one flavour faster where hold keeps 3 ps. The
earlier trial's own path filter, which slowed clock buffers on SRAM-launched paths, is gone; the
SRAMs have no other flavour and are skipped. The swaps are listed in ``7_eco.swaps``.

Its run made 160 swaps: 138 scan flops (SDFHx1) and 20 buffers from LVT to RVT for hold, and two
OA21 cells from RVT to LVT for slew. The flow's own timing moved from +19.5 ps setup and -8.4 ps
hold to +19.5 ps and +0.5 ps, with no pin over the slew limit.

Extraction in a session of its own
----------------------------------

The first sign-off of the ECO's output failed LVS (``gds/wires``: ten M2 shapes missing). The
extraction in the same OpenROAD session as the swaps had dropped the detailed router's patches
from the database held in memory (102,082 of them), and the database written after the swaps
lacked them. ``flow/extract.tcl`` now writes the SPEF in a session of its own, and
``flow/eco.tcl`` reads the routed database again and that SPEF. The finishing stage reads the
ECO's output (``FINISH_IN=7_eco``).

Passing run
-----------

``signoff run signoff/kv_slice.toml --record -j 6`` on the databases from the flow of commit
ccd0504 ended with SIGNOFF PASS for ``kv_slice``, 27 checks passed, and wrote the figures in
``runs/signoff.csv``: setup +24.0 ps and hold +0.26 ps (every mode and corner), full-load power
35.98 mW, cell area 8,749 um2. The ``kv_slice:slack`` and ``kv_slice:electrical`` rows were
removed from ``signoff/pending``.

Known weakness: the hold margin inside the slice is 0.26 ps at sign-off, and flat timing of a
block within its top is known to read hold inside a block 4 to 6 ps worse than the block alone.
Flat timing has not run (the top is not routed), so hold misses inside the slices may appear
there. The databases of this run were lost with the machine that made them; the flow rebuilds
them from the committed files.

Rebuild on a new machine
------------------------

``make slice NUM_THREADS=8`` rebuilt the slice from the committed flow on commit af87468 (detailed
route 3,157 s, the whole chain to its views about 85 minutes). It repeated the earlier run: 65,268
instances after the clock tree, 160 threshold-voltage swaps in the ECO. ``signoff run
signoff/kv_slice.toml --record -j 6`` on it ended with ``SIGNOFF PASS kv_slice: 27 passed`` and
wrote the same figures to ``runs/signoff.csv`` (setup 0.02401 ns, hold 0.000257 ns, 35.979 mW),
so the file did not change.

The routed slice's slow view has a ``max_clock_tree_path`` of 209.15 and 209.03 ps (rise, fall)
against 209.05 and 207.63 ps in the post-CTS view that the top is laid out against; the fast
view has 139.57 and 142.37 ps against 144.72 and 147.80 ps.
