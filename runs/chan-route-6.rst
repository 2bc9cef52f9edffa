Partition from an empty build folder, run chan-route-6
======================================================

The partition rebuilt from nothing on commit 8e53418 (its RTL, flow and constraints are those of
commit dee8ab0 and of the RTL freeze with its one change, ed8d000): the steps of ``make signoff``
for ``wtb_chan`` one after another, at 6 threads, with the top's build sharing the machine.

- ``make -f flow/flow.mk chan-synth chan-floorplan chan-place`` (4 min), ``chan-abstract`` at
  ``3_place`` so that the top could start, then ``chan-cts``, ``chan-hold``, ``chan-route``
  (62 min, most of it in detailed routing: 6,654 violations after the first pass, 765, 426, then
  0), ``chan-final`` and ``chan-abstract`` at ``6_final``, one session a corner.
- ``signoff run signoff/wtb_chan.toml -j 3 --record --out build/signoff/wtb_chan`` (30 min).
- ``make chan-clocks FLOW_CLOCK_STAGE=6_final``, ``make chan-scan SCAN_STAGE=6_final``,
  ``make chan-xsim``.

This is the first partition built with the hold stage of commit 9794555 (libraries without the
clock gate's arc condition in shift), so it differs from run chan-route-5.

Sign-off run
------------

``SIGNOFF FAIL wtb_chan (not signed off): 24 passed; failed: electrical; open: ir, slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-5
     - chan-route-6
   * - setup at SS, full / half / shift
     - +20.9 / +29.1 / +492.8 ps
     - +19.8 / +22.7 / +503.9 ps
   * - flit output hold at FF, full / half
     - -4.7 / -5.9 ps
     - -5.7 ps (7 endpoints) / -6.6 ps (14)
   * - shift hold from ``scan_in[6]``
     - -23.8 ps (22 endpoints at FF)
     - -28.3 ps at TT, -26.1 at SS, -27.3 at FF (2 endpoints)
   * - electrical
     - pass
     - 23 pins at 326.9 ps of slew at FF against 320 ps, all on ``net2237``
   * - IR drop VSS / VDD
     - 1.04% / 0.60%
     - 1.16% (8.09 mV at ``macro_clock_2``) / not over
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells placed, cell area, utilization
     - 20,936, 3,939 um2, 67.9%
     - 20,892, 3,929.5 um2, 67.8%
   * - power
     - 38.9 mW
     - 38.8 mW
   * - coverage, mutants
     - 100/100%, 90/90%
     - 100/100%, 90/90%

The electrical miss is new: ``net2237``, driven by the repeater ``place2237`` (BUFx10) that the
placement repair inserted, has 107 loads, and no later repair split it. The other checks
pass, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, clocks, exceptions,
routing, drc and lvs.

Project scripts
---------------

- Clocks at SS on ``6_final``: fab_clk 253.5 to 288.6 ps (35.1 ps skew), over the plan's 250 ps
  share; full: lclk_f 271.2 to 343.6 ps (72.4 ps skew, within 350 and 80), flit-port registers
  within 17.8 ps; half: lclk_h 142.9 to 293.1 ps (150.2 ps skew, over 80); shift: scan_clk
  175.9 to 389.8 ps. SLVT 4.1% of 20,892 cells. The script exits 1 on the misses.
- Scan shift through all eight chains (749 or 750 flops each): PASS, and the broken chain fails.
- Four-state power-up: PASS, and the damaged netlist fails.
