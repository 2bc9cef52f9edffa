Runs
====

Each row is a run that decided something. Setup WNS and TNS are at SS in mode ``full``, the
worst sign-off mode at placement. Hold is at FF, before any repair where clocks are ideal.
Overflow and DRC stay empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2), utilization
   * - :doc:`chan-place-1`
     - c162805
     - ``wtb_chan``
     - ``3_place``
     - +102.1
     - 0
     - -163.0
     -
     -
     - 3,045, 54.9%
   * - :doc:`chan-cts-1`
     - c162805
     - ``wtb_chan``
     - ``4_cts``
     - -162.7
     - -36,936
     - -13.3
     -
     -
     - 3,557, 62.0%
   * - :doc:`top-place-1`
     - c162805
     - ``wtb_top``
     - ``3_place``
     - -66.9
     - -300.1
     - -139.2
     -
     -
     - 13,565, 51.0%
   * - :doc:`top-place-2`
     - 2750779
     - ``wtb_top``
     - ``3_place``
     - -8.1
     - -26.4
     - -139.6
     -
     -
     - 13,583, 51.0%
   * - :doc:`chan-cts-2`
     - 0c03c39+
     - ``wtb_chan``
     - ``4_cts``
     - -130.4
     - -15,172
     - -49.9
     -
     -
     - not recorded
   * - :doc:`chan-cts-3`
     - bcf8753
     - ``wtb_chan``
     - ``4_cts``
     - -351.6 (unbuffered ``scan_out``)
     - -9,064
     - -41.7
     -
     -
     - 4,008, 68.2%
   * - :doc:`top-cts-1`
     - bcf8753
     - ``wtb_top``
     - ``4_cts``
     - -262.4
     - -24,698
     - -163.1
     -
     -
     - 18,360, 55.3%
   * - :doc:`chan-route-1`
     - bae3dc1
     - ``wtb_chan``
     - GDS, whole sign-off
     - -269.8 (``scan_out``)
     - -5,334 (outputs)
     - -72.1 (half, SS)
     - 0
     - 0
     - 4,028, 69.2%
   * - :doc:`chan-route-2`
     - 99dfa05
     - ``wtb_chan``
     - GDS, whole sign-off (OPEN)
     - -34.9
     - -5,241 (outputs)
     - -75.8 (half, SS)
     - 0
     - 0
     - 4,002, 68.8%
   * - :doc:`chan-cts-4`
     - f775403
     - ``wtb_chan``
     - ``4_cts``
     - -13.0 (flow only: a scan hop against a crossing bound)
     - -18.2
     - -41.0 (FF)
     -
     -
     - 3,880, 66.4%
   * - :doc:`top-cts-2`
     - 2334d3b
     - ``wtb_top``
     - ``4_cts``
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
   * - :doc:`chan-route-3`
     - f775403
     - ``wtb_chan``
     - GDS, whole sign-off (FAIL)
     - +16.4
     - 0
     - -46.5 (SS), -60.8 (shift, SS)
     - 0
     - 0
     - 3,931, 67.8%
   * - :doc:`chan-route-4`
     - 21e2ce3
     - ``wtb_chan``
     - GDS, whole sign-off (OPEN)
     - +19.3
     - 0
     - -45.5 (SS), -58.9 (shift, SS)
     - 0
     - 0
     - 3,938, 67.9%
   * - :doc:`chan-route-5`
     - 49b1302
     - ``wtb_chan``
     - GDS, whole sign-off (OPEN but a stale row)
     - +20.9
     - 0
     - -23.8 (shift, TT)
     - 0
     - 0
     - 3,939, 67.9%
   * - :doc:`top-route-1`
     - 942f19a
     - ``wtb_top``
     - global route (overflow 9 after 30 rounds), not detail-routed
     - not recorded
     - not recorded
     - not recorded
     - 9
     -
     - not recorded
   * - :doc:`top-route-2`
     - 29100cf
     - ``wtb_top``
     - global route (no overflow) and its slew repair; detailed routing stopped in its second pass
     - -5.0 (global route, flow constraints)
     - not recorded
     - -84.8 (global route, flow constraints)
     - 0
     - 118,112 (router, first pass)
     - not recorded
   * - :doc:`chan-eco-1`
     - acb8208
     - ``wtb_chan``
     - ECO on ``6_final`` (variant ``eco``), not adopted
     - -3.3 (flit output, sign-off)
     - -5.7
     - -12.3 (shift, sign-off)
     - 0
     - 0
     - not recorded
   * - :doc:`top-route-3`
     - 9794555
     - ``wtb_top``
     - global route (no overflow); first detailed-route pass
     - -309.7 (global route, flow constraints)
     - -129,709
     - -62.8 (global route, flow constraints)
     - 0
     - 70,542 (router, first pass)
     - not recorded, 46.1% placed
   * - :doc:`top-final-1`
     - 9794555 (layout), ed8d000 (RTL)
     - ``wtb_top``
     - GDS from one detailed-route pass; whole sign-off run, flat timing, IR
     - -438.0 (sign-off, full)
     - -230,700
     - -72.5 (sign-off, full)
     - 0
     - 10,034 shorts (sign-off routing)
     - 17,786.8, 50.0%
   * - :doc:`top-route-4`
     - 6241f39
     - ``wtb_top``
     - global route (no overflow); first detailed-route pass stopped at 60%, not adopted
     - -279.9 (global route, flow constraints)
     - -52,314
     - -124.7 (global route, flow constraints)
     - 0
     - 58,534 at 60% (router, first pass)
     - 15,543
   * - :doc:`top-route-5`
     - fd4c781 (probe on top-route-3's tree)
     - ``wtb_top``
     - global route (no overflow); first detailed-route pass
     - -312.1 (global route, flow constraints)
     - not recorded
     - -86.2 (global route, flow constraints)
     - 0
     - 58,877 (router, first pass)
     - 17,788
   * - :doc:`chan-route-6`
     - 8e53418
     - ``wtb_chan``
     - ``6_final`` from an empty build; whole sign-off run, 24 pass, electrical fails
     - +19.8 (sign-off, full)
     - 0
     - -5.7 (sign-off, full); shift -28.3 at TT
     - 0
     - 0
     - 3,929.5, 67.8%
   * - :doc:`top-final-2`
     - b08d9c3
     - ``wtb_top``
     - GDS from an empty build and one detailed-route pass; whole sign-off run, 18 pass
     - -502.3 (sign-off, full)
     - -361,500 (sign-off)
     - -133.1 (sign-off, full)
     - 320
     - 65,806 (router, first pass); 10,169 shorts (sign-off routing)
     - 17,738.6, 50.0%
   * - :doc:`top-route-6`
     - 51ff05b (eight repeater rows, old grid)
     - ``wtb_top``
     - global route (overflow 2); no detailed route
     - -395.4 (global route, flow constraints)
     - not recorded
     - -97.8 (global route, flow constraints)
     - 2
     -
     - 13,394.0 at placement, 46.1%
   * - :doc:`top-cts-4`
     - scripts before 393958b (variant ``ct2``)
     - ``wtb_top``
     - ``4_cts``
     - -168.4 (timing script); -149.4 (flow repair)
     - -20,088.8
     - -73.8 (FF)
     -
     -
     - 15,943.7, 48.2%
   * - :doc:`top-cts-4` (top-cts-5)
     - scripts before 393958b (variant ``ct3``)
     - ``wtb_top``
     - ``4_cts``
     - -124.1 (timing script); -99.8 (flow repair)
     - -8,985.6
     - -69.2 (FF)
     -
     -
     - 15,914.6, 48.2%
   * - :doc:`top-cts-4` (top-cts-6)
     - scripts before 393958b (variant ``ct4``)
     - ``wtb_top``
     - ``4_cts``
     - -130.2 (flow repair)
     - not recorded
     - -11.4 (flow repair)
     -
     -
     - not recorded
   * - :doc:`top-cts-4` (top-cts-7)
     - scripts before 393958b (variant ``ct6``)
     - ``wtb_top``
     - tree only, stopped before timing repair
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
   * - :doc:`top-cts-4` (top-cts-8)
     - 393958b (variant ``ct7``)
     - ``wtb_top``
     - ``4_cts``
     - -120.1 (timing script); -85.6 (flow repair)
     - -12,675.7
     - -69.8 (FF, timing script); +1.5 (flow repair)
     -
     -
     - 16,137.9, 48.3%
   * - :doc:`chan-route-7`
     - 199f1f2
     - ``wtb_chan``
     - ``6_final`` from an empty build; whole sign-off run, 24 pass, output hold and taps fail
     - +20.0 (sign-off, full)
     - 0
     - -6.1 (sign-off, full); -6.7 in half
     - 0
     - 0
     - 3,975.8, 68.4%
   * - :doc:`chan-route-8`
     - dac645b (on chan-route-7's routed database)
     - ``wtb_chan``
     - ``6_final`` after taps and threshold swaps on the routed database; whole sign-off run
     - +3.0 (sign-off, full, flit output)
     - 0
     - +1.5 (sign-off, full); +0.9 in half
     - 0
     - 0
     - 3,975.8, 68.4%
   * - :doc:`chan-route-9`
     - 4d3f48f
     - ``wtb_chan``
     - ``6_final`` from an empty build; whole sign-off run, SIGNOFF PASS
     - +3.5 (sign-off, full)
     - 0
     - +1.4 (sign-off, full); +0.8 in half
     - 0
     - 0
     - 3,976.0, 68.4%
   * - :doc:`top-route-7`
     - 4d3f48f
     - ``wtb_top``
     - global route (overflow 0), flow settings and resistance-aware layers; no detailed route
     - -281.1 and -211.4 (global route, flow constraints)
     - -123,713 and -13,438
     - -73.7 and -14.2 (global route, flow constraints)
     - 0
     -
     - 16,691.3 at global route (taps left out)
   * - :doc:`top-route-8`
     - 4d3f48f with the B pin stage moved (not adopted)
     - ``wtb_top``
     - global route (overflow 0); no detailed route
     - -370.3 (global route, flow constraints)
     - -71,359
     - -87.9 (global route, flow constraints)
     - 0
     -
     -
   * - :doc:`top-route-9`
     - 3dea9ee with the cfg_clk balance, on top-route-8's placement
     - ``wtb_top``
     - hold stage; shift hold worst -395.4 to -221.9 ps
     - -447.6 (tree stage, flow constraints)
     -
     - -221.9 in shift after the hold stage
     -
     -
     -
   * - :doc:`top-route-10`
     - 4d3f48f, probes of the global-route repair and the scan clock pins (adopted in 78130c1)
     - ``wtb_top``
     - global route again after timing repair (overflow 0); no detailed route
     - -17.6 (global route, flow constraints)
     - -613
     - -16.9 (global route, flow constraints)
     - 0
     -
     -
   * - :doc:`top-route-11`
     - 78130c1
     - ``wtb_top``
     - global route after timing repair (overflow 0); probes routing it again at 30%
     - -277.0; -32.0 and -16.3 in the probes (global route, flow constraints)
     - -35,672; -702 and -109
     - -0.3 (global route); -116.1 in shift after the hold stage
     - 0
     -
     -
   * - :doc:`views-chan-1`
     - 3ba95c8 on the database of chan-route-9
     - ``wtb_chan``
     - hand-off views; LEF, read-back and SDC checks pass
     - +3.5 (hand-off SDC, as the sign-off run)
     -
     - +0.8 at FF (hand-off SDC)
     -
     -
     -
   * - :doc:`top-route-12`
     - 3ba95c8 (global route ended at 95df504); probe grs the last step of 1550554
     - ``wtb_top``
     - global route after two repairs (overflow 0); probe grs sizes cells on it; the router's first pass
     - -142.0 (tree stage); -92.2 at global routing, -32.1 after probe grs (flow constraints); +5.8 on the first pass's extracted wires
     - -4,027; -137 after probe grs; 0 on the first pass
     - -51.2 in shift after the hold stage (449 endpoints); -1.6 at global routing; -45.3 on the first pass's wires (1,228 endpoints)
     - 0
     - 49,635 (router, first pass)
     -
   * - :doc:`top-route-13`
     - 78130c1 with probe g30r's global route
     - ``wtb_top``
     - detailed route stopped in its fourth pass
     - -16.3 (global route, flow constraints)
     - -109
     - -1.2 (global route)
     - 0
     - 50,125 (router, first pass), 11,159 and 8,870 after passes 1 and 2
     -
   * - :doc:`top-final-3`
     - 1550554 (first pass of top-route-12), finish stage
     - ``wtb_top``
     - ``6_final`` of the router's first pass; sign-off checks in part
     - -124.8 (sign-off)
     -
     - -13.7 (sign-off); -27.2 in ``shift`` at SS
     - 0
     - 49,635 (router, first pass)
     -
   * - :doc:`top-route-14`
     - 1550554's global route with the band's grid of 4c52b60
     - ``wtb_top``
     - ``5_route``, full detailed route
     -
     -
     -
     - 0
     - 0 (router, after six passes)
     -
   * - :doc:`top-final-4`
     - 3ba95c8 through the hold stage, global route of 1550554, band grid and net names of 4c52b60
     - ``wtb_top``
     - ``6_final``; sign-off checks in two parts; flat timing
     - -100.0 (sign-off); -162.6 flat
     - -14,930 (sign-off)
     - -12.7 (sign-off and flat); -29.1 in ``shift`` at SS
     - 0
     - 0 (router); routing, LVS and the DRC deck pass at sign-off
     - 59,973, 49%
   * - :doc:`top-eco-1`
     - 298ee97 and later, on top-final-4's database and sign-off parasitics
     - ``wtb_top``
     - ECO repair and placement; its detailed route, the whole design again (about 3 h), stopped
     - -100.0 routed; -45.5 repaired (placement estimates), -54.0 read again
     - -14,925 routed; -214.8 repaired
     - 113 delay cells; 105 misses without a pin (straight partition ports)
     - 0 (incremental, 2,221 nets)
     -
     -
   * - :doc:`top-final-5`
     - top-final-4's database, configuration of b67aaa3
     - ``wtb_top``
     - sign-off checks again (the SDC audits did not end), gate-level bench, views
     - -100.0 (sign-off)
     - -14,930 (sign-off)
     - -12.7 (sign-off)
     - 0
     - LVS passes
     - 59,973, 49%
   * - :doc:`views-top-1`
     - dbb78dc on the views of top-final-5
     - ``wtb_top``
     - views read back: LEF and read-back pass; timing against flat fails (setup up to 180.7 ps
       better on the views); SDC check not run
     - -162.6 flat, -58.5 views (partition pins)
     -
     - hold up to 123.2 ps apart
     -
     -
     -
   * - :doc:`release-1`
     - 2aaf63b, then dbb78dc
     - both
     - ``make signoff`` from a clean checkout, stopped for good in the top's global route, as
       the RTL was mended at 5e65e5e: the partition's steps ended (SIGNOFF PASS, its checks
       pass); the top's through the hold stage
     - +3.8 (partition)
     - 0 (partition)
     - +0.7 at FF (partition)
     -
     - 0 router violations, DRC pass (partition)
     - partition 21,312 cells, 68.4% routed
   * - :doc:`release-2`
     - 5e65e5e, later commits between steps
     - both
     - ``make signoff`` from a clean checkout of the mended RTL, under way: the partition routed
       (no violation) and its first whole run failed slack, crossings and clocks; its ECO step
       run by hand
     - -259.4 in ``half`` (partition, a constraint since mended)
     -
     - -6.5 at FF in ``shift`` (partition)
     -
     - 0 router violations, DRC pass (partition)
     - partition 57.1% placed
   * - :doc:`chan-stitch-1`
     - 967c337 (stitching) on aca02a2
     - ``wtb_chan``
     - ``6_final``, ``signoff --only clocks,slack``: clocks pass (port register skew 10.2 ps);
       slack fails on hold alone
     - +32.4
     -
     - -5.2 at FF in ``shift``
     -
     - 0 router violations
     - 57.1% placed
   * - :doc:`chan-eco-2`
     - 6952a48 with the router retried (not committed)
     - ``wtb_chan``
     - ECO on run chan-stitch-1's database: 40 delay cells; the router stopped on four untouched
       pins without an access point (DRT-1231); its second try was stopped
     -
     -
     -
     -
     - stopped in the router
     - 
   * - :doc:`top-cts-9`
     - 86afa9a, partition views of run chan-stitch-1's placement
     - ``wtb_top``
     - a probe: synthesis to the tree stage of the mended RTL; setup -1.9 ps placed and -130.4 ps
       after the tree (clock gate copy enables)
     - -130.4
     - -16,623.2
     - -149.1 (FF, before the hold stage)
     -
     -
     - 16,611.2, 48.7%
   * - :doc:`release-3`
     - 6952a48, ada6518 from the partition's ECO on
     - both
     - ``make signoff`` from a clean checkout: the partition's ECO routed (215 delay cells) and
       its whole run SIGNOFF PASS; the top routed through its finish stage and its ECO stopped
       in its detailed route, not resumed, since the top is laid out again in release-4
     - +32.4 (partition)
     - 0 (partition)
     - +4.6 at FF (partition)
     -
     - 0 router violations, DRC pass (partition)
     - partition 21,945 cells, 69.6% routed
   * - :doc:`release-4`
     - ecea926, e732b6f from the top's tree stage on
     - both
     - ``make signoff-resume`` in a clean clone with the partition's steps of release-3: the
       partition's whole run again SIGNOFF PASS; the top of the tracker's mend globally routed
       with no overflow (-18.1 ps on its wires), its detailed route stopped with the working
       session
     - -130.3 (top, after the tree)
     - -22,246.9
     - -36.1 (top, after the tree's hold repair)
     -
     -
     - 13,685.8 placed, 46.3% (top)
   * - :doc:`flat-bad-1`
     - 1dbac84, inputs of run release-3
     - both
     - ``make flat-timing-bad`` on the partition's sign-off netlist and the top's tree-stage
       netlist without parasitics: both damaged inputs rejected
     -
     -
     -
     -
     -
     -
