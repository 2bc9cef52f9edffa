Top clock tree planned from a budget, runs top-cts-4 to top-cts-8
=================================================================

All five start from the placement of run top-final-2 (variant ``base``, copied into variants
``ct2`` to ``ct7``), with the partition's frozen views of run chan-route-6 (``chan-r6``), and run the flow's tree
stage alone (ORFS ``do-cts``, 4 threads). The figures are those of ``4_cts``, before routing,
with clock wires estimated on M5: the project's clock report (``scripts/clock_report.tcl`` in
mode ``full`` with ``CORNERS=slow``), clock pin slew at TT from the same database with the
typical libraries, the flow's own repair lines, and the flow's timing script
(``flow/common/mode_timing.tcl``, mode ``full``). Flat insertion adds the partition's own
``fab_clk`` insertion of run chan-route-6 (253.5 to 288.6 ps) to each partition pin's arrival.

In run top-final-2 the tree builder built H-tree levels below each of 1,535 clock gate copies
(4,785 BUFx24), the gated registers came one gate and a subtree after the ungated ones, and
the partition pins hung on branches chosen by a fixed latency of 310 ps, so the partitions'
registers reached 684.7 ps. The budget in the specification's clock section now sets the
structure. A trunk runs from the pin to the middle of the band between the outer partition
pins, where the test mux stands. A branch of its own reaches each partition pin early by the
partition's insertion. The top's sinks are halved by count into 64 regions under four-way
nodes, and each region has taps for its gates and for its ungated registers, each serving
sinks within 40 um. Every gate copy drives at most 16 registers within 24 um itself. After
the tree builder has built below the taps, buffers ahead of each tap bring the middles of the
taps' registers together, and the partitions' branch or the top's tree is delayed for the
least insertion with at most 70 ps of skew across both levels
(``flow/wtb_top/clock_tree.tcl``, ``flow/wtb_top/post_cts.tcl``).

The runs in order:

- top-cts-4 (``ct2``): the first whole stage. Skew fell to 62.6 ps, but the SRAM clock pins,
  joined by the common hook to a branch 40 to 120 ps before the latest, came 553.8 to
  593.9 ps, after the registers. The top's tree needed three buffers (77 ps) ahead of it,
  since the partitions' east pins came at 281 ps.
- top-cts-5 (``ct3``): the SRAM clock pins on buffers of their own, aimed 40 ps before the
  top's registers. The buffer stood at the macro and its wire loaded a tap's input, which
  put one register at 613.0 ps. Leaves of up to 15 registers along the SRAM channels, which
  the tree builder does not divide further, left 86 register clock pins above 60 ps at TT.
- top-cts-6 (``ct4``): the foot between the outer partition pins, taps split to 40 um, SRAM
  buffers at the tap. TT slew was met at every register (57.5 ps at most), but one node drove
  40 taps and came 553 ps late, and aiming each round at the newest latest tap raised all
  others by 30 ps in four rounds (1,635 buffers).
- top-cts-7 (``ct6``): a buffer for each region, the aim fixed at the latest tap before
  balancing, and a buffer at each partition pin. It was stopped after the tree, once the
  choice of least skew had put a buffer of 38 ps ahead of the top's tree for 6 ps less skew
  and 593.6 ps of insertion.
- top-cts-8 (``ct7``): the choice of least insertion within 70 ps of skew. Adopted.

The structure's settings came from probes on the same placement (variant ``ct1``, the tree
stage's hooks without timing repair), recorded here. A line table row's 14 registers lay up
to 130 um apart behind one gate, and gates driving such rows put 100 ps between the gate and
its latest register. An ICGx4 took 29 ps at SS with one register and 46 ps with sixteen. An
LVT BUFx16f stage took 30 to 35 ps at SS, so the planned buffers are SLVT. With BUFx4 among
the tree builder's buffers and 12 sinks within 30 um, the gates' clock pins saw 64 ps of
slew at SS on average. A binary tree of 32 regions, one buffer level for each halving, put
its registers at 640 to 851 ps.

Lines from the tree stage of run top-cts-8::

  [INFO FLW-0932] 2972 clock gate copies added, 4222 gates of at most 16 registers
  [INFO FLW-0938] 307 fab_clk taps in 64 regions
  [INFO FLW-0939] 947 clock gates moved to another threshold voltage to meet their tap's median
  [INFO FLW-0940] tap balance round 1: centres 323.5 to 536.0 ps against 536.0 ps, 938 buffers added at 30.0 ps
  [INFO FLW-0940] tap balance round 2: centres 503.4 to 546.4 ps against 536.0 ps, 166 buffers added at 25.9 ps
  [INFO FLW-0940] tap balance round 3: centres 515.8 to 549.0 ps against 536.0 ps, 1 buffers added at 25.9 ps
  [INFO FLW-0942] u_chan0 u_chan1 at 288.2 ps, 0 buffers added
  [INFO FLW-0942] u_chan2 u_chan3 at 287.1 ps, 0 buffers added
  [INFO FLW-0941] top tree delayed by 0 buffers, flat registers expected at 515.3 to 576.7 ps
  [INFO FLW-0945] 10 SRAM clock pins at 486.1 to 522.4 ps, aimed at 495.6 ps
  [INFO RSZ-0032] Inserted 11544 hold buffers.

and from the clock report::

  fab_clk    macros         14     286.9     522.4     235.5
  fab_clk    registers   22507     515.2     556.2      41.0
  CLOCK CHECK PASS

Before and after, all at ``4_cts``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-2 (``base``)
     - top-cts-4
     - top-cts-5
     - top-cts-6
     - top-cts-8
   * - top registers at SS (ps), skew
     - 373.0 to 608.6, 235.6
     - 530.9 to 593.5, 62.6
     - 530.9 to 613.0, 82.1
     - 551.6 to 592.3, 40.7 (flow)
     - 515.2 to 556.2, 41.0
   * - partition pins at SS (ps)
     - 244.4 to 396.1
     - 276.0 to 292.8
     - 276.0 to 292.8
     - 312.7 to 313.7 (flow)
     - 286.9 to 288.4
   * - flat insertion at SS (ps), skew
     - 373.0 to 684.7, 311.7
     - 529.5 to 593.5, 64.0
     - 529.5 to 613.0, 83.5
     - 551.6 to 602.3, 50.7
     - 515.2 to 577.0, 61.7
   * - SRAM clock pins at SS (ps)
     - 498.1 to 554.9
     - 553.8 to 593.9
     - 516.5 to 540.9
     - 520.9 to 580.0 (flow)
     - 486.1 to 522.4
   * - register clock pins above 60 ps at TT, worst
     - 143, 147.5 ps
     - not measured alone
     - 86, 135.9 ps
     - none, 57.5 ps (the partition pins 98.6 ps)
     - none, 57.5 ps (an SRAM clock pin; registers 42.3 ps)
   * - BUFx24, all tree buffers, balancing buffers, dummy loads
     - 4,784, 4,806, none, 1,446
     - 1, 919, 307, 492
     - not counted
     - 0, 1,465, 1,642, 483
     - 64, 1,533, 1,108, 483
   * - hold endpoints before repair, buffers inserted, hold WNS after (ps)
     - 19,309, 8,810, -58.0
     - 12,743, 12,029, -37.6
     - 11,890, 11,585, -37.5
     - 12,482, 11,982, -11.4
     - 11,896, 11,544, +1.5
   * - setup WNS after the flow's repair (ps)
     - -86.4
     - -149.4
     - -99.8
     - -130.2
     - -85.6
   * - timing script, setup at SS, hold at FF (ps)
     - -110.7, -87.8 (after the hold stage's 10,365 delay cells)
     - -168.4, -73.8
     - -124.1, -69.2
     - not run
     - -120.1, -69.8

The project's clock check passes on run top-cts-8 (fab_clk registers within 595 ps and 100 ps).
Flat insertion meets the specification's 595 ps and 100 ps at ``4_cts`` but misses the budget's
aim of 550 ps. The partitions' pins come at 287 to 288 ps by their own branch, and their
registers reach 288.6 ps past the pin, so the flat latest cannot fall below about 576 ps with
this trunk. A faster branch to the partitions is the next step.

Open and unchecked:

- Setup after the flow's repair equals run top-final-2's (-85.6 ps against -86.4 ps), and the
  timing script reads 9.4 ps worse (-120.1 ps against -110.7 ps). That script estimates clock
  wires at the platform's 51 ohm/um, not on M5 as the flow and the clock report do. The worst
  paths run from the AXI input ``s_axi_wvalid`` to the enables of the copies of one clock gate
  (``_103296_``), which now has some 80 copies of at most 16 registers spread over the band,
  against 30 of 24.
- The hold repair inserts 2,734 more buffers than in run top-final-2, although 7,413 fewer
  endpoints fail before repair (11,896 against 19,309) and hold TNS before repair falls from
  -232.7 ns to -92.2 ns. Run top-final-2's repair stopped with 3,474 ps of hold TNS left,
  while run top-cts-8's closes every hold at the flow's margin. The expected fall of the hold
  buffer count with the skew was not seen, and the cause was not traced.
- The commit that adopted the tree says one BUFx24; run top-cts-8 has 64, the SLVT region
  buffers.
- The 64 region buffers, the trunk and the partitions' branch are SLVT, as are 386 of the
  4,224 clock gates (563 are RVT), and the SLVT share is 6.8% of cells.
- 483 dummy loads of the tree builder (inverters) remain below the taps.
- The band's congestion was not measured, since none of these runs went to global routing.
  Flat timing, shift mode and the FF corner's clock figures were not run on these databases.
