Top route, run top-route-6
==========================

The top from the floorplan to global routing in the flow variant ``pb1`` (2 threads), from the
synthesis of run top-final-2 and the partition's views of run chan-route-6, on the flow of
commit 51ff05b with two differences: the descriptor repeaters stood in eight staggered rows,
and the supply grid was the old one (M7 every 10.8 um, M8 every 50 um a rail). The tree, the
hold stage and the global route stage are those of ``make top-cts top-hold top-grt``, with
the tree scripts of commit ce2817f. The IR figures were taken on run top-final-2's
placement.

Cause
-----

Global routing of run top-final-2 left an overflow of 320, 312 of it on M3, in gcells whose
capacity is zero: at the die's west end beside ``u_chan0`` and over the partitions. Over a
partition the top has only M7, which runs north to south, so every wire there must be
straight and upright. Five nets were not:

- ``scan_in[*]`` came in on the west edge 4 to 40 um up, beside ``u_chan0``, went up the
  1.3 um strip at the die's west end to a port buffer above the row and back down to the
  partition's scan input.
- ``lnk0_tx_data[207]`` had two repeaters from the placement repair above the row, so the net
  climbed over ``u_chan0`` and back.
- ``lrst_n0`` and ``u_chan3``'s ``link_req`` (``net3177``) had their port buffers, which also
  feed the register file's status synchronizer, above the row, since there is no room under it.

The router's first pass of run top-final-2 left 65,806 violations, 90% of them in the band,
and 57.5% named a repeater net of the placement repair, mostly the descriptor broadcast's
2,180 repeaters (run top-route-3's count). The repair had built a tree of its own for each of
the 647 nets of four loads, scattered over the band's lower half.

Fix
---

- ``flow/wtb_top/pins.tcl`` finds each port's partition pins from the partition instances and
  places the port in line with them: under the partition on M5 where all its pins are on
  south edges (at their mean x), and on the west edge on M4 at the pin's height where it
  reaches one west pin of the westmost partition (the eight ``scan_in``). The rest of scan
  moves above the row (4 to 14 um over it), the register port above that.
- ``flow/wtb_top/global_place.tcl``, after global placement: for each port wired to partition
  pins on south edges, or to the westmost partition's west pin, the repeaters between port and
  pins go and the pins join the port's own net (2,229 ports). Where the port also feeds the
  top's logic, one buffer takes that logic at the south end of the nearest channel (12 ports:
  ``lrst_nN``, ``phy_link_req``, ``phy_rate_ack``). A net of one port and one partition pin is
  kept from repair (2,228 nets).
- Same script: the repeaters that the placer's repair had put on the 647 descriptor nets go,
  and each net gets one ``BUFx4f`` per pair of neighbouring partitions, above the pin of the
  partition nearer the register, driving that pin and the outer partition's pin 135.6 um
  away (1,294 repeaters). Their nets are kept from repair. In this run they stood in eight
  staggered rows just above the row.
- ``flow/wtb_top/global_route.tcl`` reports the worst slew at the partitions' descriptor pins.

The bus so runs once along the band. Over a partition pair's span it needs one wire a bit:
647 of the band's horizontal tracks, against about 1,277 on M4 and 840 on M6 (after its
straps) in the 61.3 um between the row and the SRAMs, or 958 and 714 after the 25% and 15%
adjustments, 39% of them. The drops need 647 of the 2,146 M5 tracks over each partition's
103 um of descriptor pins, and they leave the 12 um channels free.

Global routing
--------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1517639        406041           26.75%             0 /  0 /  0
  M3             2226030        687207           30.87%             0 /  0 /  0
  M4             2099169        616292           29.36%             1 /  0 /  1
  M5             2314150        487774           21.08%             0 /  0 /  0
  M6             1737751        424225           24.41%             1 /  0 /  1
  M7             1759673        134154            7.62%             0 /  0 /  0
  Total         11654412       2755693           23.65%             2 /  0 /  2
  [INFO FLW-0938] descriptor pins: worst slew 1060.7 ps at u_chan3/dsc_data[105]

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-2
     - top-route-6
   * - overflow (M2 / M3 / M4 / M6)
     - 320 (5 / 312 / 2 / 1)
     - 2 (0 / 0 / 1 / 1)
   * - where
     - the die's west end and five nets over the partitions
     - the band, two gcells (``(316.9, 107.7)`` among them)
   * - worst setup and hold slack at global routing (flow constraints)
     - -422.8, -150.9 ps
     - -395.4, -97.8 ps
   * - descriptor pins, worst slew
     - 1.343 ns at ``u_chan2/dsc_data[397]`` (sign-off, SS)
     - 1,060.7 ps at ``u_chan3/dsc_data[105]`` (global-route parasitics)
   * - cells at global routing, wirelength
     - 109,662, 1,838,647 um
     - 109,105, 1,871,701 um
   * - global routing time
     - 18 min 43 s (14 threads)
     - 32 min 27 s (2 threads)

The ends of the row and the partitions are free of overflow. The overflow that is left lies
in the band's lower 20 um, where the 135.6 um branches from the repeaters to the outer
partitions all start: after the first round of extra iterations 490 of overflow named
``dsc_drop_*`` nets there, and the worst branch (``dsc_drop_dsc_data_105_east``) has route
guides of 410 um for a span of 135.6 um, on M2 and M3 for a third of them, which gives its
1,060.7 ps. The next run staggers the repeaters over 56 rows (30 um) of the band.

Supply grid and IR drop
-----------------------

The ir check of the sign-off command gives each partition instance the power of the
partition's own whole run (38.84 mW, run chan-route-6), and the solver attaches that current
to one node at the centre of each supply pin shape of the instance. The partition's LEF has
eleven M6 straps a rail, each over its whole width, so its 55.5 mA enter the top's grid at
eleven nodes on the line through the partition's centre (``ir/VSS.current.csv`` of run
top-final-2: the M6 segments leaving x = 198.774 um on each strap of ``u_chan1`` carry 1 to
15 mA, toward the two nearest M7 straps). A partition draws its current over its whole area,
and reaches the top through 121 via stacks a rail.

``scripts/top_ir.sh`` gives the top's own drop with each partition's current spread over its
supply pins: it draws each partition as a block of the same outline whose straps are cut
between the top's M7 straps of their net (253 pieces a rail with the new grid), takes each
instance's power from run top-final-2's ``power/instances.tsv`` with the macros' added power,
feeds the bumps of ``signoff/wtb_top.toml`` and solves each rail with ``analyze_power_grid``
and the same sheet resistances as sign-off. With the partitions left whole it reads what
sign-off read, so the two differ only in how the partition's current enters. All figures are
on run top-final-2's placement (``3_place``), each grid built by ``pdngen`` in the session.

.. list-table::
   :header-rows: 1

   * - grid
     - partition current
     - VDD
     - VSS
   * - M7 every 10.8 um, M8 and M9 every 50 um a rail (run top-final-2)
     - at the strap centres (sign-off's way)
     - 10.29%
     - 12.26% (sign-off: 12.34% on 6_final)
   * - the same
     - spread
     - 3.26%
     - 3.82%
   * - M8 every 12.5 um
     - spread
     - 1.72%
     - 1.77%
   * - M7 every 5.4 um, M8 every 12.5 um, M9 every 25 um (adopted)
     - spread
     - 1.26%
     - 1.24%
   * - the adopted grid
     - at the strap centres
     - 4.73%
     - 5.69%
   * - M7 every 2.7 um (40% of M7), M8 every 6.25 um
     - at the strap centres
     - 3.13%
     - 3.48%
   * - the adopted grid, one bump a rail (``tests/cases/top_ir_one_bump.toml``)
     - spread
     - 73.1%
     - 147.5% (TOP IR FAIL, exit 1)

On the old grid with spread current, M8 took 51% of the grid's resistive loss, M7 28% and M6
14%; an M8 strap carried up to 10.4 mA and an M6 to M7 via array up to 8.8 mA, since each M7
strap carried its partition's current up to 25 um to the next M8 strap. Denser M8 and M7 cut
the path. With the current at the strap centres the drop stays above 2% on any grid that
leaves M7 to the signals over the partitions: each V6 array of six cuts has 1.37 ohm, and the
eleven nodes put about 5 mA each through the two or three nearest arrays and M6 straps of
1.3 ohm/um. The ir row therefore becomes a fault of the command in ``signoff/pending``, and
``scripts/top_ir.sh`` stands in for the top's share.

Not run or not checked
----------------------

- No detailed route and no sign-off run were made on this database; the drop figures are on
  run top-final-2's placement, not on a routed database with the new grid.
- The 2,228 nets kept from repair join a port and a partition pin without a buffer, which
  sign-off's electrical check lists (2,187 ports in run top-final-2, and now the eight
  ``scan_in`` as well).
- ``scan_in[7]`` into ``u_chan0`` sets the setup slack of the placement repair (-355.0 ps in
  the flow's constraints), as in earlier runs; its net is now kept from repair.
- The drop script takes the cell powers of run top-final-2 by name (245.1 mW in all on its
  placement); cells of another placement take their cell's mean.
