source $::env(SCRIPTS_DIR)/util.tcl

# Flit output hold is settled on the routed database with extracted wires, one corner a
# session: the placement and global-route estimates read the link tree about 5 ps late at FF
# and the output paths slow at SS, so every earlier repair saw output hold 6 to 15 ps better
# and output setup far worse than sign-off (run chan-route-7). Only thresholds change here:
# cells keep their footprint and pins, so the routing stands. Extraction rewrites the wires in
# the database (run chan-route-8), so the fast and slow sessions only write the list of swaps,
# and a last session applies it to the routed database without extracting.
set corner $::env(ROUTE_HOLD_CORNER)
set swap_file $::env(RESULTS_DIR)/route_hold_swaps.tsv
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
if {$corner eq "apply"} {
  set file [open $swap_file]
  set swapped 0
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name inst from to
    [$block findInst $inst] swapMaster [$db findMaster $to]
    incr swapped
  }
  close $file
  utl::info FLW 980 "$swapped threshold swaps applied"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/full.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# the timer takes the extracted wires only from a SPEF
write_spef $::env(OBJECTS_DIR)/route_hold_$::env(ROUTE_HOLD_CORNER).spef
read_spef $::env(OBJECTS_DIR)/route_hold_$::env(ROUTE_HOLD_CORNER).spef
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/ports.sdc

# Hold at FF is raised to 7 ps, 1 ps above the 6 ps that flat timing takes from partition hold,
# since half rate reads its outputs about 1 ps earlier. Setup at SS keeps 3 ps.
set hold_target 7
set setup_reserve 3
set report [open $::env(REPORTS_DIR)/route_hold_$corner.txt w]

proc port_slack {port side} {
  set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# cells between the output's register and its pin that drive nothing else, from the pin back,
# then the register itself, whose other paths the slow corner checks
proc path_cells {port} {
  set cells {}
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend cells $inst
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + [llength [$net getBTerms]] != 1} break
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# the least setup slack of the paths that a cell launches or passes
proc cell_setup {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# one threshold slower, or "" where there is none
proc slower {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master $to next]} {
      return $next
    }
  }
  return ""
}

if {$corner eq "fast"} {
  # Each output short of the target takes the slower threshold on one of its path cells at a
  # time, from the pin back.
  set file [open $swap_file w]
  set swapped 0
  foreach port $link_outputs {
    set hold [port_slack $port min]
    if {$hold eq "" || $hold >= $hold_target} continue
    set start $hold
    foreach inst [path_cells $port] {
      while {$hold < $hold_target} {
        set master [[$inst getMaster] getName]
        set next [slower $master]
        if {$next eq ""} break
        $inst swapMaster [$db findMaster $next]
        puts $file "[get_full_name $port]\t[$inst getName]\t$master\t$next"
        incr swapped
        set hold [port_slack $port min]
      }
      if {$hold >= $hold_target} break
    }
    puts $report [format "%s hold %.1f ps, now %.1f ps" [get_full_name $port] $start $hold]
  }
  close $file
  puts $report "$swapped threshold swaps"
} else {
  # The fast session's swaps are applied, and an output whose setup fell below the reserve
  # takes them back, the last first, and so does a register with another path below it.
  set swaps {}
  set file [open $swap_file]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name inst from to
    dict lappend swaps $name [list $inst $from $to]
    [$block findInst $inst] swapMaster [$db findMaster $to]
  }
  close $file
  set undone 0
  set kept {}
  dict for {name entries} $swaps {
    set port [get_ports $name]
    set setup [port_slack $port max]
    set start $setup
    foreach entry [lreverse $entries] {
      lassign $entry inst from to
      set cell [$block findInst $inst]
      if {[string match SDF* $to] && [cell_setup $cell] < $setup_reserve} {
        $cell swapMaster [$db findMaster $from]
        incr undone
        set setup [port_slack $port max]
        continue
      }
      if {$setup eq "" || $setup >= $setup_reserve} {
        lappend kept [list $name $inst $from $to]
        continue
      }
      $cell swapMaster [$db findMaster $from]
      incr undone
      set setup [port_slack $port max]
    }
    if {$start < $setup_reserve} {
      puts $report [format "%s setup %.1f ps, now %.1f ps" $name $start $setup]
    }
  }
  puts $report "$undone threshold swaps taken back"
  set file [open $swap_file w]
  foreach entry [lreverse $kept] {
    puts $file [join $entry "\t"]
  }
  close $file
}

set worst_hold 1e9
set worst_setup 1e9
foreach port $link_outputs {
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set slack [port_slack $port $side]
  if {$slack eq ""} continue
  if {$side eq "min"} {
    set worst_hold [expr {min($worst_hold, $slack)}]
  } else {
    set worst_setup [expr {min($worst_setup, $slack)}]
  }
}
if {$corner eq "fast"} {
  puts $report [format "flit output hold at FF %.1f ps" $worst_hold]
} else {
  puts $report [format "flit output setup at SS %.1f ps" $worst_setup]
}
close $report
