`timescale 1ns/100fs

module wtb_xsim_chan_tb;

  import wtb_pkg::*;

  localparam realtime FAB_PERIOD = 0.943;
  localparam realtime FULL_PERIOD = 1.0;
  localparam realtime HALF_PERIOD = 2.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 400;

  logic                 fab_clk;
  logic                 fab_rst;
  logic                 lclk_f;
  logic                 lclk_h;
  logic                 lrst_n;
  logic                 rate_ack;
  logic                 link_req;
  logic [STREAMS-1:0]   dsc_credit;
  logic                 dsc_pop;
  logic                 ret_valid;
  logic [REC_BITS-1:0]  ret_data;
  logic [FLIT_BITS-1:0] lnk_tx_data;
  logic [SEQ_BITS-1:0]  lnk_tx_seq;
  logic                 lnk_tx_valid;
  logic                 lnk_rx_ready;
  logic                 lnk_rxack_valid;
  logic                 lnk_rxack_nak;
  logic [SEQ_BITS-1:0]  lnk_rxack_seq;
  logic [7:0]           scan_out;
  logic                 fab_released;
  logic                 link_released;
  logic                 fab_checking;
  logic                 link_checking;
  integer               power_up_cycles;

  // inputs idle
  wtb_chan dut (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .lclk_f          (lclk_f),
    .lclk_h          (lclk_h),
    .lrst_n          (lrst_n),
    .phy_rate_half   (1'b0),
    .rate_ack        (rate_ack),
    .link_req        (link_req),
    .dsc_valid       (1'b0),
    .dsc_kind        (2'd0),
    .dsc_data        ({DSC_BITS{1'b0}}),
    .dsc_credit      (dsc_credit),
    .dsc_pop         (dsc_pop),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_credit      (1'b0),
    .set_window      (10'd64),
    .lnk_tx_data     (lnk_tx_data),
    .lnk_tx_seq      (lnk_tx_seq),
    .lnk_tx_valid    (lnk_tx_valid),
    .lnk_tx_ready    (1'b1),
    .lnk_rx_data     ({FLIT_BITS{1'b0}}),
    .lnk_rx_valid    (1'b0),
    .lnk_rx_ready    (lnk_rx_ready),
    .lnk_txack_valid (1'b0),
    .lnk_txack_nak   (1'b0),
    .lnk_txack_seq   ({SEQ_BITS{1'b0}}),
    .lnk_rxack_valid (lnk_rxack_valid),
    .lnk_rxack_nak   (lnk_rxack_nak),
    .lnk_rxack_seq   (lnk_rxack_seq),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  wtb_xsim_monitor monitor ();

  wtb_xsim_link link (
    .lclk_f       (lclk_f),
    .lclk_h       (lclk_h),
    .fab_released (fab_released),
    .checking     (link_checking),
    .lrst_n       (lrst_n),
    .released     (link_released),
    .link_req     (link_req),
    .rate_ack     (rate_ack),
    .tx_valid     (lnk_tx_valid),
    .tx_seq       (lnk_tx_seq),
    .tx_data      (lnk_tx_data),
    .rx_ready     (lnk_rx_ready),
    .rxack_valid  (lnk_rxack_valid),
    .rxack_nak    (lnk_rxack_nak),
    .rxack_seq    (lnk_rxack_seq)
  );

  // clocks
  initial begin
    fab_clk = 1'b0;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  initial begin
    lclk_f = 1'b0;
    #0.3;
    forever #(FULL_PERIOD / 2) lclk_f = ~lclk_f;
  end

  // lclk_h rises with lclk_f, as a divided clock would
  initial begin
    lclk_h = 1'b0;
    #0.8;
    forever #(HALF_PERIOD / 2) lclk_h = ~lclk_h;
  end

  // fab reset
  // fab_rst comes from the top's registers, so it changes just after a fab_clk edge.
  initial begin
    fab_rst = 1'b1;
    fab_released = 1'b0;
    if (!$value$plusargs("reset_cycles=%d", power_up_cycles)) begin
      power_up_cycles = RESET_CYCLES;
    end
    repeat (power_up_cycles) @(posedge fab_clk);
    #0.05;
    fab_rst = 1'b0;
    fab_released = 1'b1;
  end

  assign fab_checking = fab_released;
  assign link_checking = fab_released & link_released;

  // fabric side outputs
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      monitor.check("dsc_credit", dsc_credit);
      monitor.check("dsc_pop", dsc_pop);
      monitor.check("ret_valid", ret_valid);
      if (ret_valid === 1'b1) begin
        monitor.check("ret_data", ret_data);
      end
    end
  end

  // idle state after the link reset
  initial begin
    wait (fab_released === 1'b1);
    repeat (CHECK_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    monitor.expect_value("link_req", link_req, 0, "at the end");
    monitor.expect_value("rate_ack", rate_ack, 0, "at the end");
    monitor.expect_value("dsc_credit", dsc_credit, {STREAMS{1'b1}}, "at the end");
    monitor.expect_value("dsc_pop", dsc_pop, 0, "at the end");
    monitor.expect_value("ret_valid", ret_valid, 0, "at the end");
    monitor.expect_value("lnk_tx_valid", lnk_tx_valid, 0, "at the end");
    monitor.expect_value("lnk_rx_ready", lnk_rx_ready, 1, "at the end");
    monitor.expect_value("lnk_rxack_valid", lnk_rxack_valid, 0, "at the end");
    monitor.finish_run();
  end

endmodule
