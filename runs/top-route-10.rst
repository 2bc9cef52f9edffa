Timing repair on the global route, and the partitions' scan clock pins, run top-route-10
=======================================================================================

Two probes on the databases of run top-route-7 (commit 4d3f48f, partition views of run
chan-route-9), each judging one change before the flow takes it up (commit 78130c1).

Timing repair outside the router's incremental mode
---------------------------------------------------

Run top-route-7 repaired setup on global-route parasitics inside an incremental global route,
which reached -15.4 ps by its own estimate but stopped with GRT-0228 in the route that closes
the incremental mode. This probe (variant ``grf``) loads the resistance-aware global route of
run top-route-7 (variant ``gra``), repairs setup on its parasitics with no incremental route
open, legalizes, and routes globally again from the start with the same settings. 6 threads.

::

  before repair
  worst slack max -211.41
  worst slack min -14.18
  tns max -13437.79
  [INFO RSZ-0040] Inserted 42 buffers.
  [INFO RSZ-0051] Resized 93 instances: 30 up, 0 up match, 0 down, 63 VT
  [INFO RSZ-0049] Cloned 2 instances.
  after repair (own estimate)
  worst slack max -4.04
  after fresh global route
  worst slack max -17.55
  worst slack min -16.88
  tns max -613.13

The new route has no overflow (M2 26.2%, M3 27.4%, M4 28.2%, M5 17.1%, M6 30.1%, M7 8.1% of
their resources) and 1,751,013 um of wire. Repair and route took 25 minutes. Setup at the new
route is -17.6 ps (1.9% of the period), the worst endpoints ``u_ret.response_record[49]``,
clock gate copy enables and ``u_dist.idle``; hold is -16.9 ps at the write data pins of one
SRAM (``u_wbuf.g_bank[1].g_data[2]``). The flow's global routing stage now repairs setup and
then hold on the routed wires and routes again (``flow/wtb_top/global_route.tcl``). The hold
repair in that stage was not part of this probe.

Partitions' scan clock pins
---------------------------

In shift each partition's own test mux takes its ``scan_clk`` pin. On run top-route-7's held
tree a shift session gave the pins' arrivals (SS late, FF early)::

  u_chan0/scan_clk max 56.4 min 28.1
  u_chan1/scan_clk max 158.2 min 93.6
  u_chan2/scan_clk max 272.5 min 185.6
  u_chan3/scan_clk max 412.5 min 288.9

The port's net runs along the die through four repeaters, and the top's registers take
``scan_clk`` through the ``fab_clk`` mux and the planned tree, at some 405 to 541 ps at FF. The
partitions' registers launched well before the top's, so the return data registers
(``u_ret.in_data[0][78]`` -204.9 ps at FF with two HB4 delay cells already placed) and the
link data outputs (``lnk0_tx_data[5]`` -198.5 ps) missed hold. The outputs leave a partition
straight to their ports, so no delay cell can serve them.

Two first attempts, both in the tree stage's session with the flow's constraints, were not
adopted: aiming each pin where its ``fab_clk`` pin arrives in the functional modes, counted
from the mux, made the partitions' registers 130 ps late at FF (link data inputs at -130 ps),
since the pad chains and the top's wire-bound path scale differently between corners; and a
fixed lead over the top's mean arrival could not be measured there, since those constraints
hold the partition's scan arcs and the session's early arrivals are not those of FF.

``flow/wtb_top/scan_clk.tcl`` therefore runs in a ``shift`` session of its own ahead of the
hold stage and sets each pin by the ports that the partition meets straight: it adds buffers
ahead of a buffer at the pin until the worst shift hold of its straight inputs (link data and
scan inputs) and of its straight outputs (link data, rate acknowledge) are even. On the same
held tree, 14, 10, 7 and 2 buffers went to ``u_chan0`` to ``u_chan3`` (13 min 36 s, one
thread), and a new shift session read::

  u_chan0/scan_clk max 447.1 min 230.4
  u_chan1/scan_clk max 429.2 min 237.3
  u_chan2/scan_clk max 425.8 min 250.0
  u_chan3/scan_clk max 392.5 min 248.8

  phy_rate_ack[0] (output)              411.82  386.20  -25.62 (VIOLATED)
  phy_rate_ack[1] (output)              411.82  393.01  -18.81 (VIOLATED)
  u_chan2/lnk_rx_data[59] (wtb_chan)    415.77  405.20  -10.57 (VIOLATED)

The ports that no delay cell can serve go from -349.1, -258.9, -157.9 and -31.9 ps (worst
output per partition, as the script read them) to -25.6 ps at worst. The script's own final
figures differ from the new session's by up to 60 ps for ``u_chan0``; the cause was not found,
so the figures above are the new session's. The hold stage was not run after the probe; the
register file's ``cfg_ack`` and ``u_regs.u_req_sync`` (-225.8 and -309.5 ps) are the
``cfg_clk`` class that commit 3d37b74 addresses in the tree stage, which this database
predates.

Detailed routing of the repaired route
--------------------------------------

The new global route of variant ``grf`` went on to the flow's detailed routing (``do-5_2_route``,
6 threads) as a measure of the router's load; it is not the adopted tree or hold stage. The
first pass took 1 h 58 min, with 35.7 GB at its peak, and left 47,819 violations (65,806 in
run top-final-2, 58,877 in run top-route-5)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    726      0    845      0    682      0    793      0
  EOL                  0   1052      0    329      0    871      0    131      0     60      0     25
  Metal Spacing      629    594      0   3222      0   1530      0    434      0    501      0    113
  Recheck             36   5545      0   3932      0   1960      0   1217      0    788      0    224
  Short                0   1567     95    698     46   1947    193   1003    206   2067     96    699
  eolKeepOut           0   6048      0   1131      0   4417      0    810      0    467      0     90

The run was stopped in the second pass, to free the memory for the next build, so no report
of where the violations lie was written. M2 to M4 carry 61% of them and of the wire
(950,655 of 1,535,731 um); the 2,067 shorts on M6 are the largest class above M4.
