Chilkat-WTB integration
=======================

Chilkat-WTB is delivered as one hard macro, ``wtb_top`` (533.52 by 233.28 um), placed between
the NoC on its north edge and the four PHY modules of the die-to-die channels on its south
edge. It contains four copies of the hardened channel partition ``wtb_chan`` (123.66 by
61.83 um), ``u_chan0`` to ``u_chan3`` from west to east along its south edge, 12 um apart.
Channel N of the top (``lnkN_*``, ``lclk_fN``, ``lclk_hN``, ``lrst_nN``, bit N of
``phy_rate_ack`` and ``phy_link_req``) is served by ``u_chanN``, and its pins lie under it.
The ports and their behaviour are specified in the interface document.

The design is not signed off. The views below come from the best routed database of each
level, and the figures in these notes name the run that gave them.

Views
-----

``make views`` writes the hand-off of each level into ``build/views/wtb_chan`` and
``build/views/wtb_top`` from the level's final database and the parasitics of its whole
sign-off run, and then reads every view back (``make views-check``, below).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.lef``
     - abstract, with the supply and signal pins and an obstruction over every metal that the
       level uses (M1 to M6 in the partition, M1 to M9 in the top)
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing model, written in a session with that corner alone, from
       ``constraints/LEVEL/abstract.sdc``, which sets no driving cell; the partition's model
       has arcs for both link clocks, and the top's model is written on the partition's model
       of the same corner
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the sign-off run (ASAP7 has one extraction, so the three are equal)
   * - ``LEVEL_full.sdc``, ``_half``, ``_shift``
     - constraints of each mode, self-contained
   * - ``PROVENANCE``, ``MANIFEST``
     - the database, layout, sign-off run and constraints that the views come from, and the
       SHA-256 of every file

The views are taken only when the sign-off run judged the same database and GDS and the same
mode files, by the hashes that the run records.

The mode files in ``constraints/`` state port budgets against the mean clock arrival at the
port registers, which the sign-off command's own procedure measures on the built tree. The
hand-off SDC is generated from them by ``scripts/handoff_sdc.tcl``. It evaluates that
procedure on the final layout with the three corners loaded, and writes the register clock
pin nearest the mean at every corner as the ``-reference_pin`` of each budget, with the mean
and that pin's arrival at each corner in a comment beside it. The hand-off SDC sources no
file and says by what it was generated. It names register pins of the level's netlist, so it
is read with that netlist. A tool that takes no reference pin adds the mean arrival of its
corner (table below) to each budget.

Partition pins and budgets
--------------------------

Every partition port is registered at its pin. The fabric-side budgets give the top's side
60% of the ``fab_clk`` period (566 ps) and count from the mean ``fab_clk`` arrival at the
partition's port registers. The flit-port budgets follow from the adapter, whose flops are
clocked 150 ps after the partition's ``lclk`` pin, with 65% of the period outside, an 80 ps
minimum input and a 50 ps output hold, and count from the partition's ``lclk`` pin edge. The
top's flit ports carry the same budgets against its ``lclk_fN`` and ``lclk_hN`` pins.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - pins
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``dsc_valid``, ``dsc_kind``, ``dsc_data``, ``ret_credit``, ``fab_rst``, ``set_window``
     - ``fab_clk``
     - 566, 0
     -
   * - ``dsc_credit``, ``dsc_pop``, ``ret_valid``, ``ret_data``
     - ``fab_clk``
     -
     - 566, 0
   * - ``lnk_tx_ready``, ``lnk_rx_*``, ``lnk_txack_*``
     - ``lclk_f``, ``lclk_h``
     - 800 (full), 1,450 (half), 230
     -
   * - ``lnk_tx_data``, ``lnk_tx_seq``, ``lnk_tx_valid``, ``lnk_rx_ready``, ``lnk_rxack_*``
     - ``lclk_f``, ``lclk_h``
     -
     - 500 (full), 1,150 (half), -200
   * - ``scan_in``, ``scan_out`` in ``full`` and ``half``
     - ``fab_clk``
     - 566, 0
     - 100, 0
   * - every data pin in ``shift``
     - ``scan_clk``
     - 4,000, 0
     - 4,000, 0

``lrst_n`` and ``phy_rate_half`` enter, and ``rate_ack`` and ``link_req`` leave, as
asynchronous levels. Each is bounded by ``set_max_delay`` of 943 ps and has no hold
requirement, since synchronizers take it at any phase.

At the top, the paths across these pins have the worst slack below in ``full``, timed flat with
the partitions' netlists and parasitics (the view checks on runs chan-route-6 and top-final-2).
Setup is at SS. Hold is at FF, except for the flit inputs, whose hold binds at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - pins
     - setup (ps)
     - hold (ps)
     - where
   * - fabric inputs
     - -327.5
     - +7.3
     - ``u_chan1/dsc_data[88]``, ``u_chan3/dsc_data[62]``
   * - fabric outputs
     - -245.4
     - -8.9
     - ``u_chan3/dsc_credit[4]``, ``u_chan1/ret_data[33]``
   * - flit inputs
     - +233.8
     - +28.2
     - ``u_chan2/lnk_rx_valid``, ``u_chan0/lnk_rx_data[84]``
   * - flit outputs
     - -158.3
     - -5.1
     - ``u_chan0/lnk_tx_data[207]``, ``u_chan0/lnk_tx_data[247]``

In ``half`` the flit outputs have +162.2 ps of setup and -6.1 ps of hold, and the other rows
are those of ``full``. The descriptor broadcast reaches the partitions' ``dsc_data`` pins with
transitions of 456 to 1,343 ps at SS, beyond the 320 ps limit, which is why the fabric inputs
miss setup by far more flat than on the views (below).

Clock latencies
---------------

The partition's timing models count the clock tree inside the partition from its clock pins,
so the top's tree reaches the partitions' ``fab_clk`` pins early by that latency. The table
gives the rising-edge latency from each clock pin to the partition's registers that the
models of run chan-route-6 carry, and the mean ``fab_clk`` arrival at the port registers
against which the fabric budgets count.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - partition latency (ps)
     - SS
     - TT
     - FF
   * - ``fab_clk``, least to most
     - 206.3 to 255.0
     - 158.8 to 200.8
     - 131.9 to 170.5
   * - ``fab_clk``, mean at the port registers
     - 249.0
     - 188.2
     - 154.9
   * - ``lclk_f``, least to most
     - 213.6 to 314.0
     - 162.3 to 237.3
     - 133.7 to 194.3
   * - ``lclk_h``, least to most
     - 117.0 to 270.4
     - 88.5 to 204.4
     - 72.5 to 169.0
   * - ``scan_clk``, least to most
     - 132.4 to 313.8
     - 103.8 to 247.6
     - 87.2 to 210.1

The least ``lclk_h`` latency is that of the clock switch's own synchronizers, which are not
balanced with the tree.

The top's own models count from its clock pins in the same way, to its own registers and, for
``fab_clk``, through the partitions' models. Those of run top-final-2 carry the latencies below.
Its fabric budgets (``s_axi_*``, 425 ps) count from the mean ``fab_clk`` arrival at its 22,507
registers, and its register port budgets (3.2 ns) from the mean ``cfg_clk`` arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - top latency (ps)
     - SS
     - TT
     - FF
   * - ``fab_clk``, least to most
     - 296.4 to 635.4
     - 233.7 to 530.7
     - 197.4 to 471.2
   * - ``fab_clk``, mean at the registers
     - 473.0
     - 372.1
     - 316.4
   * - ``cfg_clk``, mean at the registers
     - 149.8
     - 113.1
     - 92.8
   * - ``scan_clk``, mean at the registers in ``shift``
     - 794.0
     - 645.9
     - 563.0

The link clocks run from the top's pins to the partitions' pins with no tree, so the top's
models give them no latency of their own (0.1 ps), and the partitions' latency lies inside the
flit-port arcs.

Power
-----

The partition's supply pins are its M6 straps, eleven for ``VDD`` and eleven for ``VSS``,
0.288 um wide and 5.4 um apart, across the core. The top's supply pins are its M9 straps,
eleven for each rail, 1.6 um wide at a 50 um pitch with the rails 25 um apart, each to be
fed by the microbump above it. The top's mesh on M8 and M9 reaches each partition's M6
straps through via stacks, and the top crosses a partition with signals only on M7.

The specification's static drop of 3% per rail is shared between the levels, since their
drops add: 2% (12.6 mV at 0.63 V) in the top and 1% (6.3 mV) in each partition. The analysis
takes 3 mW for each ``fakeram_256x128``, 1.5 mW for each ``fakeram_256x64`` and 1 mW for
each ``fakeregfile_64x64``.

Resets and rate switch
----------------------

Every reset input is asynchronous and active low. At power-up the PHY and the host follow
this order.

1. Start every clock with ``phy_rate_half`` stable at the rate to be used.
2. Hold ``fab_rst_n`` low for at least 16 ``fab_clk`` cycles, ``cfg_rst_n`` with it, and each
   ``lrst_nN`` for at least 16 ``lclk_fN`` and 8 ``lclk_hN`` cycles, so that the link side
   sees its reset on the muxed clock before the fabric side leaves its own. With shorter
   resets ``phy_link_req`` and ``phy_rate_ack`` can stay unknown.
3. Release ``fab_rst_n`` and ``cfg_rst_n``. Each ``phy_link_req[N]`` then rises, and stays 1
   until the PHY has asserted and released ``lrst_nN`` after the fab reset ended.
4. Write ``WINDOW`` with the host's buffer depth per stream before the first write, if it
   differs from the reset value of 64.

Later, each reset may be asserted alone. A fab reset drops the writes in flight and raises
``phy_link_req``, and the PHY then resets the link at both ends with ``lrst_nN``. A link reset
alone loses nothing, and a register port reset alone drops only the access in flight.

Every channel switches rate together when the PHY changes ``phy_rate_half``. The PHY keeps
these rules.

1. Both link clocks of a channel run from before ``phy_rate_half`` changes until
   ``phy_rate_ack[N]`` has followed it. Afterwards the clock not in use may stop, and
   ``lclk_fN`` runs again before ``phy_rate_half`` falls.
2. From 4 ``lclk_f`` cycles before the change until ``phy_rate_ack[N]`` has followed it,
   ``lnkN_tx_ready``, ``lnkN_rx_valid`` and ``lnkN_txack_valid`` are held at 0.
3. ``phy_rate_half`` changes again only after every bit of ``phy_rate_ack`` has followed it.

The muxed clock then stops for at most 8 ``lclk_h`` cycles, and no write is lost, repeated or
reordered.

The host holds at least ``WINDOW`` writes per stream, and ``WINDOW`` is supported from 8 to
512 only, so a host with fewer than 8 places per stream cannot use the bridge. ``WINDOW`` is
changed only while no write is outstanding.

Sign-off status
---------------

Neither level is signed off. Each row gives the last whole sign-off run of a level. When a
level is run again, its row and the figures below that name the run are replaced.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - level
     - run
     - verdict
     - checks
   * - ``wtb_chan``
     - chan-route-6
     - FAIL
     - 24 pass; ``electrical`` fails; ``ir`` and ``slack`` open
   * - ``wtb_top``
     - top-final-2
     - FAIL
     - 18 pass; ``equiv``, ``exceptions`` and ``record`` fail on pending rows that the run
       cleared; ``size``, ``routing``, ``ir``, ``drc``, ``lvs``, ``slack``, ``clocks``,
       ``electrical`` and ``levels`` open

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - miss
     - figure
     - run
   * - partition setup, every mode at SS
     - met: +19.8 ps (``full``), +22.7 ps (``half``), +503.9 ps (``shift``)
     - chan-route-6
   * - partition hold
     - flit outputs -5.7 ps (``full``) and -6.6 ps (``half``) at FF; ``shift`` -28.3 ps from
       ``scan_in[6]``
     - chan-route-6
   * - partition slew
     - 326.9 ps at FF against 320 ps, on one repeater net
     - chan-route-6
   * - partition static drop
     - ``VSS`` 1.16% against 1%
     - chan-route-6
   * - top setup at SS
     - -502.3 ps (``full``, ``half``), flit outputs -155.0 ps
     - top-final-2
   * - top hold at FF
     - -133.1 ps (``full``, ``half``), -138.5 ps (``shift``)
     - top-final-2
   * - top routing, DRC and LVS
     - 10,169 shorts after one detailed-route pass, LVS 2,092 shorts
     - top-final-2
   * - top static drop
     - ``VSS`` 12.34%, ``VDD`` 10.33% against 2%
     - top-final-2
   * - ``fab_clk`` insertion and skew, flat
     - 351.8 to 690.4 ps, 338.6 ps skew, against 595 and 100 ps
     - top-final-2

The SRAM and register file macros have only a typical view, so every timing figure that
passes through them carries a 10% derate and is an estimate.

View checks
-----------

``make views-check`` reads every view back in a fresh tool session and compares it, and
``make views-check-bad`` shows each comparison failing on a damaged input from
``tests/cases``. The results below are those on the views of runs chan-route-6 and top-final-2.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - check
     - compared
     - result
     - damaged input
   * - LEF (KLayout)
     - the LEF's size with the GDS outline; every LEF pin rectangle with a GDS pin shape and the
       other way round; every GDS pin label on a rectangle of its own pin; every metal drawn in
       the GDS under an obstruction or pin; the LEF's signal pins with the netlist's ports and
       their directions
     - pass at both levels: 1,354 and 3,007 pin rectangles, 1,334 and 2,987 labels, 6 and 9
       metals
     - two flit pins' names swapped (``lef_swapped_pins.sed``)
   * - read-back (OpenROAD)
     - the LEF's macro class, size and supplies; in each corner's timing model, the LEF's
       signal pins with their directions, and an arc at every output
     - pass at both levels: 1,332 and 2,985 signal pins, 4,416 and 8,996 arc sets a corner
     - a model pin renamed (``liberty_renamed_pin.sed``)
   * - SDC (sta)
     - the level's netlist, parasitics and hand-off SDC alone, read without messages and with
       every loaded net annotated, against
       the worst setup and hold slack of its sign-off run in each mode and corner, within 2 ps
     - pass: the partition within 1.0 ps, the top within 0.01 ps, in all 18 figures of each
     - budgets without their reference register (``handoff_sdc_no_reference.sed``)
   * - timing (sta)
     - the top on the partition's timing models against the top with the partitions' netlists
       and parasitics, both from the hand-off SDC, on every partition data pin, setup and hold,
       in every mode and corner; a pin fails where the models read more than 5 ps better
     - fail (below)
     - a partition model written with a driving cell (``views_driving_cell.sdc``)

The flat side of the timing check finds the flit output setup of ``make flat-timing`` on the
same run (-158.3 ps). The partition's models read better than flat timing in four ways, and
the check fails on each.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pins, check
     - SS (ps)
     - FF (ps)
     - cause
   * - outputs, hold
     - 16 to 24 better
     - 8 to 13 better
     - one delay an arc, from the late path
   * - flit inputs, setup and hold
     - 22 to 25 and 15 to 17 better
     - 12 to 13 and 9 to 10 better
     - scalar checks without the derate inside
   * - fabric inputs, setup
     - up to 423 better
     - up to 264 better
     - scalar checks at an ideal transition
   * - ``shift``, setup and hold
     - up to 52 and 67 better
     - up to 26 and 34 better
     - models of capture (``scan_en`` 0)

``write_timing_model`` gives each output arc one delay, that of the late path without derate,
so the top's early derate of it stays above the true early path (``ret_data[33]`` holds
-8.9 ps flat and +2.6 ps on the models at FF). Its setup and hold checks at the inputs are
scalars, computed at an ideal input transition and without the 5% derate inside the partition,
so slow edges at the pins (the descriptor broadcast) and the derate are lost. The models are of
capture, with ``scan_en`` at 0, so in ``shift`` they do not hold the partition's shift paths.
In ``full`` and ``half`` the outputs' setup reads at most 10 ps better than flat timing. Until the models carry these effects,
flat timing across the hierarchy is the reference for the partition boundary, and the top's
own models have the same properties at its ports.

The damaged inputs fail their checks. The LEF check names both swapped pins, the read-back
names the renamed pin at every corner, and the SDC check reads hold at FF 124.9 ps worse than
sign-off without the reference register. The
timing check fails on the model written with a driving cell, but it fails on the models of
this run as well, so that case does not yet show that it tells a good model from a bad one.
