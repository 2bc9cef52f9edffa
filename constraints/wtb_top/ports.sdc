# AXI write slave, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize*
  s_axi_awburst* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_bready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bid* s_axi_bresp*}]

# register port, west edge
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]

# flit ports, south edge under each partition
foreach channel {0 1 2 3} {
  set link_inputs($channel) [get_ports "lnk${channel}_tx_ready lnk${channel}_rx_data* lnk${channel}_rx_valid lnk${channel}_txack_*"]
  set link_outputs($channel) [get_ports "lnk${channel}_tx_data* lnk${channel}_tx_seq* lnk${channel}_tx_valid lnk${channel}_rx_ready lnk${channel}_rxack_*"]
}

# scan
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
