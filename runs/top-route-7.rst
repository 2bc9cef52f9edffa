Top to global routing with the planned tree and the in-line pins, run top-route-7
================================================================================

The top from an empty build folder on commit 4d3f48f, the first build that joins the ports in
line with their partition pins and the planned descriptor repeaters (commit 51ff05b) with the
planned ``fab_clk`` tree (commits 393958b and 665db06). Synthesis, floorplan and placement ran
at 8 threads with the partition's views of run chan-route-9 at ``3_place``, whose pins are
those of the final partition and whose clocks are ideal. The tree, the hold stage and global
routing ran at 6 threads with the partition's final views of run chan-route-9. The ORFS
stages are those of ``make top-synth`` to ``make top-grt``.

A first tree stage with the partition's views at ``4_cts`` was stopped. Its hold repair was
adding buffers without end (9,353 and rising) at ``u_chan0/scan_in[3]`` at -42.9 ps, which
the final views do not show. The views at ``4_cts`` put the partition's clock later than the
routed partition has it, so the top's inputs to the partition read worse for hold.

Placement and tree
------------------

With ideal clocks, 38 ``fab_clk`` endpoints miss setup at ``3_place``, the worst by -20.2 ps
(``s_axi_bready`` to ``u_ret.s_axi_bid[3]``). The planned tree matches run top-cts-8:

::

  [INFO FLW-0943] top registers 521.1 to 562.0 ps, partition pins at 290.4 and 289.4 ps
  [INFO FLW-0945] 10 SRAM clock pins at 489.9 to 581.6 ps, aimed at 501.6 ps

The flow's repair after the tree leaves setup at -76.7 ps (188 endpoints), the worst at
``_103257_/ENA``. That gate clocks the B channel's pin stage (``u_ret.skid_*``,
``u_ret.s_axi_b*``), which placement put at about (153, 113) um, some 350 um from the B pins
at the die's north-east corner. Hold repair inserted 11,914 buffers and left -34.1 ps.

The hold stage (``flow/common/hold_pad.tcl``) leaves 6 endpoints in ``full`` and ``half``
(``u_chan0/scan_in[0:3]`` at -6.3 to -10.2 ps, left alone by design, and two ingress
registers whose setup cannot afford a delay cell). In ``shift`` it places 1,360 delay cells
and leaves 1,204 endpoints short, the worst ``u_regs.access_wdata[3]`` at -395.4 ps. In shift
and capture ``scan_clk`` reaches the register file's ``cfg_clk`` registers through a tree that
the tree builder makes short, and they launch into the ``fab_clk`` registers, which the planned
tree clocks at 521 to 562 ps, about 400 ps too early.

Global routing
--------------

With the ports in line and the repeaters planned, global routing has no overflow for the first
time. The same held database was routed twice: with the flow's settings (``make top-grt``) and
with ``-resistance_aware -critical_nets_percentage 10`` added to ``global_route`` (variant
``gra``), which gives the critical nets' layers by their resistance. The long nets then move
up to M6 and M7 (M7 usage 4.3% to 8.6%, M2 27.9% to 26.1%).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6
     - top-route-7, flow settings
     - top-route-7, resistance-aware (``gra``)
   * - overflow
     - 2
     - 0
     - 0
   * - setup at SS, worst and TNS (flow constraints)
     - -395.4 ps
     - -281.1 ps, -123.7 ns
     - -211.4 ps, -13.4 ns
   * - hold at FF, worst (flow constraints)
     - -97.8 ps
     - -73.7 ps
     - -14.2 ps
   * - descriptor pins, worst slew
     - 1,060.7 ps
     - 491.3 ps
     - 538.8 ps
   * - pin access and global routing time
     - 32 min 27 s (2 threads)
     - 15 min 40 s pin access, 39 min in all (6 threads, shared)
     - 18 min 36 s pin access, 50 min in all (5 threads, shared)

Standard cells at global routing: 90,743 cells and 16,691.3 um2 (taps left out).

Setup at global routing in variant ``gra``, by endpoint group (``fab_clk``, endpoints below
0 ps): 74 ``u_lists.g_row``, 64 ``u_ret.response_record``, 37 ``u_lists.head_residual``, 34
``u_lists.head_offset``, 23 ``u_lists.head_next``, 15 ``u_dist.window_open`` and the enables of
the clock gate copies. The worst path runs from ``u_xlate.response1_reqnum[3]`` through the
tracker's compare to the enables of eleven copies of one gate, over a net that one BUFx16f
drives at 47.9 fF, with 354.6 ps of slew at the last enable (above the 320 ps limit) and
106.1 ps of gate setup that follows from it::

  11   47.9   30.7  166.9 1331.8 ^ wire39233/Y (BUFx16f_ASAP7_75t_R)
              354.6  117.3 1449.1 ^ _103269__copy7/ENA (ICGx1_ASAP7_75t_R)
                     -106.1 1237.7   library setup time
                             -211.4   slack (VIOLATED)

The flow's own global routing stage repairs slew and load on placement parasitics only, so
enable nets that the routed wires make slow keep their single driver.

Setup repair on global-route parasitics
---------------------------------------

A third variant (``grc``) ran the flow's setup repair on the resistance-aware route, inside an
incremental global route, ahead of the last estimate::

  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion

In 500 passes it took the 367 failing endpoints from -211.4 ps to -15.4 ps and their total
from -13.4 ns to -54.3 ps, with 41 buffers inserted and 78 gates resized. The repair's own
figures rest on its incremental estimate of the routes. The incremental route that follows
then stopped with a fault of the router::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (690, 340) usage=65535 limit=3300

so no database was written. The next run repairs on the global-route parasitics outside the
incremental mode and routes globally again from the repaired placement.

Not done
--------

No detailed routing: setup at global routing misses by more than 5% of the period. The
top's clock report, flat timing and whole sign-off run were not made on this database.
