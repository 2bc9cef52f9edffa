set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_LEVEL)
source [file dirname [info script]]/views_libraries.tcl

# one corner a session, since with several loaded the fast view gets the slow clock-to-output
define_corners $corner
suppress_message STA 1212
foreach library [corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)

# The view's constraints set no driving cell, since the model would count it into every arc.
cd $::env(VIEWS_ROOT)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(VIEWS_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEWS_LIB)
puts "views_abstract: $::env(VIEWS_LIB)"
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "views_abstract: $::env(VIEWS_LEF)"
}
