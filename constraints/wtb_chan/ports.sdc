# fabric side, registered at both ends
set fabric_inputs [get_ports {fab_rst dsc_valid dsc_kind* dsc_data* ret_credit set_window*}]
set fabric_outputs [get_ports {dsc_credit* dsc_pop ret_valid ret_data*}]

# link side, registered at the pins
set link_inputs [get_ports {lnk_tx_ready lnk_rx_data* lnk_rx_valid lnk_txack_*}]
set link_outputs [get_ports {lnk_tx_data* lnk_tx_seq* lnk_tx_valid lnk_rx_ready lnk_rxack_*}]

# scan
# The stitching takes the link domain last, so chains 6 and 7 start there and the others in the
# fabric domain (scan_chains.txt of the placed database lists each chain's trees).
set scan_inputs [get_ports scan_in*]
set scan_fabric_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_link_inputs [get_ports {scan_in[6] scan_in[7]}]
set scan_outputs [get_ports scan_out*]
