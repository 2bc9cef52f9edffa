Flit output hold settled on the routed partition, run chan-route-8
==================================================================

Run chan-route-7's routed database (``5_2_route``, after detailed routing) taken on in the base
variant by hand, with the steps that commits 995c2b9 and dac645b add to the flow, since a
change to ``flow/wtb_chan`` takes ``make`` back to synthesis and a rebuild takes hours:

- ``flow/wtb_chan/tap_repair.tcl`` on ``5_2_route.odb``: 32 taps in free sites, so that every
  cell has a tap within 25 um in its row (chan-route-7 had 61 cells over 30 um).
- ORFS ``do-5_3_fillcell do-5_route do-5_route.sdc``, then ``flow/wtb_chan/route_hold.tcl``
  in its three sessions (fast, slow, apply) as ``make chan-route`` now runs it, then ORFS
  ``do-finish do-gds`` and ``make chan-abstract CHAN_ABSTRACT_STAGE=6_final``.
- ``signoff run signoff/wtb_chan.toml -j 5 --record``.

A rebuild from the committed flow would not need the tap repair: ``flow/wtb_chan/lock_taps.tcl``
locks the taps again ahead of global routing (the hold stage releases them), and the output
padding keeps them locked. That path has not been built.

Threshold swaps on the routed database
--------------------------------------

Every estimate before routing reads the flit outputs' hold at FF 6 to 15 ps better than
extraction (run chan-route-7), so the final balance is made on the routed database with
extracted wires. Cells keep their footprint and pins when only their threshold changes, so the
routing stands. The fast session raises every output below 7 ps of hold at FF by one threshold
step at a time (SLVT to LVT to RVT) on the cells between its register and its pin, and on the
register itself. The slow session takes back, the last first, every swap that leaves an output
or another path of a swapped register below 3 ps of setup at SS. Of 288 swaps, 29 were taken
back, and 259 stand.

A first attempt wrote the database from the extracting sessions. Extraction had rewritten the
routed wires (``net1208``: 54 wire segments before, 10 after), and sign-off's router check
then found 11,648 rule markers, 10,000 of them minimum area. That sign-off run was stopped, and
the sessions now only write the list that a last session applies without extracting.

Sign-off run
------------

The run finished and wrote its figures to ``runs/signoff.csv`` (``--record``). Its verdict line
and reports were lost with the build folder before they were copied here, so this record holds
only the recorded figures and the table row written from the reports while they stood. The
checks that each row of ``signoff/pending`` names for the partition (slack, IR, electrical) were
no longer failing in those reports; whether any other check failed is not known. Run
chan-route-9 rebuilds the partition from the committed flow and takes its place.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-route-6
     - chan-route-7
     - chan-route-8
   * - setup at SS, full / half / shift
     - +19.8 / +22.7 / +503.9 ps
     - +20.0 / +26.7 / +480.0 ps
     - +3.0 ps at the flit outputs in full (worst of the run); half and shift not kept
   * - flit output hold at FF, full / half
     - -5.7 / -6.6 ps
     - -6.1 / -6.7 ps
     - +1.5 / +0.9 ps
   * - flit output setup at SS, full
     - +19.8 ps
     - +20.0 ps
     - +3.0 ps
   * - shift hold
     - -28.3 ps at TT (``scan_in[6]``)
     - +1.2 ps at FF
     - not kept (met; the run's worst hold is +0.9 ps)
   * - slew, worst pin
     - 326.9 ps at FF (limit 320)
     - 292.6 ps at SS
     - not kept
   * - IR drop VSS / VDD
     - 1.16% / 0.58%
     - 0.59% / 0.55%
     - not kept
   * - placement taps
     - pass
     - 61 cells over 30 um
     - not kept (32 taps added by tap_repair.tcl)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - not kept
   * - cells placed, cell area, utilization
     - 20,892, 3,929.5 um2, 67.8%
     - 21,310, 3,975.8 um2, 68.4%
     - cell area 3,975.8 um2, 68.4%
   * - power
     - 38.8 mW
     - 38.9 mW
     - 38.9 mW

Project scripts
---------------

Not run on this database.

What is left
------------

The flit outputs meet hold at FF by +0.9 ps (half) and +1.5 ps (full), short of the 6 ps that flat timing takes from
partition hold (4 to 6 ps worse there), and the threshold swaps have no further step on the
worst outputs. Delay cells on the routed database would reach it: every output has room for
+6 ps of hold at FF with 22 ps of setup at SS left, but they need an ECO route.
