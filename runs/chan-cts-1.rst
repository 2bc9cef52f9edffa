Partition clock tree, run chan-cts-1
====================================

Commit c162805 with the stock tree (``make chan-cts``, 4 threads), then ``make chan-timing
FLOW_TIMING_STAGE=4_cts`` and the project's clock report (``make chan-clocks``).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - full
     - -162.7
     - -36,936
     - -13.3
   * - half
     - -42.4
     - -966
     - -13.3
   * - shift
     - +799.4
     - 0
     - -47.7

The tree is too long for the plan. At SS the ``fab_clk`` registers are clocked 394 to 460 ps
after the partition pin (plan 200 ps), and the ``lclk_f`` registers 481 to 548 ps (plan 300,
limit 350)::

  clock      sinks       count    min_ps    max_ps   skew_ps
  fab_clk    registers    4141     394.3     460.0      65.8
  lclk_f     registers    1850     480.5     548.2      67.7
  link       port_regs     390     490.5     503.4      12.9
  CLOCK CHECK FAIL: fab_clk insertion 460.045502 ps above 250 ps
  CLOCK CHECK FAIL: lclk_f insertion 548.200562 ps above 350 ps

The expanded clock paths show three causes. The test mux at each clock root was mapped to an
AO21x1, which takes 83 to 86 ps with a 114 ps slew. The ring macros' clock pins and the clock
gates formed a tree of their own, and the tree builder padded the register tree with five
delay buffers (125 ps) to match it::

  _20807_/Y (AO21x1_ASAP7_75t_R)            82.85  221.85
  delaybuf_13_lclk_f/Y (BUFx24_ASAP7_75t_L) 46.54  268.39
  ...
  delaybuf_17_lclk_f/Y (BUFx24_ASAP7_75t_L) 25.48  370.95

The late ``lclk_f`` tree then costs the flit outputs their setup in full mode
(``lnk_rx_ready`` -162.7 ps against the 0.5 ns output budget).

Fix for the next run: the test mux becomes a kit AO22x2 behind the wrapper, and the macro
clock pins leave the clock nets before the tree is built and join the register tree one level
above its leaves afterwards (``flow/common/pre_cts.tcl``, ``post_cts.tcl``).
