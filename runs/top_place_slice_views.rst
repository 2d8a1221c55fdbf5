Top placement on the placed slice's views
=========================================

The top was placed through its own make stages against the LEF and the slow and fast Liberty
that the slice flow wrote from its first placed slice (``slice-views``). The top RTL is that of
commit 8ceee2f, with ``kv_slice`` read as a port-only black box. The Verilog netlist had the
black box's ``ROTATOR_PAIRS`` parameter removed by hand before it was linked, because OpenROAD's
reader stops on it (``STA-0171``). The slice's views rest on placement parasitics and ideal
clocks, so every figure here is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Quantity
     - Result
   * - Slice die
     - 110.32 x 186.30 um
   * - Core
     - 114.70 x 1,659.96 um, aspect 14.5
   * - Center band, from 6,736 um2 of cells at 54%
     - 108.81 um
   * - M7 straps over a slice
     - 16, 8.8% of its tracks

Cause and fix
-------------

Global placement first ran timing-driven at a target density of 0.60, as on the estimated
abstract. It did not converge. At iteration 1,340 the overflow was still 0.83 and the wirelength
had grown about thirtyfold::

   1340 |   0.8278 |  2.702032e+07 |   -5.27% |  3.11e+01 |

Placed for wirelength alone at 0.60, it stalled at an overflow of 0.39 while the wirelength grew
sevenfold by iteration 480. The center band is sized from the top's cells at the slices' 54%, so
a target of 0.60 left the placer almost no room there, and the buffers that timing-driven
placement adds took the rest. The estimated run showed the same cause in a milder form, reverting
at an overflow of 0.213. The top now places at a target density of 0.75, for wirelength, and
converged in 405 iterations::

   405 |   0.0990 |  9.663276e+05 |          |  2.53e-05 |

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global placement
     - Iterations
     - Final overflow
     - HPWL (um)
   * - Timing-driven, 0.60
     - over 1,340, stopped
     - 0.83
     - 27,020,000
   * - Wirelength, 0.60
     - over 480, stopped
     - 0.38
     - 6,600,000
   * - Wirelength, 0.75
     - 405
     - 0.099
     - 966,328

Result
------

When this record was written the run was still in setup repair, whose first pass had not ended
after 12 minutes. Its figures up to then, at the slow corner with placement parasitics and ideal
clocks, are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Port buffers
     - 4,907 on inputs, 1,277 on outputs
   * - Electrical repair
     - 5,508 buffers on 1,228 nets and 178 cells resized, for 1,267 slew and 100 capacitance
       violations
   * - Start of setup repair
     - WNS -2,269 ps, TNS -405,986 ps over 405 endpoints, worst at ``u_slice7/scale_base[16]``

The slice's view asks for a setup time of 653 ps at ``scale_base``, which leaves 488 ps for the
broadcast from the center band to the farthest slice, about 600 um away. A register per slice
beside its pins would cut this path in two. The top had 38,743 cells and 11,633 flops at the
floorplan.

Not checked
-----------

The clock tree, hold repair, global routing and the sign-off checks were not run on this
placement. The slice's views have no typical corner, so the early sign-off check cannot read them
yet. The mirrored slices were placed with ``-exact``, so their M6 west pins lie off the top's
tracks.
