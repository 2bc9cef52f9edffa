source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# link side on the south edge, TX west of the link clocks and RX east of them
set centre [expr {$width / 2.0}]
place_pin_row south M5 1.5 [expr {$centre - 1.5}] [list [pin_names {lnk_tx_* lnk_txack_*}]]
place_pin_row south M5 [expr {$centre - 1.5}] [expr {$centre + 1.5}] [list \
  {lrst_n phy_rate_half lclk_f lclk_h rate_ack link_req}]
place_pin_row south M5 [expr {$centre + 1.5}] [expr {$width - 1.5}] [list [pin_names {lnk_rx_* lnk_rxack_*}]]

# fabric side on the north edge, descriptors west over the ring and returns east
place_pin_row north M5 1.5 [expr {$width - 1.5}] [list \
  [pin_names {dsc_valid dsc_kind* dsc_data*}] \
  {fab_rst fab_clk} \
  [pin_names {ret_* dsc_credit* dsc_pop set_window*}]]

# The chains run west to east through the row of partitions, so scan enters on the west edge.
place_pin_row west M4 [expr {$height / 2.0 - 6.0}] [expr {$height / 2.0 + 6.0}] [list \
  [pin_names {scan_clk scan_mode scan_en scan_in*}]]
place_pin_row east M4 [expr {$height / 2.0 - 6.0}] [expr {$height / 2.0 + 6.0}] [list \
  [pin_names {scan_out*}]]

check_pins_placed
