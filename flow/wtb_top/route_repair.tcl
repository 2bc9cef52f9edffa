# Timing repair on the routed top, on extracted wires, then the routers again.
#
# The global route's estimate is not the routed wire: the top left detailed routing with setup
# 80 ps worse than its global route had shown (run top-final-2: -422.8 ps at global routing,
# -502.3 ps at sign-off). This stage reads the detailed router's database before the fillers go
# in (5_3_fillcell.odb, which it never writes), extracts the wires, sizes cells on the failing
# paths and pads hold, routes the changed nets globally in the router's incremental mode and
# then runs the detailed router. It writes 5_route.odb, so a rerun starts again from the
# router's own result.
#
# The detailed router of this build has no incremental mode: on a routed database it routes the
# whole design again along its guides (on the partition's routed database, 10% of its first
# pass took 6 min at two threads against 40 s at six threads from nothing). The stage is
# therefore meant to follow the router's first pass alone (TOP_DRT_END_ITERATION=0), whose
# wires are those that the full route then follows.
#
# Setup is repaired by sizing, threshold swaps and pin swaps only: these keep every net, so the
# extracted wires stay valid as the repair goes. Hold is padded by buffers whose new nets are
# short and carry no extracted wire until the second extraction reports them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set setup_margin [expr {[info exists ::env(ROUTE_REPAIR_SETUP_MARGIN)] ? $::env(ROUTE_REPAIR_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ROUTE_REPAIR_HOLD_MARGIN)] ? $::env(ROUTE_REPAIR_HOLD_MARGIN) : 0}]
set report [open $::env(REPORTS_DIR)/5_4_route_repair.txt w]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc slacks {report label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set line [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold * 1e12}]]
  utl::info FLW 960 $line
  puts $report $line
  foreach {delay count} {max 10 min 10} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
      puts $report [format "  %s %.1f ps %s" $delay [expr {[get_property $path slack] * 1e12}] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

extract
slacks $report "routed"

remove_fillers
source $::env(PROJECT_ROOT)/flow/wtb_top/route_layers.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
slacks $report "repaired, before routing the changes"
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -verbose

set drt_args {}
if {[info exists ::env(ROUTE_REPAIR_DRT_ARGS)]} {
  set drt_args $::env(ROUTE_REPAIR_DRT_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args
# antenna repair as the platform's own routing stage does it
set antenna_rounds 0
set antenna_limit [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
while {[repair_antennas] && $antenna_rounds < $antenna_limit} {
  detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 961 "the design has unrouted nets after the route repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract
slacks $report "repaired and routed"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
