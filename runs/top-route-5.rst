Top route, run top-route-5
==========================

Global routing with M2 and M3 held back harder, and the router's first pass, on the clock tree
and hold stage of run top-route-3 (flow variant ``gra``, 8 threads for global routing, 10 for
detailed routing, with another build sharing the machine). The probe script is
``build/probe/grt_adj.tcl``, a copy of ``flow/wtb_top/global_route.tcl`` with other layer
adjustments; the flow is unchanged.

Cause
-----

In run top-route-3, 89% of the router's violations lay on M2 to M4 and the vias between them,
while global routing had left M7 at 3.7% and M5 at 16.4% of its capacity. Holding M2 and M3
back harder moves wires up before the detailed router meets the crowded pin layers.

Change
------

Layer adjustment M2 0.45, M3 0.35, M4 0.25 (all 0.25 before), M5 to M7 0.15 as before.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-5
   * - overflow
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5 / M6 / M7
     - 23.3 / 24.6 / 25.8 / 16.4 / 23.0 / 3.7%
     - 25.6 / 27.3 / 28.0 / 19.6 / 26.1 / 7.4%
   * - demand on M2 / M3 (gcell tracks)
     - 491,384 / 654,702
     - 388,329 / 606,943
   * - wirelength
     - 1,669,226 um
     - 1,732,890 um
   * - global routing time
     - 5 min 51 s
     - 9 min 39 s
   * - worst setup and hold slack at global routing (flow constraints)
     - -309.7, -62.8 ps
     - -312.1, -86.2 ps
   * - router's first pass, violations at 30 / 60 / 80 / 90% of the die
     - 20,503 / 36,763 / 48,615 / 54,010
     - 17,501 / 30,341 / 38,973 / 42,567
   * - router's first pass, end (``Number of violations``)
     - 70,542
     - 58,877
   * - time of the first pass
     - 58 min 32 s to 100% (14 threads)
     - 1 h 30 min (10 threads, shared)

The first pass ends with 58,877 violations, 16.5% fewer than top-route-3's 70,542, and 21%
fewer at 90% of the die. Its report was not parsed. The adjustment is a candidate for the
flow's global route stage, to be judged by a whole detailed route.
