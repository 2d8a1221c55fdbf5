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

Not signed off as a whole. **The last finished layout of the top (routed, ECO, fill and GDS) is
run W's, of RTL c6065ec, and it lacks the reload mend of commit 112c44e**: on it, a core reset
asserted again shortly after a reload can end the next reload on a register transfer started
before the release, so that `SCALE_BASE`, `STEP_BUDGET` and `STEP_PERIOD` written during that
reset are not used (doc/interface.rst, *Core reset alone in mid-traffic*). No layout of the top
from the mended RTL has been finished yet. Run W's databases were lost with its machine, and its
sign-off was never read in full ([runs/run_w.rst](runs/run_w.rst)).

The slice (`kv_slice`) is signed off: `SIGNOFF PASS kv_slice: 28 passed`, last on
the slice rebuilt from RTL in run AB (flow of commit e489404, views of af3997d, sign-off
configuration of f4c3ea6; `signoff run signoff/kv_slice.toml -j 6`, [runs/run_ab.rst](runs/run_ab.rst)),
with the same setup, hold, power, IR drop and endpoint figures as runs Z and AA.
Its figures are setup +15.0 ps, hold +2.4 ps and 36.139 mW, which are estimates because every
SRAM arc in them comes from the typical view only. Its sign-off times `scan_en` in the `shift`
mode and feeds its IR check at the vias of the top's grid, whose M7 straps are centred on the
slices: 0.527% (VDD) and 0.478% (VSS) against the 0.6% share.

The top from the mended RTL:

- Run AA (flow of commit 159f57c to the route, 880fbcc to 1f66dda for the ECO;
  [runs/run_aa.rst](runs/run_aa.rst)). Its last global route had no overflow, setup -39.4 ps
  and hold +9.2 ps on global-route parasitics. Its detailed route (12 threads, 2 h 44 min) ended
  its 20 iterations with 31 markers: 12 in the center band's crossbar hot spot and 19 on six nets
  that cross slices on M7. On the extracted SPEF the ECO found setup -162.3 ps and hold -15.2 ps,
  and its swaps took them to -22.8 ps (TNS -43.5 ps) and -12.9 ps. The worst paths are
  acknowledgment returns whose wire buffers drive 200 um runs in the I/O column. The ECO's hold
  buffers (149) and the reroute of the route's marker nets did not end: the reroute stood at 52
  markers after four iterations and ran out of the machine's memory in its fifth.
- Run AB (flow of commit 4da93c2; [runs/run_ab.rst](runs/run_ab.rst)) rebuilt both levels on a replaced
  machine. The slice repeated its figures. The top reached its last global route (`5_groute`, flow of
  commit 4da93c2) with no overflow, setup -38.8 ps (TNS -77.3 ps, the acknowledgment returns,
  whose slowest repeater stages run 180 to 200 um down the I/O column, some of them on M3) and
  hold -9.4 ps (one clock-gating check), on global-route parasitics.
  The ECO's detailed route now runs in a session of its own with no timing data loaded (commit
  a573bb7). In run AA it had shared a session with both corners' SPEF. The route stage's report
  now reads its SPEF back: it had read the estimate made before the route (+10.3 ps where the
  SPEF gave -162.3 ps; commit 4da93c2). Placement trials against the crossbar hot spot were run
  (the placer's routability mode driven by the global router, partial placement blockages, and
  padding), and none was taken into the flow. The top was not routed in run AB: the route
  (2 h 44 min in run AA), the ECO, finish and sign-off need one uninterrupted run of about six
  hours from the last global route.

Before run AA, the top (`kv_write_scheduler`) was routed twice, both times from RTL without the
reload mend:

- Run T: flow of commit 0ef324f, a full sign-off run, SIGNOFF FAIL
  ([runs/first_pass_signoff.rst](runs/first_pass_signoff.rst)).
- Run W: RTL c6065ec, flow of commit 0651d62 to the route and 24ae82e from the ECO. The detailed
  route ended with no violation, and ECO, fill and GDS followed.

Run X rebuilt both levels and took the top to global route against the routed slice's views.
Comparing flat and top-alone timing on it found that the slices' input pins had no transition
limit in the top, and the top's SDC now sets one. Run Y, from that SDC, reached its last global
route with no overflow, setup -67.6 ps and hold -9.0 ps; it was not routed in detail. Figures
below name their run; the table further down names the runs of its other figures
([runs/runs.rst](runs/runs.rst)).

Die outlines: `kv_slice` 111.078 x 187.380 um (20,814 um2); `kv_write_scheduler` 117.612 x
1,672.380 um (196,692 um2).

RTL freeze is declared at commit c6065ec: coverage and the mutant bars are met at both levels.
Any later RTL change needs a reason from a report, a review or a failing test, given in its commit.

Closed:
- The specification, interface, integration notes and design review ([doc/design_review.rst](doc/design_review.rst), R1 to R10 and S1 to S6 with the runs that cover them).
- The Murphi models of the tracker, acknowledgment and gather ordering pass (`make model`, [doc/model.rst](doc/model.rst)).
- The RTL at full size: eight `kv_slice` instances, each with four `fakeram_256x64` and one `fakeram7_256x32`, and the top. `ROTATOR_PAIRS` is 4.
- The self-checking testbench passes all twelve runs on the RTL at both levels, with the throughput and gather-latency goals met (CI on commit 1bcc3f1). The runs from random and all-ones start states on the RTL and the synthesized netlists were last made with the eleven runs before `reload_race` ([doc/verification.rst](doc/verification.rst)).
- Coverage (99.7% of lines at both levels) and mutants (slice 30 of 30, top 28 of 30; control 20 of 20 and 18 of 20), again in CI on commit 1bcc3f1.
- CI (`make ci`): lock, design, bench and coverage at both levels, mutants at both levels, the slice through global placement with the floorplan check and its damaged case, and `signoff run --early` at both levels, side by side.
- The slice's sign-off (`SIGNOFF PASS kv_slice`, run Z's slice with the feed points of run AA, and
  again on the same slice rebuilt from RTL on replaced machines in runs AA and AB):
  timing in both modes with `scan_en` free in `shift` (setup +15.0 ps, hold +2.4 ps, 36.139 mW,
  estimates because the SRAM arcs come from the typical view only; no slew or capacitance miss),
  IR 0.527% and 0.478%, DRC and LVS. Its ECO
  repairs by threshold-voltage swaps, hold buffers with the changed nets routed again, and the
  swaps once more on the new routes.
- The slice routed, filled and streamed to GDS by `make slice`; the top by `make top-gds` in runs
  T and W. Run W's detailed route (2 h 02 min at 8 threads) ended with no violation after its
  sixteenth iteration, on the grid of run U.
- In run T's full sign-off the top's checks of bench, coverage, gatesim, equiv, rtl, size,
  placement, grid, parasitics, corners and standard-cell power passed; on run W, lock, size,
  placement, structure, design, equiv, crossings and grid passed before the machine was replaced.

Open:
- A finished top from the mended RTL: detailed route, ECO with no route marker left, fill, GDS
  and the top's full sign-off. Run AB's top stands at its last global route; run AA's route
  left 31 markers at the route's 20-iteration cap and its ECO's reroute stopped at 52, most of
  them in the crossbar hot spot, which none of run AB's placement trials relieved without harm
  elsewhere. The ECO's reroute now runs without timing data loaded, and has not yet run on a
  routed top. Setup after run AA's first swaps was -22.8 ps on acknowledgment returns whose
  wire buffers stand 200 um apart in the I/O column; swaps cannot mend such wires. The
  last global route's estimate read the worst setup 123 ps better than the routed top's SPEF
  (-39.4 ps against -162.3 ps, run AA).
  The top's stages run at 8 threads, its detailed route at 12 and the ECO's reroute at 8. On a
  replaced machine the chain from link to the last global route took about 1 h 30 min, and the
  route 2 h 44 min.
- `scan_en` is timed in `shift` at the slice
  (setup +3,740 ps, hold +7.3 ps at FF) but on no routed top yet, and flat timing has not been
  run with it free. Its slice tree takes 2.1 ns, so it meets the 10 ns shift period only.
- The top is not signed off. Run W (routed) read setup -53.9 ps at SS (TNS -106.5 ps, the
  acknowledgment returns through 290 ps wire-buffer stages on M3 in the I/O column, which the last
  global route now keeps to a tenth of its M3 tracks), hold -35.1 ps at FF (port inputs into
  slices 1 and 2: the top had been repaired against the slice's post-CTS views; every stage now
  reads the routed ones), and 524 lines of slew violators, in the flow's own reports. Its
  sign-off's timing, electrical, routing, LVS, IR, DRC, clocks, levels and power checks were
  not read. Run T's sign-off misses (DRC on the old grid, IR 2.97% against 1.8%, port skew 96.1 ps
  against 58.8 ps) stand in `signoff/pending` until the top is signed off again.
- Flat timing (`make flat-timing`) fails on run W: setup -253.2 ps at SS into slice 7's gather
  query registers, hold -54.0 ps at SS and -46.8 ps at FF, and -106.7 ps at SS in the shift mode.
  Run X traced the setup gap (the top alone read -53.9 ps): the gather query, acknowledgment and
  credit broadcasts reached the slices' input pins with slews up to 1.8 ns, which neither the
  kit's cells (limits on outputs only) nor the slice's views (fixed setup times) limit or see;
  the top's SDC now sets the kit's 320 ps limit on every pin. On run Y's first global route,
  with that limit, flat timing read -36.0 ps where the top alone read -39.2 ps (run X's: -265.0
  against -40.1 ps). The views' fixed setup times remain a weakness within the limit. The
  shift-mode hold misses are not yet traced.
- Standard-cell power on extracted parasitics (run T): the top level alone idles at 15.6% of its
  full load against 15%; not measured on run W.
- The slice and the top are about twice the planned size (below), so the strip is 117.6 um wide and 1,672 um tall rather than 94 by 1,360 um. The corrected planned sizes are in [doc/spec.rst](doc/spec.rst). The top's own logic is 36,706 cells (buffers and ties aside) against 34,000 in the locked limits, within sign-off's bar of 1.5 times that.

Earlier layouts of the top (runs C, E and F with the slice's south pins packed, the hot-spot
probes, run T) are recorded in [runs/top_detailed_route.rst](runs/top_detailed_route.rst),
[runs/top_hot_spot.rst](runs/top_hot_spot.rst) and [runs/top_first_route.rst](runs/top_first_route.rst).

![routed top, run W](runs/run_w_top_routed.png)

![routed slice](runs/kv_slice_routed.png)

## Targets and measured results

Figures at the slow corner (SS, 0.63 V, 100 C) include the 5% derates and the clock
uncertainty. Until detailed routing they rest on estimated parasitics, so they are estimates.

| target (specification) | measured | from |
|---|---|---|
| 850 MHz at SS, setup | slice +15.0 ps in sign-off (runs U, X and Z, an estimate with SRAM arcs from the typical view only); top -38.8 ps at the last global route from the mended RTL (run AB, global-route parasitics), -22.8 ps routed after the ECO's first swaps (run AA, ECO not ended), -53.9 ps routed in the flow's report (run W; sign-off not read), -256.2 ps in sign-off (run T); flat timing -253.2 ps (run W) | `signoff run` at both levels, the top's `7_final` reports, `make flat-timing` ([runs/run_w.rst](runs/run_w.rst)) |
| hold at SS and FF | slice +2.4 ps in sign-off (runs U, X and Z, an estimate with SRAM arcs from the typical view only); top -9.4 ps at the last global route (run AB), -12.9 ps after the ECO's first swaps (run AA, ECO not ended), -35.1 ps at FF routed (run W), -13.9 ps at FF in sign-off (run T); flat timing -54.0 ps at SS and -46.8 ps at FF (functional mode), -106.7 ps at SS (shift mode) (run W) | same |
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
| static IR drop at most 3% per rail at 1.25 times full-load power (slice 0.6%, top 1.8% at full load in the locked limits) | slice 0.527% (VDD) and 0.478% (VSS) fed at the top grid's vias (run AA); run T: top 2.97% (VDD) and 2.35% (VSS) | `signoff run` at both levels |
| DRC and LVS | slice pass (runs U and Z); run T: slice pass (ASAP7 has no LVS deck, so metal and vias are traced to cell pins); top: LVS 4 shorts, the detailed route's 60 violations; DRC in [runs/first_pass_signoff.rst](runs/first_pass_signoff.rst) | `signoff run` at both levels |
| mutants (85% of 30, 70% of 20 in control) | slice 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | `signoff run --only mutants` on 1bcc3f1 (CI) |
| coverage (90% of lines and branches) | slice 99.7% and 99.7%, top 99.7% and 99.6% | `signoff run --only coverage` on 1bcc3f1 (CI) |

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
| `make top-gds` | the top from RTL to GDS, laid out and timed against the routed slice's LEF and timing views (`build/kv_write_scheduler/`) |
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
