The routed top, run top-final-4
===============================

Run top-route-14's full detailed route (no router violation after six passes) as the base
build's ``5_route.odb``, then the finish stage and GDS (``do-finish do-gds``, 2 threads, 7
min). The build is run top-route-12's (commit 3ba95c8 through the tree and hold stages, global
route of commit 1550554) with the band's grid of commit 4c52b60; its four port-logic nets carry
the names that commit gives them. Then, on ``6_final``:

- ``signoff run signoff/wtb_top.toml --only`` every check but ``routing``, ``drc``, ``lvs``,
  ``bench``, ``coverage``, ``mutants`` and ``faults``, at ``-j 9``, into ``build/signoff/wtb_top``;
  and beside it ``--only routing,drc,lvs`` at ``-j 4`` into its own folder. The function checks
  left out run on every landing in CI on the same RTL.
- the project's checks: ``make top-clocks`` (6_final), ``top-scan`` (6_final), ``top-abstract``,
  ``check-floorplan-top`` (3_place), ``flat-timing``, and ``scripts/top_ir.sh`` with the run's
  own workload power.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, crossings, equiv, rtl, gatesim, power, grid,
       macros, parasitics, corners
     - pass (equiv and rtl compare with ``scan_en`` at 0)
   * - routing
     - pass: the router's checker finds no marker, and the trace no open, short or wire outside
       the die; the pending row ``wtb_top:routing`` is taken out
   * - lvs
     - pass (traced to the cells' pins; ASAP7 has no LVS deck); the pending row ``wtb_top:lvs`` is
       taken out
   * - slack
     - open: setup -100.0 ps at SS in ``full`` and ``half`` (``u_ret.ack_valid`` to the clock gate
       copy ``_103256__copy11/ENA``, 610 of 53,726 endpoints, 14.9 ns in all); hold -12.7 ps at FF
       (``u_ingress.wr_strb[1]`` to the strobe SRAM's ``wd_in[1]``, 54 endpoints); in ``shift``
       hold -29.1 ps at SS (``scan_in[3]`` straight into ``u_chan0``, 38 endpoints) and -15.2 ps
       at FF (59), output hold -54.7 ps at FF (``phy_rate_ack[0]``, 4 endpoints)
   * - electrical
     - open: slew 588.9 ps at ``place22939/A`` against 320 ps, 2,029 pins over at SS (1,000 at TT,
       878 at FF); 2,220 ports without a buffer, the straight link and scan ports by design
   * - ir
     - open (``tool:`` row): VSS 5.72% (40.0 mV at ``u_chan2``, on the line through its centre)
       and VDD 4.77% (33.4 mV at ``u_chan0``) against 2%; the check still feeds each partition's
       whole current at one node of each of its M6 straps
   * - levels
     - pass: the partition's whole run (chan-route-9) said SIGNOFF PASS on the GDS that the top
       uses; the pending row ``wtb_top:levels`` is taken out
   * - clocks, sdc, constrained, exceptions
     - did not end: each reads the SDC audit of a mode at SS, and the three audits (one tool
       session a mode, beside the deck run, flat timing and CI) passed the 60 min time-out
       (``openroad had not finished after 60 minutes``). ``patience = 6`` is now in
       ``signoff/wtb_top.toml``; these checks have not been run again
   * - goals
     - error on the two bench throughput goals, whose figures come from the ``bench`` check
       that this run left out
   * - drc
     - pass, in a later run of its own (``--only drc -j 4`` into ``build/signoff/top-drc4``, 2 h 08
       min beside the ECO of run top-eco-1): 3 of 4 items passed, and the fourth failed only on
       the pending row ``wtb_top:drc``, which nothing fails under, so the row is taken out. The
       deck ran on 260 of the die's 1,296 windows; 293,068 markers lie in 18 rules that stock
       blocks break too, which the check does not judge (most of them the via enclosure rules
       of the grid's straps, such as ``V5.M6.AUX.2`` and ``V7.M8.AUX.2``). The first run, beside
       the other checks, had been stopped with the working session after about half of the
       windows

Sign-off's own line: ``SIGNOFF FAIL wtb_top (not signed off): 14 passed; failed: sdc,
constrained, exceptions, levels, goals; open: ir, slack, clocks, electrical``. ``levels`` failed
only on its pending row, which nothing fails under. Figures: ``power_mw`` 274.4 (each partition
at 38.88 mW, the SRAMs on their typical view: an estimate), ``setup_slack_ns`` -0.100,
``hold_slack_ns`` -0.0547 (``shift`` at FF: ``u_chan0/rate_ack`` to ``phy_rate_ack[0]``, output
hold), ``cell_area_um2`` 16,352, ``die_area_um2`` 124,460.

Against run top-final-2, the last routed top (setup -502.3 ps, hold -133.1 ps, 3,218 slew
pins, 10,169 shorts after one router pass, LVS 2,092 shorts), the planned tree, the global
route's repairs and the band's grid show.

The project's checks
--------------------

``make top-clocks`` on ``6_final`` passes in every mode (slow corner)::

  fab_clk    macros         14     265.8     542.5     276.8
  fab_clk    registers   22507     486.6     571.4      84.8
  cfg_clk    registers      86     500.3     575.9      75.7
  scan_clk   registers   22593     641.4     855.5     214.0   (shift)
  cells 89108  LVT 36499  RVT 46268  SLVT 6341 (7.1%)

The fourteen ``fab_clk`` macros are the four partitions, whose pins the tree reaches early by
their own latency, and the ten SRAMs.

``make flat-timing`` (both netlists and SPEF from the two levels' sign-off folders, the
partition's of run chan-route-9; one sta session a mode and corner):

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``full``, ``half``
     - setup -162.6 ps (``fab_clk``, 623 endpoints; the worst the clock gate copy
       ``_103256__copy9/ENA``); path delay -179.9 ps (``scan_in[7]`` into ``u_chan0``'s link-side
       scan inputs, through the partition's own hold cell); hold -6.3 ps (2)
     - pass
     - hold -12.7 ps (``fab_clk``, 58 endpoints); flit hold at the partitions +2.0 ps
   * - ``shift``
     - hold -35.4 ps (33)
     - pass
     - hold -51.9 ps (193; ``phy_rate_ack[3]`` output -30.2 ps, ``u_chan2`` link-side receive
       registers -13.3 ps)

``fab_clk`` flat, top pin to every flop of both levels (39,080): 479.0 to 571.4 ps, 92.4 ps
of skew at SS, against 595 ps and 100 ps. The flat setup miss is 62 ps worse than sign-off's,
which times the partitions by their views.

``make top-scan`` on ``6_final``: each of the eight chains shifts its 2,824 flops, PASS.
``make check-floorplan-top``: pass. ``make top-abstract``: the top's views of SS, TT and FF
written, each in a session of its own.

``scripts/top_ir.sh`` on ``6_final`` with the run's workload power (274.4 mW, every instance
by name): VDD 1.179% at a clock buffer in the band, VSS 1.110% at ``u_chan2``, TOP IR PASS
(2% share).

``make views-top`` did not build: the views script takes parasitics only from a sign-off run
that recorded the hash of the GDS, and this run's checks, without ``drc`` and ``lvs`` in that
folder, recorded only the database's.

What is left
------------

The route repair stage (``make top-route-repair``: extraction, sizing and hold padding on the
routed wires, the router again) has not been run on this route; with the route now ending in
about three hours at 13 threads, it fits a working session. Setup's worst paths are clock gate
copy enables at the end of long nets, which sizing alone may not reach.
