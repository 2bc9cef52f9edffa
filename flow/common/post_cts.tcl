# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM and ring clock pins back on the tree
# Each pin joins the ungated branch net nearest to it among those that arrive 40 to 120 ps
# before the latest leaf of its tree, so that the macro is clocked a little ahead of the
# registers around it.
set ::macro_clock_count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set level [list $root]
  set branches {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        dict set branches $net $arrival
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set level $next
  }
  set latest [tcl::mathfunc::max {*}[dict values $branches]]
  lassign [[$iterm getInst] getLocation] macro_x macro_y
  set best $root
  set best_distance 1e12
  dict for {net arrival} $branches {
    if {$arrival > $latest - 40 || $arrival < $latest - 120} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # a buffer of its own beside the pin, so that the branch keeps its slew
  set macro [$iterm getInst]
  set name "macro_clock_[incr ::macro_clock_count]"
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  $buffer setLocation [expr {max(0, [$box xMin] - 2000)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "[$macro getName]/[[$iterm getMTerm] getName] driven by $name from [$best getName]"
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
