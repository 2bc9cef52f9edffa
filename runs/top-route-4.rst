Top route, run top-route-4
==========================

The top from synthesis to detailed routing in the flow variant ``v2``, on the RTL of commit
ed8d000 and the flow of commit 6241f39 (8 threads to global routing, 14 for detailed routing),
with the partition's views of run chan-route-5.

Cause
-----

Run top-final-1 traced each net of the router's report of run top-route-3 to its driver: 90%
of the markers lie in the distributor band, where the cells filled 55 to 59% of each 10 um row
between y = 70 and 100 um while the rows beside the SRAMs held 1 to 6%; 57.5% of the markers
name a repeater net and 28.9% a clock net, most of them below the line table's row gates, where
the tree builder had put three BUFx24 in two levels below each of 999 clock gate copies of 7 to
24 registers.

Fix
---

- Placement density 0.45 instead of 0.60 (``flow/wtb_top/config.mk``).
- Once the tree is built, a clock gate whose subtree holds at most 24 registers drives them
  itself, and the subtree's buffers go (``CTS_GATE_DIRECT_LOADS``, ``flow/common/post_cts.tcl``).
- ``scan_mode`` repaired as a free net after global routing
  (``flow/wtb_top/global_route_repair.tcl``). In this run the script did not yet set the case
  analysis again after the repair, so the stage's SDC lacked it; the variant's
  ``5_1_grt.sdc`` was given the line back by hand before the timing below, and the script now
  sets it.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-4
   * - cells after routing repair
     - 96,522
     - 89,224
   * - cell area (um2)
     - 17,788
     - 15,543
   * - cell area in the band's 10 um rows, y = 70 to 100 um
     - 55 to 59%
     - 38 to 42%
   * - tree buffers removed below clock gates
     -
     - 4,557 (1,519 gates)
   * - hold buffers of the tree stage's repair
     - 14,579
     - 14,136
   * - overflow
     - 0
     - 0
   * - guide usage (all layers)
     -
     - 21.64%
   * - 10 um guide bins above 60% on M2 / M3 / M4
     - 138 / 112 / 70
     - 39 / 22 / 46
   * - bins above 80% on M2 to M4
     - 7
     - 0
   * - setup WNS, TNS at SS, flow constraints
     - -309.7 ps, -129.7 ns
     - -279.9 ps, -52.3 ns
   * - hold WNS at FF, flow constraints
     - -62.8 ps
     - -124.7 ps (``u_dist.dsc_data[18]``)

The bins are from ``build/probe/guides.tcl`` on each ``5_1_grt.odb`` (not committed). The
``link_req`` path into the status synchronizer is now -114.7 ps (-309.7); the worst setup path
is a distributor grant register.

At SS with global-route parasitics, 806 of the 1,535 clock gates drive their registers with more
than 60 ps of slew, 178 with more than 100 ps (the worst 730 ps, a copy with 18 registers), all
but four with their registers within 10 um of each other; the sign-off limit is 60 ps at TT.
The gate (ICGx4) is too weak for 24 registers; a stronger gate or smaller copies are needed
before this tree is adopted.

Detailed routing
----------------

The router's first pass was stopped at 60% of the die, since the count was already past that
of run top-route-3 at the same point::

  top-route-4  Completing 60% with 58534 violations.  elapsed time = 00:35:44
  top-route-3  Completing 60% with 36763 violations.  elapsed time = 00:19:53

(14 threads each; the partition's whole sign-off run shared the machine with two threads during
top-route-4.) The lower guide usage did not carry into the detailed route, and which of the two
changes, or the synthesis of the new RTL, added the violations was not found, since the pass
wrote no report before it was stopped. Neither change is adopted: the flow keeps density 0.60
and the tree's buffers below the clock gates (``CTS_GATE_DIRECT_LOADS`` = 0); the ``scan_mode``
repair stays.
