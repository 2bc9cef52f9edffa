Top placement, run top-place-1
==============================

Commit c162805, ``make top-place`` (8 threads) on the partition's ``3_place`` timing views,
then ``make top-timing``. Clocks are ideal.

This run is the first with the 320 ps transition bound of ``constraints/wtb_top/electrical.sdc``
and with pre-tree partition views that carry no clock net delay. Earlier top placements of the
same day read -2,599 ps (a partition view that carried 2.7 ns of unbuffered clock net), then
-439 ps and -232 ps (TNS -215,079 ps), where the descriptor broadcast left one INVx5 driving all
four partitions with a 1,299 ps slew. Their logs were not kept.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF, not repaired (ps)
   * - full
     - -66.9
     - -300.1
     - -139.2
   * - half
     - -66.9
     - -300.1
     - -139.2
   * - shift
     - +249.1
     - 0
     - +21.7

All but three of the failing endpoints are ``u_ret.response_count``. The path starts at
``s_axi_bready`` on the north edge (425 ps input budget) and crosses the die to the B queue
beside the distributor band, 297 ps of buffers before any logic::

  s_axi_bready (in)                               19.2  444.2
  wire9242/Y (BUFx16f_ASAP7_75t_SL)               29.6  473.8
  place24499/Y (BUFx12f_ASAP7_75t_SL)             85.0  558.8
  wire25321/Y (BUFx16f_ASAP7_75t_SL)              82.9  641.7
  place24498/Y (BUFx12f_ASAP7_75t_SL)             99.5  741.2
  ...
  u_ret.response_count[2]$_SDFF_PN0_/D                  944.7  slack -66.9

The others are ``s_axi_awready`` (-3.4 ps), ``u_ret.channel_after[3]`` (-2.8 ps) and
``u_lists.load_part[12]`` (-0.5 ps).

Fix: a skid register beside the B pin registers (``rtl/wtb_ret.sv``), so that the B queue
leaves on registered state and ``s_axi_bready`` steers only the two stages at the pins. The
result is in run top-place-2.

From ``reports/.../3_place_summary.txt``::

  slow   setup WNS    -61.9 ps  TNS     -263.3 ps  hold WNS    -75.2 ps  TNS   -31355.3 ps
  fast   setup WNS     75.9 ps  TNS        0.0 ps  hold WNS   -139.2 ps  TNS  -122173.3 ps
  cells 72691  flops 22581  scan flops 22581  clock gates 1251  macros 14
  cell area 13564.5 um2  macro area 43223.9 um2  core 111330.5 um2  utilization 51.0%
  Vt cells  LVT 33501  RVT 32986  SLVT 6204 (8.5%)
