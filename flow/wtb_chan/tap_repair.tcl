source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# Run chan-route-7 left the taps PLACED after the hold stage, and detailed placement at global
# routing moved some, so 61 cells lay more than 30 um from a tap of their row. A tap has only
# its M1 rails, so on the routed database, ahead of filling, a tap goes into the free sites
# nearest each such cell until every cell has a tap within 25 um in its row.
set limit 25.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_dbu [expr {$limit * $dbu}]

proc add_tap {x y} {
  dict lappend ::taps $y $x
}
proc tap_distance {x y} {
  set nearest 1e12
  if {[dict exists $::taps $y]} {
    foreach tap [dict get $::taps $y] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  return $nearest
}

# cells and taps by row
set taps {}
set tap_master ""
set rows {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_master $master
    add_tap $x $y
  } else {
    lappend cells [list $x $y]
  }
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}]]
}
if {$tap_master eq ""} {
  utl::error FLW 970 "the design has no tap cell"
}
set tap_width [$tap_master getWidth]
set row_of {}
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}

set added 0
foreach cell [lsort -integer -index 0 $cells] {
  lassign $cell far y
  if {[tap_distance $far $y] <= $limit_dbu} continue
  if {![dict exists $row_of $y]} {
    utl::error FLW 971 "no row at [expr {double($y) / $dbu}]"
  }
  set row [dict get $row_of $y]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]

  # the free gap of its row nearest to it, on the site grid
  set best ""
  set edge [$box xMin]
  foreach entry [concat [lsort -integer -index 0 [dict get $rows $y]] [list [list [$box xMax] [$box xMax]]]] {
    lassign $entry start end
    set gap_start [expr {$origin + int(ceil(double($edge - $origin) / $site_width)) * $site_width}]
    if {$gap_start + $tap_width <= $start} {
      set candidate [expr {max($gap_start, min($far, $start - $tap_width))}]
      set candidate [expr {$origin + (($candidate - $origin) / $site_width) * $site_width}]
      if {$candidate >= $gap_start && ($best eq "" || abs($candidate - $far) < abs($best - $far))} {
        set best $candidate
      }
    }
    set edge [expr {max($edge, $end)}]
  }
  if {$best eq "" || abs($best - $far) > $limit_dbu} {
    utl::error FLW 971 "no free site for a tap within $limit um of the cell at ([expr {double($far) / $dbu}], [expr {double($y) / $dbu}])"
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_REPAIR_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $best $y
  $tap setPlacementStatus LOCKED
  add_tap $best $y
  dict lappend rows $y [list $best [expr {$best + $tap_width}]]
  utl::info FLW 972 [format "tap %s at (%.3f, %.3f)" [$tap getName] [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
check_placement -verbose
utl::info FLW 973 "$added taps added"
write_db $::env(RESULTS_DIR)/5_2_route.odb
