source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2.0}]

proc nearest_track {tracks value} {
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($nearest - $value)} {
      set nearest $track
    }
  }
  return $nearest
}

# edge of a partition pin: south, west, east or north of its instance
proc partition_pin_edge {iterm} {
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  if {[$pin yMin] == [$outline yMin]} { return south }
  if {[$pin yMax] == [$outline yMax]} { return north }
  if {[$pin xMin] == [$outline xMin]} { return west }
  return east
}

set partition_west {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wtb_chan"} continue
  set box [$inst getBBox]
  if {$partition_west eq "" || [$box xMin] < $partition_west} {
    set partition_west [$box xMin]
  }
  set partition_top [expr {max($partition_top, [$box yMax])}]
}
if {$partition_west eq ""} {
  utl::error FLW 914 "no partition is placed"
}

# Over a partition the top has only M7, which runs upright, so a port wired to partition pins
# must reach them in a straight line. A port whose pins all lie on partitions' south edges sits
# under them at their mean x on M5, and one that reaches only a west-edge pin of the westmost
# partition sits on the die's west edge in line with it on M4. Other ports wired to partition
# pins also feed the top's logic above the row and are placed with the rows below.
set south_layer [[ord::get_db_tech] findLayer M5]
set south_tracks [[$block findTrackGrid $south_layer] getGridX]
set south_width [expr {[$south_layer getWidth] / double($dbu)}]
set west_layer [[ord::get_db_tech] findLayer M4]
set west_tracks [[$block findTrackGrid $west_layer] getGridY]
set west_width [expr {[$west_layer getWidth] / double($dbu)}]
set in_line {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins {}
  set top_loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "wtb_chan"} {
      lappend pins $iterm
    } else {
      incr top_loads
    }
  }
  if {![llength $pins]} continue
  set edges [lsort -unique [lmap iterm $pins {partition_pin_edge $iterm}]]
  set name [$bterm getName]
  if {$edges eq "south"} {
    set sum 0.0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    set x [nearest_track $south_tracks [expr {$sum / [llength $pins]}]]
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] 0.0] \
      -pin_size [list $south_width 0.192] -force_to_die_boundary
    lappend in_line $name
  } elseif {$edges eq "west" && [llength $pins] == 1 && !$top_loads &&
            [[[[lindex $pins 0] getInst] getBBox] xMin] == $partition_west} {
    set box [[lindex $pins 0] getBBox]
    set y [nearest_track $west_tracks [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    place_pin -pin_name $name -layer M4 -location [list 0.0 [expr {$y / double($dbu)}]] \
      -pin_size [list 0.192 $west_width] -force_to_die_boundary
    lappend in_line $name
  }
}
utl::info FLW 915 "[llength $in_line] ports in line with their partition pins"

# AXI on the north edge, with the fabric clock and reset at its centre
place_pin_row north M5 1.5 [expr {$centre - 1.5}] [list \
  [pin_names {s_axi_aw*}] [pin_names {s_axi_wdata*}]]
place_pin_row north M5 [expr {$centre - 1.5}] [expr {$centre + 1.5}] [list {fab_clk fab_rst_n}]
place_pin_row north M5 [expr {$centre + 1.5}] [expr {$width - 1.5}] [list \
  [pin_names {s_axi_wstrb* s_axi_wvalid s_axi_wlast s_axi_wready}] [pin_names {s_axi_b*}]]

# the rest of scan on the west edge just above the partition row, the register port above it
set row_top [expr {$partition_top / double($dbu)}]
set scan_rest {}
foreach name [pin_names {scan_*}] {
  if {$name ni $in_line} {
    lappend scan_rest $name
  }
}
place_pin_row west M4 [expr {$row_top + 4.0}] [expr {$row_top + 14.0}] [list $scan_rest]
place_pin_row west M4 [expr {$row_top + 16.0}] [expr {$height - 4.0}] [list [pin_names {cfg_*}]]

check_pins_placed
