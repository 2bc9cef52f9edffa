source $::env(SCRIPTS_DIR)/util.tcl

# the sequential libraries without the clock gate's arc condition
source $::env(PROJECT_ROOT)/flow/common/mode_libraries.tcl
read_mode_libraries $::env(OBJECTS_DIR)/hold_lib
read_db $::env(RESULTS_DIR)/4_cts.odb

# The flow repairs hold with its own constraints, which time full rate only, and it leaves a
# few endpoints behind (RSZ-0064), such as scan inputs whose first flop sits late on its tree.
# After the tree is built, each mode's own constraints are read in a session of their own,
# since a second read_sdc adds to the first rather than replacing it, and the endpoints left
# get delay cells.
set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set margin 8
set setup_reserve 10
source $::env(PROJECT_ROOT)/flow/common/delay_cells.tcl
set report [open $::env(REPORTS_DIR)/hold_pad_$mode.txt w]

proc hold_violations {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$margin}]] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

# the pin that takes the delay cell: the register's input, or the output buffer's input ahead of
# a port
proc port_delay_pin {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  # A partition's output that drives the port straight has no input of its own to pad: its
  # first input pin took a chain of 300 cells that way in shift.
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# A partition pin that a port drives straight is left alone: the partition fills the edge
# below it, so a cell there stands beside the partition and the net runs sideways over it.
proc delay_pin {endpoint} {
  if {[get_property $endpoint is_port]} {
    return [port_delay_pin [get_full_name $endpoint]]
  }
  set iterm [sta::sta_to_db_pin $endpoint]
  if {[[[$iterm getInst] getMaster] isBlock] && [llength [[$iterm getNet] getBTerms]]} {
    return ""
  }
  return $endpoint
}

# Setup slack is known only in the session's own mode, and a delay cell serves every mode. Each
# session leaves the setup slack of every pin that could take a cell, and the later ones pad a
# pin only within the least slack that any mode left.
set setup_file $::env(RESULTS_DIR)/hold_pad_setup.tsv
set recorded {}
if {$mode eq [lindex $::env(FLOW_MODES) 0]} {
  file delete $setup_file
} elseif {[file exists $setup_file]} {
  set file [open $setup_file]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name slack
    dict set recorded $name $slack
  }
  close $file
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  set name [get_full_name $pin]
  if {[dict exists $::recorded $name]} {
    set earlier [dict get $::recorded $name]
    if {$slack eq "" || $earlier < $slack} {
      set slack $earlier
    }
  }
  return $slack
}

set block [ord::get_db_block]
set before [llength [hold_violations 0]]
puts $report "mode $mode: [llength [hold_violations $margin]] endpoints within $margin ps of hold, $before missing it"

set inserted 0
for {set round 1} {$round <= 2} {incr round} {
  set changed 0
  foreach entry [hold_violations $margin] {
    lassign $entry endpoint slack
    set pin [delay_pin $endpoint]
    if {$pin eq "" || [llength $pin] != 1} {
      puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, not padded"
      continue
    }
    set setup [setup_slack $pin]
    set deficit [expr {$margin - $slack}]
    set cell [delay_cell $deficit [expr {$setup eq "" ? 1e9 : $setup - $setup_reserve}]]
    if {$cell eq ""} {
      puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, setup slack [format %.1f $setup] ps too small to pad"
      continue
    }
    set name "hold_pad_${mode}_[incr inserted]"
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    puts $report "round $round: [get_full_name $endpoint] [format %.1f $slack] ps, $cell as $name"
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}

# only the new cells move
# They are not marked dont_touch: hold repair after global routing then stops with RSZ-3009 on
# a register whose only load is such a cell.
if {$inserted} {
  foreach inst [$block getInsts] {
    if {![string match hold_pad_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
}

set file [open $setup_file w]
set candidates [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]]
foreach port [all_outputs] {
  set pin [port_delay_pin [get_full_name $port]]
  if {[llength $pin] == 1} {
    lappend candidates $pin
  }
}
foreach pin $candidates {
  set slack [setup_slack $pin]
  if {$slack ne "" && $slack < 1e8} {
    puts $file "[get_full_name $pin]\t$slack"
  }
}
close $file

set after [hold_violations 0]
puts $report "mode $mode: $inserted delay cells, [llength $after] endpoints still missing hold"
foreach entry [lrange $after 0 19] {
  lassign $entry endpoint slack
  puts $report "  [get_full_name $endpoint] [format %.1f $slack] ps"
}
close $report
write_db $::env(RESULTS_DIR)/4_cts.odb
