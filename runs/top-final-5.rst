The routed top's checks again, run top-final-5
==============================================

Run top-final-4's database (``6_final`` of the base build, unchanged) judged again with the
configuration of commit b67aaa3, whose sign-off patience is 6, and the project's gate-level
bench on its netlist:

- ``signoff run signoff/wtb_top.toml --only`` every check but ``drc`` (run on its own, see run
  top-final-4), ``bench``, ``coverage``, ``mutants`` and ``faults`` (run on every landing in CI),
  at ``-j 9``, into ``build/signoff/wtb_top``, beside the ECO of run top-eco-1;
- ``signoff run --only parasitics,lvs`` into ``build/signoff/top-views`` (both pass), for the
  views;
- ``make gate-bench-top`` and ``make gate-bench-chan`` on the final netlists of this run and of
  chan-route-9.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, equiv, rtl, grid, power, gatesim,
       macros, parasitics, corners, lvs
     - pass, as in run top-final-4
   * - slack
     - open, the figures of run top-final-4: setup -100.0 ps at SS in ``full`` and ``half`` (610
       endpoints), hold -12.7 ps at FF (54), in ``shift`` -29.1 ps at SS (38) and output hold
       -54.7 ps at FF
   * - electrical
     - open: slew 588.9 ps at ``place22939/A``, 2,029 pins over at SS, 1,000 at TT, 878 at FF
   * - ir
     - open (``tool:`` row, tried again with signoff 1.6d): VSS 5.72% at ``u_chan2``, VDD 4.77% at
       ``u_chan0``; the check still gives each partition its whole current at one node a strap
   * - clocks, sdc, constrained, exceptions, routing, levels, goals
     - did not end: the three SDC audits (one a mode at SS, one thread each) were still writing
       after more than 100 minutes at patience 6 and were stopped with the working session, and
       the checks that wait on them with them. Routing and levels passed on the same database in
       run top-final-4

The gate-level bench
--------------------

``make gate-bench-top`` (the top's netlist with the partition's in each place, two jobs, 23 min
to build and 42 min in all) and ``make gate-bench-chan`` (the partition's netlist inside the
top's RTL, 13 min) both pass all twelve runs. On the top's netlist:

.. list-table::
   :header-rows: 1

   * - run
     - figures
   * - ``workload_full``
     - 1,000 writes and 999 delivered per 1,000 ``fab_clk`` cycles
   * - ``workload_half``
     - 629 writes per 1,000 cycles, one clock switch with a stop of 3.03 ``lclk_h`` cycles
   * - ``rate_switch``
     - 20 rate switches under the sustained workload, 2,629 writes delivered, none duplicated;
       stop of 3.24 ``lclk_h`` cycles, shortest clock phase 0.500 ns
   * - ``nak_replay``
     - 229 naks, worst nak to replayed flit 6 ``lclk`` cycles
   * - ``reset_link``, ``reset_fab``, ``reset_cfg``
     - pass (each domain's reset alone in mid-traffic, and an access after it)

The views
---------

``make views-top TOP_SIGNOFF_OUT=build/signoff/top-views`` wrote the top's GDS, LEF, netlist,
SPEF and Liberty of SS, TT and FF (each in a session of its own, about 5 minutes a corner) and
the hand-off SDC of ``full``, ``half`` and ``shift``: 13 files in 37 min, with the manifest. The
script records that the parasitics come from a sign-off run that ended SIGNOFF PARTIAL (the
``parasitics`` and ``lvs`` checks alone, which record the GDS's hash). ``make views-check`` was
not run on the top's views.
