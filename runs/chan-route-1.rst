Partition to GDS and its first whole sign-off, run chan-route-1
===============================================================

Commit bae3dc1, ``make chan-route`` and
``make chan-final`` (8 threads), then ``signoff run signoff/wtb_chan.toml -j 6`` (14 minutes).
Clock trees as in chan-cts-3, scan chains stitched, routing on M2 to M6.

Global routing had no overflow (26.6% of the resources used, M3 the busiest at 39.8%), and
detailed routing ended with no violation. The GDS streamed, and sign-off's DRC and LVS passed.

::

  PASS  placement, size, design, lvs, grid, equiv, parasitics, corners, bench, power, routing,
        macros, coverage (lines 100%, branches 100%), drc, mutants (90%, 90%), constrained,
        exceptions, sdc
  FAIL  structure    160 unread inputs: lnk_rx_data[100] ...
  FAIL  electrical   port_buffers: scan_in[6], scan_in[7]
  FAIL  slack        output_setup/full/SS: -0.26981 ns, scan_lockup_0_end/Q to scan_out[0]
                     hold/half/SS: -0.072108 ns, lnk_rx_data[28] to u_link_rx.rx_data_q[28]
                     hold/shift/SS: -0.049729 ns, scan_in[6] to u_link_tx.skid_flit[0][8]/SI
  FAIL  crossings    chain ends to scan_out unlisted; merged pointer bits; enable_f entry
  FAIL  ir           drop/VDD: 1.3593 % (at most 1), 9.51 mV at the first ring macro
  FAIL  gatesim      wtb_xlate.sv:693: assertion failed at 0.0 ns from random and all-ones starts
  FAIL  rtl          11 of 5997 registers differ: u_windows.outstanding[1][0] ...
  FAIL  clocks       port_skew/full/SS/fab_clk: 0.057556 ns (at most 0.04715), scan_lockup_2_end
  ERROR record       runs/signoff.csv has no row for wtb_chan

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 123.66 x 61.83 um (7,645.9 um2), core 121.5 x 59.67 um
   * - cells placed
     - 22,554 (13,743 logic cells at synthesis), 69.2% utilization
   * - setup WNS at SS, full / half / shift
     - -269.8 / -269.8 / +538.5 ps (the full-mode figure is the scan_out path)
   * - hold WNS, full / half / shift (worst corner)
     - +1.9 / -72.1 / -49.7 ps
   * - IR drop
     - 1.36% VDD, 1.22% VSS (limit 1% in the partition)
   * - power
     - 38.2 mW, 26.8 of it in the ring macros
   * - DRC
     - 0

Diagnosis and what followed:

- The unread inputs are the RX flit bits above the 96-bit record, which the interface reserves.
  They are now listed under ``[[allow]]``.
- The chain ends leave lockup latches that open on the falling edge, so a functional budget of
  566 ps on ``scan_out`` could not be met. The functional modes now give ``scan_out`` 100 ps
  outside. The chain ends and the return FIFO pointers' merged top bits now have crossing
  entries, and the clock switch's enables, which the constraints bound between the two link
  clocks, no longer have one. ``signoff run --only structure,crossings`` then passed on this
  layout.
- Half-mode hold at the flit inputs misses because the flow repairs hold in full mode only,
  where the link tree is built from ``lclk_f``. Open.
- ``scan_in[6]`` and ``[7]`` drive a first scan flop with no port buffer, since the ports had no
  load when the flow buffered them. Open.
- The gate-level bench trips a tracker assertion at 0 ns, before reset reaches the tracker,
  from random and all-ones starts. Open.
- The RTL comparison names ``u_windows.outstanding[1][0]`` and the final netlist has registers
  ``u_windows.outstanding[0][10]`` and above with no partner, which looks like the two-level
  array's bits being renamed by synthesis. Not yet examined further.
- IR drop is 0.36 points over the partition's share at the ring macros. Open.
- The ``record`` check needs ``runs/signoff.csv`` from a run with ``--record``. Not yet run.
