Run X: both levels rebuilt from the repository, the top against the routed slice's views, and the gap between flat and top-alone timing
========================================================================================================================================

The machine that held run W's build was replaced, and with it every database. Run X rebuilt both
levels from committed files: the slice from RTL to GDS and views, and the top to global route,
with the changes that run W called for (commit e489404): every top stage reads the routed slice's
views, the last global route gives the I/O column all of its M5 tracks and a tenth of its M3, and
the enable trees' nets take names of their own. RTL of commit c6065ec.

The slice
---------

``make slice`` (8 threads) repeated run U: 52,852 cells synthesized; after the ECO setup +28.5 ps
and hold -4.3 ps in the flow's own report, 15.5% SLVT, the same figures as run U. Its detailed
route took 4,785 s against run U's 3,157 s on the machine before, with CI running beside its
first iterations. ``signoff run signoff/kv_slice.toml -j 6`` on it ended::

    SIGNOFF PASS kv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +14.952 ps, hold +2.411 ps, 36.139 mW and 8,811.2 um2 of cells in its figures line, as
in run U.

The top to global route
-----------------------

``make top-groute`` (4 threads), read in each stage's log and metrics (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - read
   * - 3_place
     - setup +3.2 ps, hold -17.3 ps (before the tree), 50,778 cells, 17.8% SLVT
   * - 4_cts
     - setup -1.8 ps, hold +12.7 ps; hold repair found 4,332 endpoints (worst -84.1 ps, a scan input
       of a write-port skid register) and inserted 3,677 buffers; 58,174 cells, 10,011.3 um2, 16.0% SLVT
   * - 5_groute_before
     - no overflow, setup -40.1 ps (TNS -140.2 ps), hold -4.6 ps; 360 pins on 165 nets over the
       electrical limits
   * - 5_groute_repaired, first run
     - design rounds: 360 pins, then 246 on 76 nets, 2, and 1; timing repair; then the full route
       ended with an overflow of 1 and the stage stopped
   * - 5_groute_repaired, again (commit b3fea4e)
     - the same up to the full route, whose overflow of 1 is now reported and left to the last
       route; 149 pins on 93 nets over the electrical limits on it; the repairs after it; setup
       -89.8 ps on the incremental routes, whose setup pass then stopped with RSZ-0074 as in runs
       U and W; 1,975 s
   * - 5_groute (the last full route, I/O column M3 0.9 / M5 0.0)
     - enable trees as in run W (36 and 11 repeaters taken out, 7 and 7 inverters); overflow 0;
       setup -25.0 ps (TNS -40.9 ps: ``scan_out[35]`` from a ``slice_ack_valid`` register, and
       ``scan_in[32]`` into a channel's ``scale_base``), hold -0.1 ps; 58,937 cells, 10,112.1 um2,
       16.0% SLVT; 80 pins over the electrical limits (run W: 178), without a limit on the slices'
       pins; 775 s

The repair stage's full route ended, both times, with one track of overflow on M6 in the GCell at
x = 5.13 to 5.70 um, y = 1,128.6 um beside slice 2, on ``clock_trunk_north_1_clk``: the GCell that
straddles the slices' west edge, which run U's last route had overflowed with the I/O column
keeping a tenth of its M3 and M5 tracks, as the repair stage keeps it. Run U's repair stage had
ended that route clear. That route serves only the layer assignment that the stage's last repairs
read, and the last full route, in a session of its own, routes every net again and still fails
on any overflow; so the repair stage now reports an overflow and goes on
(``flow/top_full_route.tcl``).

The gap between flat and top-alone timing
-----------------------------------------

Run W's flat timing had read -253.2 ps into slice 7's gather query registers where the top
alone, against the slice's views, read -53.9 ps on its worst path. ``runs/scripts/flat_gap_top.tcl``
wrote the netlist of run X's ``5_groute_before.odb`` and the SPEF of its global-route parasitics,
and reported the top's own paths into the slices' ``gather_query_page`` pins; ``make
flat-timing`` then ran on that netlist and SPEF with the routed slice (``SESSIONS=func.slow``):

- top alone: setup -40.1 ps; into the slices' query pins at worst -6.2 ps
  (``u_slice7/gather_query_page[5]``), +7.6 ps at ``u_slice7/gather_query_page[1]``;
- flat: setup -265.0 ps (TNS -5,664.3 ps) at ``u_slice7/u_tracker.query_page_q[1]``, hold
  -13.3 ps, 100% of the drivers annotated.

The same path, read in both reports: the broadcast of the query page runs from the center band
through ``wire6792`` and ``max_cap6791`` (BUFx24, 128 fF) to four slices. The top alone reads
502.4 ps of wire to ``u_slice7/gather_query_page[5]`` with a slew of 1,510.1 ps there and ends
the path at the view's pin. Flat timing carries that slew into the slice, where the input's first
cell (``u_slice7/hold12113``, BUFx2) takes 871.9 ps. The slice's views hold scalar setup and hold
times, taken at their own input slew, so they cannot see the slew that the top delivers.

Nor did anything limit it: the kit's cells carry their 320 ps transition limit on their output
pins only (OpenSTA uses a library's default limit for outputs alone), and the views carry none,
so the slices' input pins had no limit in the top. With ``set_max_transition 320
[current_design]`` added to the same session, 565 pins read over the limit instead of 360, 204 of
them slice inputs: 159 ``gather_query_page``, 32 ``ack_entry``, 8 ``gather_query_valid`` and 5
``credit`` pins, up to 1,838.9 ps at ``u_slice7/gather_query_page[1]``.

Fix: the top's SDCs (both modes) set that limit on every pin (commit of this record's run Y), so
that the top's design repairs buffer those nets and sign-off's electrical check reads them. The
views' fixed setup times remain a weakness: within 320 ps of input slew the slice's first cell
still reads slower than the view assumes; flat timing is the check that measures it.

Run Y: the top with the transition limit
----------------------------------------

Run Y repeats run X's top from the link with the SDCs of commit 921f74a (the limit above), in a
build folder of its own beside run X's:

.. list-table::
   :header-rows: 1

   * - stage
     - run X
     - run Y
   * - 3_place
     - +3.2 ps, 50,778 cells
     - +2.8 ps, 50,912 cells
   * - 4_cts
     - setup -1.8 ps, hold +12.7 ps, 58,174 cells, 3,677 hold buffers
     - setup -13.9 ps, hold +12.9 ps, 58,331 cells, 4,291 hold buffers
   * - 5_groute_before
     - -40.1 ps (TNS -140.2 ps), hold -4.6 ps; 360 pins over the electrical limits, none of
       them a slice pin (no limit there)
     - -39.2 ps (TNS -78.9 ps), hold +6.7 ps; 536 pins over the limits, one of them a slice pin
       (``u_slice1/credit``, 381.0 ps)
   * - flat timing on 5_groute_before (``func.slow``)
     - setup -265.0 ps (boundary -265.0 ps), hold -13.3 ps
     - setup -36.0 ps (TNS -40.4 ps), boundary setup +28.2 ps, hold -6.7 ps
   * - top alone on the same database, worst into the query pins
     - -6.2 ps
     - +112.5 ps

   * - 5_groute_repaired
     - overflow 1 on the full route, left; setup on the incremental routes -89.8 ps, pass stopped
       with RSZ-0074
     - overflow 2 on the full route, left; 158 pins on 101 nets over the limits on it; setup on
       the incremental routes -242.9 ps, -182.9 ps and -182.9 ps in three passes
   * - 5_groute (last full route)
     - overflow 0; setup -25.0 ps (TNS -40.9 ps), hold -0.1 ps; 80 electrical pins (slice pins
       unlimited); 58,937 cells, 10,112.1 um2
     - overflow 0; setup -67.6 ps (TNS -102.6 ps), hold -9.0 ps at the write ports' skid
       registers; 112 electrical pins, none a slice pin; enable tree of ``budget_latched``: 49
       repeaters taken out; 59,205 cells, 10,183.4 um2, 16.0% SLVT; 943 s

Run Y's worst setup paths at its last global route are the ones run X had: ``scan_out[35]`` from
``slice_ack_valid[28]`` (-67.6 ps against -25.0 ps), ``scan_in[32]`` into a channel's
``scale_base`` (-22.4 ps) and ``core_run`` to ``slice_ack_valid[0]`` (-11.1 ps); these were not
traced further before the record was written. Run Y was not routed in detail.

With the limit, flat timing and the top alone agree within 3.2 ps at this stage (-36.0 against
-39.2 ps), where they had differed by 225 ps.
