source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2.0}]

# Link ports go straight down from the partition pin that each one feeds, so they sit under
# their partition at that pin's x. A port that feeds every partition sits at the mean of its
# pins.
set tech_layer [[ord::get_db_tech] findLayer M5]
set track_grid [$block findTrackGrid $tech_layer]
set tracks [$track_grid getGridX]
set pin_width [expr {[$tech_layer getWidth] / double($dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(lnk\d_|lclk_[fh]\d|lrst_n\d|phy_)} $name]} continue
  set sum 0.0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "wtb_chan"} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    utl::error FLW 913 "port $name reaches no partition pin"
  }
  set x [expr {$sum / $count}]
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($nearest - $x)} {
      set nearest $track
    }
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {$nearest / double($dbu)}] 0.0] \
    -pin_size [list $pin_width 0.192] -force_to_die_boundary
}

# AXI on the north edge, with the fabric clock and reset at its centre
place_pin_row north M5 1.5 [expr {$centre - 1.5}] [list \
  [pin_names {s_axi_aw*}] [pin_names {s_axi_wdata*}]]
place_pin_row north M5 [expr {$centre - 1.5}] [expr {$centre + 1.5}] [list {fab_clk fab_rst_n}]
place_pin_row north M5 [expr {$centre + 1.5}] [expr {$width - 1.5}] [list \
  [pin_names {s_axi_wstrb* s_axi_wvalid s_axi_wlast s_axi_wready}] [pin_names {s_axi_b*}]]

# scan low on the west edge, beside the first partition, and the register port above it
place_pin_row west M4 4.0 40.0 [list [pin_names {scan_*}]]
place_pin_row west M4 80.0 [expr {$height - 4.0}] [list [pin_names {cfg_*}]]

check_pins_placed
