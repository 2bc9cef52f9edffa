Top clock tree, run top-cts-1
=============================

Commit bcf8753, ``make top-cts`` (6 threads) on the partition's pre-tree ``3_place`` views,
then ``make top-timing FLOW_TIMING_STAGE=4_cts`` and ``make top-clocks``. This is the first tree
of the top, built with the partition's hooks (clock gates copied, 99 copies; the ten SRAM clock
pins on buffers of their own) but with the tree builder's own padding left on.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS, SS / FF (ps)
   * - full
     - -262.4
     - -24,698
     - -148.1 / -163.1
   * - half
     - -262.4
     - -22,587
     - -148.1 / -163.1
   * - shift
     - +208.6
     - 0
     - -654.6 / -484.9

::

  clock      sinks       count    min_ps    max_ps   skew_ps
  fab_clk    registers   22521     833.6    1073.4     239.8
  cfg_clk    registers      86     228.1     238.5      10.4

The tree fails on every count. The top's own ``fab_clk`` registers are clocked 834 to 1,073 ps
after the pin, against 595 ps for the whole hierarchy. The worst setup paths end on clock gate
enables (``_104512__copy1/ENA`` -262.4 ps), since a gate's clock arrives a whole subtree
earlier than its registers' and the line table has 1,024 row gates. In shift mode the
partitions' outputs reach top registers some 480 ps before their late clock, because the
partition views are pre-tree views with ideal clocks, so the top tree was not balanced against
the partitions' own insertion.

Open for the next tree: a top tree planned from the pin to the partition pins at about 200 ps
and to the top's registers at the partitions' total, views of the partition with its tree
(``ABSTRACT_SOURCE`` after the tree), and the line table's row gates. Hold was repaired in the
flow's own run only (102,604 cells after repair, 55.3% utilization).
