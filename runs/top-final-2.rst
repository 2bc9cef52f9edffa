Top from an empty build folder to GDS and its whole sign-off run, run top-final-2
================================================================================

The top rebuilt from nothing on commit b08d9c3 (the RTL of the freeze with its one change,
ed8d000; the global-route layer adjustment of run top-route-5, commit 8e53418; the scan hop
exceptions of commit 7f0547d), on the partition of run chan-route-6, then one detailed-route
pass, GDS and the whole sign-off run in every mode. The steps are those of ``make signoff``,
one after another:

- ``make -f flow/flow.mk top-synth top-floorplan top-place`` at 8 threads; the partition's final
  views arrived after placement and synthesis reads them, so the top went through synthesis and
  placement again (about 20 min) before ``top-cts`` and ``top-hold`` at 14 threads.
- ``make -f flow/flow.mk top-grt`` (global routing with its repair, 24 min at 14 threads), then
  ``top-drt TOP_DRT_END_ITERATION=0`` (the router's first pass, 1 h 09 min at 14 threads,
  38.3 GB peak), ``top-final`` (4 min), ``top-abstract``.
- ``signoff run signoff/wtb_top.toml -j 8 --record --out build/signoff/wtb_top``: 1 h 47 min.
- ``make check-floorplan-top FLOW_CHECK_STAGE=3_place``: PASS.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree (``4_cts``, placement parasitics, flow constraints)
     - 281 clock gate copies; setup -86.5 ps after repair; 8,810 hold buffers, hold -58.0 ps
       left; fab_clk registers 373.0 to 608.6 ps (235.6 ps skew) at SS; 4,785 BUFx24 in the
       tree
   * - global route
     - overflow 320 (312 on M3), at the die's west and east ends over ``u_chan0`` and
       ``u_chan3`` and on nets that climb over the partitions (``lrst_n0``,
       ``lnk0_tx_data[207]``, ``scan_in[*]``); setup -422.8 ps, hold -150.9 ps; 1,838,647 um;
       109,662 cells
   * - router, first pass
     - 65,806 violations (run top-route-5: 58,877 on the previous RTL's tree and placement at
       the same adjustment; run top-route-3: 70,542 at 25/15%)

The overflow is new at this adjustment: the previous RTL's placement routed without it (run
top-route-5), and at 25% on M2 to M4 an earlier placement of this RTL routed without it (the build
of commit ae1f7a4). Its nets were read; why the M3 capacity goes to zero there was
not.

A probe of the tree builder's buffers (variant ``cb``: ``-buf_list`` BUFx4 to BUFx24,
``-sink_clustering_buffer`` BUFx8) left 4,645 BUFx24 against 4,785, since they stand in the
H-tree levels below each clock gate, not in the sink clusters, and raised the skew at
``4_cts`` from 235.6 to 259.2 ps. It is not adopted.

Sign-off run
------------

``SIGNOFF FAIL wtb_top (not signed off): 18 passed; failed: equiv, exceptions, record; open:
size, routing, ir, drc, lvs, slack, clocks, electrical, levels``.

Equivalence, exceptions and record fail only on their pending rows, which no longer fail: the
synthesized netlist now matches the partitions' fabric clock pins (commit ed8d000), all 34
exceptions match paths (commit 7f0547d; 8 matched none in run top-final-1), and the figures
are written to runs/signoff.csv. The rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - top-final-1
     - top-final-2
   * - setup at SS, full and half
     - -438.0 ps (scan hops from a partition across the die)
     - -502.3 ps (``u_lists.load_group_select[0]`` to ``u_lists.head_offset[61]``, 2,675
       endpoints); the scan hops are false for setup in these modes
   * - flit output setup at SS
     - -122.4 ps
     - -155.0 ps (``lnk0_tx_data[207]``, one of the overflow nets)
   * - setup in shift at SS
     - -323.7 ps
     - -260.0 ps (``u_chan3/link_req`` into the status synchronizer)
   * - hold at FF, full and half
     - -72.5 ps
     - -133.1 ps (``u_wbuf.rd_data[410]`` to ``u_dist.data_slot[43]`` SI, 2,587 endpoints)
   * - hold in shift
     - -123.0 ps
     - -138.5 ps (``u_regs.addr_pin`` to ``u_regs.access_addr``); output hold -61.3 ps
   * - clock slew at TT, port skew at SS
     - 314.5 ps, 117.3 ps
     - 367.8 ps (371 pins), 122.0 ps (``u_ret.s_axi_bvalid``)
   * - electrical
     - 3.27 ns at ``u_chan3/scan_mode``
     - 1.343 ns at ``u_chan2/dsc_data[397]`` (3,218 pins at SS); 2,187 unbuffered ports
   * - routing, LVS
     - 10,034 shorts; 2,478 shorts
     - 10,169 shorts among 40,755 markers; 2,092 shorts
   * - DRC
     - 22 of 25 deck items
     - 22 of 25 deck items (M4 bends 1,952, M4 spacing 1,418 and 1,202)
   * - IR drop VSS / VDD
     - 12.35% / 10.35%
     - 12.34% / 10.33%, at each partition's current entry node
   * - cells, cell area, utilization, power
     - 96,522, 17,786.8 um2, 50.0%, 262.9 mW
     - 96,054, 17,738.6 um2, 50.0%, 262.9 mW

Project scripts
---------------

- ``make top-clocks FLOW_CLOCK_STAGE=6_final``: fab_clk registers 351.8 to 690.4 ps (338.6 ps
  skew) at SS, SRAM and partition pins 204.0 to 599.9 ps; scan_clk registers up to 1,116.8 ps in
  shift; SLVT 5.2% of 96,054 cells. The script fails on the misses.
- ``make flat-timing FLAT_THREADS=2`` (build/flat/summary.txt, 2 to 3 min a session): FLAT TIMING
  FAIL.

  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========
  mode    corner  setup WNS  setup TNS    viol   hold WNS  hold TNS   viol   fab max  fab skew
  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========
  full    SS      -502.3     -376,705.8   2,879  -91.6     -6,426.7   400    690.4    338.6
  full    TT      -228.4     -41,269.8    499    -119.1    -32,646.6  1,399
  full    FF      -68.5      -2,748.8     92     -133.1    -78,911.1  2,603
  half    SS      -502.3     -375,288.9   2,866  -91.6     -6,426.7   400    690.4    338.6
  half    TT      -228.4     -41,250.6    498    -119.1    -32,646.6  1,399
  half    FF      -68.5      -2,748.8     92     -133.1    -78,933.9  2,625
  shift   SS      -81.6      -81.6        1      -145.4    -17,284.4  222
  shift   TT      +165.6     0            0      -142.0    -18,253.9  268
  shift   FF      +289.3     0            0      -146.0    -21,307.1  372
  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========

  Inside the partitions, flat timing reads flit hold at FF 5.1 to 6.1 ps short (the
  partition's own run: 5.7 and 6.6 ps). SLVT 4.7% of both levels' cells.
- The top's scan shift and four-state simulations were not run on this database: the scan
  shift takes about 33 min and was stopped to land; both passed on run top-final-1's.

Passed: lock, design, structure, placement, bench (25 of 25), crossings (13 of 13), coverage,
grid, rtl, power, gatesim, parasitics, corners, macros, mutants, constrained, sdc, goals.

.. image:: wtb_top_final_2.png
   :width: 100%
