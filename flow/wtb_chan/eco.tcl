source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(FLOW_MODE)
set hold_margin 3
set parasitics $::env(ECO_PARASITICS)
set corner_spef {slow SS typical TT fast FF}

# delay cells by the hold deficit, each about as slow as the deficit at FF, with its delay at SS
# and 10 ps more as the setup it takes
set delay_cells {
  12 HB1xp67_ASAP7_75t_L 36
  18 HB2xp67_ASAP7_75t_L 47
  25 HB3xp67_ASAP7_75t_L 59
  1e9 HB4xp67_ASAP7_75t_L 72
}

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
  # ASAP7's clock gate times its clock arc only when "(ENA) + (!ENA * SE)", which OpenSTA never
  # takes as met with SE held at 1, so in shift every gated register went untimed. These
  # sessions read copies of the sequential libraries without that condition.
  set library_dir $::env(OBJECTS_DIR)/eco_lib
  file mkdir $library_dir
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set file [open $library]
        set text [read $file]
        close $file
        set library $library_dir/[file tail $library]
        set file [open $library w]
        puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $file
      }
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach {corner name} $corner_spef {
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
  exit
}

load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]

# worst hold and least setup over the modes
set hold {}
set setup {}
foreach mode_name $::env(FLOW_MODES) {
  set file [open $::env(RESULTS_DIR)/eco_hold_$mode_name.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] pin slack endpoint
    if {![dict exists $hold $pin] || $slack < [lindex [dict get $hold $pin] 0]} {
      dict set hold $pin [list $slack $endpoint $mode_name]
    }
  }
  close $file
  set file [open $::env(RESULTS_DIR)/eco_setup_$mode_name.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] pin slack
    if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
      dict set setup $pin $slack
    }
  }
  close $file
}

remove_fillers
global_route -start_incremental

# delay cells
set moved {}
set inserted 0
dict for {pin entry} $hold {
  lassign $entry slack endpoint mode_name
  if {$pin eq ""} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), no pin to pad"
    continue
  }
  set pin_setup [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
  set deficit [expr {$hold_margin - $slack}]
  # the cell for the deficit, or the largest smaller one that the setup slack allows
  set cell ""
  foreach {bound candidate slow_delay} $delay_cells {
    if {$pin_setup < $slow_delay} break
    set cell $candidate
    if {$deficit <= $bound} break
  }
  if {$cell eq ""} {
    puts $report "$endpoint [format %.1f $slack] ps ($mode_name), setup slack [format %.1f $pin_setup] ps too small to pad"
    continue
  }
  set name "eco_hold_[incr inserted]"
  set load [get_pins [string map {[ \\[ ] \\]} $pin]]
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

# A new cell abutting a register left its D or SI pin without an access point (DRT-1231), so
# the moving cells keep a site of space on each side.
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
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router stopped on these untouched pins without an access point (DRT-1231) while the
# padding was rerouted, so their nets are rerouted too.
foreach {name pin} {
  {u_dsc_queue.entry_data\[1366\]$_DFFE_PP_} SI
  {u_dsc_queue.entry_data\[317\]$_DFFE_PP_} D
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend changed_nets $net
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts $report "$inserted delay cells, [llength $moving] cells placed, [llength $changed_nets] nets rerouted"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
