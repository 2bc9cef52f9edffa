Top to GDS and its first whole sign-off run, run top-final-1
============================================================

The top's final stage on the route of run top-route-3 (one detailed-route pass, 70,542
violations left), GDS, the top's timing views, and the whole sign-off run in every mode, with
the partition's views and GDS of run chan-route-5. The layout is commit 9794555's flow, with the
final stage's own drop analysis off (commit bf7aea7); the sign-off run used the RTL of commit
ed8d000 and the configuration of commit 4c9a4fc.

- ``make -f flow/flow.mk top-final`` stopped in the stage report: OpenSTA crashed (signal 11 in
  ``Power::findActivity``) inside ``analyze_power_grid``, as the stage reports' power estimate
  does on this design. The flow now runs no drop analysis of its own (``PWR_NETS_VOLTAGES``
  empty); the sign-off run's ir check gives the drop. GDS then streamed in 5 min.
- ``make top-abstract``: LEF and Liberty at SS, TT and FF, one session each, from ``6_final``.
- ``signoff run signoff/wtb_top.toml -j 5 --out build/signoff/wtb_top``: about 1 h 55 min.
- ``make top-clocks FLOW_CLOCK_STAGE=6_final``, ``make top-scan SCAN_STAGE=6_final``,
  ``make top-xsim``, ``make flat-timing FLAT_THREADS=2``.

Sign-off run
------------

``SIGNOFF FAIL wtb_top (not signed off): 17 passed; failed: equiv, crossings, routing, ir, drc,
lvs, slack, clocks, electrical, exceptions, levels, record; open: size``. Passed: lock, design,
bench (25 of 25), coverage (100% lines and branches), mutants (96.7% of all, 100% of control),
gatesim, placement, grid, macros, structure, power, parasitics, corners, sdc, constrained,
goals, rtl.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - equiv
     - ``u_chan0/fab_clk`` to ``u_chan3/fab_clk`` differ from the synthesized netlist
     - the tree stage joins the partition pins to the top's tree after its test mux, as the clock
       plan has it, while the RTL took them from the raw pin; commit ed8d000 puts the plan into
       the RTL, and the next synthesis matches (rtl, final netlist against this RTL, passes)
   * - crossings
     - ``u_chan*.rate_ack`` reaches ``phy_rate_ack*``, no flip-flop
     - the level leaves to the PHY as well as to the status synchronizer; listed as scheme other
       after the run, and ``u_chan*.link_req``, which the partition's view gives on fab_clk, taken
       out of the synchronizer entry: ``signoff run --only crossings`` then passes 13 of 13
       (commit of this record, build/signoff/top-crossings)
   * - routing, lvs, drc
     - 10,034 shorts (routing), 2,478 shorts (lvs), 22 deck rules with markers in 260 of 1,296
       windows; 0 opens
     - the single detailed-route pass
   * - ir
     - VSS 12.35% (86.4 mV at u_chan2, 334.4, 30.8 um), VDD 10.35% (72.4 mV at u_chan0)
     - the worst points are the single node at each partition's centre where the run's voltage
       file (build/signoff/wtb_top/ir) places the partition's supply current; elsewhere the top's
       grid drops up to 34.4 mV on VSS (4.91%, in the channel between two partitions on the
       south edge) and 31.1 mV on VDD (4.44%, just north of ``u_chan1``), also over 2%
   * - slack
     - full/half SS setup -438.0 ps (``u_chan3/scan_out[0]`` to a line-table scan input, 2,461
       endpoints); FF hold -72.5 ps (1,501 endpoints); shift SS setup -323.7 ps
       (``u_chan3/link_req`` to the status synchronizer); shift FF hold -123.0 ps (1,840)
     - scan hops between partitions and the line table across the die, the link request's
       wire across the die, the top's tree skew
   * - clocks
     - clock slew 314.5 ps at TT (234 of 22,593 pins over 60 ps); fab_clk port registers 117.3 ps
       apart at SS (at most 47.2)
     - shorts on clock nets in the dirty route, ``u_ingress.w_valid`` off the mean arrival
   * - electrical
     - slew 3.27 ns at ``u_chan3/scan_mode`` (2,343 pins over at SS); two hold buffers over
       their load; 2,198 ports meet logic without a buffer
     - ``scan_mode`` is held by case analysis in the flow, whose repair passes over constant nets
       (fixed for the next route in flow/wtb_top/global_route_repair.tcl); the ports named first
       are link ports, whose port buffers the flow takes out (flow/wtb_top/global_place.tcl); the
       rest of the list was not read
   * - exceptions
     - 8 of 34 exceptions match no path: the scan hop bounds of full.sdc lines 62 to 66 and
       half.sdc lines 59 to 63
     - not read further
   * - levels
     - the partition's report changed since ``rtl/wtb_top.sv``
     - the partition's whole run must follow the RTL change
   * - record
     - runs/signoff.csv has no row for wtb_top
     - a whole run with ``--record`` is needed
   * - size (open)
     - 62,018 cells against 51,000
     - listed in signoff/pending

Power at the workload: 262.9 mW, of which 213.2 mW in the macros (each partition at its own
38.92 mW). Die 533.52 x 233.28 um (124,459.5 um2), 96,522 placed cells, 17,786.8 um2 of cells,
50.0% utilization by the check's count.

The surviving mutant (19 of 30, ``rtl/wtb_sync.sv:14``: the reset of
``u_chan3.u_ring.u_free_sync`` never taken) was traced through the partition: the synchronizer
is reset two or three fab_clk edges after the link side's ring reset, at full rate its input is
already zero then, and at half rate a stale value can last one or two cycles while ``run`` is 0,
which holds the packer, the record pop and the descriptor credit. No legal input was found that
shows it at a port; two bench checks added for it (ring capacity, a fab reset at half rate with
acks held) pass on the design and on the mutant, and fail on a ring that reads full at 65.

The partition's whole run again
-------------------------------

The top's levels check asks for the partition's whole run on the current RTL and bench, so
``signoff run signoff/wtb_chan.toml -j 2 --record`` ran again on the partition's database of
run chan-route-5 with the RTL of commit ed8d000 and the bench of commit 6b7430c (44 min):
``SIGNOFF OPEN wtb_chan``, 25 passed, ir and slack open with the figures of run chan-route-5
(VSS 1.037%; shift hold -23.8 ps at TT from ``scan_in[6]``, flit output hold -4.7 and -5.9 ps at
FF). The new bench figure ``ring_flits_after_fab_reset`` is 64; ``writes_dropped_by_fab_reset``
is 599 (297), since the fab reset run now resets twice at full rate and once at half rate.
runs/signoff.csv holds these figures.

Project scripts
---------------

- Clocks on ``6_final`` at SS: fab_clk registers 405.4 to 752.2 ps, skew 346.8 ps (limits 595 and
  100); SRAM and partition pins 237.3 to 555.2 ps; cfg_clk 102.9 to 187.8 ps; SLVT 5.3% of
  96,522 cells. In shift the script first gave a scan_clk skew of Inf: the lockup latch's clock
  pin has no rising arrival. It now counts such a pin by its falling arrival less the half period
  (scan_clk registers 538.2 to 1,178.0 ps, against the script's 1,000 ps). The new branch that
  fails a pin with neither arrival has not been seen to fail on a bad input.
- Scan shift through every chain on ``6_final``: PASS. Four-state power-up: 10,260 samples,
  0 unknown, PASS.
- Flat timing (build/flat/summary.txt, 2 sessions at a time, 2 to 3 min each): the first run
  stopped on the six unread address ports, which have no wire to annotate; the script now passes
  over an input port that nothing reads.

  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========
  mode    corner  setup WNS  setup TNS    viol   hold WNS  hold TNS   viol   fab max  fab skew
  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========
  full    SS      -338.3     -240,969.9   2,714  -36.3     -2,085.1   144    752.2    346.8
  full    TT      -53.4      -1,228.6     76     -46.8     -3,523.6   277
  full    FF      +53.7      0            0      -72.5     -14,516.4  1,580
  half    SS      -338.3     -240,714.2   2,683  -36.3     -2,085.1   144    752.2    346.8
  half    TT      -53.4      -1,228.6     76     -46.8     -3,523.6   277
  half    FF      +53.7      0            0      -72.5     -14,551.1  1,604
  shift   SS      -29.1      -29.1        1      -97.2     -11,351.6  220
  shift   TT      +169.6     0            0      -94.9     -12,194.8  227
  shift   FF      +281.4     0            0      -100.4    -14,899.3  377
  ======  ======  =========  ===========  =====  ========  =========  =====  =======  ========

Router violations by net
------------------------

The router's report of run top-route-3 (48,061 markers) was parsed and each net named in it
traced to its driver on ``5_route.odb`` (build/probe/drc, not committed). Of the markers, 90%
lie between y = 60 and 125 um, the band. A marker may name several nets:

.. list-table::
   :header-rows: 1

   * - nets
     - markers naming one
   * - repeater chains of the placement repair (``place*``, ``wire*``, ``load_slew*``)
     - 57.5%
   * - logic and registers
     - 41.4%
   * - clock nets, four fifths of them below the line table's row gates
     - 28.9%
   * - supplies
     - 15.8%
   * - hold buffers
     - 4.5%

The 7,375 repeaters serve mostly the descriptor broadcast (2,180 on 645 ``dsc_data`` nets), the
write data into the buffer (607 on 470 nets), one input's fanout tree (508) and the line table's
wide selects (about 30 each). Below each of 999 clock gate copies (7 to 24 registers each) the
tree builder had put three BUFx24 in two levels: 2,997 of the band's cells, 1,344 um2. The
band's 10 um rows held 55 to 59% cell area at y = 70 to 100 um, the rows beside the SRAMs 1 to
6%. Run top-route-4 acts on the last two.

.. image:: wtb_top_final.png
   :width: 100%
