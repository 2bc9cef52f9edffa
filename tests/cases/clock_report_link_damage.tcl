# Two registers behind the link clock mux are damaged: one arrives 150 ps late, and the
# other loses the full-rate clock. The clock report must name both.
set registers [lsort [lmap pin [all_registers -clock lclk_f -clock_pins] {get_full_name $pin}]]
set late [get_pins [lsearch -inline -glob $registers u_link_tx.lnk_tx_data*]]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $late 150
set stopped [get_pins [lsearch -inline -glob $registers u_link_rx.*]]
set_clock_sense -stop_propagation -clocks [get_clocks lclk_f] $stopped
puts "damage: [get_full_name $late] 150 ps late, [get_full_name $stopped] without lclk_f"
