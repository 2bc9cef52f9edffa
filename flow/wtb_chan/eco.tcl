source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(FLOW_MODE)
set hold_margin 8
set parasitics $::env(ECO_PARASITICS)
set corner_spef {slow SS typical TT fast FF}

source $::env(PROJECT_ROOT)/flow/common/delay_cells.tcl

# the pin that takes the delay cell: the register's input, or the output buffer's input ahead of
# a port
proc delay_pin {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    return $name
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# A second read_sdc adds to the first rather than replacing it, so each mode is timed on sign-off's
# parasitics in a session of its own, which writes its hold misses and the setup slack of every
# pin that could take a cell. The session without a mode pads within the least slack of any mode.
if {$mode ne ""} {
  source $::env(PROJECT_ROOT)/flow/common/eco_mode.tcl
}

load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]

# worst hold and least setup over the modes
proc pin_as_listed {pin endpoint} {
  return $pin
}
lassign [mode_lists pin_as_listed] hold setup

remove_fillers
global_route -start_incremental

# delay cells
set moved {}
set inserted 0
dict for {pin entry} $hold {
  lassign $entry slack endpoint mode_name
  if {[string index $pin 0] eq "-"} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), no pin to pad"
    continue
  }
  set pin_setup [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
  set cell [delay_cell [expr {$hold_margin - $slack}] $pin_setup]
  if {$cell eq ""} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), setup slack [format %.1f $pin_setup] ps too small to pad"
    continue
  }
  set name "eco_hold_[incr inserted]"
  set load [find_pin $pin]
  if {$load eq ""} {
    utl::error FLW 989 "no pin $pin to pad"
  }
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $report "$endpoint [format %.1f $slack] ps ($mode_name), setup slack [format %.1f $pin_setup] ps, $cell as $name"
}

# The ring macros' clock buffers stand in the short rows of their pin channels, where the rails
# reach the grid only at the channel's west end, so the buffer farthest from it dropped VSS by
# 1.04%. Each buffer more than 2 um from the nearest M5 strap of the core grid is moved onto it.
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![string match macro_clock_* [$inst getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  foreach x $straps {
    set over_macro 0
    foreach macro $macro_boxes {
      if {$x >= [$macro xMin] && $x <= [$macro xMax]} {
        set over_macro 1
      }
    }
    if {!$over_macro && ($nearest eq "" || abs($x - $centre) < abs($nearest - $centre))} {
      set nearest $x
    }
  }
  if {$nearest eq "" || abs($nearest - $centre) <= 2 * $dbu} continue
  $inst setLocation [expr {$nearest - [$box getDX] / 2}] [$box yMin]
  lappend moved [$inst getName]
  puts $report [format "%s moved from x %.3f to %.3f um" [$inst getName] [expr {double($centre) / $dbu}] [expr {double($nearest) / $dbu}]]
}

# only the new and moved cells move
set moving {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]] || [lsearch -exact $moved [$inst getName]] >= 0} {
    lappend moving $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The moving cells keep a site of space on each side, so that none abuts a register's pins.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set changed_nets {}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
global_route -end_incremental

# Routed incrementally among the old wires, the router stopped in its third pass on pins of
# untouched registers without an access point (DRT-1231), other pins in each run: three times in
# run release-2, the last with every net of the cells within two sites of a moving cell routed
# again as well, and once in run chan-eco-2, on four pins none of which the ECO had touched. So
# every wire is taken up and the whole partition is routed again along its guides, as the route
# stage does; the hold margin allows for the few ps that slacks move by.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $report "$rerouted nets routed again along their guides"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts $report "$inserted delay cells, [llength $moving] cells placed, [llength $changed_nets] nets changed"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
