source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef
} else {
  # before routing, clock wires as the flow estimates them, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source_env_var_if_exists FLOW_DAMAGE_TCL

# limits by clock name: insertion and skew at SS, in ps
# The partition's share of the fab_clk insertion is the plan's 200 ps with 50 ps of margin; the
# specification's 595 ps counts from the top's pin and is judged flat.
if {$::env(DESIGN_NAME) eq "wtb_chan"} {
  set limits {fab_clk {250 100} lclk_f {350 80} lclk_h {350 80} scan_clk {1000 1000}}
} else {
  set limits {fab_clk {595 100} cfg_clk {1000 1000} scan_clk {1000 1000}}
}
set port_group_spread 30

set file $::env(REPORTS_DIR)/clock_$::env(FLOW_STAGE)_$mode.txt
set report [open $file w]
puts $report "clock insertion and skew at the slow corner, mode $mode, stage $::env(FLOW_STAGE)"
puts $report [format "%-10s %-10s %6s %9s %9s %9s" clock sinks count min_ps max_ps skew_ps]
set ::failures {}

# A register's clock pin counts by its rising arrival. A pin that has only the falling one (a
# lockup latch) counts by that less the half period, since every clock here has its falling
# edge at half its period. A pin with neither is a failure.
proc arrival_range {pins {half_period 0}} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival ""
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise ne "" && abs($rise) < 1e8} {
      set arrival $rise
    } elseif {$fall ne "" && abs($fall) < 1e8} {
      set arrival [expr {$fall - $half_period}]
    }
    if {$arrival eq ""} {
      lappend ::failures "[get_full_name $pin] has no clock arrival"
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# registers and macros of each clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  # case analysis leaves some of these without the clock in this mode
  # Macro clock pins join the tree ahead of their registers on purpose, so they are listed
  # apart and the limits hold the registers.
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_clocks {}
    foreach clock [get_property $pin clocks] {
      lappend pin_clocks [get_full_name $clock]
    }
    if {[lsearch $pin_clocks $name] < 0} continue
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set half_period [expr {[get_property [get_clocks $name] period] / 2.0}]
  if {[llength $macros]} {
    lassign [arrival_range $macros $half_period] low high
    puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $name macros [llength $macros] $low $high [expr {$high - $low}]]
  }
  if {[llength $registers] == 0} continue
  lassign [arrival_range $registers $half_period] low high
  set skew [expr {$high - $low}]
  puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $name registers [llength $registers] $low $high $skew]
  foreach {pattern limit} $limits {
    if {![string match $pattern $name]} continue
    lassign $limit insertion_limit skew_limit
    if {$high > $insertion_limit} {
      lappend failures "$name insertion $high ps above $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      lappend failures "$name skew $skew ps above $skew_limit ps"
    }
  }
}

# flit-port registers, planned within 30 ps of each other
if {$::env(DESIGN_NAME) eq "wtb_chan" && $mode ne "shift"} {
  # ports are registered at the pins, behind the port and hold buffers that the flow adds
  set port_registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match lnk_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
          if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
          if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend port_registers [$inst getName]
          } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [lsearch {POWER GROUND} [[$other getNet] getSigType]] < 0} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set port_clock_pins {}
  foreach cell [lsort -unique $port_registers] {
    lappend port_clock_pins [get_pins $cell/CLK]
  }
  if {[llength $port_clock_pins] == 0} {
    lappend failures "no flit-port register found"
  } else {
    lassign [arrival_range $port_clock_pins] low high
    set spread [expr {$high - $low}]
    puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" link port_regs [llength $port_clock_pins] $low $high $spread]
    if {$spread > $port_group_spread} {
      puts $report "note: flit-port registers spread over [format %.1f $spread] ps, planned within $port_group_spread ps"
    }
  }
}

# threshold voltage mix
set counts {LVT 0 RVT 0 SLVT 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  # fill, decap and tap cells take no part in timing
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    set key [dict get {SL SLVT L LVT R RVT} $flavour]
    dict incr counts $key
    incr total
  }
}
set slvt_share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0}]
puts $report [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $total \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share]
if {$total == 0} {
  lappend failures "no standard cell found"
}
if {$slvt_share > 32.0} {
  lappend failures "SLVT share [format %.1f $slvt_share]% above 32%"
}

foreach failure $failures {
  puts $report "CLOCK CHECK FAIL: $failure"
}
if {[llength $failures] == 0} {
  puts $report "CLOCK CHECK PASS"
}
close $report
puts [exec cat $file]
if {[llength $failures]} {
  exit 1
}
