source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

# Both link clocks reach the link domain here, so the view has arcs for either rate. The
# constraints set no driving cell, since the model would count it into every arc.
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string compare $::env(FLOW_STAGE) 4] >= 0} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "a timing view is written with one corner loaded, not $corner"
}
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
