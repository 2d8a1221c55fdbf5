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

![placed slice](runs/kv_slice_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The figures on this page come from the runs named in the table. The testbench, coverage and
mutant figures are from the RTL and testbench of commit e42936e (later commits change only
comments in the RTL, the flow, the documents and the records). The placed figures are from the
runs recorded in [runs/runs.rst](runs/runs.rst), each with the RTL commit it used.

Not signed off. No level has had a full `signoff run` yet, and neither level is routed.

Closed:
- The specification, interface, integration notes and design review ([doc/design_review.rst](doc/design_review.rst), R1 to R10 and S1 to S6 with the runs that cover them).
- The Murphi models of the tracker, acknowledgment and gather ordering pass (`make model`, [doc/model.rst](doc/model.rst)).
- The RTL at full size: eight `kv_slice` instances, each with four `fakeram_256x64` and one `fakeram7_256x32`, and the top. `ROTATOR_PAIRS` is 4.
- The self-checking testbench passes all eleven runs at both levels, with the throughput and gather-latency goals met ([doc/verification.rst](doc/verification.rst)).
- Both levels are placed at 850 MHz with placed WNS at the slow corner within 5% of the period.
- CI (`make ci`) holds both levels to lock, design, bench and mutants, takes the slice through global placement, runs the floorplan check and its damaged case, and runs `signoff run --early` at both levels.

Open:
- The slice and the top are about twice the planned size (below), so the strip is 114.7 um wide and 1,660 um tall rather than 94 by 1,360 um. The corrected planned sizes are in [doc/spec.rst](doc/spec.rst).
- Clock tree, routing, GDS and the full sign-off of both levels. The slice has a clock tree and a global route with no overflow (WNS -14.8 ps, hold -8.0 ps at SS); its detailed route stopped on off-track SRAM pins, which the floorplan now corrects ([runs/kv_slice_route.rst](runs/kv_slice_route.rst)).
- Power, IR drop and flat timing with extracted parasitics. The power figures below rest on parasitics estimated from placement.
- Slice-level mutants: 25 of 30 caught against the bar of 26; the five survivors need better testbench cases (`signoff/pending`).
- Gate-level starts: the workload testbench fails from some random start states (on the RTL with random seed 1, a gather response without a query at cycle 1; on the netlists from zeros, apb_pready during the APB reset before the first pclk edge). Sign-off's gate-level check starts at random, so it is expected to fail until the testbench judges no output before reset has acted.
- RTL freeze is not declared.

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) include the 5% derates and the clock
uncertainty. Placed figures use ideal clocks and parasitics estimated from placement, so they
are estimates until the levels are routed and extracted.

| target (specification) | measured | from |
|---|---|---|
| 850 MHz, slice placed WNS within 5% of the period (-59 ps) | +33.9 ps, TNS 0 | `kv_slice` 4_place ([runs/kv_slice_route.rst](runs/kv_slice_route.rst)) |
| 850 MHz, top placed WNS within -59 ps | +8.6 ps, TNS 0 | `kv_write_scheduler` 3_place on the placed slice's views ([runs/top_place_channels.rst](runs/top_place_channels.rst)) |
| hold at SS and FF | slice -8.0 ps after clock tree and global route; top not run | `kv_slice` 6_groute |
| prefill, at least 990 beats per 1,000 cycles per slice | 997 | testbench `test=workload` |
| gather answer, at most 5 cycles port to port | 5 | testbench `test=workload` |
| back-to-back appends (0.31 bursts a cycle per slice) | 998 beats per 1,000 cycles | testbench `test=appends` |
| slice about 28,000 instances | 56,586 placed (54,228 cells, 2,353 taps, 5 macros); 71,233 after the clock tree and hold repair | `kv_slice` 4_place, 5_cts |
| top about 17,000 instances | 62,616 placed (49,102 cells, 13,506 taps, 8 slices) | `kv_write_scheduler` 3_place |
| block about 241,000 instances as placed | about 515,000 | eight placed slices and the placed top |
| slice utilization 54% | 54.6% | `kv_slice` 4_place |
| channels between slices at most 10 um | 8.1 um | `kv_write_scheduler` floorplan |
| SLVT at most 35% of cells per level | slice 18.4%, top 18.3% | `make power-threshold` on the placed databases ([doc/power.rst](doc/power.rst)) |
| at least 90% of flops behind clock gates | slice 97.8%, top 99.3% (the slices' flops counted through the top's gates) | `make power-gating` ([doc/power.rst](doc/power.rst)) |
| idle standard-cell power at most 15% of full load | 3.6% of 118.4 mW for the block (slices 3.3%, top 6.3%), estimate | `make power` on the placed slice and top netlists ([doc/power.rst](doc/power.rst)) |
| decode-only at most 30% of full load | 16.4% for the block (slices 15.9%, top 20.8%), estimate | same |
| no SRAM enabled when idle | none enabled | same |
| combining buffer enabled in under 5% of decode-only cycles | 0% | same |
| static IR drop at most 3% per rail at 1.25 times full-load power | not run | |
| DRC and LVS | not run | |
| mutants (85% of 30, 70% of 20 in control) | top 2 of 2 bars met; slice 25 of 30 (83%), control bar met, listed as open in `signoff/pending` | `make ci` |
| coverage (90% of lines and branches) | met at both levels | `signoff run --only coverage` on 503b528 |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur` (`apt-get install rumur`). Nothing from the platform is
copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks at both levels (lock, design, bench, mutants), the slice through global placement, the floorplan check and its damaged case, and `signoff run --early` at both levels; its last line counts the steps |
| `make slice` | the slice from RTL to GDS and its views for the top (`build/kv_slice/`) |
| `make top-place` | the top through placement against the placed slice's views (`build/kv_write_scheduler/`) |
| `make model` | the Murphi models of the tracker, acknowledgment and gather ordering (outside CI) |
| `make check-floorplan scan-check xcheck power-checks` | the project's own checks ([doc/checks.rst](doc/checks.rst), [doc/power.rst](doc/power.rst)) |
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
