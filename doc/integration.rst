Chilkat-WTB integration
=======================

Chilkat-WTB is delivered as one hard macro, ``wtb_top`` (533.52 by 233.28 um), placed between
the NoC on its north edge and the four PHY modules of the die-to-die channels on its south
edge. It contains four copies of the hardened channel partition ``wtb_chan`` (123.66 by
61.83 um), ``u_chan0`` to ``u_chan3`` from west to east along its south edge, 12 um apart.
Channel N of the top (``lnkN_*``, ``lclk_fN``, ``lclk_hN``, ``lrst_nN``, bit N of
``phy_rate_ack`` and ``phy_link_req``) is served by ``u_chanN``, and its pins lie under it.
The ports and their behaviour are specified in the interface document.

Partition pins and budgets
--------------------------

Every data pin of the partition is registered at the pin. The fabric-side budgets give the
top's side 60% of the ``fab_clk`` period and count from the mean clock arrival at the
partition's registers, which the sign-off command's ``at_mean_arrival`` procedure measures on
the built tree. The flit-port budgets count from the partition's ``lclk`` pin edge,
since the adapter's flops are clocked 150 ps after it. The top's flit ports carry the same
budgets against its ``lclk_fN`` and ``lclk_hN`` pins.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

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
   * - ``lnk_tx_ready``, ``lnk_rx_data``, ``lnk_rx_valid``, ``lnk_txack_*``
     - ``lclk_f``, ``lclk_h``
     - 800 (full) or 1,450 (half), 230
     -
   * - ``lnk_tx_data``, ``lnk_tx_seq``, ``lnk_tx_valid``, ``lnk_rx_ready``, ``lnk_rxack_*``
     - ``lclk_f``, ``lclk_h``
     -
     - 500 (full) or 1,150 (half), -200
   * - ``scan_in[5:0]`` in ``full`` and ``half``
     - ``fab_clk``
     - 566, 0
     -
   * - ``scan_in[7:6]`` in ``full`` and ``half``
     - ``lclk_f``, ``lclk_h``
     - 566, 0
     -
   * - ``scan_out`` in ``full`` and ``half``
     - ``fab_clk``
     -
     - 100, 0
   * - every data pin in ``shift``
     - ``scan_clk``
     - 4,000, 0
     - 4,000, 0

The chains of ``scan_in[6]`` and ``scan_in[7]`` start in the link domain, so their budgets
count from the mean arrival of the mode's link clock. ``lrst_n`` and ``phy_rate_half`` enter,
and ``rate_ack`` and ``link_req`` leave, as asynchronous levels. Each is bounded by
``set_max_delay`` of 943 ps and has no hold requirement, since synchronizers take it at any
phase.

Timed flat across the hierarchy, the top misses setup by 162.6 ps at SS at its clock gate
copies and hold by 12.7 ps at FF, the partitions' flit outputs meet hold by 2.0 ps at FF, and
``shift`` hold misses by 51.9 ps at FF (run top-final-4, on the partition of run chan-route-9,
both of the RTL before the mends of commit 5e65e5e; flat timing has not been run on the mended
design).
The descriptor broadcast reaches ``dsc_data`` with a transition of up to 506.6 ps at SS on the
outer partitions' pins (run top-final-4).

Clock latencies
---------------

The timing models of both levels count the clock tree inside the level from its clock pins,
so the top's tree reaches the partitions' ``fab_clk`` pins early by the partition's own
latency. The budgets of each level count from the mean arrival of their clock at the level's
registers. At the top, the AXI budgets (425 ps) count from the mean ``fab_clk`` arrival and the
register port budgets (3.2 ns) from the mean ``cfg_clk`` arrival. The link clocks run from the
top's pins to the partitions' pins with no tree, so the top's models give them no latency of
their own, and the partitions' latency lies inside the flit-port arcs. The table gives the
rising-edge latencies that the models of runs chan-route-6 and top-final-2 carry.

================================================  ==============  ==============  ==============
latency (ps)                                      SS              TT              FF
================================================  ==============  ==============  ==============
partition ``fab_clk``, least to most              206.3 to 255.0  158.8 to 200.8  131.9 to 170.5
partition ``fab_clk``, mean                       249.0           188.2           154.9
partition ``lclk_f``, least to most               213.6 to 314.0  162.3 to 237.3  133.7 to 194.3
partition ``lclk_h``, least to most               117.0 to 270.4  88.5 to 204.4   72.5 to 169.0
partition ``scan_clk``, least to most             132.4 to 313.8  103.8 to 247.6  87.2 to 210.1
top ``fab_clk``, least to most                    296.4 to 635.4  233.7 to 530.7  197.4 to 471.2
top ``fab_clk``, mean                             473.0           372.1           316.4
top ``cfg_clk``, mean                             149.8           113.1           92.8
top ``scan_clk``, mean in ``shift``               794.0           645.9           563.0
================================================  ==============  ==============  ==============

The least ``lclk_h`` latency is that of the clock switch's own synchronizers, which are not
balanced with the tree.

Power
-----

The partition's supply pins are its M6 straps, eleven for ``VDD`` and eleven for ``VSS``, each
across its whole width. The top's M7 straps, every 5.4 um for each rail, cross the partitions
and land on those straps through V6 arrays, and the top crosses a partition with signals only
on M7. The top's supply pins are its M9 straps, 1.6 um wide and 25 um apart for each rail. The
straps under the microbumps, 50 um apart for each rail, take the feed, and sign-off places its
feed points there.

The static drop of 3% per rail is shared between the levels, since their drops add. The top
takes 2% (12.6 mV at 0.63 V) and each partition 1% (6.3 mV). The analysis takes 3 mW for
each ``fakeram_256x128``, 1.5 mW for each ``fakeram_256x64`` and 1 mW for each
``fakeregfile_64x64``.

Resets and rate switch
----------------------

Every reset input is asynchronous and active low. At power-up the PHY and the host follow this
order.

1. Start every clock, with ``phy_rate_half`` stable at the rate to be used.
2. Hold ``fab_rst_n`` and ``cfg_rst_n`` low for at least 16 ``fab_clk`` cycles, and each
   ``lrst_nN`` for at least 16 ``lclk_fN`` and 8 ``lclk_hN`` cycles, so that the link side
   sees its reset on the muxed clock before the fabric side leaves its own. With shorter
   resets ``phy_link_req`` and ``phy_rate_ack`` can stay unknown.
3. Release ``fab_rst_n`` and ``cfg_rst_n``. Each ``lrst_nN`` may be released before or after
   them. Each ``phy_link_req[N]`` then rises, and stays 1 until the PHY has asserted and
   released ``lrst_nN`` after the fab reset ended. Such a link reset counts only if it falls
   at least 30 ``fab_clk`` cycles and 4 ``lclk`` cycles after ``fab_rst_n`` rises, having
   been high for the 4 ``lclk`` cycles before (interface, Resets), so a link reset held
   through the fab reset is always followed by a second one.
4. Write ``WINDOW`` with the host's buffer depth per stream before the first write, if it
   differs from the reset value of 64.

Later, each reset may be asserted alone. A fab reset drops the writes in flight and raises
``phy_link_req``, and the PHY then resets the link at both ends with ``lrst_nN``. A link reset
alone loses nothing, and a register port reset alone drops only the access in flight.

Every channel switches rate together when the PHY changes ``phy_rate_half``, and the PHY keeps
these rules.

1. Both link clocks of a channel run from before ``phy_rate_half`` changes until
   ``phy_rate_ack[N]`` has followed it. Afterwards the clock not in use may stop, and
   ``lclk_fN`` runs again before ``phy_rate_half`` falls.
2. From 4 ``lclk_f`` cycles before the change until ``phy_rate_ack[N]`` has followed it,
   ``lnkN_tx_ready``, ``lnkN_rx_valid`` and ``lnkN_txack_valid`` are held at 0, and
   ``lrst_nN`` does not fall.
3. ``phy_rate_half`` changes again only after every bit of ``phy_rate_ack`` has followed it.

The muxed clock then stops for at most 8 ``lclk_h`` cycles, and no write is lost, repeated or
reordered. The host holds at least ``WINDOW`` writes per stream. ``WINDOW`` is supported from 8
to 512 only, so a host with fewer than 8 places per stream cannot use the bridge, and it is
changed only while no write is outstanding. The interface document gives what each reset does
at the ports and the host's other rules.

Views
-----

``make views`` writes the hand-off of each level into ``build/views/wtb_chan`` and
``build/views/wtb_top`` and then checks it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``LEVEL.gds``
     - layout of the final database
   * - ``LEVEL.lef``
     - abstract with the supply and signal pins and an obstruction over every metal that the
       level uses
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing model of one corner
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the level's whole sign-off run (ASAP7 has one extraction, so the three
       are equal)
   * - ``LEVEL_full.sdc``, ``_half``, ``_shift``
     - constraints of each mode, standing alone
   * - ``PROVENANCE``, ``MANIFEST``
     - the database, layout, sign-off run and constraints that the views come from, and the
       SHA-256 of every file

``scripts/views.sh`` writes one level. It takes the final database, GDS and netlist from the
flow's results and ``report.json`` from the level's whole sign-off run
(``build/signoff/LEVEL``). It stops unless that report records the same GDS and database by
their hashes, and unless each mode file in ``constraints/LEVEL`` has the hash that the run
recorded. Each corner's Liberty is written by ``write_timing_model`` in an OpenROAD session with
that corner alone (``scripts/views_abstract.tcl``), since with several corners loaded every
model gets the slow clock-to-output. The session reads the final database, the sign-off
parasitics of the corner and ``constraints/LEVEL/abstract.sdc`` with the files it sources. That
SDC leaves every mux free and sets ``scan_en`` to 0, so the models are of capture, and the
script stops if it sets a driving cell, which the model would count into every arc. The LEF is
written in the SS session. The top's models are written on the partition's models of the same
corner.

Each mode's SDC is written by ``scripts/handoff_sdc.tcl``. It inlines the files that the mode
file sources, evaluates the sign-off command's ``at_mean_arrival`` procedure on the final
layout with all three corners loaded, and writes the register clock pin nearest the mean
arrival at every corner as the ``-reference_pin`` of each budget, with the mean and that pin's
arrival at each corner in a comment beside it. The result sources no file and names register
pins of the level's netlist, so it is read with that netlist. A tool that takes no reference
pin adds the mean arrival of its corner, given in the comment, to each budget. A failed run
leaves its files in ``LEVEL.part`` and no ``LEVEL`` folder.

``make views-check`` then runs every check below, each in a fresh tool session, and fails if
any of them failed. ``make views-check-bad`` shows each check failing on a damaged input from
``tests/cases``. It is not part of ``make views`` or ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - check
     - compared
     - damaged input
   * - LEF (KLayout)
     - the LEF's size with the GDS outline, every LEF pin rectangle with a GDS pin shape and the
       other way round, every GDS pin label on a rectangle of its own pin, every metal drawn in
       the GDS under an obstruction or pin, and the LEF's signal pins with the netlist's ports
       and their directions
     - two flit pins' names swapped (``lef_swapped_pins.sed``)
   * - read-back (OpenROAD)
     - the LEF's macro class, size and supplies, and in each corner's model the LEF's signal
       pins with their directions and an arc at every output
     - a model pin renamed (``liberty_renamed_pin.sed``)
   * - SDC (``sta``)
     - the netlist, one corner's parasitics and the hand-off SDC alone, read without messages
       and with every loaded net annotated, against the worst setup and hold slack of the
       sign-off run in each mode and corner, within 2 ps
     - budgets without their reference register (``handoff_sdc_no_reference.sed``)
   * - timing (``sta``)
     - the top on the partition's models against the top with the partitions' netlists and
       parasitics, both from the hand-off SDC, at every partition data pin in every mode and
       corner, failing where the models read more than 5 ps better
     - a partition model written with a driving cell (``views_driving_cell.sdc``)

The views were last written from runs chan-route-6 and top-final-2. There the LEF, read-back
and SDC checks passed at both levels, and each damaged input failed its check. The timing check
failed, because the partition's models read better than flat timing in four ways.

- ``write_timing_model`` gives each output arc one delay, that of the late path without derate,
  so output hold reads 16 to 24 ps better at SS and 8 to 13 ps better at FF.
- The input checks are scalars at an ideal transition without the partition's derate, so flit
  inputs read up to 25 ps better and fabric inputs, behind the slow descriptor broadcast, up to
  423 ps better at SS.
- The models are of capture, so in ``shift`` they read up to 67 ps better.

Until the models carry these effects, flat timing across the hierarchy is the reference at the
partition boundary, and the top's own models have the same properties at its ports. The timing
check fails on the good models too, so its damaged input does not yet show that it tells a good
model from a bad one. The mended partition's views of run release-3 pass the LEF, read-back and
SDC checks, the hand-off SDC giving the sign-off run's worst slacks within 1.03 ps; the
figures below are of the RTL before the mends. The partition's views were written again from run chan-route-9 (run
views-chan-1): the LEF, read-back and SDC checks pass, the hand-off SDC giving the sign-off
run's worst slacks within 2 ps in every mode and corner. The top's views were written again from run top-final-4's database (run top-final-5) with the
partition's views of run chan-route-9. On them (run views-top-1) the LEF and read-back checks
pass, and the timing check fails at every mode and corner in the same ways: the views read up
to 180.7 ps better for setup at SS, on descriptor pins that the top drives at up to 484.6 ps of
transition, where the partition's input hold buffers take 302.8 ps and its model a scalar
setup, and the flit outputs read 23.0 ps better for hold at SS and 12.5 ps at FF. The SDC check
of the top did not run, as it needs a whole sign-off run of the top, and none has ended on this
database.

Sign-off status
---------------

The partition is signed off; the top is not. The table gives the last sign-off run of each
level. The partition's is of the mended RTL (run release-3); the top's, whose checks were run
in parts on one database (runs top-final-4 and top-final-5), is of the RTL before the mends
(commit 4c52b60), and the top's layout of the mended RTL is under way in run release-3.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - level
     - run
     - verdict
     - checks
   * - ``wtb_chan``
     - release-3
     - PASS
     - 27 pass; ``lock`` (run in a clone without the lock folder; ``signoff lock`` passes in the
       repository), ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
       (written by ``--record``) do not apply
   * - ``wtb_top``
     - top-final-4, top-final-5
     - not signed off
     - lock, design, size, placement, structure, crossings, equiv, rtl, gatesim, power, grid,
       macros, parasitics, corners, levels, routing, ``lvs`` and ``drc`` pass; ``slack``,
       ``electrical`` and ``ir`` open; the rest as in ``signoff/pending``

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - value
     - run
   * - partition setup at SS and hold at FF
     - setup +32.4 ps in ``full`` (flit output setup +1.3 ps); hold +5.1 ps in ``shift`` and flit
       output hold +4.6 ps in ``half``, each the run's worst
     - release-3
   * - partition static drop
     - 0.55% on the worst rail against 1%
     - release-3
   * - top setup at SS
     - -100.0 ps (``full``, ``half``; clock gate copy enables, 610 endpoints)
     - top-final-4
   * - top hold
     - -12.7 ps at FF (``full``, ``half``), -29.1 ps at SS in ``shift`` (``scan_in`` straight into
       ``u_chan0``), output hold -54.7 ps at FF in ``shift`` (``phy_rate_ack[0]``)
     - top-final-4
   * - top routing, DRC and LVS
     - no router violation, open or short; DRC markers only in rules that stock blocks break too;
       LVS traced clean
     - top-final-4
   * - top static drop
     - ``VSS`` 5.72%, ``VDD`` 4.77% against 2% with each partition's current at one node a strap,
       and ``VDD`` 1.179%, ``VSS`` 1.110% from ``scripts/top_ir.sh`` with each partition's
       current over its supply pins
     - top-final-4
   * - ``fab_clk`` insertion and skew, flat
     - 479.0 to 571.4 ps, 92.4 ps skew, against 595 and 100 ps
     - top-final-4

The sign-off command's ir check feeds each partition's current in at one node on each of its
supply straps, and no grid that leaves M7 to the signals over the partitions meets 2% that way.
Its row in ``signoff/pending`` is therefore a ``tool:`` row, and ``scripts/top_ir.sh``, which
spreads each partition's current over its supply pins, stands in for the top's share. The SRAM and register file macros have only a typical view, so every timing figure that
passes through them carries a 10% derate and is an estimate.
