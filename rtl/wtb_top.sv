module wtb_top import wtb_pkg::*; (
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    s_axi_awvalid,
  input  logic [7:0]              s_axi_awid,
  input  logic [47:0]             s_axi_awaddr,
  input  logic [7:0]              s_axi_awlen,
  input  logic [2:0]              s_axi_awsize,
  input  logic [1:0]              s_axi_awburst,
  output logic                    s_axi_awready,
  input  logic                    s_axi_wvalid,
  input  logic [511:0]            s_axi_wdata,
  input  logic [63:0]             s_axi_wstrb,
  input  logic                    s_axi_wlast,
  output logic                    s_axi_wready,
  output logic                    s_axi_bvalid,
  output logic [7:0]              s_axi_bid,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_bready,

  input  logic                    lclk_f0,
  input  logic                    lclk_h0,
  input  logic                    lrst_n0,
  output logic [255:0]            lnk0_tx_data,
  output logic [9:0]              lnk0_tx_seq,
  output logic                    lnk0_tx_valid,
  input  logic                    lnk0_tx_ready,
  input  logic [255:0]            lnk0_rx_data,
  input  logic                    lnk0_rx_valid,
  output logic                    lnk0_rx_ready,
  input  logic                    lnk0_txack_valid,
  input  logic                    lnk0_txack_nak,
  input  logic [9:0]              lnk0_txack_seq,
  output logic                    lnk0_rxack_valid,
  output logic                    lnk0_rxack_nak,
  output logic [9:0]              lnk0_rxack_seq,
  input  logic                    lclk_f1,
  input  logic                    lclk_h1,
  input  logic                    lrst_n1,
  output logic [255:0]            lnk1_tx_data,
  output logic [9:0]              lnk1_tx_seq,
  output logic                    lnk1_tx_valid,
  input  logic                    lnk1_tx_ready,
  input  logic [255:0]            lnk1_rx_data,
  input  logic                    lnk1_rx_valid,
  output logic                    lnk1_rx_ready,
  input  logic                    lnk1_txack_valid,
  input  logic                    lnk1_txack_nak,
  input  logic [9:0]              lnk1_txack_seq,
  output logic                    lnk1_rxack_valid,
  output logic                    lnk1_rxack_nak,
  output logic [9:0]              lnk1_rxack_seq,
  input  logic                    lclk_f2,
  input  logic                    lclk_h2,
  input  logic                    lrst_n2,
  output logic [255:0]            lnk2_tx_data,
  output logic [9:0]              lnk2_tx_seq,
  output logic                    lnk2_tx_valid,
  input  logic                    lnk2_tx_ready,
  input  logic [255:0]            lnk2_rx_data,
  input  logic                    lnk2_rx_valid,
  output logic                    lnk2_rx_ready,
  input  logic                    lnk2_txack_valid,
  input  logic                    lnk2_txack_nak,
  input  logic [9:0]              lnk2_txack_seq,
  output logic                    lnk2_rxack_valid,
  output logic                    lnk2_rxack_nak,
  output logic [9:0]              lnk2_rxack_seq,
  input  logic                    lclk_f3,
  input  logic                    lclk_h3,
  input  logic                    lrst_n3,
  output logic [255:0]            lnk3_tx_data,
  output logic [9:0]              lnk3_tx_seq,
  output logic                    lnk3_tx_valid,
  input  logic                    lnk3_tx_ready,
  input  logic [255:0]            lnk3_rx_data,
  input  logic                    lnk3_rx_valid,
  output logic                    lnk3_rx_ready,
  input  logic                    lnk3_txack_valid,
  input  logic                    lnk3_txack_nak,
  input  logic [9:0]              lnk3_txack_seq,
  output logic                    lnk3_rxack_valid,
  output logic                    lnk3_rxack_nak,
  output logic [9:0]              lnk3_rxack_seq,

  input  logic                    phy_rate_half,
  output logic [3:0]              phy_rate_ack,
  output logic [3:0]              phy_link_req,

  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // clock roots and resets
  logic fab_clock;
  logic cfg_clock;
  logic fab_rst;
  logic cfg_rst;

  wtb_clk_test_mux u_fab_clk_mux (
    .func_clk  (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fab_clock)
  );

  wtb_clk_test_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  wtb_rst_sync u_fab_rst_sync (
    .clk      (fab_clock),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst)
  );

  wtb_rst_sync u_cfg_rst_sync (
    .clk      (cfg_clock),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  // partition resets, two stages each, placed beside their partition
  logic [CHANNELS-1:0] chan_rst;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_chan_rst
    logic stage1;
    logic stage2;

    // the four copies are equal, so they are kept from being merged in synthesis
    (* keep *)
    always_ff @(posedge fab_clock) begin
      stage1 <= fab_rst;
      stage2 <= stage1;
    end

    assign chan_rst[n] = stage2;
  end

  // ingress to tracker, buffer and lists
  logic                     lk_valid;
  logic [PAGE_BITS-1:0]     lk_page;
  logic                     lk_ready;
  logic                     res_valid;
  logic [ENTRY_BITS-1:0]    res_entry;
  logic                     wr_valid;
  logic [LINE_BITS-1:0]     wr_line;
  logic [511:0]             wr_data;
  logic [63:0]              wr_strb;
  logic                     ap_valid;
  logic [STREAM_BITS+1:0]   ap_stream;
  logic [LINE_BITS-1:0]     ap_line;
  logic [RESIDUAL_BITS-1:0] ap_residual;
  logic [OFFSET_BITS-1:0]   ap_offset;
  logic [ENTRY_BITS-1:0]    ap_entry;
  logic                     ap_unsupported;
  logic                     writes_in;

  // lists and tracker to distributor
  logic [ALL_STREAMS-1:0]   head_valid;
  logic [LINE_BITS-1:0]     head_line [ALL_STREAMS];
  logic [ENTRY_BITS-1:0]    head_entry [ALL_STREAMS];
  logic [RESIDUAL_BITS-1:0] head_residual [ALL_STREAMS];
  logic [OFFSET_BITS-1:0]   head_offset [ALL_STREAMS];
  logic                     head_unsupported [ALL_STREAMS];
  logic                     pop_valid;
  logic [STREAM_BITS+1:0]   pop_stream;
  logic [ENTRIES-1:0]       ent_valid;
  logic [ENTRIES-1:0]       ent_fault;
  logic [ENTRIES-1:0]       ent_blocked;
  logic [PAGE_BITS-1:0]     ent_phys [ENTRIES];
  logic                     msg_valid;
  logic [1:0]               msg_kind;
  logic [1:0]               msg_channel;
  logic [$bits(xlate_req_t)-1:0] msg_hdr;
  logic                     msg_ready;
  logic                     pick_valid;
  logic [ENTRY_BITS-1:0]    pick_entry;
  logic                     ans_valid;
  logic [ENTRY_BITS-1:0]    ans_entry;
  logic                     req_sent;
  logic                     inv_taken;

  // distributor to buffer and ingress
  logic                     rd_valid;
  logic [LINE_BITS-1:0]     rd_line;
  logic [511:0]             rd_data;
  logic [63:0]              rd_strb;
  logic                     rd_busy_valid;
  logic                     rd_busy_bank;
  logic                     free_valid;
  logic [LINE_BITS-1:0]     free_line;

  // partitions
  logic [CHANNELS-1:0]      dsc_valid;
  logic [1:0]               dsc_kind;
  logic [DSC_BITS-1:0]      dsc_data;
  logic [STREAMS-1:0]       dsc_credit [CHANNELS];
  logic [CHANNELS-1:0]      dsc_pop;
  logic [CHANNELS-1:0]      ret_valid;
  logic [REC_BITS-1:0]      ret_data [CHANNELS];
  logic [CHANNELS-1:0]      ret_credit;
  logic [9:0]               set_window;

  // return merge to tracker and distributor
  logic                     self_valid;
  logic [ID_BITS-1:0]       self_id;
  logic [1:0]               self_resp;
  logic                     self_ready;
  logic                     ack_valid;
  logic [ENTRY_BITS-1:0]    ack_entry;
  logic [STREAM_BITS+1:0]   ack_stream;
  logic [TAG_BITS-1:0]      ack_tag;
  logic                     rsp_valid;
  logic [ENTRY_BITS-1:0]    rsp_entry;
  logic [REQNUM_BITS-1:0]   rsp_reqnum;
  logic [PAGE_BITS-1:0]     rsp_page;
  logic [PAGE_BITS-1:0]     rsp_phys;
  logic [1:0]               rsp_status;
  logic                     inv_valid;
  logic [1:0]               inv_channel;
  logic [PAGE_BITS-1:0]     inv_page;
  logic [INVTAG_BITS-1:0]   inv_tag;
  logic                     inv_ready;
  logic                     writes_done;
  logic                     faults;

  wtb_ingress u_ingress (
    .clk            (fab_clock),
    .rst            (fab_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .lk_ready       (lk_ready),
    .res_valid      (res_valid),
    .res_entry      (res_entry),
    .rd_busy_valid  (rd_busy_valid),
    .rd_busy_bank   (rd_busy_bank),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wready   (s_axi_wready),
    .lk_valid       (lk_valid),
    .lk_page        (lk_page),
    .wr_valid       (wr_valid),
    .wr_line        (wr_line),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .ap_valid       (ap_valid),
    .ap_stream      (ap_stream),
    .ap_line        (ap_line),
    .ap_residual    (ap_residual),
    .ap_offset      (ap_offset),
    .ap_entry       (ap_entry),
    .ap_unsupported (ap_unsupported),
    .writes_in      (writes_in)
  );

  wtb_xlate u_xlate (
    .clk         (fab_clock),
    .rst         (fab_rst),
    .lk_valid    (lk_valid),
    .lk_page     (lk_page),
    .pick_valid  (pick_valid),
    .pick_entry  (pick_entry),
    .ans_valid   (ans_valid),
    .ans_entry   (ans_entry),
    .msg_ready   (msg_ready),
    .rsp_valid   (rsp_valid),
    .rsp_entry   (rsp_entry),
    .rsp_reqnum  (rsp_reqnum),
    .rsp_page    (rsp_page),
    .rsp_phys    (rsp_phys),
    .rsp_status  (rsp_status),
    .inv_valid   (inv_valid),
    .inv_channel (inv_channel),
    .inv_page    (inv_page),
    .inv_tag     (inv_tag),
    .ack_valid   (ack_valid),
    .ack_entry   (ack_entry),
    .lk_ready    (lk_ready),
    .res_valid   (res_valid),
    .res_entry   (res_entry),
    .ent_valid   (ent_valid),
    .ent_fault   (ent_fault),
    .ent_phys    (ent_phys),
    .msg_valid   (msg_valid),
    .msg_kind    (msg_kind),
    .msg_channel (msg_channel),
    .msg_hdr     (msg_hdr),
    .inv_ready   (inv_ready),
    .ent_blocked (ent_blocked),
    .req_sent    (req_sent),
    .inv_taken   (inv_taken)
  );

  wtb_lists u_lists (
    .clk              (fab_clock),
    .rst              (fab_rst),
    .scan_en          (scan_en),
    .ap_valid         (ap_valid),
    .ap_stream        (ap_stream),
    .ap_line          (ap_line),
    .ap_residual      (ap_residual),
    .ap_offset        (ap_offset),
    .ap_entry         (ap_entry),
    .ap_unsupported   (ap_unsupported),
    .pop_valid        (pop_valid),
    .pop_stream       (pop_stream),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_entry       (head_entry),
    .head_residual    (head_residual),
    .head_offset      (head_offset),
    .head_unsupported (head_unsupported)
  );

  wtb_wbuf u_wbuf (
    .clk      (fab_clock),
    .rst      (fab_rst),
    .wr_valid (wr_valid),
    .wr_line  (wr_line),
    .wr_data  (wr_data),
    .wr_strb  (wr_strb),
    .rd_valid (rd_valid),
    .rd_line  (rd_line),
    .rd_data  (rd_data),
    .rd_strb  (rd_strb)
  );

  wtb_dist u_dist (
    .clk              (fab_clock),
    .rst              (fab_rst),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_entry       (head_entry),
    .head_residual    (head_residual),
    .head_offset      (head_offset),
    .head_unsupported (head_unsupported),
    .ent_valid        (ent_valid),
    .ent_fault        (ent_fault),
    .ent_phys         (ent_phys),
    .msg_valid        (msg_valid),
    .msg_kind         (msg_kind),
    .msg_channel      (msg_channel),
    .msg_hdr          (msg_hdr),
    .rd_data          (rd_data),
    .rd_strb          (rd_strb),
    .dsc_pop          (dsc_pop),
    .dsc_credit       (dsc_credit),
    .ack_valid        (ack_valid),
    .ack_stream       (ack_stream),
    .ack_tag          (ack_tag),
    .self_ready       (self_ready),
    .msg_ready        (msg_ready),
    .pop_valid        (pop_valid),
    .pop_stream       (pop_stream),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry),
    .ans_valid        (ans_valid),
    .ans_entry        (ans_entry),
    .rd_valid         (rd_valid),
    .rd_line          (rd_line),
    .rd_busy_valid    (rd_busy_valid),
    .rd_busy_bank     (rd_busy_bank),
    .free_valid       (free_valid),
    .free_line        (free_line),
    .dsc_valid        (dsc_valid),
    .dsc_kind         (dsc_kind),
    .dsc_data         (dsc_data),
    .self_valid       (self_valid),
    .self_id          (self_id),
    .self_resp        (self_resp)
  );

  wtb_ret u_ret (
    .clk          (fab_clock),
    .rst          (fab_rst),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .self_valid   (self_valid),
    .self_id      (self_id),
    .self_resp    (self_resp),
    .inv_ready    (inv_ready),
    .s_axi_bready (s_axi_bready),
    .ret_credit   (ret_credit),
    .self_ready   (self_ready),
    .ack_valid    (ack_valid),
    .ack_entry    (ack_entry),
    .ack_stream   (ack_stream),
    .ack_tag      (ack_tag),
    .rsp_valid    (rsp_valid),
    .rsp_entry    (rsp_entry),
    .rsp_reqnum   (rsp_reqnum),
    .rsp_page     (rsp_page),
    .rsp_phys     (rsp_phys),
    .rsp_status   (rsp_status),
    .inv_valid    (inv_valid),
    .inv_channel  (inv_channel),
    .inv_page     (inv_page),
    .inv_tag      (inv_tag),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bid    (s_axi_bid),
    .s_axi_bresp  (s_axi_bresp),
    .writes_done  (writes_done),
    .faults       (faults)
  );

  wtb_regs u_regs (
    .fab_clk     (fab_clock),
    .fab_rst     (fab_rst),
    .cfg_clk     (cfg_clock),
    .cfg_rst     (cfg_rst),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .ent_valid   (ent_valid),
    .ent_blocked (ent_blocked),
    .lrst_n      ({lrst_n3, lrst_n2, lrst_n1, lrst_n0}),
    .rate_ack    (phy_rate_ack),
    .link_req    (phy_link_req),
    .writes_in   (writes_in),
    .writes_done (writes_done),
    .req_sent    (req_sent),
    .inv_taken   (inv_taken),
    .faults      (faults),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .set_window  (set_window)
  );

  // channel partitions
  // Each partition's fab_clk pin is on the top's tree, after the top's test clock mux, as the
  // clock plan has it; in shift the partition's own test mux takes its scan_clk pin.
  // Each scan chain runs through the four partitions and, once stitched, on through the top's
  // own flops, so scan_out is tied low here.
  logic [7:0] scan_chain [CHANNELS];

  wtb_chan u_chan0 (
    .fab_clk         (fab_clock),
    .fab_rst         (chan_rst[0]),
    .lclk_f          (lclk_f0),
    .lclk_h          (lclk_h0),
    .lrst_n          (lrst_n0),
    .phy_rate_half   (phy_rate_half),
    .rate_ack        (phy_rate_ack[0]),
    .link_req        (phy_link_req[0]),
    .dsc_valid       (dsc_valid[0]),
    .dsc_kind        (dsc_kind),
    .dsc_data        (dsc_data),
    .dsc_credit      (dsc_credit[0]),
    .dsc_pop         (dsc_pop[0]),
    .ret_valid       (ret_valid[0]),
    .ret_data        (ret_data[0]),
    .ret_credit      (ret_credit[0]),
    .set_window      (set_window),
    .lnk_tx_data     (lnk0_tx_data),
    .lnk_tx_seq      (lnk0_tx_seq),
    .lnk_tx_valid    (lnk0_tx_valid),
    .lnk_tx_ready    (lnk0_tx_ready),
    .lnk_rx_data     (lnk0_rx_data),
    .lnk_rx_valid    (lnk0_rx_valid),
    .lnk_rx_ready    (lnk0_rx_ready),
    .lnk_txack_valid (lnk0_txack_valid),
    .lnk_txack_nak   (lnk0_txack_nak),
    .lnk_txack_seq   (lnk0_txack_seq),
    .lnk_rxack_valid (lnk0_rxack_valid),
    .lnk_rxack_nak   (lnk0_rxack_nak),
    .lnk_rxack_seq   (lnk0_rxack_seq),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_chain[0])
  );

  wtb_chan u_chan1 (
    .fab_clk         (fab_clock),
    .fab_rst         (chan_rst[1]),
    .lclk_f          (lclk_f1),
    .lclk_h          (lclk_h1),
    .lrst_n          (lrst_n1),
    .phy_rate_half   (phy_rate_half),
    .rate_ack        (phy_rate_ack[1]),
    .link_req        (phy_link_req[1]),
    .dsc_valid       (dsc_valid[1]),
    .dsc_kind        (dsc_kind),
    .dsc_data        (dsc_data),
    .dsc_credit      (dsc_credit[1]),
    .dsc_pop         (dsc_pop[1]),
    .ret_valid       (ret_valid[1]),
    .ret_data        (ret_data[1]),
    .ret_credit      (ret_credit[1]),
    .set_window      (set_window),
    .lnk_tx_data     (lnk1_tx_data),
    .lnk_tx_seq      (lnk1_tx_seq),
    .lnk_tx_valid    (lnk1_tx_valid),
    .lnk_tx_ready    (lnk1_tx_ready),
    .lnk_rx_data     (lnk1_rx_data),
    .lnk_rx_valid    (lnk1_rx_valid),
    .lnk_rx_ready    (lnk1_rx_ready),
    .lnk_txack_valid (lnk1_txack_valid),
    .lnk_txack_nak   (lnk1_txack_nak),
    .lnk_txack_seq   (lnk1_txack_seq),
    .lnk_rxack_valid (lnk1_rxack_valid),
    .lnk_rxack_nak   (lnk1_rxack_nak),
    .lnk_rxack_seq   (lnk1_rxack_seq),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  wtb_chan u_chan2 (
    .fab_clk         (fab_clock),
    .fab_rst         (chan_rst[2]),
    .lclk_f          (lclk_f2),
    .lclk_h          (lclk_h2),
    .lrst_n          (lrst_n2),
    .phy_rate_half   (phy_rate_half),
    .rate_ack        (phy_rate_ack[2]),
    .link_req        (phy_link_req[2]),
    .dsc_valid       (dsc_valid[2]),
    .dsc_kind        (dsc_kind),
    .dsc_data        (dsc_data),
    .dsc_credit      (dsc_credit[2]),
    .dsc_pop         (dsc_pop[2]),
    .ret_valid       (ret_valid[2]),
    .ret_data        (ret_data[2]),
    .ret_credit      (ret_credit[2]),
    .set_window      (set_window),
    .lnk_tx_data     (lnk2_tx_data),
    .lnk_tx_seq      (lnk2_tx_seq),
    .lnk_tx_valid    (lnk2_tx_valid),
    .lnk_tx_ready    (lnk2_tx_ready),
    .lnk_rx_data     (lnk2_rx_data),
    .lnk_rx_valid    (lnk2_rx_valid),
    .lnk_rx_ready    (lnk2_rx_ready),
    .lnk_txack_valid (lnk2_txack_valid),
    .lnk_txack_nak   (lnk2_txack_nak),
    .lnk_txack_seq   (lnk2_txack_seq),
    .lnk_rxack_valid (lnk2_rxack_valid),
    .lnk_rxack_nak   (lnk2_rxack_nak),
    .lnk_rxack_seq   (lnk2_rxack_seq),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  wtb_chan u_chan3 (
    .fab_clk         (fab_clock),
    .fab_rst         (chan_rst[3]),
    .lclk_f          (lclk_f3),
    .lclk_h          (lclk_h3),
    .lrst_n          (lrst_n3),
    .phy_rate_half   (phy_rate_half),
    .rate_ack        (phy_rate_ack[3]),
    .link_req        (phy_link_req[3]),
    .dsc_valid       (dsc_valid[3]),
    .dsc_kind        (dsc_kind),
    .dsc_data        (dsc_data),
    .dsc_credit      (dsc_credit[3]),
    .dsc_pop         (dsc_pop[3]),
    .ret_valid       (ret_valid[3]),
    .ret_data        (ret_data[3]),
    .ret_credit      (ret_credit[3]),
    .set_window      (set_window),
    .lnk_tx_data     (lnk3_tx_data),
    .lnk_tx_seq      (lnk3_tx_seq),
    .lnk_tx_valid    (lnk3_tx_valid),
    .lnk_tx_ready    (lnk3_tx_ready),
    .lnk_rx_data     (lnk3_rx_data),
    .lnk_rx_valid    (lnk3_rx_valid),
    .lnk_rx_ready    (lnk3_rx_ready),
    .lnk_txack_valid (lnk3_txack_valid),
    .lnk_txack_nak   (lnk3_txack_nak),
    .lnk_txack_seq   (lnk3_txack_seq),
    .lnk_rxack_valid (lnk3_rxack_valid),
    .lnk_rxack_nak   (lnk3_rxack_nak),
    .lnk_rxack_seq   (lnk3_rxack_seq),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  assign scan_out = '0;

endmodule
