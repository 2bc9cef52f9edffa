Partition rebuilt with the misses of run chan-route-6 addressed, run chan-route-7
================================================================================

The partition rebuilt from an empty build folder on commit 199f1f2 (flow, constraints and
clock report of commits 7b282d2, c2aca92 and 199f1f2), with the steps of ``make signoff``
for ``wtb_chan`` at 5 threads: ``chan-synth`` to ``chan-final`` (93 min, 78 of them in
routing: 6,736 router violations after the first pass, then 735, 543 and 0),
``check-floorplan`` and ``chan-abstract`` at ``6_final``, then
``signoff run signoff/wtb_chan.toml -j 5 --record`` (20 min).

Changes
-------

- Repair splits every net above 64 loads (``set_max_fanout 64`` in the flow's own
  constraints). Placement repair had left ``place2237``, a BUFx10 with 107 loads, at 326.9 ps of
  slew at FF. No signal net now has more than 64 loads.
- The partition's M5 straps stand at a third of the ring macros' pitch (4.896 um), with a pair
  2 um west of each macro. At 5.4 um the macro halo cut the strap nearest to the macro clock
  buffers in the pin channels, and their ground ran up to 4.5 um on the M1 and M2 rails.
- ``scan_in[6]`` and ``scan_in[7]``, whose chains start in the link domain, are budgeted
  against the link clock in ``full`` and ``half``. On ``fab_clk`` they were crossings under the
  943 ps bound, which left 42 ps of setup and no room for the delay cells that shift hold needs.
  The hold stage then padded them like any other input.
- The flit outputs are padded ahead of the hold stage, each by its own hold and setup slack
  (``flow/wtb_chan/output_hold.tcl``).
- The clock report counts the link clock limits over the registers behind the glitch-free mux
  and no longer holds the partition's ``fab_clk`` to a share of its own.

Sign-off run
------------

``SIGNOFF FAIL wtb_chan (not signed off): 24 passed; failed: placement, ir, electrical; open:
slack``. The ir and electrical checks fail only on their pending rows, under which nothing
fails any more.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-6
     - chan-route-7
   * - setup at SS, full / half / shift
     - +19.8 / +22.7 / +503.9 ps
     - +20.0 / +26.7 / +480.0 ps
   * - flit output hold at FF, full / half
     - -5.7 / -6.6 ps
     - -6.1 / -6.7 ps (5 endpoints each, ``lnk_tx_data[231]`` worst)
   * - shift hold
     - -28.3 ps at TT (``scan_in[6]``)
     - +1.2 ps at FF (``scan_in[3]``), +14.7 ps at TT
   * - slew, worst pin
     - 326.9 ps at FF (limit 320)
     - 292.6 ps at SS, 271.5 ps at FF
   * - IR drop VSS / VDD
     - 1.16% / 0.58%
     - 0.59% / 0.55%
   * - placement taps
     - pass
     - 61 cells over 30 um from a tap (37.4 um worst)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells placed, cell area, utilization
     - 20,892, 3,929.5 um2, 67.8%
     - 21,310, 3,975.8 um2, 68.4%
   * - power
     - 38.8 mW
     - 38.9 mW

Flit output hold
----------------

The output padding worked at the clock tree stage but not at sign-off. The stage's own
estimate put every output within 4.9 ps of hold and -8.9 ps of setup, and the repair at global
routing then found 214 outputs short of setup (-29.3 ps) and restored them by 218 threshold
swaps, 21 upsizes and 3 removed delay cells, after which it padded hold again to +8.6 ps in its
own view. Sign-off reads ``lnk_tx_data[231]`` at -6.1 ps. Read on the routed database, the
estimates before routing put the link tree about 5 ps late at FF and every output path slow,
so each repair saw output hold 6 to 15 ps better, and output setup far worse, than
extraction. Every output still has its window on the routed database: with delay cells at
about 2.4 ps of setup at SS for each ps of hold at FF, each one could reach +6 ps at FF with
22 ps or more of setup left.

Taps
----

The hold stage locks every placed cell around its own legalization and then sets every locked
cell back to PLACED, taps included (``flow/common/hold_pad.tcl``, and the new output padding
copied the pattern). Detailed placement at global routing then moved taps, some by a row, and
61 cells lay over 30 um from a tap of their row. Run chan-route-6 had the same release and
passed by chance.

Project scripts
---------------

The floorplan check passed on ``3_place`` (utilization 55.6%, SLVT 5.0% of cells). The clock
report, scan shift and four-state simulations were not run on this database, since run
chan-route-8 follows from its routed state.
