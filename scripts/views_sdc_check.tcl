set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/views_libraries.tcl

# the level's netlist, parasitics and hand-off SDC alone, as a tool outside the project reads them
suppress_msg 1212
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $level
read_spef $::env(VIEWS_SPEF)

# every driver of a net with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [llength [lsearch -all -inline [lmap pin [get_pins -quiet -of_objects $net] {get_property $pin direction}] input]]
  incr loads [llength [lsearch -all -inline [lmap port [get_ports -quiet -of_objects $net] {get_property $port direction}] output]]
  if {$loads} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers of loaded nets have no parasitics, such as [join [lrange $bare 0 4] {, }]"
}
source $::env(VIEWS_SDC)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "the SDC defined $command, so it still reads the sign-off helper"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach side {max min} check {setup hold} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "no $check path"
  }
  set path [lindex $worst 0]
  puts [format "VIEWS SDC %s %.2f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
