# KV-cache write scheduler

The KV-cache write scheduler takes the keys and values that the tensor array of an LLM serving
accelerator produces for one HBM3E stack, rotates the keys (RoPE), quantizes keys and values to
FP8 E4M3 with one power-of-two scale per 32-element block, and writes them to four 256-bit HBM
pseudo-channel write ports in the page layout that the attention engine reads. While a page is
still being written it answers the attention engine's gather queries with a hold flag, exactly
five cycles after the query.

The block is built in ASAP7 for an 850 MHz core clock (1.176 ns) as eight hardened copies of one
slice (`kv_slice`, one KV head each) and a top (`kv_write_scheduler`) with the crossbar onto the
write ports, acknowledgment return, gather broadcast and merge, step scheduler and APB registers.
The strip stands between the tensor array (west) and the HBM controllers (east).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off as a whole. The slice (`kv_slice`) passes its full sign-off: `SIGNOFF PASS
kv_slice` on run U, flow of commit 439e815, RTL of commit c6065ec
([runs/run_u.rst](runs/run_u.rst)). The top (`kv_write_scheduler`) has gone from RTL to GDS and
through a full sign-off run once (run T, SIGNOFF FAIL, [runs/top_first_route.rst](runs/top_first_route.rst),
[runs/first_pass_signoff.rst](runs/first_pass_signoff.rst), flow of commit 0ef324f); run U then
changed its grid, estimates, control placement and tree stage and took it to global route, where
it stops on an overflow of 4 (flow of commit fbceb32). Figures below name their run; the table
further down names the runs of its other figures ([runs/runs.rst](runs/runs.rst)).

Die outlines: `kv_slice` 111.078 x 187.380 um (20,814 um2); `kv_write_scheduler` 117.612 x
1,672.380 um (196,692 um2).

RTL freeze is declared at commit c6065ec: coverage and the mutant bars are met at both levels.
Any later RTL change needs a reason from a report, a review or a failing test, given in its commit.

Closed:
- The specification, interface, integration notes and design review ([doc/design_review.rst](doc/design_review.rst), R1 to R10 and S1 to S6 with the runs that cover them).
- The Murphi models of the tracker, acknowledgment and gather ordering pass (`make model`, [doc/model.rst](doc/model.rst)).
- The RTL at full size: eight `kv_slice` instances, each with four `fakeram_256x64` and one `fakeram7_256x32`, and the top. `ROTATOR_PAIRS` is 4.
- The self-checking testbench passes all eleven runs at both levels, also from random and all-ones start states on the RTL and the synthesized netlists, with the throughput and gather-latency goals met ([doc/verification.rst](doc/verification.rst)).
- Coverage (99.7% of lines at both levels) and mutants (slice 30 of 30, top 28 of 30; control 20 of 20 and 18 of 20).
- CI (`make ci`): lock, design, bench and coverage at both levels, mutants at both levels, the slice through global placement with the floorplan check and its damaged case, and `signoff run --early` at both levels, side by side.
- The slice: `SIGNOFF PASS kv_slice` (28 checks passed; setup +15.0 ps, hold +2.4 ps, no slew
  or capacitance miss, 36.139 mW, IR, DRC and LVS passed; run U, recorded in
  [runs/signoff.csv](runs/signoff.csv)). Its ECO repairs by threshold-voltage swaps, hold buffers
  with the changed nets routed again, and the swaps once more on the new routes.
- Both levels routed, filled and streamed to GDS by `make slice` and `make top-gds` (the top by
  the flow of commit 0ef324f, run T; at this commit the top's flow stops at global route, below);
  the top's checks of bench, coverage, gatesim, equiv, rtl, size, placement, grid, parasitics, corners and
  standard-cell power pass in its first full sign-off run, and structure and crossings pass on
  the configuration as now committed (`--only crossings,structure`).

Open:
- Run U's top (global route, not routed): the new grid (M5 and M6 straps as in the slice, M6 to
  M7 at a 0.078 um cut pitch, M8 and M9 at 1.8 um on a 5.6 um pitch) shows none of run T's
  'M5 may not bend' and V6 spacing markers in a trial without cells; the estimates now use the
  layer RC that extraction read on run T (the global route now reads the long wires as
  extraction did); 114 control registers are set in the center band; the tree stage legalizes
  with the clock drivers locked. The global route after repair ends with an overflow of 4 on M6
  in GCells that straddle the slices' west edge beside slices 1 and 2 (run V, with fewer M6
  straps in the I/O column, ended with 3 there, so the straps are not the cause), and reads
  setup -96.1 ps on five endpoints (the clock-gate enable copy in channel 0, three
  `slice_ack_valid` registers, `scan_out[35]`), hold -0.3 ps. Next: clear that overflow, judge
  the repair on a full route, shorten the enable and acknowledgment paths and the end of scan
  chain 35, then route.
- The rest of this list is the top of run T, whose sign-off stands until the top is routed again.
- The top's detailed route stops after 20 iterations with 60 violations (27 shorts, 22 metal
  spacing), 43 of them under one M7 strap pair of the center band's hot spot (x = 65 to 70 um,
  y = 820 to 860 um); sign-off's routing and LVS checks fail on them (four shorts, two of them
  to a supply net).
- The routed top misses setup by 256.2 ps at SS (26 endpoints; TNS -1.87 ns) on the enables of
  the write-port clock gates, long nets of 200 to 300 um buffered along the strip; 463 pins
  exceed the 320 ps slew limit at SS (up to 599 ps, the slice queues' input registers); hold
  misses by 13.9 ps at FF (scan_in[33] into slice 3's queue). The global route had read +11.2 ps
  and +8.7 ps.
- Static IR drop at the top: 2.97% (VDD) and 2.35% (VSS) in slice 7, against the locked 1.8%.
- The slice LEF that run T's top was laid out with (post-CTS) has obstructions 0.3 um smaller
  than the routed slice's, and sign-off's macros check fails on the difference; from run U the
  top takes the routed LEF.
- Flat timing (`make flat-timing`, both final netlists and every SPEF) fails: setup -256.2 ps at
  SS, hold -39.9 ps at SS and -25.2 ps at FF in the functional mode, the worst into the slices'
  chunk entry registers, where the top's real drivers are faster than the slice's budget, and
  hold -71.5 ps in the shift mode.
- The top's full sign-off run ends SIGNOFF FAIL (17 checks pass; bench, coverage, mutants,
  gatesim, equiv, rtl, power, sdc, constrained and exceptions among them). Beyond the items
  above: DRC finds 22,192 'M5 may not bend' and 5,548 V6 spacing markers, all on the M7 strap
  columns of the center band where the top's grid meets its straps; port skew is 96.1 ps at SS
  against 58.8 ps; `levels` failed with run T's slice. Every miss stands in `signoff/pending`.
- Standard-cell power on extracted parasitics (`make power`): the block idles at 2.6% and
  decodes at 24.1% of full load, each slice at 0.9% and 23.5%, but the top level alone idles at
  15.6% of its full load against 15%.
- The slice and the top are about twice the planned size (below), so the strip is 117.6 um wide and 1,672 um tall rather than 94 by 1,360 um. The corrected planned sizes are in [doc/spec.rst](doc/spec.rst). The top's own logic is 36,706 cells (buffers and ties aside) against 34,000 in the locked limits, within sign-off's bar of 1.5 times that.

Earlier layouts of the top (runs C, E and F with the slice's south pins packed, and the hot-spot
probes) are recorded in [runs/top_detailed_route.rst](runs/top_detailed_route.rst) and
[runs/top_hot_spot.rst](runs/top_hot_spot.rst).

![routed slice](runs/kv_slice_routed.png)

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) include the 5% derates and the clock
uncertainty. Until detailed routing they rest on estimated parasitics, so they are estimates.

| target (specification) | measured | from |
|---|---|---|
| 850 MHz at SS, setup | slice +15.0 ps in sign-off (run U); top -256.2 ps in sign-off (run T, 26 endpoints) and in flat timing, -96.1 ps on run U's global route with extracted layer RC (5 endpoints) | `signoff run` at both levels, `make flat-timing` ([runs/first_pass_signoff.rst](runs/first_pass_signoff.rst)) |
| hold at SS and FF | slice +2.4 ps in sign-off (run U); run T: top -13.9 ps at FF in sign-off; flat timing -39.9 ps at SS and -25.2 ps at FF (functional mode), -71.5 ps (shift mode) | same |
| prefill, at least 990 beats per 1,000 cycles per slice | 997 | testbench `test=workload` |
| gather answer, at most 5 cycles port to port | 5 | testbench `test=workload` |
| back-to-back appends (0.31 bursts a cycle per slice) | 998 beats per 1,000 cycles | testbench `test=appends` |
| slice about 28,000 instances (56,000 cells in the locked limits) | 52,852 cells synthesized; 55,853 placed (53,499 cells, 2,349 taps, 5 macros); 65,268 after the clock tree and hold repair | `kv_slice` 1_synth, 4_place, 5_cts; `signoff run --only size` passes |
| top about 17,000 instances (34,000 cells in the locked limits, bar 51,000) | 38,942 cells synthesized, 36,706 without buffers and ties; 62,569 placed (49,129 cells, 13,432 taps, 8 slices) | `kv_write_scheduler` 1_link, 3_place; `signoff run --only size` passes |
| block about 241,000 instances as placed | about 509,000 | eight placed slices and the placed top |
| slice utilization 54% | 54.6% placed, 59.4% after the clock tree | `kv_slice` 4_place, 5_cts |
| channels between slices at most 10 um | 8.1 um | `kv_write_scheduler` floorplan |
| SLVT at most 35% of cells per level | run T: slice 14.1%, top 17.7% | `make power-threshold` on run T |
| at least 90% of flops behind clock gates | slice 96.1% (8,993 of 9,362), top 94.8% of its own 12,019 flops, 99.3% with the slices' | `make power-gating` on run T |
| idle standard-cell power at most 15% of full load | run T, extracted: block 2.6% of 158.9 mW, slices 0.9%, top 15.6% (fail) | `make power` on run T's final netlists and SPEF ([runs/first_pass_signoff.rst](runs/first_pass_signoff.rst)) |
| decode-only at most 30% of full load | run T, extracted: block 24.1%, slices 23.4 to 23.6%, top 29.1% | same |
| no SRAM enabled when idle | none enabled | `make power-sram` on run T |
| combining buffer enabled in under 5% of decode-only cycles | 0% | same |
| static IR drop at most 3% per rail at 1.25 times full-load power (slice 0.6%, top 1.8% at full load in the locked limits) | slice passes (run U); run T: slice 0.53%, top 2.97% (VDD) and 2.35% (VSS) | `signoff run` at both levels |
| DRC and LVS | slice pass (run U); run T: slice pass (ASAP7 has no LVS deck, so metal and vias are traced to cell pins); top: LVS 4 shorts, the detailed route's 60 violations; DRC in [runs/first_pass_signoff.rst](runs/first_pass_signoff.rst) | `signoff run` at both levels |
| mutants (85% of 30, 70% of 20 in control) | slice 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | `signoff run --only mutants` on 613de49 |
| coverage (90% of lines and branches) | slice 99.7% and 99.7%, top 99.7% and 99.6% | `signoff run --only coverage` on 613de49 |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur` (`apt-get install rumur`). Nothing from the platform is
copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the slice through global placement, the floorplan check and its damaged case, and `signoff run --early` at both levels, side by side; its last line counts the steps |
| `make slice` | the slice from RTL to GDS and its views for the top (`build/kv_slice/`) |
| `make top-gds` | the top from RTL to GDS, laid out against the routed slice's LEF and the slice's timing views after its clock tree (`build/kv_write_scheduler/`) |
| `make signoff` | every level to GDS, `signoff run` in full at both levels, and the project's own checks |
| `make model` | the Murphi models of the tracker, acknowledgment and gather ordering (outside CI) |
| `make check-floorplan scan-check xcheck power-checks flat-timing` | the project's own checks ([doc/checks.rst](doc/checks.rst), [doc/power.rst](doc/power.rst)) |
| `signoff run signoff/kv_slice.toml` | the full sign-off of one level (minutes to hours) |

Every stage writes a database under `build/<level>/` and runs again only when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `tests/` | unit testbenches, the scan, four-state, power and floorplan checks, and their cases |
| `doc/` | specification, interface, integration notes, design review, verification, flow and checks |
| `runs/` | the table of runs, run records and layout pictures |
