proc cell_census {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 macros 0 flops 0 scan_flops 0 clock_gates 0 L 0 R 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  dict set counts cell_area $cell_area
  dict set counts macro_area $macro_area
  dict set counts core_area $core_area
  dict set counts utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  dict set counts slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]
  return $counts
}

proc slack_summary {} {
  set lines {}
  foreach name [sta::scenes] {
    set setup [sta::worst_slack -max -scene $name]
    set setup_tns [sta::total_negative_slack -max -scene $name]
    set hold [sta::worst_slack -min -scene $name]
    set hold_tns [sta::total_negative_slack -min -scene $name]
    lappend lines [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $name $setup $setup_tns $hold $hold_tns]
  }
  return $lines
}

proc write_flow_summary {file} {
  set census [cell_census]
  set report [open $file w]
  foreach line [slack_summary] {
    puts $report $line
  }
  puts $report [format "cells %d  flops %d  scan flops %d  clock gates %d  macros %d" \
    [dict get $census cells] [dict get $census flops] [dict get $census scan_flops] \
    [dict get $census clock_gates] [dict get $census macros]]
  puts $report [format "cell area %.1f um2  macro area %.1f um2  core %.1f um2  utilization %.1f%%" \
    [dict get $census cell_area] [dict get $census macro_area] [dict get $census core_area] \
    [dict get $census utilization]]
  puts $report [format "Vt cells  LVT %d  RVT %d  SLVT %d (%.1f%%)" [dict get $census L] \
    [dict get $census R] [dict get $census SL] [dict get $census slvt_share]]
  close $report
  puts [exec cat $file]
}
