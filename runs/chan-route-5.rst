Partition route, run chan-route-5
=================================

The hold stage again on the tree of run chan-cts-4, now with ``scan_in`` holding only a hold
budget against the link clock in the flow (``4_cts.sdc`` rewritten without those set-up
budgets), routed (6 threads, 0 detailed-route violations), the final stage, GDS and views from
``6_final``, then ``signoff run signoff/wtb_chan.toml -j 6 --record`` whole on commit
49b1302's flow, RTL and bench.

The tool's lines::

  SIGNOFF FAIL wtb_chan (not signed off): 24 passed; failed: gatesim; open: ir, slack
  FAIL  gatesim  24 of 25 items passed; fail pending/*: nothing fails under the pending row
                 wtb_chan:gatesim: remove the row
  OPEN  slack  49 of 54 items passed
        output_hold/full/FF: -0.004694 ns, u_link_rx.lnk_rxack_nak to lnk_rxack_nak; 7 of 381
        output_hold/half/FF: -0.005866 ns; 21 of 381
        hold/shift/FF: -0.023189 ns, scan_in[6] to u_link_tx.skid_flit[1][7]$_DFFE_PP_/SI;
        22 of 12562
  OPEN  ir     drop/VSS: 1.0367 % (at most 1), 7.26 mV at macro_clock_2 (5.778, 31.32)

The gate-level bench passes from random, all-ones and zero starts, so its pending row goes;
the only failure left in gatesim is that row. The scan_in hold in full and half is gone, and
shift keeps 23.8 ps from the one chain that starts in the link domain.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-4
     - chan-route-5
   * - setup WNS at SS, full / half / shift (ps)
     - +19.3 / +29.0 / +491.9
     - +20.9 / +29.1 / +492.8
   * - worst hold (ps)
     - -58.9 (shift, SS, scan_in[4])
     - -23.8 (shift, TT, scan_in[6])
   * - flit output hold at FF, full / half (ps)
     - -4.6 / -5.8
     - -4.7 / -5.9
   * - IR drop VDD / VSS
     - 0.60% / 1.04%
     - 0.60% / 1.04%
   * - cells, cell area, utilization
     - 20,926, 3,938 um2, 67.9%
     - 20,936, 3,939 um2, 67.9%

Power 38.9 mW, lines and branches 100%, mutants 90% and 90%, DRC 0, LVS, equivalence and the
RTL comparison pass.

Next: pad the last flit outputs and the shift hop by the hold stage with a setup reserve from
the extracted run rather than placement estimates, and move the macro clock buffers out of the
first macro's pin channel.
