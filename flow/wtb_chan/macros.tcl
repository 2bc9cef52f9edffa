set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ring macros in flit order, macro n holding flit bits 64n to 64n+63
set ring {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend ring [list [$inst getName] $inst]
  }
}
if {[llength $ring] != 4} {
  utl::error FLW 901 "expected four ring macros, found [llength $ring]"
}
set ring [lsort -dictionary -index 0 $ring]

# The row runs across the middle from the west edge and ends west of the centre, above the TX
# pins. Each macro keeps a channel on its west side, where all its pins are.
set channel 6.0
set master [[lindex $ring 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# origins on the site and M5 pitch in x, and on rows and M4 tracks in y; the pitch is rounded
# up, so every channel keeps its full width
set x_grid 0.432
set y_grid 2.16
set pitch [expr {ceil(($channel + $width) / $x_grid) * $x_grid}]
set first [expr {ceil(($core_x + $channel) / $x_grid) * $x_grid}]
if {$first + 3 * $pitch + $width > $centre_x} {
  utl::error FLW 906 "the ring macros do not fit west of the centre"
}
set y [expr {round(($centre_y - $height / 2.0) / $y_grid) * $y_grid}]

set index 0
foreach entry $ring {
  set inst [lindex $entry 1]
  set x [expr {$first + $index * $pitch}]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  # pin channel, kept free of logic but open to repair buffers
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x - $channel) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  $blockage setSoft
  utl::info FLW 902 [format "ring macro %s at (%.3f, %.3f)" [$inst getName] $x $y]
  incr index
}
