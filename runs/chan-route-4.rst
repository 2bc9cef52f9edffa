Partition route, run chan-route-4
=================================

The tree of run chan-cts-4 with the new hold stage (``make chan-hold``: 343 delay cells in
``full``, none in ``half``, 20 in ``shift``), routed (6 threads, 0 detailed-route violations),
the final stage, GDS and views from ``6_final``, then ``signoff run signoff/wtb_chan.toml -j 6
--record`` whole (commit 21e2ce3's flow and RTL).

The tool's lines::

  SIGNOFF OPEN wtb_chan (not signed off): 24 passed; open: gatesim, ir, slack
  PASS  electrical  19 of 19; crossings 10 of 10; rtl 7 of 7; equiv, lvs, drc (0), routing
  OPEN  slack  hold/full/SS: -0.045537 ns, scan_in[4] to u_ring.stage_flit[39]$_DFFE_PP_/SI;
               6 of 12553 endpoints miss
               output_hold/full/FF: -0.004615 ns, u_link_rx.lnk_rxack_nak$_SDFF_PP0_/QN to
               lnk_rxack_nak; 6 of 381 endpoints miss
  OPEN  ir     drop/VSS: 1.0367 % (at most 1), 7.26 mV at macro_clock_2 (5.778, 31.32);
               drop/VDD 0.598%
  OPEN  gatesim  synth/test=workload_full: fails from seed1, seed2: ERROR 7.2 ns: channel 3:
               link port active during lrst_n (tx_valid 0 rx_ready 1 rxack_valid 0)

Figures: setup WNS +19.3 ps (full, SS) and +29.0 ps (half, SS); 20,926 cells, 3,938 um2 of
cells, 67.9% utilization; 38.9 mW; lines and branches 100%; mutants 90% and 90%.

Diagnosis:

- The scan_in hold pads were in the database after the hold stage and gone after routing. The
  flow's constraints gave ``scan_in`` a 566 ps budget against the link clock as well, so the
  first flop's SI path broke the 943 ps bound on link-to-fabric crossings (-52.7 ps at global
  route), and setup repair took the pads out. The link clock now gives ``scan_in`` only a
  hold budget in the flow.
- The flit outputs keep 5 ps of hold to find at FF: the stage pads them within the full
  mode's setup slack (69 ps), which allows HB2 but not HB3.
- gatesim: with every assertion armed, the bench's own check fails at 7.2 ns from random
  starts: it looked for idle link ports five cycles into the power-up reset, while the
  interface asks 16 cycles of that reset for the ring reset handshake to settle. The check now
  waits 16 cycles in the power-up reset and 5 in every later one.
- IR: VSS is 0.04 points over at the BUFx12 macro clock buffers in the pin channel west of the
  first macro, where clock current gathers; VDD is 0.60%.
