`timescale 1ns/100fs

module wtb_xsim_top_tb;

  localparam realtime FAB_PERIOD = 0.943;
  localparam realtime CFG_PERIOD = 8.0;
  localparam realtime FULL_PERIOD = 1.0;
  localparam realtime HALF_PERIOD = 2.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer READY_CYCLES = 16;
  localparam integer CHECK_CYCLES = 400;

  logic           fab_clk;
  logic           fab_rst_n;
  logic           cfg_clk;
  logic           cfg_rst_n;
  wire            cfg_ack;
  wire  [31:0]    cfg_rdata;
  wire            s_axi_awready;
  wire            s_axi_wready;
  wire            s_axi_bvalid;
  wire  [7:0]     s_axi_bid;
  wire  [1:0]     s_axi_bresp;
  logic [3:0]     lclk_f;
  logic [3:0]     lclk_h;
  wire  [3:0]     lrst_n;
  wire  [255:0]   lnk_tx_data [0:3];
  wire  [9:0]     lnk_tx_seq [0:3];
  wire  [3:0]     lnk_tx_valid;
  wire  [3:0]     lnk_rx_ready;
  wire  [3:0]     lnk_rxack_valid;
  wire  [3:0]     lnk_rxack_nak;
  wire  [9:0]     lnk_rxack_seq [0:3];
  wire  [3:0]     phy_rate_ack;
  wire  [3:0]     phy_link_req;
  wire  [7:0]     scan_out;
  logic           fab_released;
  logic           cfg_released;
  wire  [3:0]     link_released;
  wire            fab_checking;
  wire            cfg_checking;
  wire  [3:0]     link_checking;
  integer         power_up_cycles;

  // inputs idle
  wtb_top dut (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (12'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .s_axi_awvalid    (1'b0),
    .s_axi_awid       (8'd0),
    .s_axi_awaddr     (48'd0),
    .s_axi_awlen      (8'd0),
    .s_axi_awsize     (3'd6),
    .s_axi_awburst    (2'd1),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wvalid     (1'b0),
    .s_axi_wdata      (512'd0),
    .s_axi_wstrb      (64'd0),
    .s_axi_wlast      (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bready     (1'b1),
    .lclk_f0          (lclk_f[0]),
    .lclk_h0          (lclk_h[0]),
    .lrst_n0          (lrst_n[0]),
    .lnk0_tx_data     (lnk_tx_data[0]),
    .lnk0_tx_seq      (lnk_tx_seq[0]),
    .lnk0_tx_valid    (lnk_tx_valid[0]),
    .lnk0_tx_ready    (1'b1),
    .lnk0_rx_data     (256'd0),
    .lnk0_rx_valid    (1'b0),
    .lnk0_rx_ready    (lnk_rx_ready[0]),
    .lnk0_txack_valid (1'b0),
    .lnk0_txack_nak   (1'b0),
    .lnk0_txack_seq   (10'd0),
    .lnk0_rxack_valid (lnk_rxack_valid[0]),
    .lnk0_rxack_nak   (lnk_rxack_nak[0]),
    .lnk0_rxack_seq   (lnk_rxack_seq[0]),
    .lclk_f1          (lclk_f[1]),
    .lclk_h1          (lclk_h[1]),
    .lrst_n1          (lrst_n[1]),
    .lnk1_tx_data     (lnk_tx_data[1]),
    .lnk1_tx_seq      (lnk_tx_seq[1]),
    .lnk1_tx_valid    (lnk_tx_valid[1]),
    .lnk1_tx_ready    (1'b1),
    .lnk1_rx_data     (256'd0),
    .lnk1_rx_valid    (1'b0),
    .lnk1_rx_ready    (lnk_rx_ready[1]),
    .lnk1_txack_valid (1'b0),
    .lnk1_txack_nak   (1'b0),
    .lnk1_txack_seq   (10'd0),
    .lnk1_rxack_valid (lnk_rxack_valid[1]),
    .lnk1_rxack_nak   (lnk_rxack_nak[1]),
    .lnk1_rxack_seq   (lnk_rxack_seq[1]),
    .lclk_f2          (lclk_f[2]),
    .lclk_h2          (lclk_h[2]),
    .lrst_n2          (lrst_n[2]),
    .lnk2_tx_data     (lnk_tx_data[2]),
    .lnk2_tx_seq      (lnk_tx_seq[2]),
    .lnk2_tx_valid    (lnk_tx_valid[2]),
    .lnk2_tx_ready    (1'b1),
    .lnk2_rx_data     (256'd0),
    .lnk2_rx_valid    (1'b0),
    .lnk2_rx_ready    (lnk_rx_ready[2]),
    .lnk2_txack_valid (1'b0),
    .lnk2_txack_nak   (1'b0),
    .lnk2_txack_seq   (10'd0),
    .lnk2_rxack_valid (lnk_rxack_valid[2]),
    .lnk2_rxack_nak   (lnk_rxack_nak[2]),
    .lnk2_rxack_seq   (lnk_rxack_seq[2]),
    .lclk_f3          (lclk_f[3]),
    .lclk_h3          (lclk_h[3]),
    .lrst_n3          (lrst_n[3]),
    .lnk3_tx_data     (lnk_tx_data[3]),
    .lnk3_tx_seq      (lnk_tx_seq[3]),
    .lnk3_tx_valid    (lnk_tx_valid[3]),
    .lnk3_tx_ready    (1'b1),
    .lnk3_rx_data     (256'd0),
    .lnk3_rx_valid    (1'b0),
    .lnk3_rx_ready    (lnk_rx_ready[3]),
    .lnk3_txack_valid (1'b0),
    .lnk3_txack_nak   (1'b0),
    .lnk3_txack_seq   (10'd0),
    .lnk3_rxack_valid (lnk_rxack_valid[3]),
    .lnk3_rxack_nak   (lnk_rxack_nak[3]),
    .lnk3_rxack_seq   (lnk_rxack_seq[3]),
    .phy_rate_half    (1'b0),
    .phy_rate_ack     (phy_rate_ack),
    .phy_link_req     (phy_link_req),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  wtb_xsim_monitor monitor ();

  // one PHY per channel, with its clocks at their own phase
  for (genvar n = 0; n < 4; n = n + 1) begin : g_link
    wtb_xsim_link #(
      .LINK    ({"lnk", 8'd48 + 8'(n), "_"}),
      .REQUEST ({"phy_link_req[", 8'd48 + 8'(n), "]"}),
      .ACK     ({"phy_rate_ack[", 8'd48 + 8'(n), "]"})
    ) link (
      .lclk_f       (lclk_f[n]),
      .lclk_h       (lclk_h[n]),
      .fab_released (fab_released),
      .checking     (link_checking[n]),
      .lrst_n       (lrst_n[n]),
      .released     (link_released[n]),
      .link_req     (phy_link_req[n]),
      .rate_ack     (phy_rate_ack[n]),
      .tx_valid     (lnk_tx_valid[n]),
      .tx_seq       (lnk_tx_seq[n]),
      .tx_data      (lnk_tx_data[n]),
      .rx_ready     (lnk_rx_ready[n]),
      .rxack_valid  (lnk_rxack_valid[n]),
      .rxack_nak    (lnk_rxack_nak[n]),
      .rxack_seq    (lnk_rxack_seq[n])
    );

    initial begin
      lclk_f[n] = 1'b0;
      #(0.3 + 0.07 * n);
      forever #(FULL_PERIOD / 2) lclk_f[n] = ~lclk_f[n];
    end

    // lclk_h rises with lclk_f, as a divided clock would
    initial begin
      lclk_h[n] = 1'b0;
      #(0.8 + 0.07 * n);
      forever #(HALF_PERIOD / 2) lclk_h[n] = ~lclk_h[n];
    end

    assign link_checking[n] = fab_released & link_released[n];
  end

  // clocks
  initial begin
    fab_clk = 1'b0;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // power-up resets
  initial begin
    fab_rst_n = 1'b0;
    fab_released = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_released = 1'b0;
    if (!$value$plusargs("reset_cycles=%d", power_up_cycles)) begin
      power_up_cycles = RESET_CYCLES;
    end
    fork
      begin
        repeat (power_up_cycles) @(posedge fab_clk);
        @(negedge fab_clk);
        monitor.expect_value("s_axi_awready", s_axi_awready, 0, "in the fab reset");
        monitor.expect_value("s_axi_wready", s_axi_wready, 0, "in the fab reset");
        monitor.expect_value("s_axi_bvalid", s_axi_bvalid, 0, "in the fab reset");
        fab_rst_n = 1'b1;
        fab_released = 1'b1;
      end
      begin
        repeat (power_up_cycles) @(posedge cfg_clk);
        @(negedge cfg_clk);
        monitor.expect_value("cfg_ack", cfg_ack, 0, "in the cfg reset");
        cfg_rst_n = 1'b1;
        cfg_released = 1'b1;
      end
    join
  end

  assign fab_checking = fab_released;
  assign cfg_checking = fab_released & cfg_released;

  // fabric side outputs
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      monitor.check("s_axi_awready", s_axi_awready);
      monitor.check("s_axi_wready", s_axi_wready);
      monitor.check("s_axi_bvalid", s_axi_bvalid);
      if (s_axi_bvalid === 1'b1) begin
        monitor.check("s_axi_bid", s_axi_bid);
        monitor.check("s_axi_bresp", s_axi_bresp);
      end
    end
  end

  // register port outputs
  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      monitor.check("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1) begin
        monitor.check("cfg_rdata", cfg_rdata);
      end
    end
  end

  // AXI ready after the fab reset
  initial begin
    wait (fab_released === 1'b1);
    repeat (READY_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    monitor.expect_value("s_axi_awready", s_axi_awready, 1, "16 cycles after the fab reset");
    monitor.expect_value("s_axi_wready", s_axi_wready, 1, "16 cycles after the fab reset");
  end

  // idle state after the link resets
  initial begin
    wait (fab_released === 1'b1);
    repeat (CHECK_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    monitor.expect_value("s_axi_awready", s_axi_awready, 1, "at the end");
    monitor.expect_value("s_axi_wready", s_axi_wready, 1, "at the end");
    monitor.expect_value("s_axi_bvalid", s_axi_bvalid, 0, "at the end");
    monitor.expect_value("cfg_ack", cfg_ack, 0, "at the end");
    monitor.expect_value("phy_link_req", phy_link_req, 0, "at the end");
    monitor.expect_value("phy_rate_ack", phy_rate_ack, 0, "at the end");
    monitor.expect_value("lnk_tx_valid", lnk_tx_valid, 0, "at the end");
    monitor.expect_value("lnk_rx_ready", lnk_rx_ready, 4'hf, "at the end");
    monitor.expect_value("lnk_rxack_valid", lnk_rxack_valid, 0, "at the end");
    monitor.finish_run();
  end

endmodule
