Top placement, run top-place-2
==============================

Commit 2750779 (skid register beside the B pins), ``make top-place`` (8 threads) on the
partition's ``3_place`` timing views, then ``make top-timing``. Clocks are ideal.

The ``s_axi_bready`` path of run top-place-1 is gone. In the sign-off modes the top now misses
setup at SS by 8.1 ps (0.9% of the period) on 10 endpoints, within the 5% allowed at placement.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF, not repaired (ps)
     - before (top-place-1)
   * - full
     - -8.1
     - -26.4
     - -139.6
     - -66.9 / -300.1
   * - half
     - -8.1
     - -26.4
     - -139.6
     - -66.9 / -300.1
   * - shift
     - +228.2
     - 0
     - +21.4
     - +249.1 / 0

The worst path now runs from the stream lists' row select through the 512-row read mux::

  u_lists.read_row_low[3]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)    86.1   86.1
  _067850_/Y (OR2x6_ASAP7_75t_SL)                                94.9  252.2
  load_slew25635/Y (BUFx16f_ASAP7_75t_R)                        104.8  568.6
  _076181_/Y (OR3x1_ASAP7_75t_R)                                111.8  861.4
  u_lists.load_part[364]$_DFFE_PP_/SI                                  877.1  slack -8.1

The flow's own summary, which times ``scan_en`` at the ``fab_clk`` period, reads -12.0 ps with a
TNS of -1,119 ps, nearly all of it on SE pins. ``scan_en`` is constant in every sign-off mode,
so the flow constraints now leave it untimed (``constraints/*/flow.sdc``)::

  slow   setup WNS    -12.0 ps  TNS    -1119.4 ps  hold WNS    -75.6 ps  TNS   -31359.9 ps
  fast   setup WNS     76.7 ps  TNS        0.0 ps  hold WNS   -139.6 ps  TNS  -122160.1 ps
  cells 73180  flops 22592  scan flops 22592  clock gates 1252  macros 14
  cell area 13583.2 um2  macro area 43223.9 um2  core 111330.5 um2  utilization 51.0%
  Vt cells  LVT 33465  RVT 34886  SLVT 4829 (6.6%)

Not run here: global routing, scan stitching, the clock tree and hold repair.
