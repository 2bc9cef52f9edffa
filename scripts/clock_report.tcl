source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(FLOW_MODE)

# gated registers carry scan_clk's rising edge in shift only on these copies
source $::env(PROJECT_ROOT)/flow/common/mode_libraries.tcl
read_mode_libraries $::env(OBJECTS_DIR)/clock_lib_$mode
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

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
# The partition's fab_clk registers are listed without a limit: the specification's 595 ps and
# 100 ps count from the top's pin to every flop, and are judged on the top (make top-clocks)
# and flat.
if {$::env(DESIGN_NAME) eq "wtb_chan"} {
  set limits {lclk_f {350 80} lclk_h {350 80} scan_clk {1000 1000}}
} else {
  set limits {fab_clk {595 100} cfg_clk {1000 1000} scan_clk {1000 1000}}
}
set port_group_spread 30

set file $::env(REPORTS_DIR)/clock_$::env(FLOW_STAGE)_$mode.txt
if {[info exists ::env(FLOW_DAMAGE_TCL)] && $::env(FLOW_DAMAGE_TCL) ne ""} {
  set file $::env(REPORTS_DIR)/clock_$::env(FLOW_STAGE)_${mode}_damaged.txt
}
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

# the database's name of a timing pin, as the walk below records it
proc odb_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# registers behind the link clock mux
# The lclk limits hold from the partition pin through the glitch-free mux, so they count
# exactly the registers that the mux output reaches, through buffers, clock gates and the test
# mux. The switch's own synchronizers sit on the pin nets ahead of the mux and are timed by STA.
# In each functional mode every one of these registers must carry that mode's link clock.
set link_mux [[ord::get_db_block] findInst u_clk_switch.u_merge]
set behind_mux {}
if {$link_mux ne "NULL"} {
  set nets [list [[$link_mux findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
          if {$pin eq "CLK"} {
            dict set behind_mux [$inst getName]/CLK 1
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK") \
          || [string match *test_mux.u_mux [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $behind_mux] == 0} {
    lappend ::failures "no register behind the link clock mux u_clk_switch.u_merge"
  }
  set mode_clock [dict get {full lclk_f half lclk_h shift ""} $mode]
  if {$mode_clock ne ""} {
    set missing 0
    foreach pin [all_registers -clock_pins] {
      set name [odb_pin_name $pin]
      if {![dict exists $behind_mux $name]} continue
      set found 0
      foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] eq $mode_clock} {
          set found 1
        }
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {!$found || !(($rise ne "" && abs($rise) < 1e8) || ($fall ne "" && abs($fall) < 1e8))} {
        if {[incr missing] <= 5} {
          lappend ::failures "$name is behind the link clock mux but has no $mode_clock arrival"
        }
      }
    }
    if {$missing > 5} {
      lappend ::failures "[expr {$missing - 5}] more registers behind the link clock mux have no $mode_clock arrival"
    }
  }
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
  # a link clock's registers ahead of the mux are listed apart, without limits
  if {[string match lclk_* $name] && [dict size $behind_mux]} {
    set switch_registers {}
    set mux_registers {}
    foreach pin $registers {
      if {[dict exists $behind_mux [odb_pin_name $pin]]} {
        lappend mux_registers $pin
      } else {
        lappend switch_registers $pin
      }
    }
    if {[llength $switch_registers]} {
      lassign [arrival_range $switch_registers $half_period] low high
      puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $name ahead_mux [llength $switch_registers] $low $high [expr {$high - $low}]]
    }
    set registers $mux_registers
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
      # the five latest registers by name
      set late {}
      foreach pin $registers {
        set arrival [lindex [arrival_range [list $pin] $half_period] 1]
        if {$arrival > $insertion_limit} {
          lappend late [list [get_full_name $pin] $arrival]
        }
      }
      foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 4] {
        lappend failures "[lindex $entry 0] at [format %.1f [lindex $entry 1]] ps"
      }
    }
    if {$skew > $skew_limit} {
      lappend failures "$name skew $skew ps above $skew_limit ps"
    }
  }
}

# Every register of the level carries a clock in every mode, so a register that the tree or the
# constraints leave without one fails here rather than drop out of the counts above. A block's
# clock pin (a partition's view at the top) is counted apart, since a mode leaves off it the
# clocks that the mode does not create, such as scan_clk outside shift and the link clocks in it.
set clockless {}
set clockless_blocks 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
    incr clockless_blocks
  } else {
    lappend clockless [get_full_name $pin]
  }
}
puts $report "registers without a clock: [llength $clockless], block clock pins without one: $clockless_blocks"
if {[llength $clockless]} {
  lappend failures "[llength $clockless] registers carry no clock in $mode, such as [join [lrange [lsort $clockless] 0 2] {, }]"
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
