The top's hand-off views read back, run views-top-1
===================================================

The checks of ``make views-check`` that concern the top, each run alone with
``scripts/views_check.sh`` at commit dbb78dc on the views that run top-final-5 wrote from run
top-final-4's database (``build/views/wtb_top``), with the partition's views of run
chan-route-9 (``build/views/wtb_chan``, run views-chan-1).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - check
     - result
     - figures
   * - ``lef``
     - pass
     - 533.520 by 233.280 um, the GDS outline equal to the LEF's size; 3,028 LEF pin rectangles
       and 3,028 GDS pin shapes, none unmatched; 2,987 of 2,987 pins labelled on their own
       rectangles; 9 metal layers drawn, each under an obstruction; 2,985 netlist ports and
       2,985 LEF signal pins, none with another direction
   * - ``read``
     - pass
     - class BLOCK, supplies VDD and VSS; each of the SS, TT and FF models has the 2,985 pins
       with 8,996 arc sets, an arc at every output (2,337 pins with arcs)
   * - ``timing``
     - fail, 9 of 9 mode and corner pairs
     - the top on the partition's models against the top with the partitions' netlists and
       SPEF, at 4,584 timed partition data pins (640 untimed); see below
   * - ``sdc``
     - did not run
     - it compares the hand-off SDC's slacks with the figures of a whole sign-off run of the
       top, and no whole run of this database has ended (``build/signoff/wtb_top/report.json``
       missing, the check failed on it)

The timing check, views less flat slack in ps (positive: the views read better); the last
column is the worst flat slack over the partition pins and the views' slack at that pin:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: mean, most; pins over 5 ps
     - hold: mean, most; pins over 5 ps better
     - worst flat setup, views
   * - ``full`` SS
     - 50.5, 180.7; 3,080
     - -13.2, -123.2; 1,953
     - -162.6, -58.5 at ``u_chan3/set_window[2]``
   * - ``full`` TT
     - 38.6, 152.9; 3,080
     - -11.5, -91.5; 1,952
     - +44.4, +141.8
   * - ``full`` FF
     - 29.4, 117.9; 3,080
     - -6.2, -61.2; 1,952
     - +162.7, +241.8
   * - ``half``
     - as ``full`` at every corner
     - as ``full``
     - as ``full``
   * - ``shift`` SS
     - 50.1, 177.9; 4,584
     - -8.1, -113.5; 1,961
     - worst flat hold -29.0 (views -4.4) at ``u_chan0/lnk_rx_data[43]``

The largest setup differences are at the descriptor inputs. On ``u_chan3/dsc_data[138]`` at SS
the views read 183.7 ps and flat timing 3.0 ps: the top's broadcast reaches the pin at 484.6 ps
of transition (over the 320 ps limit, see the ``wtb_top:electrical`` row), and inside the
partition the pin's hold buffer ``hold3605`` (HB4xp67) takes 302.8 ps at that transition,
while the partition's model (``write_timing_model``) holds a scalar setup of 18.2 ps at the
partition's own input transition. The flit outputs read 23.0 ps better on the views for hold
at SS (``lnk_tx_data[12]``: 186.4 against 163.4 ps) and 12.5 ps better at FF (22.6 against
10.1 ps). These are the effects that the integration notes list for the models of runs
chan-route-6 and top-final-2; the views hold for the top only where it drives the partition
pins within the transition limit.

A probe at the same time asked whether the router can route the ECO's changed nets alone: on
the partition's routed database (run chan-route-9), the wires of 51 nets were removed and the
global route guides of every other net cleared. ``detailed_route`` (4 threads) still read
32,073 guides, assigned tracks to 26,199 wires and took its first pass over the whole die, 38
min with 1,637 violations (the full route's first pass took 23 min at 6 threads): it routed far
more than the 51 nets. It was stopped there. The top's ECO therefore keeps
routing the whole design.
