set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# instances of a master, by name without the escapes of the flat netlist
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc macro_named {master_name part} {
  foreach entry [macros_of $master_name] {
    if {[string first $part [lindex $entry 0]] >= 0} {
      return $entry
    }
  }
  return {}
}

proc place_macro_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s at (%.3f, %.3f)" [$inst getName] $x $y]
}

# origins on the site and M5 pitch in x, and on rows and M4 tracks in y
set x_grid 0.432
set y_grid 2.16

# partitions in a row on the south edge, fabric side north, with 12 um channels between them
set partitions [macros_of wtb_chan]
if {[llength $partitions] != 4} {
  utl::error FLW 904 "expected four partitions, found [llength $partitions]"
}
set channel 12.0
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_pitch [expr {floor(($partition_width + $channel) / $x_grid) * $x_grid}]
set row_width [expr {3 * $partition_pitch + $partition_width}]
set first [expr {floor(($centre_x - $row_width / 2.0) / $x_grid) * $x_grid}]
set partition_y [expr {ceil($core_y / $y_grid) * $y_grid}]
set index 0
foreach entry $partitions {
  place_macro_at [lindex $entry 1] [expr {$first + $index * $partition_pitch}] $partition_y
  incr index
}

# The distributor band lies over the partitions and the SRAM row above it, centred on the
# descriptor register, interleaved by bank so that the bank mux stays short. Each SRAM keeps a
# channel on its west side, where all its pins are.
set band 60.0
set sram_channel 6.0
set srams {}
foreach k {0 1 2 3} {
  foreach b {0 1} {
    lappend srams [macro_named fakeram_256x128 "g_bank\[$b\].g_data\[$k\]."]
  }
}
foreach b {0 1} {
  lappend srams [macro_named fakeram_256x64 "g_bank\[$b\]."]
}
if {[llength $srams] != 10 || [lsearch $srams {}] >= 0} {
  utl::error FLW 905 "expected eight data and two strobe SRAMs by bank, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($dbu)}]
set sram_pitch [expr {ceil(($sram_width + $sram_channel) / $x_grid) * $x_grid}]
set sram_row [expr {10 * $sram_pitch}]
set x [expr {floor(($centre_x - $sram_row / 2.0 + $sram_channel) / $x_grid) * $x_grid}]
set sram_y [expr {ceil(($partition_y + $partition_height + $band) / $y_grid) * $y_grid}]
foreach entry $srams {
  set inst [lindex $entry 1]
  place_macro_at $inst $x $sram_y
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  # pin channel, kept free of logic but open to repair buffers
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x - $sram_channel) * $dbu)}] [expr {round($sram_y * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round(($sram_y + $height) * $dbu)}]]
  $blockage setSoft
  set x [expr {$x + $sram_pitch}]
}
