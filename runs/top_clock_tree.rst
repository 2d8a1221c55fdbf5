kv_write_scheduler clock tree
=============================

The top's clock enters at the west middle of a strip 1,670 um tall. Its sinks are about 11,000
flops and 120 clock gates in the center band, the channel registers beside each slice, the APB side
of the configuration core in the north band, and the eight slices, whose clock pins each sit behind
a clock gate in the slice's channel. A slice's own tree adds 337 ps at the slow corner (the
``max_clock_tree_path`` arc of its view after the clock tree), so every region of the top must be
clocked that much after its slice's clock pin for the paths across the slice boundary to be true
single cycles.

Stock tree
----------

The first trial ran ``clock_tree_synthesis`` over the whole strip with the slices' insertion delay
taken from their views. With a view that gave 1,168 ps (written before the slice had a tree), the
builder balanced with 3,277 delay buffers. With the view set to 300 ps it still put the branch
points of one tree over the slices, where there are no rows, and legalization moved those buffers
up to 99 um. The resulting latency ranged from 310 ps at a slice pin to 1,342 ps at a top flop::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 264 delay buffers
      309.5         network latency u_slice3/clk
             1341.5 network latency slice_ack_valid[26]$_SDFF_PN0_/CLK
    ---------------
      309.5  1341.5 latency
             1032.1 skew

Hand-built trunk
----------------

``flow/top_cts.tcl`` now builds the tree by hand down to one tap a region. A BUFx12f trunk runs up
and down the I/O column west of the slices with a stop every 100 um and one level with every
region. Each region's sinks move to a tap at their middle, and each slice's clock gate gets its own
feed buffer from the trunk stop of its channel. The tree builder then builds only below the taps
and the clock gates (``-clk_nets``). Delay buffers ahead of each tap and each feed bring every
region and every slice to the latest of them.

On the slice views written after the slice's clock tree, the trunk took 42 to 47 ps a stop at the
slow corner and reached the north end at 392 ps. The clock gates were the next problem: synthesis
maps them all to ICGx1, which drove a slice's clock pin with a 303 ps slew in 151 ps and a subtree
root in 180 ps::

         1   19.9  302.9  150.8  657.7 ^ g_channel[2].u_clock.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         1   25.7  398.3  179.5 2111.3 ^ _61122_/GCLK (ICGx1_ASAP7_75t_R)

Every clock gate of the top is now ICGx4 (LVT) before the tree is built.

The worst hold path then showed a second fault. The gates of the channel copies of ``scale_base``
and ``step_budget`` each clock the copies in all eight channels, so the tree below one gate
crossed the strip and clocked ``g_channel[4].scale_base[9]`` 410 ps after the channel register
that feeds its scan input::

     1    2.6    9.3   69.9  424.2 ^ clone_1_clock_tap_channel0/Y (BUFx12f_ASAP7_75t_L)
     1    6.7   13.3   16.1  440.3 ^ _61141_/GCLK (ICGx4_ASAP7_75t_L)
    ...
                35.5    7.8  740.3 ^ g_channel[4].scale_base[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            -409.5   slack (VIOLATED)

A gate whose flops lie in several regions now gets a copy in each of the others, beside its flops
(15 copies), and a gate left with no flop of its own region moves to its largest group.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest clock arrival (ps)
     - Spread after delay buffers (ps)
     - Delay buffers
   * - stock tree, slice view at 300 ps
     - 1,342
     - 1,032 (skew)
     - 264
   * - trunk, ICGx1
     - 957
     - 939 to 999
     - 262
   * - trunk, ICGx4, two rounds of delay buffers
     - 815
     - 790 to 900
     - 189
   * - trunk, ICGx4, gates copied by region, three rounds
     - 811
     - 797 to 841
     - 209

The latency is set by the farthest slices: the trunk to slice 6 or 0, the feed and the gate take
about 475 ps, and the slice's own tree 337 ps. Every other region is delayed to match, so paths
between the center band and a far channel share only the trunk's root, and the 5% derates on
about 750 ps of separate clock path on each side cost such a path about 75 ps. The slice's own
clock gates are also ICGx1, and upsizing them in the slice would take about 100 ps off its
insertion and so off the whole strip's latency. That change needs a new slice tree and route and
was not made in this run.

Repair after the tree
---------------------

On placement parasitics at both corners, setup repair left no endpoint below its 20 ps margin
(+22.1 ps), and hold repair found 12,175 endpoints within its margin and inserted 13,607 buffers,
most of them on scan inputs and on the crossbar queues' inputs in the center band. The stage ended
at -24.3 ps of setup and -38.3 ps of hold (``g_slice[1].u_queue.full[1]`` into the scan input of
``g_slice[3].u_queue.addr[84]``), with 65,757 cells and 13,432 taps.

Global route
------------

Global routing of this database on M2 to M7 (adjustments 0.5, 0.4, 0.2 and 0.1 on M7) took 25
minutes for pin access of its 79,000 instances and then went into the overflow removal loop. The
router prints no overflow figure per iteration, and after 18 extra iterations (45 minutes) the
kernel stopped it for memory while the slice's sign-off ran beside it. Neither a congestion map
nor a timing report was written. The next run needs the machine to itself and ``-verbose``
overflow reports per iteration, and the 13,600 hold buffers of the clock tree stage are a likely
share of the demand in the center band.

Hold repair with the kit's hold buffers
---------------------------------------

The hold misses left after the first repair were read at the fast corner on ``4_cts_tree`` (the
tree before repair). 12,905 endpoints lay under the 15 ps margin, about 4,300 of them under 0 and
8,505 of those on scan inputs. After repair with BUFx2 alone, 3,005 pins still missed at FF, worst
-41 ps, nearly all at the ingress pins of the slices (``chunk_*`` and ``append_*``) and on scan
paths from ungated flops, whose clock comes about 180 ps before the gated flops that they feed.
The platform bars every ``*xp*`` cell, which takes out the kit's hold buffers (HB1xp67 to
HB4xp67), so repair could only chain BUFx2.

``flow/top_cts.tcl`` now frees the HB cells around hold repair alone (``unset_dont_use``, then
``set_dont_use`` again), and repairs setup once more after legalization with
``-skip_buffer_removal``, since legalizing the hold buffers lengthened the clock-gate enable
broadcast. ``make top-cts`` then took 1,496 s:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``4_cts``
     - BUFx2 only
     - HB cells freed
   * - setup WNS (ps)
     - -24.3
     - +14.6
   * - hold WNS (ps)
     - -38.3
     - -1.0
   * - hold buffers
     - 13,607 BUFx2
     - 12,007 HB4xp67

The buffers still crowd the center band: on the earlier database it held 8,840 hold buffers
beside 25,000 logic cells, about 25 pins per um2. The database of this run was lost with the
machine that made it before its global route ended (``runs/top_global_route.rst``).
