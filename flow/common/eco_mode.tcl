# One mode of a level's ECO on sign-off's parasitics: its hold misses, each with the pin that
# would take a delay cell (the level's delay_pin), and the setup slack of every pin that could
# take one. The level's script sets mode, parasitics, corner_spef and hold_margin.
source $::env(PROJECT_ROOT)/flow/common/mode_libraries.tcl
read_mode_libraries $::env(OBJECTS_DIR)/eco_lib_$mode
read_db $::env(RESULTS_DIR)/6_final.odb
foreach {corner name} $corner_spef {
  if {![file exists $parasitics/$name.spef]} {
    utl::error FLW 980 "no sign-off parasitics $parasitics/$name.spef"
  }
  read_spef -corner $corner $parasitics/$name.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]

set file [open $::env(RESULTS_DIR)/eco_hold_$mode.tsv w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $file "[delay_pin $endpoint]\t[get_property $path slack]\t$endpoint"
}
close $file

set candidates [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]]
foreach port [all_outputs] {
  set name [delay_pin [get_full_name $port]]
  if {$name ne ""} {
    lappend candidates [get_pins [string map {[ \\[ ] \\]} $name]]
  }
}
set file [open $::env(RESULTS_DIR)/eco_setup_$mode.tsv w]
foreach pin $candidates {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 1e8} {
    puts $file "[get_full_name $pin]\t$slack"
  }
}
close $file
utl::info FLW 981 "mode $mode: hold and setup slacks written"
exit
