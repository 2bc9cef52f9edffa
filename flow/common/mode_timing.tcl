source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/common/mode_libraries.tcl
read_mode_libraries $::env(OBJECTS_DIR)/timing_lib_$::env(FLOW_MODE)
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
source_env_var_if_exists FLOW_DAMAGE_TCL

# From the clock tree on, the constraints see the built tree and its mean arrivals.
set mode $::env(FLOW_MODE)
set built [expr {[string compare $::env(FLOW_STAGE) 4] >= 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  # clock wires as the tree stage estimates them, on M5
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/report_util.tcl
set file $::env(REPORTS_DIR)/timing_$::env(FLOW_STAGE)_$mode.txt
write_flow_summary $file

# worst paths, setup at the slow corner and hold at the fast one
set report [open $file a]
puts $report "\nmode $mode, stage $::env(FLOW_STAGE)"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $file
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1 >> $file
