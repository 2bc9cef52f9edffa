source $::env(SCRIPTS_DIR)/util.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/4_cts.odb

set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/ports.sdc

# Flit output hold at FF and output setup at SS leave each output a window of about 27 ps at
# SS, while the outputs' clock arrivals and register-to-pin paths spread over about 60 ps (run
# chan-route-6), so no common padding fits. Each output gets its own delay, raised or lowered
# one step at a time by its own two slacks. The hold target allows for the drift from this
# stage's estimate to sign-off (up to 5 ps at FF, which also made setup 9 ps better) and keeps
# about 6 ps for flat timing, which reads partition hold 4 to 6 ps worse.
set target 12
set setup_reserve 3
# Steps: the output buffer in RVT, then a delay cell ahead of it as well. The last column is
# the setup that a step takes at SS, for the half-rate session, which cannot time full rate.
set steps {
  {}                  0
  {swap}              8
  {swap BUFx2_ASAP7_75t_R}   40
  {swap HB1xp67_ASAP7_75t_L} 42
  {swap HB2xp67_ASAP7_75t_L} 52
  {swap HB3xp67_ASAP7_75t_L} 64
}
set top_step [expr {[llength $steps] / 2 - 1}]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_*}]
set report [open $::env(REPORTS_DIR)/output_hold_$mode.txt w]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_slack {port side} {
  set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# the output buffer that drives the port, and the delay cell ahead of it if there is one
proc output_buffer {port} {
  set driver [[[$::block findBTerm [get_full_name $port]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}
proc delay_cell {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match output_hold_* [[$driver getInst] getName]]} {
    return "NULL"
  }
  return [$driver getInst]
}

# a step made real: the buffer's flavour and the delay cell
proc apply_step {port step} {
  set buffer [output_buffer $port]
  lassign [lindex $::steps [expr {2 * $step}]] swap cell
  set name [[$buffer getMaster] getName]
  regsub {_(L|SL|R)$} $name {} base
  set flavour [expr {$swap eq "swap" ? "R" : [dict get $::flavours [$buffer getName]]}]
  if {$name ne "${base}_$flavour"} {
    $buffer swapMaster [$::db findMaster ${base}_$flavour]
  }
  set current [delay_cell $buffer]
  if {$cell eq "" && $current ne "NULL"} {
    set input [[$current findITerm A] getNet]
    set output [[$current findITerm Y] getNet]
    set load [$buffer findITerm A]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $current
    odb::dbNet_destroy $output
    # the resizer's next insertion stops on the removed net's parasitics (EST-0104) unless they
    # are estimated again first
    estimate_parasitics -placement
  } elseif {$cell ne "" && $current eq "NULL"} {
    set pin [get_pins [$buffer getName]/A]
    set name "output_hold_[string map {[ _ ] {}} [get_full_name $port]]"
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  } elseif {$cell ne "" && [[$current getMaster] getName] ne $cell} {
    $current swapMaster [$::db findMaster $cell]
  }
}

# The full-rate session leaves each output's setup slack, which binds the half-rate session,
# less the setup of the steps that it adds there.
set setup_file $::env(RESULTS_DIR)/output_hold_setup.tsv
set recorded {}
if {$mode ne "full" && [file exists $setup_file]} {
  set file [open $setup_file]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name slack step flavour
    dict set recorded $name [list $slack $step $flavour]
  }
  close $file
}
proc setup_slack {port step} {
  set slack [port_slack $port max]
  set name [get_full_name $port]
  if {[dict exists $::recorded $name]} {
    lassign [dict get $::recorded $name] earlier earlier_step
    set earlier [expr {$earlier - [lindex $::steps [expr {2 * $step + 1}]] + [lindex $::steps [expr {2 * $earlier_step + 1}]]}]
    if {$slack eq "" || $earlier < $slack} {
      set slack $earlier
    }
  }
  return $slack
}

# each output's step and its buffer's own flavour, as the full-rate session left them
set ports {}
set flavours {}
foreach port $link_outputs {
  set name [get_full_name $port]
  set buffer [output_buffer $port]
  if {$buffer eq "NULL" || [$buffer findITerm A] eq "NULL"} {
    puts $report "$name: no output buffer"
    continue
  }
  regexp {_(L|SL|R)$} [[$buffer getMaster] getName] -> flavour
  set step 0
  if {[dict exists $recorded $name]} {
    lassign [dict get $recorded $name] slack step flavour
  }
  dict set flavours [$buffer getName] $flavour
  dict set ports $name $step
}

# Each round raises every output short of the target by one step where its setup allows that
# step, and lowers every output that has fallen below the setup reserve by one, which is then
# not raised again.
set ceiling {}
for {set round 1} {$round <= 8} {incr round} {
  set raised 0
  set lowered 0
  dict for {name step} $ports {
    set port [get_ports $name]
    set hold [port_slack $port min]
    set setup [setup_slack $port $step]
    if {$hold eq "" || $setup eq ""} continue
    if {$setup < $setup_reserve && $step > 0} {
      incr step -1
      incr lowered
      dict set ceiling $name $step
    } elseif {$hold < $target && $step < $top_step && (![dict exists $ceiling $name] || $step < [dict get $ceiling $name])} {
      set cost [expr {[lindex $steps [expr {2 * ($step + 1) + 1}]] - [lindex $steps [expr {2 * $step + 1}]]}]
      if {$setup - $cost < $setup_reserve && $mode ne "full"} continue
      if {$setup - $cost / 2 < $setup_reserve} continue
      incr step
      incr raised
    } else {
      continue
    }
    apply_step $port $step
    dict set ports $name $step
    puts $report [format "round %d: %s hold %.1f ps, setup %.1f ps, step %d" $round $name $hold $setup $step]
  }
  estimate_parasitics -placement
  puts $report "round $round: $raised raised, $lowered lowered"
  if {$raised == 0 && $lowered == 0} break
}
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_*}]

# only the new cells move, and the cells locked here are released again, the taps staying locked
set held {}
foreach inst [$block getInsts] {
  if {![string match output_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

set worst_hold 1e9
set worst_setup 1e9
set counts {}
set file ""
if {$mode eq "full"} {
  set file [open $setup_file w]
}
dict for {name step} $ports {
  set port [get_ports $name]
  set hold [port_slack $port min]
  set setup [port_slack $port max]
  dict incr counts $step
  if {$hold ne ""} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  if {$setup ne ""} {
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {$file ne ""} {
      puts $file "$name\t$setup\t$step\t[dict get $flavours [[output_buffer $port] getName]]"
    }
  }
}
if {$file ne ""} {
  close $file
}
puts $report [format "mode %s: outputs by step %s, flit output hold %.1f ps, output setup %.1f ps" $mode \
  [lsort -integer -stride 2 -index 0 $counts] $worst_hold $worst_setup]
close $report
write_db $::env(RESULTS_DIR)/4_cts.odb
