Top route, run top-route-3
==========================

The top from synthesis to the first pass of detailed routing on commit 9794555's flow, with the
partition's views of run chan-route-5 (8 threads to global routing, 13 and then 14 for detailed
routing).

Cause
-----

Detailed routing of run top-route-2 left 118,112 violations after its first pass. The route
guides of that run, binned by 10 um, showed the M2 to M4 tracks 60 to 100% taken along the
whole 40 um distributor band (y 60 to 100 um, x 0 to 400 um) and at most 40% elsewhere, and
the band's cells stood at up to 97% of their bins, against 87% in the partition, which routes
clean. The descriptor bus, the return merge, their repeaters and the band's own logic share
those tracks, where the plan's estimate had counted only the bus.

Fix
---

- The band is 60 um, so the die is 233.28 um tall (124,459.5 um2), with a fifth VDD bump row
  at y = 225 um among the power sources.
- Placement density 0.60 instead of 0.68.
- Global routing at 25% layer adjustment on M2 to M4, as in the partition, and 15% above.

Global routing then ended without overflow in 6 min 53 s (39 min in run top-route-2)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2107394        513462           24.36%             0 /  0 /  0
  M3             2663241        685889           25.75%             0 /  0 /  0
  M4             2099169        543475           25.89%             0 /  0 /  0
  M5             2314150        373739           16.15%             0 /  0 /  0
  M6             1737751        378510           21.78%             0 /  0 /  0
  M7             1759673         58843            3.34%             0 /  0 /  0

The first pass of detailed routing (1 h 01 min at 13 threads, 39.7 GB peak)::

  [INFO DRT-0199]   Number of violations = 70542.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0   1555      0   1328      0    220      0
  EOL                  0   2029      0   1018      0    995      0    157      0     39
  Metal Spacing      531   1511      0   8766      0   3827      0   1184      0    320
  Recheck             55   6084      0   4538      0   2016      0    584      0    150
  Short                0   5291    302   2818    128   3021    165    941     60    683
  eolKeepOut           0  10200      0   3472      0   5413      0    813      0    198

Its first optimization pass reached 62,090 violations at 20% after 21 minutes, slower than the
first pass, and was stopped, since the route would not end in the time left. A first pass
alone (``DETAILED_ROUTE_END_ITERATION=0``, checked on a small design to stop after the first
pass) was started again to keep a routed database and the router's violation report.

A fault in the hold stage
-------------------------

The first hold stage of this run took the setup at global routing to -12,407.6 ps: a flit
output port that a partition drives straight has no buffer ahead of it, and the stage padded
the first input pin of the driving partition instead (``u_chan2/dsc_data[0]``), once for each
of 371 ports, in a chain. The stage now leaves such ports alone, and was run again.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - die (um)
     - 533.52 x 211.68
     - 533.52 x 233.28
   * - cells after placement, utilization
     - 70,523, 50.8%
     - 70,079, 46.1%
   * - hold stage delay cells, full / half / shift
     - 600 / 22 / 218 (run top-route-1)
     - 1,203 / 32 / 1,170
   * - shift endpoints still missing hold at placement estimates
     - 226
     - 609 (worst -105.0 ps, ``u_regs.access_addr``)
   * - global route overflow, time
     - 0, 38 min 53 s
     - 0, 6 min 53 s
   * - setup / hold at global-route estimates (ps)
     - -553.8 / -63.9 before its repair
     - -309.7 / -62.8 after repair
   * - router violations after the first pass
     - 118,112
     - 70,542

More delay cells went in because the hold stage now times the registers behind clock gates
in every mode. The tree's repair had added 14,579 hold buffers and left setup at -135.3 ps at
placement estimates (clock gate enables).

The worst setup path at global-route estimates is the partition's ``link_req`` into the
register file's status synchronizer (a 943 ps maximum delay, of which 785 ps is wire across
the die from ``u_chan3``), then the clock gates' enables (-265.5 ps, the gates' copies reach
their clock 107 ps ahead of the launching registers). Total negative slack is -129,708.7 ps.

The single pass ended as the first (70,542 violations, 58 min 38 s at 14 threads, 39.1 GB
peak) and wrote ``5_route.odb`` and the router's report (48,061 markers). Binned by 20 um, the
markers still lie along the band, y 60 to 120 um across the die's width, with up to 1,638 in one
bin at x 100 um and under 100 in most bins above the SRAM row and in the channels; 7,579 of them
(16%) involve a supply net. Which nets make the rest (the descriptor bus, its repeaters or the
band's own logic) was not read.

Not done: the route's later passes, the final stage, GDS, the whole sign-off run, flat timing
and IR drop of the top.
