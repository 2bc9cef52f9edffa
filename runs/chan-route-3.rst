Partition route, run chan-route-3
=================================

The tree of run chan-cts-4 routed with ``make chan-route`` (8 threads), then the final stage,
GDS and the timing views from ``6_final`` (``make chan-abstract CHAN_ABSTRACT_STAGE=6_final``),
and ``signoff run signoff/wtb_chan.toml -j 4`` whole (commit f775403's flow; log in
``build/signoff/wtb_chan``). Global routing had no overflow and detailed routing ended with
no violation.

The tool's lines::

  SIGNOFF FAIL wtb_chan (not signed off): 21 passed; failed: rtl, crossings, electrical, record;
  open: gatesim, ir, slack
  PASS  equiv, lvs, drc, routing, grid, power (38.9 mW), coverage (100%, 100%), mutants (90%, 90%)
  OPEN  slack  hold/full/SS: -0.046515 ns, scan_in[4] to u_ring.stage_flit[39]$_DFFE_PP_/SI;
               6 of 12553 endpoints miss
               output_hold/full/FF: -0.00823 ns, u_link_tx.lnk_tx_data[194]$_DFFE_PP_/QN to
               lnk_tx_data[194]; 99 of 381 endpoints miss
  FAIL  electrical  slew/full/FF: 17 pins over; worst _13035_/A2 0.3397 ns (at most 0.32)
  OPEN  ir     drop/VSS: 1.0243 % (at most 1), 7.17 mV at macro_clock_2 (5.778, 31.32)
  FAIL  rtl    nothing fails under the pending row wtb_chan:rtl: remove the row
  FAIL  crossings  synchroniser/u_ring.written_gray*: u_ret_fifo.read_pointer[3]: matches no
               crossing
  OPEN  gatesim  wtb_xlate.sv:697: Assertion failed in wtb_tb.dut.u_xlate at 0 ns

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-2
     - chan-route-3
   * - setup WNS at SS, full / half (ps)
     - -34.9 / +2.1
     - +16.4 / +30.0
   * - hold WNS, full / half / shift (ps)
     - +6.9 / -75.8 / -45.6
     - -46.5 / -46.5 / -60.8
   * - clock arrival, ``lclk_f`` full SS / ``fab_clk`` SS (ps, mean)
     - 358 / 294
     - 254 / 255
   * - IR drop VDD / VSS
     - 1.36% / 1.22%
     - under 1% / 1.02%
   * - cells, utilization
     - 22,289, 68.8%
     - 20,833, 67.8%
   * - power
     - 38.1 mW
     - 38.9 mW

Diagnosis and what was done for the next run:

- Setup is met in every mode: the shorter ``lclk`` tree (chan-cts-4) gave the flit outputs
  their time back. The half-mode hold at the flit inputs is gone, since the switch now takes
  both link pins' nets directly.
- Hold: the six misses start on ``scan_in`` (its port buffer ahead of a flop that sits late on
  its tree), where the resizer stopped with RSZ-0064 in every stage, and the flit outputs at FF
  lost 8 ps with the earlier tree. A scripted stage after the tree now pads what repair left,
  in each mode's own constraints (``make chan-hold``).
- Slew: a fanout of 46 behind a BUFx10 reached 329 to 340 ps once extracted; repair now keeps
  a 15% margin (``SLEW_MARGIN``, ``CAP_MARGIN``).
- IR: the ring macros' denser M5 straps brought VDD under 1%; VSS at the macro clock buffers
  west of the first macro is 0.02 points over.
- rtl: the packed ``outstanding`` array took the naming mismatch away; the row comes out of
  the pending list.
- crossings: synthesis merged the write pointer's top bit this time and not the read
  pointer's; the entry now names either.
- gatesim: arming the one tracker check only moved the failure to the next one, so every
  assertion in the RTL is armed by its reset now.
