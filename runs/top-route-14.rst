The band's M5 grid thinned before detailed routing, run top-route-14
====================================================================

Run top-route-13 put a quarter of the router's markers after its second pass against the
supply (3,033 of 11,159), mostly M3 spacing and M3 and M4 shorts against the M2-to-M5 via
stacks that the core grid drops on every rail under each M5 strap, 0.54 um apart, with the
straps every 2.7 um. This run stops every second M5 strap pair at the edges of the distributor
band (``flow/wtb_top/pdn_band.tcl``), so that each net has a strap every 5.4 um there, as in the
partition; above the band, where the SRAM pin channels need a strap of each net every 6 um, the
grid is unchanged.

Probe ``m5b``: the script applied to the base build's global route (run top-route-12, the
flow's own stage at commit 1550554), then the full detailed route (at most 64 passes, a marker
report after each from the second) at 13 threads, ``DETAILED_ROUTE_ARGS="-droute_end_iter 64
-verbose 1 -drc_report_iter_step 1"``. The flow takes the script up ahead of detailed routing
(``PRE_DETAIL_ROUTE_TCL``, commit 4c52b60), so that placement and global routing still see the
whole grid and the detailed router finds the freed tracks; on the same global route the flow's
stage is this probe.

::

  [INFO FLW-0972] band y 63.99 to 124.28 um: 196 M5 strap pieces cut, 88492 via and patch shapes under them removed

Passes
------

The route ended: six passes, no violation left, and the antenna check found none (2 h 51 min of
routing, 3 h 03 min for the step, peak 38.8 GB).

.. list-table::
   :header-rows: 1

   * - pass
     - violations at its end, this run (13 threads)
     - time
     - whole grid
   * - 0
     - 40,635
     - 48 min
     - 49,635 in 1 h 03 min (run top-route-12, same global route, 12 threads); 50,125 in 1 h 01 min
       (run top-route-13, another global route)
   * - 1
     - 7,485; 6,503 of them in the band (y 60 to 120 um), 1,480 with a supply net as one side
     - 58 min
     - 11,159 in 1 h 18 min (run top-route-13); 10,091 in the band, 3,033 against the supply
   * - 2
     - 6,095
     - 37 min
     - 8,870 in 53 min (run top-route-13)
   * - 3
     - 175
     - 23 min
     - about 5,000 at 40% of the pass when stopped (run top-route-13)
   * - 4
     - 7
     - 3.5 min
     -
   * - 5
     - 0
     - 40 s
     -

The pass-1 report's hottest 20 um bins (about 150 to 240 markers each) lie along the band at
y 60 to 100 um from x 60 to 380 um, on M4, M3 and M2 in that order: end-of-line keep-out on
M4 (1,096) and M2 (1,050), M3 spacing (911) and rechecks. The band's own signal crowding then
cleared in pass 3, where the router's later passes widen their search.

Routed wire at the end: 1,430,717 um (M2 201,669, M3 342,246, M4 360,964, M5 211,583, M6
266,036, M7 48,217) with 1,329,991 vias.

This route became the base build's ``5_route.odb`` (its four port-logic nets renamed as commit
4c52b60 names them, which changes no shape), and the finish stage and GDS followed (run
top-final-4).

Drop
----

``scripts/top_ir.sh`` on the two grids of the same database (run top-route-12's global
route), with the top's own 107.5 mW spread over its standard cells in proportion to their area
(OpenSTA's power analysis stops with signal 11 on this design, and the build held no sign-off
power file of the top), and each partition's 38.84 mW over its supply pins:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - whole (2.7 um M5 throughout)
     - 1.059% at ``u_chan1``
     - 1.127% at ``u_chan2``
   * - thinned over the band
     - 1.081% at a stream-list register in the band
     - 1.131% at ``u_chan2``

Both stay within the top's 2% share. The cell power here is a stand-in, not the workload's.
