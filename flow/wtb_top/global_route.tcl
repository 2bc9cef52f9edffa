source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The overflow lay at the partitions' north corners by the die's centre, in the cells of the
# routing grid that straddle a partition's edge, where about 700 descriptor and return wires a
# partition drop onto M5 pins 3.5 tracks apart. At the platform's 25% layer adjustment 30 rounds
# left an overflow of 3 (run top-route-1), at 15% 15 rounds left none but filled M2 to M4 in the
# band beyond what detailed routing could follow (run top-route-2). With 25% on M2 to M4 and
# 15% above, the router's first pass left 70,542 violations, 89% of them on M2 to M4 (run
# top-route-3). Holding M2 and M3 back harder moves wires up to M5 to M7, which carried a
# quarter of the wire: 45% on M2, 35% on M3 and 25% on M4 left no overflow and a first pass of
# 58,877 violations (run top-route-5). Congestion is allowed, so that a place or two left goes
# to detailed routing, which meets the pins as they are; the flow's own stage stops at it in its
# incremental steps.
source $::env(PROJECT_ROOT)/flow/wtb_top/route_layers.tcl
pin_access
# The critical nets take their layers by resistance, since on M2 and M3 a 300 um wire has three
# to four times the resistance it has on M6 and M7: setup at global routing went from -281.1 ps
# to -211.4 ps and hold from -73.7 ps to -14.2 ps, with no overflow either way (run top-route-7).
global_route -resistance_aware -critical_nets_percentage 10 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
source $::env(PROJECT_ROOT)/flow/wtb_top/global_route_repair.tcl

# Timing repair on the routed wires, outside the router's incremental mode, then the global
# route again from the repaired placement. Inside the incremental mode the setup repair reached
# -15.4 ps from -211.4 ps, but the incremental route after it stopped with GRT-0228, a fault of
# the router (run top-route-7). Outside it, the repair and a new route left -17.6 ps on run
# top-route-7's database (run top-route-10). The new route gives the resistance-aware layers to
# 30% of the nets: it ranks them by their slack when it starts, and once repaired the stream
# lists' nets, which the first route had put high, fell out of the first 10%, went lower and
# left -277.0 ps where the repair had estimated -31.8 ps (run top-route-11). Routed again at 30%
# the same database gave -32.0 ps, and a second repair and route -16.3 ps, both with no
# overflow, so the repair and route run twice. The hold repair sees the same wires and keeps
# the setup slack.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  detailed_placement
  check_placement
  global_route -resistance_aware -critical_nets_percentage 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing_$round.rpt \
    -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
}

# Each new route undoes part of the repair before it: on run top-route-12's build the second
# repair estimated +0.4 ps and the route after it read -92.2 ps, at clock gate copy enables
# (_103263__copy*/ENA) and the stream lists. The last repair therefore sizes cells only, which
# keeps every net, inside the router's incremental mode, which routes again only the nets that
# the moved cells touch: on that route -92.2 ps went to -32.1 ps and TNS from -4,027 ps to
# -137 ps, 160 cells resized and 5 nets routed again, hold -1.6 ps either way (probe grs of run
# top-route-12).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# descriptor broadcast at the partitions' pins, where run top-final-2 read 1.343 ns of slew
set worst 0.0
set worst_pin ""
foreach pin [get_pins u_chan*/dsc_*] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 938 [format "descriptor pins: worst slew %.1f ps at %s" $worst $worst_pin]
