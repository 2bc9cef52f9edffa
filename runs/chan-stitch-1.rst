Partition with the clock switch's registers inside a chain, run chan-stitch-1
=============================================================================

The partition of commit aca02a2 with the stitching of commit 967c337 (and its ``half.sdc``),
built in a build folder of its own: ``chan-synth`` to ``chan-place`` at 5 threads, ``chan-cts``
at 3, ``chan-hold`` to ``chan-final`` at 4 (routing 115 min, no violation left), then
``signoff run --only clocks,slack -j 4`` from a copy of ``signoff/wtb_chan.toml`` whose
``[files]`` point at that build. No ECO was run on it.

In run release-2 chain 7 started at the clock switch's own registers, which run on ``lclk_f``
ahead of the glitch-free mux, and the port register of ``scan_in[7]`` lay 80.1 ps from the flit
port registers' mean. The stitching now finds such trees by query: a tree whose clock ports all
reach another tree with more of them runs ahead of it.

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - ports that reach its root
     - ahead of a main tree
   * - ``link_clock``
     - 1,898
     - ``lclk_f``, ``lclk_h``, ``scan_clk``, ``scan_mode``
     - no
   * - ``fab_clock``
     - 4,164
     - ``fab_clk``, ``scan_clk``, ``scan_mode``
     - no
   * - ``u_clk_switch.full_clock``
     - 5
     - ``lclk_f``, ``scan_clk``, ``scan_mode``
     - yes
   * - ``u_clk_switch.half_clock``
     - 6
     - ``lclk_h``, ``scan_clk``, ``scan_mode``
     - yes

Chains 0 to 6 are those of release-2, position for position. Chain 7 holds the same 759
registers and now starts at ``u_link_tx.skid_flit[1][3]``::

  chain 7 flops 759 cycles 757 inverted 1 hops 4
    tree link_clock 748
    tree u_clk_switch.full_clock 5
    tree u_clk_switch.half_clock 6
    hop link_clock to u_clk_switch.full_clock before position 165, lockup scan_lockup_7_0

The scan shift through all eight chains passes on the placed database (and fails on the broken
hop), as do the floorplan check (57.1%, SLVT 4.2%), ``signoff --early`` and the clock report at
the tree stage. At the top, where ``fab_clock`` and ``cfg_clock`` are neither ahead of the other,
a trial placement's chains were byte for byte those of the earlier script, and its scan shift
through the four partition netlists passed; that was not a real top placement.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-stitch-1
     - release-2
   * - port register skew at SS, ``full`` ``lclk_f``
     - 10.2 ps (limit 50)
     - 80.1 ps
   * - ``clocks``
     - pass, 21 of 21
     - fail, 19 of 21
   * - setup at SS, ``full``, ``half``, ``shift``
     - +32.4, +32.6, +873.7 ps
     - +3.6, +24.2, +495.9 ps
   * - hold at FF, ``full``, ``half``, ``shift``
     - -0.56, -0.56, -5.2 ps (1, 1 and 11 endpoints)
     - -3.1, -3.1, -6.5 ps

The hold misses are of the same kind as release-2's: one ring macro data pin
(``wdata_in[23]``) and ``dsc_data`` inputs in ``shift``; the partition's ECO step is meant for
them. Crossings and the other checks were not run on this layout.

.. image:: wtb_chan_stitch_1.png
   :width: 600
   :alt: The routed partition of run chan-stitch-1
