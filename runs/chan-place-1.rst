Partition placement, run chan-place-1
=====================================

Commit c162805, ``make chan-place`` (8 threads), then ``make chan-timing`` on ``3_place``.
Clocks are ideal, so hold is shown before any repair.

The partition is synthesized at 8 streams (14,363 cells) and placed in the 123.66 by 61.83 um
outline. Scan flops are swapped in on the floorplan, and setup is repaired after detailed
placement. Every mode meets setup at SS with margin, and the worst paths run from the
descriptor pins into the packer.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF, not repaired (ps)
   * - full
     - +102.1
     - 0
     - -163.0
   * - half
     - +222.1
     - 0
     - -163.0
   * - shift
     - +807.4
     - 0
     - -163.0

From ``reports/.../3_place_summary.txt``::

  slow   setup WNS    102.1 ps  TNS        0.0 ps  hold WNS   -120.3 ps  TNS   -30867.9 ps
  fast   setup WNS    134.5 ps  TNS        0.0 ps  hold WNS   -163.0 ps  TNS   -44773.6 ps
  cells 15646  flops 5993  scan flops 5993  clock gates 37  macros 4
  cell area 3045.4 um2  macro area 936.3 um2  core 7249.9 um2  utilization 54.9%
  Vt cells  LVT 7995  RVT 6921  SLVT 730 (4.7%)

Not run here: global routing (no overflow figure), scan stitching and any DRC.
