Top ECO on sign-off's parasitics, run top-eco-1
===============================================

``make top-eco`` (``flow/wtb_top/eco.tcl``, commits 298ee97 and later) on the routed top of run
top-final-4, as the flow variant ``eco``, with the sign-off parasitics of that run (SS and FF).
The stage times the routed database on sign-off's own SPEF instead of the flow's extraction,
repairs slew and setup on the flow's constraints, pads hold with delay cells from one session a
mode, and routes the changed nets again. The repair reached its figures below; the route did
not end in the working session, so nothing of this run is adopted and the top's figures stay
those of run top-final-4.

Timing on sign-off's parasitics
-------------------------------

A session with the flow's constraints (``full`` with ``scan_en`` free) and sign-off's SPEF of
each corner read sign-off's figures of run top-final-4 exactly: setup -100.0 ps, TNS
-14,925 ps, 2,029 slew violations. The flow's own extraction of the router's first pass had read
setup met (+5.7 ps, run top-route-12).

The three mode sessions, side by side at one thread each (6 min), listed 102 hold endpoints
within 3 ps in ``full``, 102 in ``half`` and 218 in ``shift``. Of these, 105 have no pin that
can take a delay cell: the ``scan_in``, ``lnk_rx_data`` and ``phy_rate_ack`` ports that are wired
straight to a partition pin, among them ``phy_rate_ack[0]`` at -55.7 ps and
``u_chan0/scan_in[3]`` at -28.8 ps in ``shift``.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ps)
     - slew violations
   * - routed (top-final-4)
     - -100.0
     - -14,925
     - 2,029
   * - slew repair: 965 buffers on 964 nets, 47 cells resized, the 1,294 descriptor drops
       given back to repair
     - -100.0
     - -8,933
     - 19
   * - setup repair (15 ps margin): 12 buffers, 229 cells resized (184 of them threshold
       swaps), 11 pin swaps
     - -45.5
     - -214.8
     - 19
   * - 113 delay cells (108 ``HB1xp67``, 5 ``HB2xp67``), 1,167 cells placed, 77 of them resized
     - -45.5
     - -214.8
     - 19

These figures take the new and split nets' wires from placement estimates and every other
net's from sign-off. A fresh session on the placed database read -54.0 ps on 147 endpoints:
five copies of the clock gate ``_103256`` (the return merge's ``response_record``), 37 of those
registers' data inputs from ``u_ret.take_inval``, and ``u_lists.head_offset`` and
``head_entry`` from ``load_group_select``. On the worst path the enable leaves
``u_ret.take_inval`` at 548.9 ps of clock, passes 17 cells and ends on a net of 36 fF whose wire
takes 80.8 ps and leaves 243 ps of slew at ``ENA``, so that the gate's setup time is 72.1 ps;
the gate copy itself is clocked at 421.2 ps, 127.7 ps before the register that launches, since
its registers take their clock through it. The repair did not split that last net.

Routing the changes
-------------------

Four forms of the stage were tried on the way:

- Estimates from the incremental global route: ``global_route -start_incremental`` refused the
  placement estimates (EST-0104), and repair on the router's own estimates stopped on a net
  whose routes reached 11 of its 12 pins (RSZ-0074).
- Repair in one session and routing in another: the second session's incremental global route
  rerouted no net (GRT-0009, 0 nets), since it takes as changed only the nets that its own
  session's repair changes.
- Repair and routing in one session, with the new nets timed without their wires (the form
  now committed): setup -8.6 ps and TNS -29.9 ps by that optimistic reading, 2,221 nets
  rerouted by the incremental global route. The detailed router stopped 5 min 48 s into its
  first pass on a pin of an untouched register beside the placed cells
  (``u_lists.g_row[24].next[6]`` ``SE``, DRT-1231), as the partition's ECO had (run
  chan-eco-1).
- The same with the wires of every cell within 0.5 um of a placed cell taken out as well, and
  the router run again on any such pin: the router took up all 1,292,789 guides of the design
  (track assignment on 955,886 wires, against 1,242,248 guides in run top-route-14's full
  route), so the ECO's detailed route costs as much as the full route, about three hours at
  13 threads. It was stopped at the start of its first pass, since the route, the finish stage
  and a sign-off run do not fit the rest of the working session.

What is left
------------

The stage is committed as it stands and runs in ``make signoff`` after the finish stage. It
needs one working session of its own: about 35 minutes to the router, the router's three hours,
then the finish stage and sign-off. The setup figure on sign-off's parasitics after routing is
not known; the placement estimate says -45.5 to -54.0 ps, so the clock gate copies'
enables stay open whichever way the route ends, unless the enables are computed a cycle earlier
in the RTL or the gate copies take their clock later in the tree.
