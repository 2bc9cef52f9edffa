# setup repair on the legal placement, with ideal clocks
repair_timing_helper -setup
detailed_placement
global_connect

source $::env(PROJECT_ROOT)/flow/common/report_util.tcl
write_flow_summary $::env(REPORTS_DIR)/3_place_summary.txt
