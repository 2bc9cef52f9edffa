The top with the register file's scan clock point, run top-route-12
====================================================================

The top from an empty variant on commit 3ba95c8, 8 threads, ``make top-synth`` to
``make top-hold``, then ``make top-grt``. It takes up the two changes that came from run
top-route-11: the shift session takes the ``cfg_clk`` mux's scan input from a point of the
``scan_clk`` port's net and sets the partitions' pins in up to six rounds (commit 3d39b23 and
the one after it), and global routing repairs and routes twice at 30% (commit 3ba95c8).
Synthesis, floorplan, placement and tree are those of run top-route-11 (same inputs, same
thread count): the tree's figures repeat to the digit.

Shift session
-------------

::

  [INFO FLW-0949] cfg_clk mux scan input on scan_clk: worst shift hold -232.8 ps launched by the register file, 25.1 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24806: worst shift hold -212.5 ps launched by the register file, 25.1 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24805: worst shift hold -77.4 ps launched by the register file, 7.7 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24804: worst shift hold 10.4 ps launched by the register file, -90.8 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24803: worst shift hold 15.3 ps launched by the register file, -194.0 ps captured by it
  [INFO FLW-0949] cfg_clk mux scan input on net24805
  [INFO FLW-0948] u_chan0/scan_clk: 14 pads; worst shift hold of its straight inputs 287.8 to -46.8 ps, outputs -366.4 to -36.0 ps
  [INFO FLW-0948] u_chan1/scan_clk: 10 pads; worst shift hold of its straight inputs 231.6 to -20.5 ps, outputs -269.1 to -22.2 ps
  [INFO FLW-0948] u_chan2/scan_clk: 7 pads; worst shift hold of its straight inputs 133.6 to -14.7 ps, outputs -167.0 to -10.0 ps
  [INFO FLW-0948] u_chan3/scan_clk: 2 pads; worst shift hold of its straight inputs 25.4 to -5.8 ps, outputs -40.8 to -10.8 ps

On the tree before the hold stage the register file's paths read worse than on run
top-route-11's held tree (-77.4 ps against -11.6 ps at the chosen point), since the hold
stage's delay cells were not there yet. Six rounds bring ``u_chan0``'s straight ports from
31 ps apart to 11 ps.

Hold stage
----------

.. list-table::
   :header-rows: 1

   * - ``shift``
     - top-route-9
     - top-route-11
     - top-route-12
   * - endpoints missing hold before the stage
     - 1,767
     - 753
     - 969
   * - delay cells
     - 1,612
     - 735
     - 938
   * - endpoints still missing, worst
     - 1,213, -221.9 ps
     - 456, -116.1 ps
     - 449, -51.2 ps (``u_chan0/scan_in[3]``)

In the stage's second round, 446 of the endpoints within its margin were the partitions'
straight ports (116 at ``u_chan0``, 110 at each other partition), which take no delay cell at
this level; the others it padded a second time were mostly AXI write data registers
(``u_ingress.wr_data``, 44, and ``w_skid_data``, 22) and the register file's read data
(``u_regs.cfg_rdata``, 31). How the 449 left divide between these was not counted. The worst
left after ``u_chan0/scan_in[3]`` are ``u_ingress.aw_supported`` (-49.7 ps), whose setup
leaves no room, and ``phy_rate_ack[0]`` (-31.6 ps). ``full`` and ``half`` are as
in run top-route-11 (6 endpoints, ``u_ingress.aw_supported`` -21.4 ps, ``u_chan0/scan_in[0:3]``
-4.0 to -0.1 ps).

Global routing
--------------

The first route has no overflow; on its wires setup is -144.1 ps and hold -20.1 ps (flow
constraints). The first repair estimated -25.5 ps (74 buffers, 146 gates resized, 6 clones)
and hold -1.8 ps (28 buffers). The route after it, at the 30% resistance-aware share, read
-153.3 ps and hold -1.2 ps: on this database the wider share did not hold the repair's
estimate as it did in probe ``g30`` of run top-route-11 (-32.0 ps). The second repair and route
were still running when the session's runs stopped.

Global routing, completed from the held tree
--------------------------------------------

``make top-grt`` again from this run's held tree (commit 95df504, the same stage with its layer
adjustments moved into ``flow/wtb_top/route_layers.tcl``), at 3 threads beside a detailed
route, 2 h 04 min. The first round repeats the figures above to the digit. The second repair
estimated +0.4 ps (51 buffers, 369 gates resized, 246 of them threshold swaps) and hold +0.3 ps;
the route after it read -92.2 ps, TNS -4,027 ps, hold -1.6 ps, no overflow (M7 at 5.83%). The
descriptor pins' worst slew is 463.8 ps (``u_chan3/dsc_data[272]``).

The worst paths on that route (probe ``b12p``, ``build/probe/grt_paths.tcl``) end at the enables
of the clock gate copies east of the band, ``_103263__copy1`` to ``copy7`` at x 372 to 413 um
(-92.2 to -65.2 ps) and ``_103199`` at x 75 to 100 um (-65.9 ps), then at the stream lists
(``u_lists.g_row`` 52 endpoints, ``head_offset`` 40, ``head_entry`` 21, ``load_part`` 20),
``u_ret.response_record`` (20) and ``u_chan3/set_window`` (3). They are the nets that each
repair sets right and each new route spreads over the layers afresh.

Probe ``grs`` (``build/probe/grs_probe.tcl``) took that route and sized cells only, with no
buffer, clone or removal, inside the router's incremental mode: 160 cells resized (111 threshold
swaps), 5 nets routed again, no GRT-0228. Setup went from -92.2 to -32.1 ps and TNS from
-4,027 to -137 ps, hold stayed at -1.6 ps; the worst is now ``u_chan3/set_window[8]``. The
stage ends this way from commit 1550554. The probe's database is the build's next route
start; the detailed route of this build has not been run.

Four-state power-up
-------------------

``make top-xsim`` on this build's synthesized netlist (the same file as run top-route-11's),
with the partition's of run chan-route-9: 10,260 samples, 0 unknown, 0 wrong, PASS.

Router's first pass
-------------------

``make top-drt TOP_DRT_END_ITERATION=0`` on probe ``grs``'s global route, which the stage now
ends with (commit 1550554, with probe ``grs``'s database as this build's ``5_1_grt.odb``), at
12 threads: pin access and the first pass in 1 h 14 min, the pass itself 1 h 03 min, peak
37.2 GB. It left 49,635 violations (M2 end-of-line keep-out 6,231 and rechecks 6,152, M3
spacing 3,224, M4 keep-out 4,840 and shorts 2,274, M6 shorts 1,889). Of the report's 41,088
marker shapes, 35,589 lie in the distributor band (y 60 to 120 um), 3,088 over the SRAM row,
2,354 in the north strip and 57 south of the band; 9,505 have a supply net as one side. It is
the picture of run top-route-13's first pass on another global route (50,125).

Timing on the pass's wires, extracted by OpenRCX with the platform's rules (one extraction
corner for both library corners, flow constraints, probe ``build/probe/rt_paths.tcl``): setup
+5.8 ps with no endpoint short; hold -45.3 ps with 1,228 endpoints short, the worst at
``u_ingress.wr_strb[62]`` and the return buffer ``u_ret.g_buffer[2].slot`` (-42.3 to -34.5 ps)
and a stream-list scan input. These are the route repair stage's inputs (its hold padding);
sign-off's own extraction and its 5% OCV have not been applied to this database, and on run
top-final-2 sign-off read setup 80 ps worse than its global route.

This database (``5_route.odb``, first pass only) is the build's start for ``make
top-route-repair``, which has not been run on it.

Route repair, started
---------------------

``make top-route-repair`` at 12 threads on that first pass (commit 9d0b5f8) was stopped in its
hold repair at the end of the working session, so it wrote nothing. Its extraction read the
figures above (setup +5.7 ps, hold -45.3 ps); the setup repair found nothing to do, and after
1,130 of its hold iterations (80 cells resized, a few buffers) hold stood at -22.4 ps (TNS from
-14,966 to -486 ps by its own count), the worst ``u_lists.g_row[503].fields[3]`` SI. The
incremental global route and the full detailed route after it were not reached.
