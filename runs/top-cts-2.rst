Top clock tree, runs top-cts-2 and top-cts-3
============================================

Both on the top's placement of this commit, with the partition's views from run chan-route-2,
``make top-clocks FLOW_CLOCK_STAGE=4_cts`` for the figures (clock wires estimated on M5, as the
flow estimates them). The hooks are the partition's (clock gates copied to 24 loads and
upsized, test muxes in SLVT, SRAM clock pins on buffers of their own), and each partition's
``fab_clk`` pin now leaves the tree before it is built and joins it afterwards on a branch that
arrives ``BLOCK_CLOCK_LATENCY_PS`` (310 ps, the partition's own insertion in run chan-cts-4)
before the latest leaf, over a buffer every 60 um.

.. list-table::
   :header-rows: 1

   * - run
     - tree builder
     - top registers (ps)
     - skew (ps)
     - partition pins aimed at (ps)
   * - top-cts-1
     - stock padding
     - 834 to 1,073
     - 240
     - not planned
   * - top-cts-2
     - padding as in the partition
     - 522 to 722
     - 200
     - 381
   * - top-cts-3 (variant ``ctsx``)
     - no padding, gates clustered by 16 within 50 um, leaves within 40 um
     - 414 to 610
     - 196
     - 160

The path to the latest register in top-cts-2 shows where the time goes::

     fab_clk (in)                       50.5   the port's driving cell
     u_fab_clk_mux.u_mux (SLVT)         87.6   153 ps slew into the long wire to the root
     delaybuf_120 .. 126, clkbuf_regs   318.6  padding to the clock gates' subtrees
     seven H-tree levels                603.3  35 to 50 ps each across the 533 um die
     leaf with 12 sinks                 816.6

and in top-cts-3 the latest registers sit behind the line table's row gates: eight H-tree
levels to 422 ps, a leaf driving 30 gate clock pins (171 ps), the gate (57 ps) and its own
two levels. The flat skew is set by the gated against the ungated registers, about 200 ps
either way.

Open: the top's tree misses 595 ps and 100 ps. Next steps are fewer levels to the row gates
(a gate's registers lie together, so the gates could sit on a trunk of their own), a strong
buffer beside the clock mux, and the partitions aimed from a measured flat latency rather than
a fixed one.
