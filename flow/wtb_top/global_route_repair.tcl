# The clock gates' copies made ahead of the tree leave their enable and test-enable nets
# unbuffered (the tree's stage repairs timing only), and the flow's repair on global-route
# parasitics took an hour for a quarter of the nets. Slew and load are therefore repaired on
# placement parasitics, as in the placement stage, with the new cells routed incrementally.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_route -start_incremental
# The functional modes hold scan_mode by case analysis, and the repair passes over a constant
# net, so the net from the port to the four partitions and the test muxes went unbuffered
# across the die (3.27 ns of slew at u_chan3/scan_mode in the top's first whole run). It is
# repaired as a free net, and the case analysis is set again for the stage's constraints.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
