The top to global routing with the adopted flow, run top-route-11
=================================================================

The top from an empty variant on commit 78130c1: synthesis, floorplan and placement against
the partition's final views of run chan-route-9 (as ``make signoff`` takes them), the planned
tree with the ``cfg_clk`` balance, the new shift session for the partitions' ``scan_clk`` pins
ahead of the hold stage, and the global routing stage with timing repair on the routed wires.
8 threads; ORFS stages of ``make top-synth`` to ``make top-grt``.

Tree
----

::

  [INFO FLW-0941] top tree delayed by 1 buffers, flat registers expected at 529.1 to 578.2 ps
  [INFO FLW-0943] top registers 541.7 to 582.0 ps, partition pins at 285.3 and 284.3 ps
  [INFO FLW-0946] 86 cfg_clk registers from 123.4 to 202.9 ps, 15 buffers added, now 514.0 to 593.4 ps
  [INFO FLW-0945] 10 SRAM clock pins at 516.2 to 600.9 ps, aimed at 521.9 ps

This placement, synthesized against the final views rather than the ``4_cts`` views of run
top-route-7, gives the top tree one more buffer: its registers come 20 ps later than in run
top-route-7. The flow's repair after the tree left setup at -142.0 ps (343 endpoints, the
worst at the enable of a clock gate copy, ``_103296__copy66/ENA``; -76.7 ps in run
top-route-7) and hold at -54.0 ps after 11,978 buffers.

Partitions' scan clock pins and the hold stage
----------------------------------------------

::

  [INFO FLW-0948] u_chan0/scan_clk: 14 pads; worst shift hold of its straight inputs 283.3 to -60.5 ps, outputs -358.2 to -29.7 ps
  [INFO FLW-0948] u_chan1/scan_clk: 10 pads; worst shift hold of its straight inputs 232.2 to -17.6 ps, outputs -268.2 to -23.2 ps
  [INFO FLW-0948] u_chan2/scan_clk: 7 pads; worst shift hold of its straight inputs 133.6 to -14.7 ps, outputs -167.0 to -10.1 ps
  [INFO FLW-0948] u_chan3/scan_clk: 2 pads; worst shift hold of its straight inputs 25.5 to -5.6 ps, outputs -40.8 to -10.8 ps

.. list-table::
   :header-rows: 1

   * - hold stage
     - top-route-9
     - top-route-11
   * - ``shift``: endpoints missing hold before the stage
     - 1,767
     - 753
   * - ``shift``: delay cells
     - 1,612
     - 735
   * - ``shift``: endpoints still missing, worst
     - 1,213, ``u_ret.in_data[0][78]`` -221.9 ps
     - 456, ``u_regs.u_req_sync.sync_q1`` -116.1 ps
   * - ``full``: endpoints still missing, worst
     - 6
     - 6, ``u_ingress.aw_supported`` -21.4 ps (no setup to pad), ``u_chan0/scan_in[0:3]`` -4.0 to -0.1 ps

The partitions' return data and link outputs leave the list. Four rounds left ``u_chan0``'s
straight ports 31 ps apart, so the session now takes up to six (commit after 3d39b23). What is
left in shift is the register file: ``u_regs.req_level`` (``cfg_clk``) into the ``fab_clk``
synchronizer ``u_regs.u_req_sync`` and the register file's address and data registers at
-105 ps, since in shift the ``cfg_clk`` tree's buffers are fast at FF against the 200 ps of wire
that takes ``scan_clk`` to the ``fab_clk`` mux. A probe on this held tree took the ``cfg_clk``
mux's scan input from each point of the ``scan_clk`` port's net in turn (commit 3d39b23)::

  [INFO FLW-0949] cfg_clk mux scan input on scan_clk: worst shift hold -106.3 ps launched by the register file, 25.1 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24806: worst shift hold -87.6 ps launched by the register file, 25.1 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24805: worst shift hold 15.3 ps launched by the register file, -11.6 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24804: worst shift hold 15.3 ps launched by the register file, -77.7 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24803: worst shift hold 15.3 ps launched by the register file, -185.7 ps captured by it

and the session now takes the point that leaves the least miss. The hold stage was not run
after the probe.

Global routing
--------------

The first global route has no overflow (21.4% of the resources). On its wires the repair
found setup at -171.0 ps and hold at -19.7 ps, and took setup to -31.8 ps by its own estimate
(79 buffers, 156 gates resized, 8 clones) and hold to +0.2 ps (27 buffers). The second global
route, from the repaired placement, again has no overflow, but setup is -277.0 ps with 35.7 ns
of TNS, and hold -0.3 ps::

  PATH -276.99 u_lists.head_ready[17]$_SDFFE_PN0P_/D
  PATH -241.22 _103199_/ENA (75,79)
  ENDS 151 u_lists.head_offset
  ENDS 133 u_lists.g_row
  ENDS 128 u_lists.head_entry
  ENDS 80 u_lists.load_part

The worst path runs from ``u_lists.append_valid`` through nets of 347.5 ps, 226.4 ps and
608.0 ps of slew (a NAND2x1 with seven loads on 38.5 fF). M7 carries 6.2% of its resources
against 8.1% in the second route of run top-route-10. The resistance-aware layers go to the
10% of nets with the least slack when the route starts; after the repair the stream lists'
nets, which had their layers by the first route, are no longer among them, and the second route
puts them lower. The repair's own estimate does not see that.

Two probes on the second route's database (3 threads each) tested that cause:

.. list-table::
   :header-rows: 1

   * - probe
     - setup (TNS)
     - hold
     - overflow, M7 usage
   * - route again, resistance-aware layers for 30% of the nets (``g30``)
     - -32.0 ps (-0.70 ns)
     - -1.1 ps
     - 0, 7.1%
   * - repair again (own estimate -10.3 ps), then route at 30% (``g30r``)
     - -16.3 ps (-0.11 ns)
     - -1.2 ps
     - 0, 6.5%

The route at 30% meets the repair's own estimate, so the flow's global routing stage now routes
at 30% after each repair and runs the repair and route twice (commit 3ba95c8). The worst
endpoints left in ``g30r`` are line table clock gate enables (``u_lists.g_row[412]``
-16.3 ps) and ``u_xlate.done_owed[0]`` (-11.3 ps).

Not done
--------

No detailed routing, whole sign-off run, flat timing or clock report on this database: the
build that takes up commits 3d39b23 and 3ba95c8 started from synthesis (run top-route-12).
