# Timing and slew repair on the routed top, on sign-off's parasitics.
#
# Sign-off read setup 100 ps short at SS on the routed top (run top-final-4), where the flow's own
# extraction of the router's first pass had read it met (run top-route-12). This stage times on
# sign-off's SPEF of each corner instead, and with the flow's constraints read the same worst
# slack, total negative slack and count of slew violations as sign-off. A session for each mode
# writes that mode's hold misses and the setup slack of every pin that could take a delay cell.
# The repair session then repairs slew and setup on the flow's constraints, pads hold within the
# least setup slack of any mode, places only the new and resized cells, takes up every signal
# wire and routes the whole top globally again; flow/wtb_top/eco_route.tcl, a session of its
# own, routes it in detail along those guides.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(FLOW_MODE)
set parasitics $::env(ECO_PARASITICS)
set corner_spef {slow SS fast FF}
set hold_margin 3
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15}]

source $::env(PROJECT_ROOT)/flow/common/delay_cells.tcl

proc read_parasitics {} {
  foreach {corner name} $::corner_spef {
    set spef $::parasitics/$name.spef
    if {![file exists $spef]} {
      utl::error FLW 980 "no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# the pin that takes the delay cell: the register's or macro's input, or the output buffer's
# input ahead of a port; none where the net is kept from repair (ports wired straight to a
# partition pin)
proc delay_pin {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {[$net isDoNotTouch] || $driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "wtb_chan"} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getNet] isDoNotTouch]} {
          return ""
        }
        return "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
    return ""
  }
  set pin [find_pin $name]
  if {$pin eq ""} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
    return ""
  }
  if {[[[$iterm getInst] getMaster] getName] eq "wtb_chan"} {
    return ""
  }
  return $name
}

if {$mode ne "repair"} {
  source $::env(PROJECT_ROOT)/flow/common/eco_mode.tcl
}

# The router's database, the same design as the final one without its fill.
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(PROJECT_ROOT)/flow/wtb_top/route_layers.tcl
# Every net that the repair leaves as it was keeps sign-off's extraction, and a new or split net
# is timed without its wire until sign-off extracts it. Estimates from the placement stop the
# incremental global route (EST-0104), and those from its routes stopped the repair on a net
# that they did not reach (RSZ-0074).
read_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]

proc slacks {label} {
  set line [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, slew violations %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
  utl::info FLW 982 $line
  puts $::report $line
}
slacks "routed"

# worst hold and least setup over the modes, each hold miss at the pin that this session finds
proc pin_to_pad {pin endpoint} {
  return [delay_pin $endpoint]
}
lassign [mode_lists pin_to_pad] hold setup

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The descriptor drops are kept from repair since placement, so that repair does not scatter
# repeaters of its own across the band. On sign-off's wires the branch of each to the outer
# partition, 135.6 um, reaches 0.5 ns of slew at SS, so the drops are given back to repair here,
# where only a net that breaks a limit gets a buffer.
set drops 0
foreach net [$block getNets] {
  if {[string match dsc_drop_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr drops
  }
}
puts $report "$drops descriptor drops given back to repair"

# This session loads the design without the flow's barred cells, so repair would take the
# platform's xp cells, the HB delay cells among them, as repeaters on long wires. They are
# barred for repair and freed for the delay cells alone.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose
slacks "slew repaired"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning \
  -skip_buffer_removal -verbose
slacks "setup repaired"
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# delay cells
set inserted 0
dict for {key entry} $hold {
  lassign $entry slack endpoint mode_name
  if {[string index $key 0] eq "-"} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), no pin to pad"
    continue
  }
  set pin $key
  set pin_setup [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
  set cell [delay_cell [expr {$hold_margin - $slack}] $pin_setup]
  if {$cell eq ""} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), setup slack [format %.1f $pin_setup] ps too small to pad"
    continue
  }
  set name "eco_hold_[incr inserted]"
  set load [find_pin $pin]
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $report "$endpoint [format %.1f $slack] ps ($mode_name), setup slack [format %.1f $pin_setup] ps, $cell as $name"
}
puts $report "$inserted delay cells"

# Only the new and resized cells move. A threshold swap keeps the cell's outline and pins.
proc outline {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set moving {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  if {![dict exists $masters $name]} {
    lappend moving $inst
  } elseif {[outline [lindex [dict get $masters $name] 0]] ne [outline [[$inst getMaster] getName]]} {
    lappend moving $inst
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts $report "[llength $moving] cells to place, [llength $resized] of them resized"

# A new cell abutting a register left its D or SI pin without an access point (DRT-1231) in
# the partition's ECO, so the moving cells keep a site of space on each side.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement


# Every signal wire is taken up and the whole top is routed again, globally here and in detail
# in the next session, as in the partition's ECO. In run release-3 the incremental global route
# of the 3,052 changed nets over the old routes took 85 minutes on one thread and left an
# overflow of 38, and the router, among the old wires, stopped twice on registers' pins beside
# the placed cells without an access point (DRT-1231), after 25 minutes and after two passes.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $report "$rerouted nets to route again"
slacks "placed"
pin_access
global_route -resistance_aware -critical_nets_percentage 30 -congestion_report_file \
  $::env(REPORTS_DIR)/eco_congestion.rpt -congestion_iterations 15 -allow_congestion -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
