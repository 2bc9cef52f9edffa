source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# The flow repairs hold with its own constraints, which time full rate only, and it leaves a
# few endpoints behind (RSZ-0064). Each mode's own constraints are read in a session of their
# own, since a second read_sdc adds to the first rather than replacing it.
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# extracted parasitics, written out and read back so that both corners get them
proc extract {mode} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_hold_$mode.spef
  read_spef $::env(RESULTS_DIR)/eco_hold_$mode.spef
}
extract $mode

set margin 8
set setup_reserve 20
# delay cells by the hold deficit, each with a bound on its delay at the slow corner
set delay_cells {
  20 HB1xp67_ASAP7_75t_L 60
  35 HB2xp67_ASAP7_75t_L 100
  50 HB3xp67_ASAP7_75t_L 140
  1e9 HB4xp67_ASAP7_75t_L 180
}
set report [open $::env(REPORTS_DIR)/eco_hold_$mode.txt w]

proc hold_violations {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$margin}]] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

# the pin that takes the delay cell: the register's input, or the output buffer's input ahead of
# a port
proc delay_pin {endpoint} {
  if {[get_property $endpoint is_port]} {
    set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    return [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $endpoint
}

set block [ord::get_db_block]
set before [llength [hold_violations 0]]
puts $report "mode $mode: [llength [hold_violations $margin]] endpoints within $margin ps of hold, $before missing it"
remove_fillers
global_route -start_incremental

set inserted 0
set touched {}
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach entry [hold_violations $margin] {
    lassign $entry endpoint slack
    set pin [delay_pin $endpoint]
    if {$pin eq "" || [llength $pin] != 1} {
      puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, no single pin to pad"
      continue
    }
    set setup [get_property $pin slack_max]
    set deficit [expr {$margin - $slack}]
    foreach {bound cell slow_delay} $delay_cells {
      if {$deficit <= $bound} break
    }
    if {$setup ne "" && $setup < $setup_reserve + $slow_delay} {
      puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, setup slack [format %.1f $setup] ps too small to pad"
      continue
    }
    set name "eco_hold_[incr inserted]"
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, $cell as $name"
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}

# only the new cells move
if {$inserted} {
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {$inserted} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_hold_${mode}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# the result, on extracted parasitics again
extract $mode
set after [hold_violations 0]
puts $report "mode $mode: $inserted delay cells, [llength $after] endpoints still missing hold"
foreach entry [lrange $after 0 19] {
  lassign $entry endpoint slack
  puts $report "  [get_full_name $endpoint] [format %.1f $slack] ps"
}
report_worst_slack -max
report_worst_slack -min
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
