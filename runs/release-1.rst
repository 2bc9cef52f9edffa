The release run, release-1
==========================

``make signoff FLOW_CORES=12`` in a clean clone of the repository with a build folder of its own
and nothing else in it: both levels rebuilt from the sources, each level's whole
``signoff run``, the project's checks, flat timing, the gate-level bench and the views. The run
is taken across stops with ``make signoff-resume``; each step leaves a stamp, and a stopped step
runs again from its start.

The run began at commit 2aaf63b. After the partition's tree stage the Makefile of commit dbb78dc
was taken in, which makes the top's global and detailed routes two steps, and the run continued
from the partition's hold stage; the two commits differ in the Makefile alone, and the steps
that had ended (``chan-synth`` to ``chan-cts``) were kept. Later commits change the top's ECO
step, the clock report and the records; which of them a step ran with is given beside it.

Commit 5f677de keeps a failed ECO step from stopping the run. Its failure path was tried on a
copy of run top-final-4's final and fill databases, with the ECO given no parasitics: the three
mode sessions stopped (FLW-0980), the miss was listed, the databases were taken back, and the
finish stage's report and GDS stages wrote a final database identical to the copy's, byte for
byte, after which the step left its stamp.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - steps
     - commit
     - result
   * - ``chan-synth`` to ``chan-cts``
     - 2aaf63b
     - ended
   * - ``chan-hold`` to ``chan-final``
     - dbb78dc
     - ended; the router left no violation (1 h 06 min)
   * - ``chan-check-floorplan``
     - dbb78dc
     - pass: 55.6% utilization, SLVT 5.0% of cells
   * - ``chan-abstract``, ``chan-signoff``
     - dbb78dc
     - the partition's whole ``signoff run``: SIGNOFF PASS, 28 checks passed (not applicable:
       lock, as the clean clone has no lock beside it; frozen, antenna, rebuilt, levels, faults)
   * - ``chan-clocks``, ``chan-scan``, ``chan-xsim``
     - dbb78dc
     - pass: in ``full`` the ``lclk_f`` registers behind the mux at 264.1 to 284.3 ps (20.2 ps
       skew), in ``half`` ``lclk_h`` at 264.4 to 284.6 ps (20.2 ps), ``fab_clk`` 254.9 to 290.2
       ps; all eight chains shift; four-state power-up 3,464 samples, none unknown or wrong, and
       the damaged netlist fails
   * - ``top-synth`` to ``top-hold``
     - dbb78dc
     - ended: global placement 18 min, the tree stage 27 min (its setup repair ended at -110.7
       ps by the flow's estimates), and the hold stage's three mode sessions
   * - ``top-grt``
     - dbb78dc
     - stopped before its end; it runs again from its start with ``make signoff-resume``

The partition
-------------

The figures of the whole run (``build/signoff/wtb_chan/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - chan-route-9
   * - setup at SS, ``full``, ``half``, ``shift``
     - +3.8, +30.5, +481.1 ps
     - +3.5, +30.6, +480.0 ps
   * - hold at FF, ``full``, ``half``, ``shift``
     - +1.6, +1.0, +0.7 ps
     - +1.4, +0.8, +0.6 ps
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - IR drop, worst rail
     - 0.58%
     - 0.58%
   * - power at the sustained workload
     - 38.9 mW (26.8 mW in the ring macros, an estimate)
     - 38.9 mW
   * - cells placed, utilization
     - 21,312, 68.4%
     - 21,312, 68.4%

The slacks differ from run chan-route-9's by at most 1.1 ps; that run was built at 6 threads.
