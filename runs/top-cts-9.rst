The top of the mended RTL through the tree stage, run top-cts-9
================================================================

A probe ahead of run release-3's top steps, in a build of its own: ``make top-synth``,
``top-floorplan``, ``top-place`` and ``top-cts`` at commit 86afa9a (5 threads, 35 minutes to
the tree stage and 19 minutes in it), with the partition's views of run chan-stitch-1 written
at its placement (ideal clocks), then ``make top-timing`` at ``3_place`` and at ``4_cts``
(the flow's timing script, one session a mode, condition-free sequential copies). It was run to
see whether the mended RTL changed the top's timing before its hours of routing; nothing of it
is used by another run.

.. list-table::
   :header-rows: 1

   * - stage
     - ``full`` and ``half``
     - ``shift``
   * - ``3_place`` (ideal clocks)
     - setup -1.9 ps at SS (``u_ret.response_record[4]``, 2 endpoints); hold -149.1 ps at FF
       before the tree and its hold repair (the link outputs)
     - setup +452.8 ps; hold -1.3 ps at FF
   * - ``4_cts`` (after the tree stage's setup repair and 3,249 hold buffers)
     - setup -130.4 ps at SS, 69 endpoints listed, the worst clock gate copy enables
       (``_107934__copy8/ENA``: ``u_ret.g_buffer[3].read_slot[0]`` at 521.6 ps through 17
       cells to the gate, whose clock arrives at 406.5 ps and which asks 97.5 ps of setup);
       ``scan_in[7]`` into ``u_chan0`` -78.0 ps against its 943 ps path delay, from its 425 ps
       input delay on the partition's placement-stage view
     - setup +455.4 ps; hold -454.7 ps at SS before the hold stage

72,053 cells placed (22,821 flops, 1,252 clock gates, 14 macros), 46.4% of the core; 90,687
after the tree (4,503 gates and copies), 48.7%; SLVT 7.2%.

At ``4_cts`` in ``full`` at SS (one more session of the flow's timing set-up, listing every
endpoint below zero): 499 endpoints miss, 392 of them clock gate enables. The gates behind them
hold the ingress write data and strobes (512 and 59 registers on the failing copies), the
ingress skid data (370), the return merge's response record (68), the tracker's entries and
response (13 gates), 34 line table row gates (``u_lists.g_row[*].u_fields_gate``, instantiated
in the RTL) and the distributor's tag counts and data slots. The worst register endpoints are
``u_lists.head_ready[1]`` (-76.8 ps) and the return merge's ``s_axi_bresp`` and ``s_axi_bid``
(-70.7 ps). The gates' clocks arrive about 115 ps ahead of the registers that launch their
enables, and the enables are the ends of the deepest decisions of the return merge, the
ingress and the line table, so the misses spread over many gates rather than one.

So the mended RTL leaves the top's setup as it was: met at placement, and missed after the tree
by the clock gate copies' enables, which come from the return merge's take decision and meet a
gate clocked about 115 ps before the registers that launch them (the open ``wtb_top:slack``
row, run top-final-4's -100.0 ps after routing and ECO). Nothing was changed for it.

A second tree stage on the same placement, with every gate enable limited to 60 ps of slew
ahead of the setup repair (the gates' setup time at SS rises from about 45 to 97.5 ps at the
254.6 ps of slew on the worst enable), stopped at once: ``set_max_transition`` takes no pin
(STA-0100). That script change was not kept.

What the misses point to, from the RTL (read, not tried): the ingress skid data loads on
``~w_skid_valid & w_in``, two registers and ``s_axi_wvalid``, whose input delay is 425 ps, so
even a shallow enable from a port misses at a gate clocked 115 ps early with up to 97.5 ps of
setup; the ingress write data loads on ``w_load``, which holds ``w_take``, the end of the
lookup's and the buffer's decisions (``write_fire = lk_valid & lk_ready``). Enables that come
only from registers of the same edge (for example a two-entry queue whose write side follows
a registered ``s_axi_wready`` and whose read side alone sees the decisions), or registers
left ungated where the enable cannot be made early, are the directions for the closure of the
top's setup; neither has been built.
