Partition to GDS, run chan-route-2
==================================

Commit 99dfa05 (scan_in port buffers), with the settings that run chan-route-1 called for:
``scan_out`` with 100 ps outside in the functional modes, the reserved RX bits allowed unread,
the crossing entries, and the views written from the final SPEF. ``make chan-final``
(12 threads), then ``signoff run signoff/wtb_chan.toml -j 10 --record`` (8 minutes), which wrote
``runs/signoff.csv``.

Routing again ended with no violation. With the pending list of this commit the run is
SIGNOFF OPEN: 21 checks pass, and gatesim, rtl, ir and slack are open with their rows.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-1
     - chan-route-2
   * - setup WNS at SS, full / half / shift (ps)
     - -269.8 / -269.8 / +538.5
     - -34.9 / +2.1 / +491.6
   * - hold WNS, full / half / shift, worst corner (ps)
     - +1.9 / -72.1 / -49.7
     - +6.9 / -75.8 / -45.6
   * - checks passed
     - 19
     - 21, and 4 open
   * - cells placed, utilization
     - 22,554, 69.2%
     - 22,289, 68.8%
   * - IR drop, VDD
     - 1.36%
     - 1.36%
   * - DRC violations
     - 0
     - 0

::

  OPEN  slack   output_setup/full/SS: -0.034927 ns, u_link_rx.lnk_rx_ready$_SDFF_PP0_/QN to lnk_rx_ready
                hold/half/SS: -0.075801 ns, lnk_tx_ready to u_link_tx.ready_q$_DFF_P_/D
                hold/shift/SS: -0.045595 ns, scan_in[6] to u_link_tx.skid_flit[0][8]$_DFFE_PP_/SI
  OPEN  ir      drop/VDD: 1.3591 % (at most 1), 9.51 mV at u_ring.g_macro[0].u_ram.u_macro
  OPEN  gatesim wtb_xlate.sv:693: Assertion failed at 0 ns, from seed1 and all ones
  OPEN  rtl     11 of 5997 registers' next states differ from the RTL: u_windows.outstanding[1][0] ...

The full-mode setup miss is the ``lclk`` tree's lateness at the flit outputs (plan 300 ps,
built about 400 ps). Half-mode hold at the flit inputs needs repair in half mode, which the
flow does not yet do. The shift hold miss is the path from ``scan_in[6]``, now buffered, into
its first flop, with no hold padding since the flow leaves ``scan_en`` untimed. Not run here:
flat timing and the top.
