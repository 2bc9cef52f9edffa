# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree and hold before repair
report_clock_skew -setup > $::env(REPORTS_DIR)/4_cts_skew.txt
report_clock_latency -include_internal_latency >> $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_cts_hold_before.txt

repair_timing_helper -setup

# The platform bars the HB delay cells with every other xp cell, so hold repair would spend
# buffer chains on the flit ports' planned padding. They are freed for hold repair only.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

detailed_placement
check_placement -verbose
