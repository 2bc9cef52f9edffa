# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# link clock pins straight to the clock switch
# The tree builder buffers each link clock pin's net for its synchronizers, which put two
# buffer levels (60 ps) ahead of the switch. The switch's gate takes the pin's net itself.
set block [ord::get_db_block]
foreach {port gate} {lclk_f u_clk_switch.u_gate_f lclk_h u_clk_switch.u_gate_h} {
  set bterm [$block findBTerm $port]
  set inst [$block findInst $gate]
  if {$bterm eq "NULL" || $inst eq "NULL"} continue
  set iterm [$inst findITerm A]
  if {[$iterm getNet] eq [$bterm getNet]} continue
  $iterm disconnect
  $iterm connect [$bterm getNet]
  utl::info FLW 934 "$gate/A now on the $port pin's net"
}
estimate_parasitics -placement

# registers straight on their clock gate
# The tree builder builds a subtree below every clock gate, three BUFx24 in two levels even for
# a copy with seven registers. In the top these were some 3,000 BUFx24 and their nets in the
# distributor band, where the router's first pass found 17% of its violations on clock nets,
# and they put two buffer levels behind each gate. Where a gate's subtree holds at most
# CTS_GATE_DIRECT_LOADS registers, the registers go onto the gate's own net and the subtree's
# buffers go.
if {[info exists ::env(CTS_GATE_DIRECT_LOADS)] && $::env(CTS_GATE_DIRECT_LOADS) > 0} {
  set collapsed 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set buffers {}
    set buffer_nets {}
    set sinks {}
    set level [list $gclk]
    while {[llength $level]} {
      set next {}
      foreach net $level {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]} {
            lappend buffers $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
              lappend next $out
              lappend buffer_nets $out
            }
          } else {
            lappend sinks $iterm
          }
        }
      }
      set level $next
    }
    if {![llength $buffers] || [llength $sinks] > $::env(CTS_GATE_DIRECT_LOADS)} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gclk
    }
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach net $buffer_nets {
      odb::dbNet_destroy $net
    }
    incr collapsed
    incr removed [llength $buffers]
  }
  utl::info FLW 937 "$collapsed clock gates drive their registers directly, $removed tree buffers removed"
  estimate_parasitics -placement
}

# SRAM, ring and partition clock pins back on the tree
# Each memory pin joins the ungated branch net nearest to it among those that arrive 40 to
# 120 ps before the latest leaf of its tree, so that the macro is clocked a little ahead of the
# registers around it. A partition's pin joins a branch that arrives its own tree's insertion
# (BLOCK_CLOCK_LATENCY_PS) before the latest leaf, so that its registers and the top's are
# clocked together.
# branch nets of a clock below a net, each with its driver's arrival and location; a pin's net
# counts from the pin, and the walk passes the test muxes at the clock roots
proc branch_arrivals {root} {
  set level [list $root]
  set branches {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lassign [$inst getLocation] x y
        dict set branches $net [list $arrival $x $y]
      } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        dict set branches $net [list 0.0 [$box xMin] [$box yMin]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && !([string match AO22* $master] && [string match *clk_mux.u_mux [$inst getName]])} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set level $next
  }
  return $branches
}

proc place_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {max(0, $x)}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

set ::macro_clock_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry [concat $::macro_clock_pins $::block_clock_pins] {
  lassign $entry iterm root
  set partition [expr {[lsearch -exact $::block_clock_pins $entry] >= 0}]
  if {$partition} {
    set root [[ord::get_db_block] findNet $root]
  }
  set branches [branch_arrivals $root]
  set latest [tcl::mathfunc::max {*}[lmap value [dict values $branches] {lindex $value 0}]]
  set macro [$iterm getInst]
  set box [$macro getBBox]
  if {$partition} {
    # the pin's own location, on the partition's edge
    set pin_box [$iterm getBBox]
    set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set target [expr {$latest - $::env(BLOCK_CLOCK_LATENCY_PS)}]
    set low -1e9
    set high [expr {$target + 20}]
  } else {
    lassign [$macro getLocation] macro_x macro_y
    set target [expr {$latest - 80}]
    set low [expr {$latest - 120}]
    set high [expr {$latest - 40}]
  }
  # nearest branch in the window, each ps from the target counting as 2 um
  set best $root
  set best_score 1e12
  lassign [dict get $branches $root] root_arrival best_x best_y
  dict for {net value} $branches {
    lassign $value arrival x y
    if {$arrival > $high || $arrival < $low} continue
    set distance [expr {double(abs($x - $macro_x) + abs($y - $macro_y)) / $dbu}]
    set score [expr {$distance + 2.0 * abs($arrival - $target)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_x $x
      set best_y $y
    }
  }
  set name "macro_clock_[incr ::macro_clock_count]"
  if {$partition} {
    # a partition pin may lie far from its branch: a buffer every 60 um or so on the way
    set distance [expr {double(abs($best_x - $macro_x) + abs($best_y - $macro_y)) / $dbu}]
    set hops [expr {int($distance / 60.0)}]
    set net $best
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set fraction [expr {double($hop) / ($hops + 1)}]
      set x [expr {int($best_x + $fraction * ($macro_x - $best_x))}]
      set y [expr {int($best_y + $fraction * ($macro_y - $best_y))}]
      set net [place_clock_buffer "${name}_hop$hop" $net $x $y]
    }
    set pin_y [expr {$macro_y > ([$box yMin] + [$box yMax]) / 2 ? $macro_y + 2000 : $macro_y - 2000}]
    set net [place_clock_buffer $name $net $macro_x $pin_y]
    utl::info FLW 935 "[$macro getName]/fab_clk driven by $name over $hops more buffers from [$best getName], aimed at [format %.1f $target] ps of [format %.1f $latest]"
  } else {
    # a buffer of its own beside the pin, so that the branch keeps its slew
    set net [place_clock_buffer $name $best [expr {[$box xMin] - 2000}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    utl::info FLW 931 "[$macro getName]/[[$iterm getMTerm] getName] driven by $name from [$best getName]"
  }
  $iterm connect $net
}
detailed_placement
estimate_parasitics -placement

# tree and hold before repair
report_clock_skew -setup > $::env(REPORTS_DIR)/4_cts_skew.txt
report_clock_latency -include_internal_latency >> $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_cts_hold_before.txt

repair_timing_helper -setup

# The platform bars the HB delay cells with every other xp cell, so hold repair would spend
# buffer chains on the flit ports' planned padding. They are freed for hold repair only.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

detailed_placement
check_placement -verbose
