Partition clock tree, run chan-cts-3
====================================

Two runs on commit bcf8753's flow, 4 and 6 threads: first with the clock gates copied to at most
48 loads each (101 copies), then also with the tree builder's delay-buffer padding off
(``-delay_buffer_derate 0``), the macro clock pins on buffers of their own, and the scan chains
stitched. Figures from ``make chan-clocks`` and ``make chan-timing FLOW_TIMING_STAGE=4_cts``.

.. list-table::
   :header-rows: 1

   * - run
     - ``fab_clk`` insertion (ps)
     - ``lclk_f`` insertion (ps)
     - ``lclk_f`` skew (ps)
     - flit-port registers spread (ps)
     - setup WNS at SS, full / half (ps)
   * - chan-cts-2
     - 326 to 424
     - 419 to 537
     - 117.7
     - 81.2
     - -130.4 / +19.0
   * - gates copied
     - 319 to 416
     - 318 to 418
     - 100.9
     - 26.9
     - -57.1 / -0.4
   * - and no padding, chains stitched
     - 323 to 391
     - 331 to 414
     - 82.7
     - 18.4
     - see below

Copying the gates took about 120 ps off the earliest link registers, and the flit-port
registers now lie within 18.4 ps of each other (plan: 30 ps). The trees are still about 60 ps
longer than the limit and 140 ps longer than the plan. What remains is ahead of the tree root:
the ``lclk_f`` pin net gets two levels of buffers for its two loads (55 ps), then the clock
switch's gate and merge (62 ps) and the test mux (54 ps), so the root is reached at 177 ps.

In the last run the scan chains end on ``scan_out``, which the flow's constraints did not yet
time, so the chain ends were not buffered (``scan_out[0]`` -351.6 ps against the fabric
budget). The constraints now give the scan ports the fabric's budget. Hold repair inserted
5,113 buffers at 4,636 endpoints, mostly scan hops between gated branches and the flit inputs'
planned padding, and took the utilization from 54.9% to 68.2%.

Open: the ``lclk`` tree (limit 350 ps, 80 ps skew) and the partition's share of ``fab_clk``.
