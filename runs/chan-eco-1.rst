Partition ECO, run chan-eco-1
=============================

``make chan-eco`` on the routed partition of run chan-route-5: one session a mode on sign-off's
parasitics of that run (sequential libraries read without the clock gate's arc condition),
143 delay cells within every mode's setup slack, the ring macros' clock buffers moved onto the
nearest M5 VSS strap, then incremental global routing, detailed routing (6 threads), fill, the
final report and GDS as the ``eco`` variant. ``signoff run --only timing,ir,drc,routing`` on it,
from a configuration pointing at the ``eco`` results (not committed).

The first try stopped in the router's second pass::

  [ERROR DRT-1231] Pin u_dsc_queue.entry_data\[1366\]$_DFFE_PP_/SI does not have access point
  [ERROR DRT-1231] Pin u_dsc_queue.entry_data\[317\]$_DFFE_PP_/D does not have access point

A site of padding around the moving cells did not change it. With the wires of those two nets
destroyed as well, the router went from 1,382 violations after its first pass to 0 after its
seventh.

The tool's lines::

  OPEN  slack  50 of 54 items passed
        fail output_setup/full/SS: -0.003292 ns, u_link_tx.lnk_tx_data[149]$_DFFE_PP_/QN to
        lnk_tx_data[149]; 4 of 383 endpoints miss
        fail hold/shift/FF: -0.012341 ns, scan_in[6] to u_link_tx.skid_flit[1][7]$_DFFE_PP_/SI;
        2 of 12562 endpoints miss
  PASS  routing, drc
  OPEN  ir     drop/VSS: 1.0369 % (at most 1), 7.26 mV at macro_clock_2 (5.778, 31.32)
  SIGNOFF PARTIAL wtb_chan (not signed off): 9 passed; open: ir, slack

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-5
     - chan-eco-1
   * - flit output hold at FF, full / half (ps)
     - -4.7 / -5.9
     - met
   * - flit output setup at SS, full (ps)
     - met
     - -3.3 (4 endpoints)
   * - shift hold at FF from ``scan_in[6]`` (ps)
     - -23.8 (22 endpoints)
     - -12.3 (2 endpoints)
   * - VSS drop
     - 1.0367%
     - 1.0369%
   * - router violations, DRC
     - 0, pass
     - 0, pass

The output hold is closed at the cost of 3.3 ps of output setup: the delay cell's 36 ps at SS
and a 10 ps reserve were less than what the cell and its wire took. The drop did not move,
since the worst point is ``macro_clock_2``, which already lay within 2 um of a strap and was
not moved; the moves of ``macro_clock_3`` and ``macro_clock_4`` did not touch it. The cause of
the drop at that buffer is therefore not the strap distance alone, and is not found.

The ECO is not adopted: the partition's views, its whole sign-off run and the top still use
run chan-route-5. The bench, equivalence, LVS and the other checks were not run on it.
