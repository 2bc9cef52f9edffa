Top route, run top-route-2
==========================

The top's tree and hold stage of run top-route-1 (``4_cts.odb``), routed again on the
partition's views of run chan-route-5, 12 threads. Commit 29100cf's flow.

First try: the platform's layer adjustment lowered from 25% to 15% in the flow's own global
route stage, 30 rounds, congestion allowed::

  M3   2512730   932803   37.12%   0 /  6 / 13
  M5   2004906   400350   19.97%   0 /  7 / 12
  Total 11657971 2948590  25.29%   9 / 16 / 45
  [ERROR GRT-0116] Global routing finished with congestion.
  Error: global_route.tcl, 121 GRT-0116

The overflow of 45 sat in seven grid cells at the north corners of ``u_chan1`` and ``u_chan2``
(x 259.9 to 273.0 um, y 62.7 to 64.4 um), in the cells that straddle a partition's edge, which
the grid counts as blocked (capacity 0, usage 1 to 16), on the descriptor and return wires that
drop onto the partition's M5 pins there. After it, the flow's stage routes the nets of its power
recovery incrementally without ``-allow_congestion`` and stopped at the same congestion. (A try
before it set the adjustment through ``FASTROUTE_TCL``, which the flow sources at the floorplan
and keeps in the database, so it changed nothing and was stopped.)

Second try: global routing as the top's own stage (``flow/wtb_top/global_route.tcl``, in
``make top-route``): the same adjustment, 15 rounds, congestion allowed, and no incremental step
of the flow's. No overflow was left (runtime 38 min 53 s)::

  Total 11657971 2786119  23.90%   0 /  0 /  0
  worst slack max -553.80
  worst slack min -63.87

The worst setup paths end at the clock gates' copies that the tree's stage makes
(``flow/common/pre_cts.tcl``): ``u_dist.data_slot_valid`` through an AND3 to
``clone_1__104187__copy31/ENA`` with 2,077 ps of slew and 695 ps of wire. Those copies' enable
and test-enable nets were never buffered, since the tree's stage repairs timing only: at
global-route estimates 4,246 pins broke the 320 ps slew limit and 17 the load limit
(``u_chan3/scan_mode`` 3,384 ps, the copies' SE pins about 3,300 ps), at placement estimates 932
and 9. The flow's repair on global-route parasitics had taken an hour for a quarter of the nets
in run top-route-1.

Fix: slew and load repaired on placement parasitics right after global routing, as in the
placement stage, with the new cells legalized and routed incrementally
(``flow/wtb_top/global_route_repair.tcl``, run here in a session of its own on the stored
global route)::

  [INFO RSZ-0034] Found 167 slew violations.
  [INFO RSZ-0039] Resized 36 instances.
  [INFO RSZ-0038] Inserted 285 buffers in 164 nets.
  worst slack max -4.97
  worst slack min -84.84

.. list-table::
   :header-rows: 1

   * - figure, at global-route estimates with the flow's constraints
     - before the repair
     - after it
   * - worst setup slack (ps)
     - -553.8
     - -5.0
   * - worst hold slack (ps)
     - -63.9
     - -84.8
   * - pins over the slew limit, at SS
     - 4,246
     - 102
   * - pins over the load limit, at SS
     - 17
     - 0
   * - overflow
     - 0
     - 0

Detailed routing then started on the repaired global route (12 threads). Its first pass
left 118,112 violations after 1 h 30 min (peak 39 GB), against 6,570 for the whole partition's
first pass of run chan-route-5::

  [INFO DRT-0199]   Number of violations = 118112.
  [INFO DRT-0267] cpu time = 16:41:02, elapsed time = 01:29:55, memory = 34961.79 (MB), peak = 39050.48 (MB)

Its second pass went at about 10% in 10 minutes, so the route could not end in the time left.
It was stopped and run again with ``DETAILED_ROUTE_END_ITERATION=1`` and 14 threads, to keep a
database, but the flow counts that setting from the second pass: the first pass ended the same
(118,112 violations, 1 h 06 min) and the second started, which could not end in the time left
either, so it was stopped too. No routed database of the top is kept.

The first pass's violations by type and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   3360      0   2170      0    218      0     75      0
  EOL                  0   3542      0   2281      0   1991      0    358      0     92      0     15
  Metal Spacing      626   3008      0  12915      0   5841      0   1233      0    300      0     38
  Recheck             56   5723      0   4617      0   2175      0    622      0    182      0     19
  Short                0  12198    865   6717    251   6838    192   1104     58    671     17     28
  eolKeepOut           0  15963      0   7729      0  11630      0   1882      0    466      0     45

Nine tenths of them lie on M2 to M4 and their vias, and few on M5, where the global route's
only tight places were; the wire on M5 to M7 (409 mm) is a quarter of the total (1,593 mm).
Where on the die they lie was not read, since the router writes its report only at the end.
The likely cause, not yet tested, is the 15% adjustment, which lets global routing fill the
lower layers further than detailed routing can follow them; the partition, at the platform's
25%, left 6,570 after its first pass.

Next: global routing with the platform's adjustment on M2 to M4 and a lower one only on the
vertical layers where the partitions' pins take the wires (M5 and M7), then detailed routing with
the time for it (about 1 h 10 min a pass at 14 threads).
