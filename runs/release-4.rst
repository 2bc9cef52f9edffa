The release run, release-4
==========================

``make signoff-resume FLOW_CORES=14 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` in a clean clone
of the repository at commit ecea926 (the tracker's mend: a write at the port that takes no
entry no longer waits for an allocatable one), with a build folder of its own. It lays out the
top again, since the mend changes the top's RTL; run release-3's top, of the RTL before that
mend, was not finished.

The partition's inputs are the same as in run release-3 (``git diff b383230 ecea926`` touches
only ``rtl/wtb_xlate.sv``, which is in the top alone, the top's ECO scripts, ``flow/flow.mk``,
the ``Makefile``, documents and run records), so its products and the stamps of its steps
``chan-synth`` to ``chan-xsim`` were copied from run release-3's build folder and the chain
started at ``top-synth``. The partition's whole sign-off run was run again by hand at the
release commit with the Makefile's command (``-j 3``), because its bench, gate-level and
mutant runs simulate the top's RTL around it.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - steps
     - commit
     - result
   * - ``chan-synth`` to ``chan-xsim``
     - 6952a48, ada6518
     - taken from run release-3 (its partition is signed off there)
   * - ``chan-signoff``, by hand
     - ecea926
     - SIGNOFF FAIL, 26 passed: ``gatesim`` failed on ``reset_cfg`` from the third random
       start on both netlists (7 writes without a response). The bench's host answered two
       requests of one entry out of order (request 4 18 ns before request 3), against the
       interface's host rules, and the bridge, which counts a response off only when it answers
       the oldest outstanding request, dropped the early one and kept the entry pending.
       Commit e732b6f keeps each entry's responses in request order in the host model; the
       same plusargs failed on the RTL before it and pass after it. Verdict kept as
       ``wtb_chan.verdict.ecea926``
   * - ``top-synth``, ``top-floorplan``, ``top-place``
     - ecea926
     - ended in 32 min. On the placed database, with ideal clocks at SS in ``full``, the new
       path from the port's page through the tracker's compare and ``lk_ready`` into the write
       buffer's SRAM enables has +6.4 ps; the worst setup endpoints are those of the return
       merge, -3.4 ps, as before
   * - ``top-cts``
     - ecea926, then e732b6f
     - first run stopped by hand in its hold repair while the gate-level failure above was
       traced (its setup repair had ended at -130.3 ps at SS, 790 endpoints, clock gate copy
       enables from ``u_ret.g_buffer[3].read_slot``, as in run release-3's -139.4 ps); the clone
       was brought to e732b6f, which changes only the bench's host model, and
       ``make signoff-resume`` ran the step again from its start: the same figures, and the hold
       repair left -36.1 ps at FF (``u_ingress.aw_skid_supported``). On the tree stage's
       database at SS in ``full`` (propagated clocks, placement parasitics), the path from the
       port's page through the tracker's compare and ``lk_ready`` into the lookup take misses
       by up to 104.6 ps at the clock gate copies of the W pin registers (``wr_strb``,
       ``wr_data``, ``shadow_line``) and by 95.6 ps at a write buffer SRAM's ``ce_in``
   * - ``chan-signoff``, by hand again
     - e732b6f
     - **SIGNOFF PASS**, 27 checks passed (48 min at ``-j 3``, beside the top's tree and hold
       stages); its figures are release-3's on the same database (setup +1.3 ps and hold +4.6
       ps on its own figures, 38.9 mW, 4,063.8 um2 of cells), and the bench's new figures: 1,000
       writes per 1,000 cycles with every write a hit on 16 and on 15 pages, 16 hits answered
       while ``lrst_n2`` was held for 2,757 ns with 28 writes waiting
   * - ``top-hold``
     - e732b6f
     - 22 delay cells in ``full`` (4 endpoints left, the worst ``u_ingress.wr_data[74]`` at
       -18.0 ps, whose setup slack of 23.4 ps is too small for one), none in ``half``, 373 in
       ``shift`` (49 endpoints left); run release-3: 24, 0 and 291 (3, 3 and 183 left)
   * - ``top-check-floorplan``, ``top-xsim``
     - e732b6f
     - run by hand with the Makefile's commands during the global route, as they read only the
       placed database and the synthesized netlist, and stamped: floorplan check pass (46.7%
       utilization, SLVT 6.5% of cells); four-state power-up pass (10,272 samples, none unknown
       or wrong; each ``phy_link_req`` bit fell only after two link resets)
   * - ``make gate-bench-chan`` (half of step ``gate-bench``)
     - e732b6f
     - by hand, not stamped: the partition's final netlist inside the top's RTL passes all 12
       runs; 1,000 writes per 1,000 cycles in full rate, 630 in half rate, 1,000 with every
       write a hit on 16 and on 15 pages, nak to replay 6 cycles, 20 rate switches with a stop
       of 3.24 ``lclk_h`` cycles
   * - ``top-grt``
     - e732b6f
     - 03:37 to 06:01 (beside CI and the partition's whole run at first). No overflow after any
       of its four routes. Setup at SS on the global route's wires: -251.1 ps before the repair
       rounds, -106.3 ps estimated after the first repair (an entry's physical page register
       behind its response take) and -201.9 ps on the route after it, -25.3 ps estimated after
       the second and -150.1 ps on its route, -18.1 ps estimated after the last repair (sizing
       only, the worst a write buffer SRAM's ``ce_in``) and -18.1 ps on its incremental route
       (release-3: -46.7 ps); hold -30.2 ps at FF; 1,746,845 um of wire over 96,595 nets; worst
       slew at the descriptor pins 513.2 ps (``u_chan3/dsc_data[374]``)
   * - ``top-drt``
     - e732b6f
     - first started at 06:01 and stopped with the working session; ``make signoff-resume``
       ran it again from its start at 06:29: ended in 2 h 03 min at 14 threads with 41,686,
       7,446, 6,232, 171, 26, 5, 5 and 0 violations after the router's eight passes (release-3:
       43,866 to 0 in seven), 1,523,096 um of wire, 1,399,342 vias, peak memory 39 GB
   * - ``top-final``
     - e732b6f
     - ended in 5 min (fill, report, GDS): 92,582 cells without fill and taps (22,822 flops,
       4,416 clock gates and copies, 14 macros), 119,325 um2 with fill
   * - ``top-eco`` (``top-eco-input``, then ``top-eco``)
     - e732b6f
     - 08:36 to 09:40. The sign-off parasitics of the finish stage's database (15 min at
       ``-j 10``); on them the repair session read setup -113.9 ps at SS (TNS -41,695.9 ps),
       hold -13.2 ps at FF and 2,808 slew violations (release-3: -113.8 ps, -10.9 ps, 2,411).
       Slew repair (the 1,294 descriptor drops given back to it) left 169, and setup -89.5 ps;
       setup repair (556 cells resized, 391 of them by threshold voltage, 3 buffers, pins
       swapped on 72) left -15.1 ps (TNS -15.3 ps) with new nets timed without wires. 135 delay
       cells for hold in the mode sessions (the worst ``u_ret.in_data[1][8]`` at -27.3 ps in
       ``shift``; none lacked the setup room), and 47 endpoints at the partitions' straight
       ports with no pin to take one (the worst ``u_chan0/scan_in[3]`` at -47.7 ps in
       ``shift``; release-3: -55.2 ps). 1,554 cells placed (177 resized), every signal wire
       taken up and the whole top routed again by the global router: no overflow, 1,757,591
       um of guides
   * - ``top-eco-route``
     - e732b6f
     - 09:40 to 11:42: the detailed route along the ECO's guides ended in 2 h 03 min at 14
       threads with 44,285, 8,997, 7,313, 275, 20, 3 and 0 violations after seven passes,
       1,531,349 um of wire, 1,437,734 vias, peak memory 39 GB; then the finish stage and GDS
       again: 93,959 cells without fill and taps (1,377 more than before the ECO), 119,325 um2
       with fill
   * - ``top-abstract``
     - e732b6f
     - 11:42 to 11:53, the top's views, one session a corner
   * - ``top-scan``, ``gate-bench`` (its ``gate-bench-top`` half)
     - e732b6f
     - by hand with the Makefile's commands beside ``top-abstract``: ``top-scan`` passes on the
       ECO's final database (8 chains of 2,852 and 2,853 flops, stamped); ``make
       gate-bench-top`` (the top's and the partition's final netlists) passes all 12 runs:
       1,000 writes per 1,000 cycles in full rate, 630 in half rate, 1,000 with every write a
       hit on 16 and on 15 pages, nak to replay 6 cycles, 20 rate switches with a stop of 3.24
       ``lclk_h`` cycles, 16 hits answered while ``lrst_n2`` was held with 28 writes waiting;
       ``gate-bench-chan`` was running when the working session ended, so the step is not
       stamped
   * - ``top-signoff``
     - e732b6f
     - not started: the chain was stopped by hand at 11:53, once ``top-abstract`` was stamped,
       since the top's whole sign-off run (more than 3 h) could not end within the working
       session; no stamp or miss was left for it, and ``make signoff-resume`` starts there
   * - ``top-clocks``
     - e732b6f
     - by hand with the Makefile's command (``FLOW_CORES=1``) beside ``top-abstract``, and
       stamped: **fails** in ``full`` and ``half``. ``fab_clk`` registers 504.1 to 633.3 ps at
       SS, 129.2 ps skew, against 595 and 100 ps (run top-final-4: 486.6 to 571.4 ps, 84.8 ps);
       the latest are the flops of line table row 352 (``u_lists.g_row[352].fields``, 633.1 to
       633.3 ps); macros 281.2 to 521.9 ps, ``cfg_clk`` registers 521.8 to 599.9 ps. ``shift``
       passes. The step's miss is listed in ``build/signoff/misses.txt``

Flat timing of the finish stage's database, before the ECO
----------------------------------------------------------

Beside the ECO's detailed route, in the clone: ``make flat-timing
FLAT_TOP_OUT=build/signoff/top-eco-input FLAT_OUT=build/flat-final FLAT_THREADS=1``, the top's
netlist and sign-off parasitics that ``top-eco-input`` wrote from the finish stage's database,
with the partition's of its whole sign-off run (one session at a time, 4 min each). The
sessions read the sequential libraries without the clock gate's arc condition; no register had
a clock without its active edge in any mode.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps, endpoints)
     - hold (ps, endpoints)
   * - ``full``, ``half``
     - SS
     - -211.5 (path delay: ``scan_in`` into ``u_chan0/u_link_tx.skid_flit[1][14]`` through the
       partition's hold cell); ``fab_clk`` -174.0, 1,456 (``u_regs.set_window[5]`` into
       ``u_chan3/set_window_q[5]`` across the top and through two of the partition's hold
       cells, 315.6 and 104.4 ps)
     - -1.1, 1
   * - ``full``, ``half``
     - TT
     - -27.5, 2
     - -5.4, 1
   * - ``full``, ``half``
     - FF
     - +72.6
     - -25.1, 49 (``u_ret.in_data[1][8]``)
   * - ``shift``
     - SS
     - +264.8
     - -49.6, 36 (``u_chan0/u_dsc_queue.entry_data[154]/SI``, a chain's first flop behind the
       straight ``scan_in`` port)
   * - ``shift``
     - TT
     - +405.8
     - -25.1, 11
   * - ``shift``
     - FF
     - +492.4
     - -38.4, 158

``fab_clk`` from the top's pin to the flops of both levels: 463.9 to 620.8 ps, 156.9 ps skew,
against 595 and 100 ps (run top-final-4: 479.0 to 571.4 ps). The latest is
``u_lists.g_row[352].fields[13]``; on its clock path (early arrivals, as a setup check's
capture path reports them) the pad buffer after ``clkbuf_fab_node130`` (25 loads, 63.7 fF)
takes 130.7 ps with its input wire, against 26 to 29 ps for each pad buffer of other taps. SLVT 6.2% of all cells. The ECO
changes these figures; the run on its final database follows.

Flat timing of the ECO's final database
---------------------------------------

In the clone, after ``top-eco-route``: ``signoff run signoff/wtb_top.toml --only parasitics -j
4 --out build/signoff/top-final-par`` (885 s, pass), then ``make flat-timing
FLAT_TOP_OUT=build/signoff/top-final-par FLAT_OUT=build/flat-eco FLAT_THREADS=4`` with the
partition's outputs of its whole sign-off run (11:58 to 12:07 in all, 3.5 min a session):
**FLAT TIMING FAIL**.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps, endpoints)
     - hold (ps, endpoints)
   * - ``full``, ``half``
     - SS
     - ``fab_clk`` -553.4, 2,389 (``u_dist.dsc_data[412]`` into ``u_chan3/dsc_data_q[412]``);
       path delay -215.8, 2
     - -7.8, 3
   * - ``full``, ``half``
     - TT
     - -33.3, 8
     - -8.6, 4
   * - ``full``, ``half``
     - FF
     - +65.8
     - -19.2, 90
   * - ``shift``
     - SS
     - +239.8
     - -28.9, 8
   * - ``shift``
     - TT
     - +381.2
     - -8.6, 26
   * - ``shift``
     - FF
     - +468.6
     - -41.8, 496

``fab_clk`` 633.3 ps at the latest flop, 169.6 ps skew; SLVT 6.4%. The worst path shows the
cause: the ECO's slew repair put the delay cell ``HB1xp67`` in as a repeater on the descriptor
wires (``wire42624`` 341.7 ps and ``wire41970`` 324.2 ps on this path). The ECO's final netlist
holds 713 repeaters of that cell from the slew repair (441 LVT, 116 RVT, 156 SLVT) beside its
135 hold delay cells; the finish stage's netlist before the ECO holds none. The repair session
timed the new nets without wires and so read -15.1 ps. The ECO's database is therefore not fit
for sign-off: the slew repair has to be kept from the delay cells, and the ECO run again from
the finish stage (``5_route.odb`` is kept; ``top-final`` writes the finish stage's database
again from it). Commit c2a350a bars the flow's dont-use cells in the ECO's repair session and frees
the delay cells only for its hold delay cells; it has not been run yet.

.. image:: wtb_top_release_4.png
   :width: 600
   :alt: The routed top of run release-4 at its finish stage, before its ECO

.. image:: wtb_top_release_4_eco.png
   :width: 600
   :alt: The routed top of run release-4 after its ECO and its second finish stage
