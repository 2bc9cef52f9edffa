cfg_clk tree balanced with the top's registers, run top-route-9
===============================================================

A probe on the placement of run top-route-8 (B pin stage moved, not adopted) with two changes
taken from run top-route-7: the ``cfg_clk`` balance in ``flow/wtb_top/post_cts.tcl`` and the
resistance-aware global routing of ``flow/wtb_top/global_route.tcl``. The tree, hold and
global routing stages ran at 6 threads with the partition's final views of run chan-route-9.
The placement is not the adopted one, so its setup figures judge nothing but the cfg change's
side effects. The hold stage judges the cfg change.

Cause
-----

In shift and capture ``scan_clk`` reaches the register file's ``cfg_clk`` registers through
the ``cfg_clk`` mux, whose tree the tree builder makes short. In run top-route-7 they were
clocked at about 120 to 200 ps while the planned tree clocks the top's ``fab_clk`` registers at
521 to 562 ps, so the register file launched into ``fab_clk`` registers some 400 ps early,
and the hold stage left ``u_regs.access_wdata[3]`` at -395.4 ps in ``shift``.

Fix
---

After the partitions' branch is set, a buffer at the mux takes all its loads, and buffers ahead
of it bring the ``cfg_clk`` registers to the middle of the top's::

  [INFO FLW-0943] top registers 508.5 to 548.7 ps, partition pins at 289.6 and 288.5 ps
  [INFO FLW-0946] 86 cfg_clk registers from 123.4 to 202.9 ps, 14 buffers added, now 488.0 to 567.4 ps

Result at the hold stage
------------------------

.. list-table::
   :header-rows: 1

   * - ``shift`` at the hold stage
     - top-route-7
     - top-route-9
   * - endpoints missing hold before the stage
     - 1,559
     - 1,767
   * - delay cells placed
     - 1,360
     - 1,612
   * - endpoints still missing, worst
     - 1,204, ``u_regs.access_wdata[3]`` -395.4 ps
     - 1,213, ``u_ret.in_data[0][78]`` -221.9 ps

The register file's registers leave the list of misses, and the worst is now the return data
from the partitions. The number of misses does not fall. Most of them are the link data
outputs (``lnk*_tx_data``) and the AXI write data registers, which the ``cfg_clk`` tree does
not touch, and the placement differs from run top-route-7. Their cause is the same kind of
difference between the partitions' link clock paths, the AXI port budgets and the top's 520 to
560 ps of insertion in ``shift``, and it was not worked on here.

In ``full`` and ``half`` the stage leaves ``u_chan0/scan_in[0:3]`` at -24.8 to -28.7 ps
(-6.3 to -10.2 ps in run top-route-7). These ports are wired straight to the partition's pins
by design, so the stage does not pad them, and their hold now rests on the port budget alone.

Global routing
--------------

With the resistance-aware layers, global routing has no overflow. Setup is -294.4 ps and hold
-25.3 ps (flow constraints), against -370.3 ps and -87.9 ps on the same placement with the
flow's former settings (run top-route-8). The worst setup paths are still those of the moved
B pin stage, as in run top-route-8. The descriptor pins' worst slew is 704.7 ps. This database
was not routed in detail.
