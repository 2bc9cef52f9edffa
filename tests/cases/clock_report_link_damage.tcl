# Three registers are damaged. Behind the link clock mux one arrives 150 ps late and another
# loses the full-rate clock; a register of the fabric domain loses fab_clk, and with it every
# clock. The clock report must name all three.
set registers [lsort [lmap pin [all_registers -clock lclk_f -clock_pins] {get_full_name $pin}]]
set late [get_pins [lsearch -inline -glob $registers u_link_tx.lnk_tx_data*]]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $late 150
set stopped [get_pins [lsearch -inline -glob $registers u_link_rx.*]]
set_clock_sense -stop_propagation -clocks [get_clocks lclk_f] $stopped
set fabric [lsort [lmap pin [all_registers -clock fab_clk -clock_pins] {get_full_name $pin}]]
set unclocked [get_pins [lsearch -inline -glob $fabric u_dsc_queue.*]]
set_clock_sense -stop_propagation -clocks [get_clocks fab_clk] $unclocked
puts "damage: [get_full_name $late] 150 ps late, [get_full_name $stopped] without lclk_f,\
  [get_full_name $unclocked] without fab_clk"
