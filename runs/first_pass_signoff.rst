First full sign-off runs of both levels (run T)
==============================================

Both levels of run T (``runs/top_first_route.rst``) were judged by whole ``signoff run``
invocations, one a level, on the flow of commit 0ef324f, the RTL of commit c6065ec and the
testbench of commit 613de49:

* ``signoff run signoff/kv_slice.toml -j 6``: SIGNOFF FAIL, 24 checks passed; failed slack,
  electrical and record; not applicable lock (the run was made from a working copy outside the
  project's usual place, where the locked files are not found), frozen, antenna, rebuilt, levels,
  goals, faults. 20 minutes.
* ``signoff run signoff/kv_write_scheduler.toml -j 8``, with ``patience = 4``: SIGNOFF FAIL, 17
  checks passed; failed structure, crossings, macros, routing, ir, drc, lvs, slack, clocks,
  electrical, levels and record; not applicable lock, frozen, antenna, rebuilt, faults. 96
  minutes, most of it in drc. Power 306.85 mW on the full-load window, 1,110,100 um of wire. The
  configuration's two ``[[allow]]`` entries (APB bit 31) and four ``[[crossing]]`` entries were
  written after this run from its drafts and the RTL; a later ``--only crossings,structure`` run
  on the same layout passed both checks (7 of 7 and 6 of 6 items).

The slice
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - fail
     - setup -10.1 ps at SS in both modes, one of 19,193 endpoints: append_header[12] to
       lookup_page[36]; TT +113.9 ps, FF +172.2 ps; hold +6.5 ps at SS, +5.0 ps at TT, +1.3 ps
       at FF
   * - electrical
     - fail
     - slew 329.1 ps at ``_65410_/Y`` (limit 320 ps) at SS, in both modes
   * - record
     - fail
     - setup slack -0.0101 ns against the recorded +0.0240 ns of the packed-pin slice
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass
     - coverage 99.7% of lines and branches; mutants 100% and 100%
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 63,754 placed cells, 8,809 um2 of cells, 59.7% utilization; 386,459 um of wire; no
       router violation; the DRC deck ran on 46 of the die's 228 windows, 16,399 markers in 13
       rules that stock blocks break too are not judged
   * - power, ir
     - pass
     - 36.13 mW on the workload's full-load window (18.53 mW of it the SRAMs, from the
       specification's figures); static drop 0.53% (3.7 mV)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, size
     - pass
     - clock latency 337.9 ps at SS, skew 87.2 ps, port skew 36.5 ps

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - fail
     - setup -256.2 ps at SS (26 of 29,509 endpoints, TNS -1.874 ns) and -53.1 ps at TT, from
       ``budget_latched`` to the write port 0 clock gate's enable; hold -13.9 ps at FF (26
       endpoints, -83 ps in all) and -8.5 ps at TT, from ``scan_in[33]`` to slice 3's queue
       register ``addr[61]``, in both modes. The slices are timed by their Liberty views.
   * - electrical
     - fail
     - slew over 320 ps at 463 pins at SS (worst 599.1 ps at the D pin of slice 2's queue
       register ``in_data[62]``), 278 at TT, 222 at FF; one driver at 106.3 fF against 92.16 fF
   * - routing
     - fail
     - 4 of 19 items: the detailed router's 60 violations, as in ``6_route_drc.rpt``: shorts on
       M3 (13) and M4 (6), metal spacing on M3 (14), M4 (4), M6 (2) and M7 (6), end-of-line and
       cut-spacing rules; most at x = 65 to 68 um, y = 820 to 840 um
   * - lvs
     - fail
     - 6 of 7 items: 4 shorts, two of them between a supply (VDD, VSS) and signal nets, where the
       database has no metal on M5 (at 3.074, 836.190 um and 78.531, 1,661.580 um)
   * - ir
     - fail
     - VDD 2.97% (20.8 mV) and VSS 2.35% (16.5 mV) at slice 7, against the locked 1.8% (the
       top's share of the 3% at 1.25 times full load); VDD fed at 99 points and VSS at 198 points
       of ``power.sources``
   * - macros
     - fail
     - 6 of 7 items: the slice's LEF differs from the one the top was laid out with in 12 shapes:
       the obstructions on the six threshold-voltage layers and on M1 to M6 cover 0 to 110.291 by
       186.629 um in the routed slice's LEF and 0 to 109.998 by 186.323 um in the post-CTS LEF
   * - structure
     - fail, then pass
     - ``apb_prdata[31]`` constant and ``apb_pwdata[31]`` unread; no APB register has a bit 31,
       and the configuration now lists both under ``[[allow]]``
   * - crossings
     - fail, then pass
     - 122 crossings had no ``[[crossing]]`` entry; now listed: the transfer request and
       acknowledge, reload request, reset epoch and status flags as synchronizers, the transfer
       registers as qualified by the synchronized request, and both resets
   * - size, placement, grid, parasitics, corners
     - pass
     -
   * - bench, coverage, gatesim, equiv, rtl
     - pass
     - gatesim 22 of 22 items on the synthesized and the final netlist
   * - power
     - pass
     - 4 of 4 items; each slice counts with the 36.13 mW of its own run
   * - drc
     - fail
     - 3 of 8 items; the deck ran on 404 of the die's 2,016 windows (83.7 minutes). 'M5 may not
       bend' 22,192 markers, V6 spacing (45 nm) 5,548, M4 spacing 8 and 2, 'M4 may not bend' 8.
       Read from the windows' marker files: every M5 and V6 marker lies in the center band
       (y = 800 to 900 um) on the M7 strap columns (x = 29, 40, 42, 53, 54, 66, 67, 78 to 80,
       91, 93, 104 and 106 um), where the top's via stacks from the rails meet the M7 straps
       (the shapes themselves were not read further); the M4 markers lie at x = 66 to 67 um, where the detailed
       route left its violations
   * - clocks
     - fail
     - 14 of 16 items: port skew 96.1 ps at SS (limit 58.8 ps; 131 of 1,389 port registers over,
       ``g_channel[6].reset_n`` the earliest at 657.3 ps against a mean of 753.4 ps) and 66.1 ps
       at TT (92 over)
   * - levels
     - fail
     - the slice's own run (above) fails
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the top; a row is written with ``--record`` once the
       top passes
   * - mutants, sdc, constrained, exceptions, goals
     - pass
     - mutants 2 of 2 items; 18 exceptions over 488 endpoints; ``presetn`` and ``rst_n`` timed by
       ``set_max_delay`` alone

Flat timing
-----------

``make flat-timing`` (the project's own check, ``tests/timing/flat_timing.sh``) on the top's
``7_final.v`` and ``7_final.spef`` and the slice's ``8_final.v`` and ``8_final.spef`` on all eight
copies, 100% of the drivers annotated, no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - boundary setup (ps)
     - boundary hold (ps)
   * - func
     - slow
     - -256.2
     - -4,135.5
     - -39.9
     - -3,456.1
     - -234.1
     - -32.4
   * - func
     - fast
     - 
     - 
     - -25.2
     - -7,356.2
     - 
     - -21.1
   * - shift
     - slow
     - +550.0
     - 0
     - -71.5
     - -45,041.2
     - +2,042.1
     - -64.1
   * - shift
     - fast
     - 
     - 
     - -52.7
     - -122,284.1
     - 
     - -48.6

The worst setup into the slices is the gather query broadcast (slices 0, 6 and 7,
``u_tracker.query_page_q``, -234.1 ps); the worst hold into the slices is chunk_header into the
chunk entry registers (slices 3 and 4, -32.4 ps at SS, -21.1 ps at FF), the paths that the
slice's own sign-off passes against its budget of zero minimum input delay at its mean clock
arrival (+1.3 ps at FF); the top's paths to those ports were not read further; out of the slices, hold misses up to -18.9 ps at the queue input registers of
slices 2 and 5.

Power, SRAM enables, clock gating and threshold voltages
--------------------------------------------------------

``make power-checks`` (the project's own checks, ``doc/power.rst``) on run T's final databases,
netlists and SPEF: 5 passed, 1 failed. A first attempt stopped in the gate-level simulation's
build, since the routed top's clock gates are ICGx4 (LVT) and the simulation had a model of
ICGx1 only; ``tests/power/simulate.sh`` now gives every clock gate of the netlists that model
under its own name, as the scan check does.

.. list-table::
   :header-rows: 1

   * - level
     - idle mW
     - full load mW
     - decode-only mW
     - idle share
     - decode-only share
   * - each slice (extracted)
     - 0.164
     - 17.58 to 17.81
     - 4.14 to 4.18
     - 0.9%
     - 23.4 to 23.6%
   * - top (extracted)
     - 2.767
     - 17.719
     - 5.159
     - 15.6% (fail, limit 15%)
     - 29.1%
   * - block (extracted)
     - 4.079
     - 158.948
     - 38.374
     - 2.6%
     - 24.1%
   * - top (estimated parasitics)
     - 2.389
     - 16.270
     - 4.543
     - 14.7%
     - 27.9%
   * - block (estimated parasitics)
     - 16.868
     - 152.401
     - 35.533
     - 11.1%
     - 23.3%

Standard-cell power at TT, 100% of the 564,238 net drivers with a load annotated from SPEF. The
estimate on placement-style parasitics (``make power-estimate``) reads each slice at 1.810 mW
idle, eleven times the extracted 0.164 mW, with 12.08 mW of SRAM power in its idle window
against 0.644 mW in the extracted run's; that difference was not looked into.

* SRAM enables: pass (no SRAM enabled while idle; the combining buffer under 5% of decode-only
  cycles).
* Clock gating: slice 96.1% of flops behind a gate; top 94.8% of its own 12,019 flops, 99.3% with
  the slices'.
* SLVT share: slice 14.1% of 63,754 cells, top 17.7% of 54,641.
* Each fault case (idle given the full-load window, activity under the wrong scope, half of the
  slice's SPEF dropped, SRAM check on the full-load window, clock gates bypassed, every cell
  swapped to SLVT) failed its check as it must.
