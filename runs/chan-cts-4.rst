Partition clock tree, run chan-cts-4
====================================

``make chan-cts`` (8 threads) on the synthesis of this commit, then ``make chan-clocks`` and
``make chan-timing FLOW_TIMING_STAGE=4_cts``. A first try on the placed database of run
chan-route-2 (variant ``ctsx``, 4 threads) turned the tree builder's latency balancing off
(``-no_insertion_delay``) and was dropped; its figures are in the table.

What the tree builder did
-------------------------

The path to the latest ``lclk_f`` register in run chan-cts-3 read::

     lclk_f (in)                                6.3
     clkbuf_0_lclk_f, clkbuf_1_1__f_lclk_f     60.3   pin net buffered for the synchronizers
     u_clk_switch.u_gate_f, u_merge (RVT)     123.7
     u_link_test_mux.u_mux (RVT)              177.0
     delaybuf_0..2_lclk_f, clkbuf_regs_1      290.0   padding to match the clock gates' trees
     three tree levels                        399.9

The tree builder treats each clock gate's clock pin as a macro sink and pads the free
registers' branch to the gates' subtree latency, whatever ``-delay_buffer_derate`` says. With
the padding off, the free registers came 140 ps ahead of the gated ones (table, second row).
The gated branch is the one to shorten: it ran through a gate of drive 1 with a 42 ps slew and
two buffer levels under it.

Changes
-------

- Clock gates: copied down to at most 24 registers (221 copies), and all upsized to
  ``ICGx4_ASAP7_75t_L``, so that each gate's subtree is one level.
- The test muxes and the clock switch's gates and merge in SLVT: 117 ps to 61 ps.
- The switch's gates take the ``lclk_f`` and ``lclk_h`` pin nets straight after the tree is
  built, ahead of the buffers that the tree builder gives the synchronizers.
- The clock report lists macro clock pins apart from the registers: they join the tree 40 to
  120 ps ahead on purpose.

.. list-table::
   :header-rows: 1

   * - run
     - ``fab_clk`` registers (ps)
     - ``lclk_f`` registers (ps)
     - ``lclk_f`` skew (ps)
     - flit-port registers spread (ps)
   * - chan-cts-3
     - 323 to 391
     - 331 to 414
     - 82.7
     - 18.4
   * - padding off (``ctsx``)
     - 190 to 351
     - 139 to 365
     - 226.2
     - 120.3
   * - chan-cts-4
     - 278 to 341
     - 266 to 346
     - 79.1
     - 28.7

::

  clock      sinks       count    min_ps    max_ps   skew_ps
  fab_clk    registers    4147     277.9     341.4      63.5
  lclk_f     macros          4     250.1     269.6      19.5
  lclk_f     registers    1849     266.4     345.5      79.1
  lclk_h     registers       6     140.7     140.8       0.1
  link       port_regs     390     266.4     295.1      28.7
  cells 21857  LVT 10893  RVT 9980  SLVT 984 (4.5%)

The ``lclk`` tree now meets its limits (350 ps, 80 ps) at this stage, with 0.9 ps of skew to
spare. The latest ``lclk_f`` registers are the clock switch's own synchronizers on the pin net
(345 ps); the flit-port registers lie within 28.7 ps (plan: 30). ``fab_clk`` is 31 to 91 ps
shorter, and stays above the plan's 250 ps partition share; the top reaches the partition pins
early by as much (``BLOCK_CLOCK_LATENCY_PS``).

At this stage hold repair left 3,702 endpoints to 41 (full, FF, -41.0 ps), mostly scan hops
that start on ``scan_in`` and the flit outputs at FF (-12.8 ps), where the resizer stopped
with RSZ-0064.
