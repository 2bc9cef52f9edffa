# Detailed route of the top after its ECO (flow/wtb_top/eco.tcl), a session of its own, along the
# guides of the ECO's global route, with every signal wire taken up; then the antenna repair and
# the fill, as the route and finish stages do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/eco_route.txt w]

# Should the router stop all the same on a pin without an access point (DRT-1231), that pin's
# net loses its wires and the router runs again, three times at most.
proc access_pins {} {
  set log $::env(LOG_DIR)/eco_route.log
  if {![file exists $log]} {
    utl::error FLW 986 "no session log $log to read the router's pins from"
  }
  set file [open $log]
  set text [read $file]
  close $file
  # the database's names, as the router prints them; each match comes with its pin
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set seen {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
  set pins {}
  foreach pin [access_pins] {
    if {$pin ni $seen} {
      lappend pins $pin
      lappend seen $pin
    }
  }
  if {$attempt > 3 || ![llength $pins]} {
    utl::error FLW 987 "detailed routing stopped: $message"
  }
  foreach pin $pins {
    set at [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 988 "no instance for the router's pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$at + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "router stopped on $pin: [$net getName] routed again"
  }
}
set antenna_rounds 0
while {[repair_antennas] && $antenna_rounds < 5} {
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 983 "the design has unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
