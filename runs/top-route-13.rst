The top's detailed route to its fourth pass, run top-route-13
=============================================================

The full detailed route (64 passes at most) of probe ``g30r``'s global route (run top-route-11:
the tree and hold stage of commit 78130c1, then a route at 30%, a repair and a route at 30%;
setup -16.3 ps, hold -1.2 ps, no overflow), as variant ``d30``, at 12 threads, with a marker
report after every pass (``DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1
-drc_report_iter_step 1"``). It was stopped in its fourth pass (pass 3) to free the machine for
the router's first pass on the flow's own global route, since at this rate the route would not
have ended inside the working session, and the router writes its database only at the end.

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - violations at its end
     - time (12 threads)
     - peak memory
   * - pin access and track assignment
     -
     - 11 min
     -
   * - 0
     - 50,125
     - 1 h 01 min
     - 37.3 GB
   * - 1
     - 11,159
     - 1 h 18 min
     - 39.0 GB
   * - 2
     - 8,870
     - 53 min
     - 39.0 GB
   * - 3 (stopped at 40%)
     - 5,359 at 40% of the pass
     - 13 min of it
     -

The routed wire is 1,433,213 um after pass 0 (M2 to M7) with 1,381,074 vias; the later passes
change it by less than 0.1%. Pass 0 of run top-route-10 (another global route, 6 threads) left
47,819, so the first pass's count is a property of the placement rather than of the route's
timing repair.

Where the violations lie
------------------------

The report after pass 1 (``5_route_drc.rpt-1.rpt``, 11,159 markers, read by a short histogram
of marker centres in 10 and 20 um bins) puts 10,091 of them between y = 60 and 120 um, the
distributor band between the partitions and the SRAM row, spread along x = 60 to 400 um; the
SRAM row above holds 212 (y 120 to 130 um) and the register file and ingress strip at the
north edge 551 (y 210 um to the edge). By kind: spacing on M3 (1,824), end-of-line keep-out on M4
(1,816) and M2 (1,206), rechecks on M2 and M3 (1,495), shorts on M4 (600) and M3 (331).

3,033 markers have a supply net as one side, 1,683 of them M3 spacing and 620 M3 and M4
shorts. The top's grid drops a via stack from the M2 rails to each M5 strap, and the M5
straps stand at 2.7 um, half the partition's pitch (``flow/wtb_top/pdn.tcl``), so in the band
each 2.7 um column carries a stack's M3 and M4 landing shapes on every rail, 0.54 um apart.
The rest are signal against signal in the band, where the descriptor bus, the return merge
and the band's own cells meet (runs top-route-2 to top-route-4 read the band's density).

What follows from it
--------------------

- The router converges on this placement (50,125, 11,159, 8,870, then about 5,000 in pass 3),
  but too slowly to end inside one working session at 12 threads: passes 0 to 2 took 3 h 12 min.
- A sparser M5 pitch over the band (the partition's 5.4 um), with 2.7 um kept where the SRAM
  pin channels need it, would take half the stacks out of the band's M3 and M4. It changes the
  grid and so the IR figure, which ``scripts/top_ir.sh`` read at VSS 1.24% and VDD 1.26% on the
  current grid (run top-route-6), against the top's 2% share. It has not been tried.
- The route repair stage (``flow/wtb_top/route_repair.tcl``) follows the first pass alone and
  then runs the full route, which is the same length again; the build's first pass on the
  flow's own global route was started after this run was stopped.
