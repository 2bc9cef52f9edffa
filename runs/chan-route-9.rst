Partition signed off from the committed flow, run chan-route-9
==============================================================

The partition rebuilt from an empty build folder on commit 4d3f48f, whose partition flow is
that of commit dac645b, at 6 threads: ``chan-synth`` to ``chan-final`` as ``make signoff``
runs them (142 min, 117 of them in routing, with other runs sharing the machine),
``check-floorplan`` on ``3_place`` and ``chan-abstract`` at ``6_final``, then
``signoff run signoff/wtb_chan.toml -j 3 --record`` (59 min). It is the first build of the
flow that runs the output padding, the tap lock ahead of global routing and the threshold
swaps on the routed database in one sequence. Run chan-route-8 had taken chan-route-7's routed
database on by hand and needed 32 taps added, and its verdict was lost.

The router's passes left 6,894, 754, 452, 18, 1, 1 and 0 violations. The route hold stage
applied 231 threshold swaps (259 in run chan-route-8). No tap was added by hand.

Sign-off run
------------

::

  SIGNOFF PASS wtb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-7
     - chan-route-9
   * - setup at SS, full / half / shift
     - +20.0 / +26.7 / +480.0 ps
     - +3.5 / +30.6 / +480.0 ps
   * - hold at FF, full / half / shift
     - -6.1 / -6.7 / +1.2 ps
     - +1.4 / +0.8 / +0.6 ps
   * - slew, worst pin
     - 292.6 ps at SS
     - 295.4 ps at SS (``_19014_/A``), limit 320 ps
   * - IR drop, worst rail
     - 0.59%
     - 0.58% (4.09 mV), against the partition's 1% share
   * - placement taps
     - 61 cells over 30 um from a tap
     - pass
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 markers beyond the stock block's), pass
   * - cells placed, cell area, utilization
     - 21,310, 3,975.8 um2, 68.4%
     - 21,312, 3,976.0 um2, 68.4%
   * - wire length
     - 126,653 um
     - 129,101 um
   * - power at the sustained workload
     - 38.8 mW
     - 38.9 mW (26.8 mW of it in the ring macros, typical view only, an estimate)

Project scripts on this database
--------------------------------

All pass.

- ``make check-floorplan`` on ``3_place``: utilization 55.6%, SLVT 5.0% of cells.
- ``make chan-clocks`` on ``6_final`` at SS:

  ::

    mode   clock      sinks       count    min_ps    max_ps   skew_ps
    full   fab_clk    registers    4147     257.1     291.4      34.4
    full   lclk_f     registers    1844     264.0     284.0      20.0
    half   lclk_h     registers    1844     264.5     284.5      20.0
    shift  scan_clk   registers    6002     171.2     388.3     217.1

  The link clock's registers behind the glitch-free mux span 20.0 ps in both modes (150.2 ps
  in ``half`` in run chan-route-6). SLVT is 4.4% of the placed cells.
- ``make chan-scan``: all eight chains shift through (749 flops in chain 7), and the broken
  chain fails.
- ``make chan-xsim``: no control output unknown after the power-up reset, and the damaged
  netlist fails.

Gate-level bench
----------------

``make gate-bench-chan`` on this run's ``6_final.v``: all twelve runs pass, with the figures of
the RTL bench. ``rate_switch`` makes 20 switches with no write lost, duplicated or reordered,
and the clock stops for at most 3.24 ``lclk_h`` cycles. Full rate delivers 999 and half rate
629 writes per 1,000 ``fab_clk`` cycles, and a nak reaches its first replayed flit in 6
``lclk`` cycles. The reset cases (``reset_link``, ``reset_fab``, ``reset_cfg``) pass.

What is left
------------

The flit outputs meet hold at FF by +1.4 ps in ``full`` and +0.8 ps in ``half``. Flat timing
read partition hold 4 to 6 ps worse than the partition alone (run top-final-2), so the flat
run of the top may still show these outputs short by up to about 5 ps. That run needs a routed
top and has not been made on this partition.

.. image:: wtb_chan_final.png
   :width: 600
