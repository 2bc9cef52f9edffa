Chilkat-WTB integration
=======================

Chilkat-WTB is delivered as one hard macro, ``wtb_top``, which contains four copies of the
hardened channel partition ``wtb_chan``. It is placed between the NoC, which drives its AXI4
write port on the north edge, and the four PHY modules of the die-to-die channels on its
south edge. The register port and the test ports are on the west edge.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
     - macros
   * - ``wtb_top``
     - top level, 533.52 by 233.28 um
     - one per chiplet
     - 8 ``fakeram_256x128``, 2 ``fakeram_256x64``
   * - ``u_chan0`` to ``u_chan3``
     - ``wtb_chan``, 123.66 by 61.83 um
     - in a row on the south edge of the top, west to east, 12 um apart
     - 4 ``fakeregfile_64x64`` each

Channel N of the top (``lnkN_*``, ``lclk_fN``, ``lclk_hN``, ``lrst_nN``, bit N of
``phy_rate_ack`` and ``phy_link_req``) is served by ``u_chanN``, and its pins lie under it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - period
     - note
   * - ``fab_clk``
     - fabric PLL
     - 0.943 ns
     - north centre pin, reaches every flop within 595 ps
   * - ``lclk_fN``
     - PHY module N
     - 1.0 ns
     - full rate, may stop once ``phy_rate_ack[N]`` is 1
   * - ``lclk_hN``
     - PHY module N
     - 2.0 ns
     - half rate
   * - ``cfg_clk``
     - management PLL
     - 8.0 ns
     - register port
   * - ``scan_clk``
     - test port
     - 10.0 ns
     - shift mode only

The clocks are asynchronous to each other, and each channel's link clocks are asynchronous
to every other channel's. The bridge needs no fixed relation between them.

Reset order
-----------

Every reset input is asynchronous and active low, and is held low for at least 4 cycles of
its domain's clock (the link clock in use for ``lrst_nN``). At power-up the following order
applies.

1. Start ``fab_clk``, ``cfg_clk`` and both link clocks of every channel, with
   ``phy_rate_half`` at the rate to be used.
2. Hold ``fab_rst_n``, ``cfg_rst_n`` and every ``lrst_nN`` low together.
3. Release ``cfg_rst_n`` and ``fab_rst_n`` in either order.
4. Release ``lrst_nN`` once ``phy_link_req[N]`` has been 1 for at least 16 ``fab_clk``
   cycles after ``fab_rst_n`` rose. If it is released earlier, ``phy_link_req[N]`` stays 1
   and the PHY resets the link again.
5. Write WINDOW with the host's buffer depth per stream before the first write, if it
   differs from the reset value of 64.

Each reset may later be asserted alone. A fab reset drops the writes in flight and raises
``phy_link_req``, and the PHY then resets every link with ``lrst_nN``. A link reset alone
loses nothing, and a register port reset alone drops only the access in flight.

Port budgets
------------

Budgets are stated against the mean clock arrival at the port registers, except the flit
ports, which are stated against the partition's ``lclk`` pin. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (min, max)
     - output (min, max)
   * - ``s_axi_*``
     - ``fab_clk``
     - 0, 425 ps
     - 0, 425 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 0, 3.2 ns
     - 0, 3.2 ns
   * - ``lnkN_*``, full rate
     - ``lclk_fN``
     - 230, 800 ps
     - -200, 500 ps
   * - ``lnkN_*``, half rate
     - ``lclk_hN``
     - 230, 1,450 ps
     - -200, 1,150 ps
   * - ``scan_*``, shift mode
     - ``scan_clk``
     - 0, 4 ns
     - 0, 4 ns

The flit-port figures follow from the adapter, whose flops are clocked 150 ps after the
partition's ``lclk`` pin, with 65% of the period outside and an 80 ps minimum input and
50 ps output hold. ``lrst_nN``, ``phy_rate_half``, ``phy_rate_ack`` and ``phy_link_req`` are
asynchronous and are bounded inside by ``set_max_delay`` of at most 0.943 ns.

The partition's fabric-side ports give the top's side 60% of the ``fab_clk`` period
(566 ps), and are registered at both ends.

PHY obligations
---------------

The PHY and the adapter beyond it must keep the rules below. The interface gives them in
full.

- ``lnkN_tx_ready`` is advance permission. The adapter takes every flit with
  ``lnkN_tx_valid`` at 1, including those in the cycle in which it lowers ready and in the
  next.
- The host sends an RX flit only in a cycle in which ``lnkN_rx_ready`` is 1 at the pins, and
  the adapter takes every ``lnkN_rxack_*`` record.
- After a nak the host discards TX flits until ``lnkN_tx_seq`` shows the sequence it asked
  for.
- While ``phy_link_req[N]`` is 1 the PHY resets link N at both ends with ``lrst_nN``.
- The PHY changes ``phy_rate_half`` for all channels together, and again only after every bit
  of ``phy_rate_ack`` has followed it. Both link clocks of a channel run from before the
  change until ``phy_rate_ack[N]`` follows, ``lclk_fN`` may stop only while
  ``phy_rate_ack[N]`` is 1, and it runs again before ``phy_rate_half`` falls.
- From 4 ``lclk_f`` cycles before ``phy_rate_half`` changes until ``phy_rate_ack[N]`` follows,
  the PHY holds ``lnkN_tx_ready``, ``lnkN_rx_valid`` and ``lnkN_txack_valid`` at 0. The muxed
  clock then stops for at most 8 ``lclk_h`` cycles, and no transfer is lost.

Power
-----

Each rail is fed from microbumps on a 50 um pitch, with feed points on the M9 straps under
each bump. The top's power mesh uses M8 and M9, and lands on each partition's M6 straps,
which are the partition's supply pins, through via stacks. The top routes signals on M1 to
M7 and crosses a partition only on M7. The specification's static drop of 3% per rail is
shared as 2% in the top and 1% in each partition. The analysis takes 3 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeram_256x64`` and 1 mW for each
``fakeregfile_64x64``.

Views
-----

``make views`` collects the hand-off views of both levels into ``build/views/wtb_chan`` and
``build/views/wtb_top``, with a ``MANIFEST`` of their SHA-256 sums, and ``make signoff`` builds
them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``wtb_chan``
     - ``wtb_top``
   * - layout
     - GDS
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing model
     - Liberty, slow, typical and fast corners, with arcs for both link clocks
     - Liberty, slow, typical and fast corners
   * - netlist
     - final Verilog netlist
     - final Verilog netlist
   * - parasitics
     - SPEF, SS, TT and FF, from the level's whole sign-off run on the same GDS
     - SPEF, SS, TT and FF, from the level's whole sign-off run on the same GDS
   * - constraints
     - SDC for ``full``, ``half`` and ``shift``, each with the files it sources inlined
     - SDC for ``full``, ``half`` and ``shift``, each with the files it sources inlined

The SDC views keep one line, ``source /opt/signoff/sdc.tcl``, for the procedure that states
port budgets against the mean clock arrival; a tool without it needs that procedure.

The partition's Liberty views are written from an SDC without ``set_driving_cell``, each in
a session with one corner, and the top is built and timed on them. The SRAM and register
file macros have only a typical view, so their timing carries a 10% derate and figures that
rest on them are estimates.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - use
   * - ``full``
     - ``phy_rate_half`` 0, ``scan_mode`` 0, ``scan_en`` 0
     - link clocks ``lclk_fN``
   * - ``half``
     - ``phy_rate_half`` 1, ``scan_mode`` 0, ``scan_en`` 0
     - link clocks ``lclk_hN``
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` on every flop, eight chains from ``scan_in[7:0]`` through ``u_chan0`` to
       ``u_chan3`` and the top's own flops to ``scan_out[7:0]``

All three modes are timed on one layout. ``scan_mode`` and ``scan_en`` are held at 0 in
functional operation.
