Partition clock tree, run chan-cts-2
====================================

Commit 0c03c39 with the working changes of the next commit: the test mux as a kit AO22x2, the
ring macros' clock pins taken off the clock nets before the tree and joined to the register
tree 40 to 120 ps ahead of its latest leaf afterwards, and ``scan_en`` untimed in the flow.
``make chan-cts`` (4 threads), ``make chan-timing FLOW_TIMING_STAGE=4_cts``, ``make chan-clocks``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - before (chan-cts-1)
   * - full
     - -130.4
     - -15,172
     - -49.9
     - -162.7 / -36,936
   * - half
     - +19.0
     - 0
     - -49.9
     - -42.4 / -966
   * - shift
     - +770.9
     - 0
     - -39.4
     - +799.4 / 0

::

  clock      sinks       count    min_ps    max_ps   skew_ps
  fab_clk    registers    4141     326.0     424.5      98.4
  lclk_f     registers    1850     419.2     537.0     117.7
  link       port_regs     390     419.2     500.4      81.2
  CLOCK CHECK FAIL: fab_clk insertion 424.450684 ps above 250 ps
  CLOCK CHECK FAIL: lclk_f insertion 536.960754 ps above 350 ps

The earliest registers gained about 70 ps, but the tree is still far too long, and the spread
grew. The tree builder still treats the 24 ``fab_clk`` and 13 link clock gates as a macro tree
of their own (``Clock net "fab_clock" for macros has 24 sinks``). Four gates drive 647
registers each (the descriptor queue entries) and three drive 266, so each needs three levels
below the gate, and the free registers are padded to match.

Fix for the next run: each gate with more than 48 loads is copied until every copy drives at
most 48 registers that lie together, and the copy is placed at their centre
(``flow/common/pre_cts.tcl``).
