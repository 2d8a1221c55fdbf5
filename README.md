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

![routed slice](runs/kv_slice_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and integration notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off: the slice passes its sign-off; the top has no routed database yet. Its detailed route on commit 84ecabe's flow (run C) was stopped after 3 h 20 min with 1,496 violations, most of them in the east pin field, and from commit b54b6d5 the east pins keep a free track between neighbours; that layout (run E) reached 2,835 violations after nine iterations of its detailed route, none of them at the east pins, and was not finished. From commit bd4405f the via stacks from the rails to the M7 straps are two cuts wide rather than the strap's width; that layout (run F) reached 248 violations after twenty-one iterations of its detailed route and was not finished; after its twelfth, 609 of its 632 lay in the two M7 strap columns that cross the center band's routing hot spot. With the slice's south pins spread over its edge (run S, `make slice SLICE_SOUTH_PINS=spread`, not the flow's setting) the top's detailed route reached 71 violations after nineteen iterations, still in that spot, and was not finished; that slice missed timing on its input-port paths after its route. The figures on this page come from the runs named in the table, on the RTL of
commit c6065ec and the testbench of commit 613de49; the layout figures are from the runs recorded
in [runs/runs.rst](runs/runs.rst), the slice's sign-off figures from its full run on commit af87468 (the same figures as the
run on the flow of commit ccd0504), the top's global-route figures from its runs on commits
858759d (before repair) and 20087a6 (after repair), and the figures of the top's later flows from
its runs C (commit 205502c's flow, routed on 84ecabe's), E (commit b54b6d5) and F (commit bd4405f)
([runs/top_detailed_route.rst](runs/top_detailed_route.rst)), and the hot-spot runs on commit 8846143's files
([runs/top_hot_spot.rst](runs/top_hot_spot.rst)).

Die outlines: `kv_slice` 111.078 x 187.380 um (20,814 um2) from its routed run; `kv_write_scheduler`
117.612 x 1,672.380 um (196,692 um2) from its floorplan, not yet routed.

RTL freeze is declared at commit c6065ec: coverage and the mutant bars are met at both levels.
Any later RTL change needs a reason from a report, a review or a failing test, given in its commit.

Closed:
- The specification, interface, integration notes and design review ([doc/design_review.rst](doc/design_review.rst), R1 to R10 and S1 to S6 with the runs that cover them).
- The Murphi models of the tracker, acknowledgment and gather ordering pass (`make model`, [doc/model.rst](doc/model.rst)).
- The RTL at full size: eight `kv_slice` instances, each with four `fakeram_256x64` and one `fakeram7_256x32`, and the top. `ROTATOR_PAIRS` is 4.
- The self-checking testbench passes all eleven runs at both levels, also from random and all-ones start states on the RTL and the synthesized netlists, with the throughput and gather-latency goals met ([doc/verification.rst](doc/verification.rst)).
- Coverage (99.7% of lines at both levels) and mutants (slice 30 of 30, top 28 of 30; control 20 of 20 and 18 of 20).
- CI (`make ci`): lock, design, bench and coverage at both levels, mutants at both levels, the slice through global placement with the floorplan check and its damaged case, and `signoff run --early` at both levels, side by side.

Open:
- The slice and the top are about twice the planned size (below), so the strip is 117.6 um wide and 1,672 um tall rather than 94 by 1,360 um. The corrected planned sizes are in [doc/spec.rst](doc/spec.rst). The top's own logic is 36,706 cells (buffers and ties aside) against 34,000 in the locked limits, within sign-off's bar of 1.5 times that.
- The slice is signed off: a full `signoff run signoff/kv_slice.toml --record` on the flow of commit ccd0504 ended with SIGNOFF PASS (27 checks; setup +24.0 ps, hold +0.26 ps, 35.98 mW), after an ECO of 160 threshold-voltage swaps that changes no wire ([runs/kv_slice_signoff.rst](runs/kv_slice_signoff.rst)). On a new machine `make slice` rebuilt it from commit af87468 and the same full run passed again with the same figures. On another new machine `make slice` rebuilt it from commit 8846143 and the full run (`signoff run signoff/kv_slice.toml`, 28 checks) passed again with the same figures (setup +24.01 ps, hold +0.26 ps, 35.98 mW). The hold margin of 0.26 ps is below the 4 to 6 ps by which flat timing can read a block's hold worse, and flat timing has not run.
- The top is not routed. The layout of commit 20087a6's flow reached a global route with no overflow, but its detailed route did not converge (2,099 violations after 3 h 12 min); 12,097 of its 65,327 cells were hold buffers, 8,519 on scan inputs, because its chains were stitched by location with no regard to the clock tree. From commit 205502c the top's chains follow the tree, and that layout (run C) reached its repair stage with 57,876 cells, -6.8 ps setup (TNS -9.9 ps), +9.6 ps hold and no overflow. Its detailed route (8 threads) went from 42,441 violations after the first iteration to 1,861 after the twelfth and 1,496 after the fourteenth, which took 31 minutes on 1.6 threads, and was stopped with no database. At iteration 12, 1,290 of the 1,861 lay within 7.6 um of the east edge: `place_pins` with one track of minimum distance had put the 632 M4 and 600 M6 write-port and ack pins on consecutive tracks over 30 to 38 um of the band's 110 um, where no via can reach a pin beside another, and the write-port logic behind them made the band's worst bins. From commit b54b6d5 those pins keep a free track between them (two-track minimum distance, the slice's setting); on the same synthesis that layout (run E) reads +18.7 ps setup and +12.4 ps hold after its tree and +12.7 ps setup (TNS 0), +8.2 ps hold, 57,073 cells, no overflow and no electrical violator after its repair stage, and its detailed route ran ahead of C's at every iteration (38,364 violations after the first, 2,835 after the ninth against 3,711) with none left in the east pin field after the fifth; it was not finished. The 5,213 violations left after its fifth iteration lie in the band's middle, in two columns that coincide with the two pairs of M7 supply straps (x = 65 to 67 and 78 to 80 um) that cross its routing hot spot, where the placer had spread the cells to 43 to 53% of the area; the via stacks from M2 to M7 filled each strap's width on M3 to M6 at every rail. From commit bd4405f those stacks have two cuts per level. On the same placement (run F) the global route gained 4.5% of M3 and 4.9% of M5 resource, the repair stage ended at +8.9 ps setup (TNS 0), +8.2 ps hold and 57,029 cells with no overflow and no electrical violator, and the detailed route ran ahead of E's at every iteration (29,748 violations after the first, 1,810 after the ninth against 2,835, 248 after the twenty-first); it was stopped to land this work with no database. After its twelfth iteration, 609 of the 632 violations lay in the two strap columns. A scratch probe that cut those two strap pairs out of the hot spot (80 um of each, with their 3,010 vias) left 22% fewer violations after two iterations than F (8,822 against 11,332), but half of them still in the hot spot; the route has to get through that spot, with or without the straps ([runs/top_detailed_route.rst](runs/top_detailed_route.rst)). Spreading the pins evenly over the whole band instead (run D) ended the global route with an overflow of 9 over slices 2 and 3 and was not adopted. On a new machine ([runs/top_hot_spot.rst](runs/top_hot_spot.rst)), run F's flow was rebuilt (tree stage identical, global route a few picoseconds apart: +7.9 ps setup, +8.4 ps hold, 57,056 cells after repair) and the hot spot was read from the global router's guides: the write-port crossbar's select logic (6,626 cells in 35 by 45 um) fills M3 and M5 to 80 to 110% of their tracks and M7 to 60 to 95% over x = 55 to 90 um, while M5 and M7 west of x = 45 um stand at 5 to 20%. Four remedies were tried and none adopted: cutting the M7 straps over the band (an own PSM estimate raised the worst drop of the top's cells by a fifth to two fifths with the two pairs across the spot cut, and doubled it with one pair in three kept); fewer global-route tracks over the spot (the global router had not cleared its overflow after 21 extra iterations and was stopped, also with milder figures); routability-driven placement (the placer read the slices as blocking and inflated nothing); and spreading the slice's 261 south pins over 80% of its edge (run S). Run S cut the top's global-route wirelength by 7%, its demand on M2 to M6 by 8 to 26% and its cells after repair by 2,400, and its detailed route ran well ahead of F's (26,798 violations after the first iteration, 2,069 after the fourth, 420 after the tenth and 71 after the nineteenth, against 29,748, 3,889, 1,412 and 317), with late iterations of three to nine minutes; but from its fifteenth iteration it stood at 71 to 84 violations under one M7 strap pair in the spot and was stopped in its twentieth, 2 h 53 min in, with no database. The slice itself then missed timing after its route (-7.1 ps setup and -8.9 ps hold in its flow's final report, on input-port paths), so the committed slice keeps its packed pins (`SLICE_SOUTH_PINS=packed`); the next step is hold margin on the slice's port paths before its route, so that it closes with its pins spread. The top has no routed database, GDS or sign-off run. It is laid out against the slice's views after its clock tree; from the ECO on, the flow times it against the routed slice's views (`flow/top_eco_setup.tcl` adds setup repair by threshold-voltage swaps; tried on the routed slice only).
- No sign-off run of the top, no flat timing, and no power on extracted parasitics; `make signoff` runs all of them once both levels are routed.
- The power figures below rest on parasitics estimated from placement (`make power-estimate`); `make power` reads the extracted parasitics and fails until both levels are routed.

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) include the 5% derates and the clock
uncertainty. Until detailed routing they rest on estimated parasitics, so they are estimates.

| target (specification) | measured | from |
|---|---|---|
| 850 MHz at SS, setup | slice +24.0 ps in sign-off (commit ccd0504, met in both modes at every corner); top (commit 20087a6's flow) +14.5 ps after its clock tree (placement parasitics), -34.6 ps on its global route before repair, -19.5 ps (one endpoint) after repair; top on commit 205502c's flow +14.1, -26.2 and -6.8 ps at the same stages; on commit b54b6d5's flow +18.7, -36.3 and +12.7 ps; on commit bd4405f's flow +18.7, -36.3 and +8.9 ps | `kv_slice` 8_final, `kv_write_scheduler` 4_cts, 5_groute_before and 5_groute ([runs/runs.rst](runs/runs.rst)) |
| hold at SS and FF | slice +0.26 ps in sign-off (commit ccd0504); top -1.0 ps after its clock tree, -1.9 ps on its global route before repair, +8.1 ps after repair; on commit 205502c's flow +6.2, +8.2 and +9.6 ps; on commit b54b6d5's flow +12.4, +5.9 and +8.2 ps; on commit bd4405f's flow +12.4, +0.4 and +8.2 ps | same |
| prefill, at least 990 beats per 1,000 cycles per slice | 997 | testbench `test=workload` |
| gather answer, at most 5 cycles port to port | 5 | testbench `test=workload` |
| back-to-back appends (0.31 bursts a cycle per slice) | 998 beats per 1,000 cycles | testbench `test=appends` |
| slice about 28,000 instances (56,000 cells in the locked limits) | 52,852 cells synthesized; 55,853 placed (53,499 cells, 2,349 taps, 5 macros); 65,268 after the clock tree and hold repair | `kv_slice` 1_synth, 4_place, 5_cts; `signoff run --only size` passes |
| top about 17,000 instances (34,000 cells in the locked limits, bar 51,000) | 38,942 cells synthesized, 36,706 without buffers and ties; 62,569 placed (49,129 cells, 13,432 taps, 8 slices) | `kv_write_scheduler` 1_link, 3_place; `signoff run --only size` passes |
| block about 241,000 instances as placed | about 509,000 | eight placed slices and the placed top |
| slice utilization 54% | 54.6% placed, 59.4% after the clock tree | `kv_slice` 4_place, 5_cts |
| channels between slices at most 10 um | 8.1 um | `kv_write_scheduler` floorplan |
| SLVT at most 35% of cells per level | slice 14.3%, top 14.2% | `kv_slice` 5_cts, `kv_write_scheduler` 4_cts |
| at least 90% of flops behind clock gates | slice 96.1% (8,993 of 9,362), top 94.8% (11,400 of 12,019) by the flow's count | same |
| idle standard-cell power at most 15% of full load | 3.6% of 118.4 mW for the block (slices 3.3%, top 6.3%), estimate | `make power-estimate` on the placed netlists of the previous layout ([doc/power.rst](doc/power.rst)) |
| decode-only at most 30% of full load | 16.4% for the block (slices 15.9%, top 20.8%), estimate | same |
| no SRAM enabled when idle | none enabled | same |
| combining buffer enabled in under 5% of decode-only cycles | 0% | same |
| static IR drop at most 3% per rail at 1.25 times full-load power | slice 0.55% (VDD) and 0.52% (VSS) at 36.0 mW of full load against 0.6% for the slice, estimate (SRAM power from the specification's figures); top not run | `signoff run --only power,ir` on the routed slice |
| DRC and LVS | slice pass (ASAP7 has no LVS deck, so metal and vias are traced to cell pins); top not run | `signoff run --only drc,lvs` on the routed slice |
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
| `make top-gds` | the top from RTL to GDS, laid out against the slice's views after its clock tree (`build/kv_write_scheduler/`) |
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
