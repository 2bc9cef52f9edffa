`timescale 1ns/1ps

module wtb_tb;

  import wtb_ref_pkg::*;

  localparam real CFG_PERIOD = 8.0;
  localparam real CFG_PHASE = 3.1;
  localparam int WATCHDOG_NS = 20000;
  localparam int DRAIN_CYCLES = 8000;
  localparam int FAB_RESET_MARGIN = 4;
  localparam int CFG_RESET_MARGIN = 3;
  localparam int LINK_IDLE_CYCLES = 10;
  localparam int READY_CYCLES = 16;
  localparam int LINES = 512;
  localparam int AW_QUIET_CYCLES = 100;
  localparam real SCAN_PERIOD = 10.0;
  localparam int SCAN_SWITCH_CYCLES = 8;
  localparam int SCAN_LINK_CYCLES = 120;
  localparam int REUSE_FIRST_CYCLE = 11;
  localparam int REUSE_LAST_CYCLE = 18;
  localparam int RING_FLITS = 64;
  localparam int RING_FILL_CYCLES = 2000;
  localparam int CFG_ACK_EDGES = 4;
  localparam real LINK_ANSWER_NS = 300.0;
  localparam int HIT_WARM_CYCLES = 500;
  localparam int HIT_WINDOW_CYCLES = 1500;
  localparam int HIT_RATE_MIN = 800;
  localparam int HELD_CHANNEL = 2;
  localparam real HELD_QUIET_NS = 1500.0;
  localparam real HELD_LIMIT_NS = 8000.0;
  localparam real HELD_WAIT_NS = 300.0;
  localparam int HELD_WRITES = 120;
  localparam int HELD_PAGES = 48;
  localparam int PORT_STALL_CYCLES = 3;

  // clocks
  real fab_period;
  real fab_high;
  logic fab_clk;
  logic cfg_clk;
  int unsigned fab_cycles = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", fab_period)) begin
      fab_period = 0.943;
    end
    fab_high = real'(int'(fab_period * 500.0)) / 1000.0;
    fab_clk = 1'b0;
    forever begin
      #(fab_period - fab_high);
      fab_clk = 1'b1;
      #(fab_high);
      fab_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  always @(posedge fab_clk) begin
    fab_cycles++;
  end

  // resets
  logic fab_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic power_on = 1'b1;

  // AXI
  logic         s_axi_awvalid;
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awready;
  logic         s_axi_wvalid;
  logic [511:0] s_axi_wdata;
  logic [63:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bready;
  logic         axi_idle;

  // register port
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // link channels
  logic         lclk_f [4];
  logic         lclk_h [4];
  logic         lrst_n [4];
  logic [255:0] tx_data [4];
  logic [9:0]   tx_seq [4];
  logic         tx_valid [4];
  logic         tx_ready [4];
  logic [255:0] rx_data [4];
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic         txack_valid [4];
  logic         txack_nak [4];
  logic [9:0]   txack_seq [4];
  logic         rxack_valid [4];
  logic         rxack_nak [4];
  logic [9:0]   rxack_seq [4];
  logic         phy_rate_half;
  logic [3:0]   phy_rate_ack;
  logic [3:0]   phy_link_req;

  // phy control
  logic [3:0] use_half;
  logic [3:0] hold;
  logic [3:0] link_reset;
  logic [3:0] fab_link_reset;
  logic [3:0] idle_check = '0;
  logic [3:0] switch_ready;
  logic [3:0] switch_done;
  logic [3:0] reset_request;
  logic       switch_request;
  logic       switch_to_half;
  int         fab_link_count [4] = '{0, 0, 0, 0};

  // scan, held off except in one capture phase
  logic       scan_clk;
  logic       scan_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       fab_root;

  assign fab_root = scan_mode ? scan_clk : fab_clk;

  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  wtb_top dut (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awid       (s_axi_awid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awlen      (s_axi_awlen),
    .s_axi_awsize     (s_axi_awsize),
    .s_axi_awburst    (s_axi_awburst),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wlast      (s_axi_wlast),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bready     (s_axi_bready),
    .lclk_f0          (lclk_f[0]),
    .lclk_h0          (lclk_h[0]),
    .lrst_n0          (lrst_n[0]),
    .lnk0_tx_data     (tx_data[0]),
    .lnk0_tx_seq      (tx_seq[0]),
    .lnk0_tx_valid    (tx_valid[0]),
    .lnk0_tx_ready    (tx_ready[0]),
    .lnk0_rx_data     (rx_data[0]),
    .lnk0_rx_valid    (rx_valid[0]),
    .lnk0_rx_ready    (rx_ready[0]),
    .lnk0_txack_valid (txack_valid[0]),
    .lnk0_txack_nak   (txack_nak[0]),
    .lnk0_txack_seq   (txack_seq[0]),
    .lnk0_rxack_valid (rxack_valid[0]),
    .lnk0_rxack_nak   (rxack_nak[0]),
    .lnk0_rxack_seq   (rxack_seq[0]),
    .lclk_f1          (lclk_f[1]),
    .lclk_h1          (lclk_h[1]),
    .lrst_n1          (lrst_n[1]),
    .lnk1_tx_data     (tx_data[1]),
    .lnk1_tx_seq      (tx_seq[1]),
    .lnk1_tx_valid    (tx_valid[1]),
    .lnk1_tx_ready    (tx_ready[1]),
    .lnk1_rx_data     (rx_data[1]),
    .lnk1_rx_valid    (rx_valid[1]),
    .lnk1_rx_ready    (rx_ready[1]),
    .lnk1_txack_valid (txack_valid[1]),
    .lnk1_txack_nak   (txack_nak[1]),
    .lnk1_txack_seq   (txack_seq[1]),
    .lnk1_rxack_valid (rxack_valid[1]),
    .lnk1_rxack_nak   (rxack_nak[1]),
    .lnk1_rxack_seq   (rxack_seq[1]),
    .lclk_f2          (lclk_f[2]),
    .lclk_h2          (lclk_h[2]),
    .lrst_n2          (lrst_n[2]),
    .lnk2_tx_data     (tx_data[2]),
    .lnk2_tx_seq      (tx_seq[2]),
    .lnk2_tx_valid    (tx_valid[2]),
    .lnk2_tx_ready    (tx_ready[2]),
    .lnk2_rx_data     (rx_data[2]),
    .lnk2_rx_valid    (rx_valid[2]),
    .lnk2_rx_ready    (rx_ready[2]),
    .lnk2_txack_valid (txack_valid[2]),
    .lnk2_txack_nak   (txack_nak[2]),
    .lnk2_txack_seq   (txack_seq[2]),
    .lnk2_rxack_valid (rxack_valid[2]),
    .lnk2_rxack_nak   (rxack_nak[2]),
    .lnk2_rxack_seq   (rxack_seq[2]),
    .lclk_f3          (lclk_f[3]),
    .lclk_h3          (lclk_h[3]),
    .lrst_n3          (lrst_n[3]),
    .lnk3_tx_data     (tx_data[3]),
    .lnk3_tx_seq      (tx_seq[3]),
    .lnk3_tx_valid    (tx_valid[3]),
    .lnk3_tx_ready    (tx_ready[3]),
    .lnk3_rx_data     (rx_data[3]),
    .lnk3_rx_valid    (rx_valid[3]),
    .lnk3_rx_ready    (rx_ready[3]),
    .lnk3_txack_valid (txack_valid[3]),
    .lnk3_txack_nak   (txack_nak[3]),
    .lnk3_txack_seq   (txack_seq[3]),
    .lnk3_rxack_valid (rxack_valid[3]),
    .lnk3_rxack_nak   (rxack_nak[3]),
    .lnk3_rxack_seq   (rxack_seq[3]),
    .phy_rate_half    (phy_rate_half),
    .phy_rate_ack     (phy_rate_ack),
    .phy_link_req     (phy_link_req),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  wtb_axi_master u_axi (
    .clk      (fab_clk),
    .in_reset (!fab_rst_n),
    .awvalid  (s_axi_awvalid),
    .awid     (s_axi_awid),
    .awaddr   (s_axi_awaddr),
    .awlen    (s_axi_awlen),
    .awsize   (s_axi_awsize),
    .awburst  (s_axi_awburst),
    .awready  (s_axi_awready),
    .wvalid   (s_axi_wvalid),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wlast    (s_axi_wlast),
    .wready   (s_axi_wready),
    .bvalid   (s_axi_bvalid),
    .bid      (s_axi_bid),
    .bresp    (s_axi_bresp),
    .bready   (s_axi_bready),
    .idle     (axi_idle)
  );

  wtb_cfg_master u_cfg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .req   (cfg_req),
    .we    (cfg_we),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .ack   (cfg_ack),
    .rdata (cfg_rdata)
  );

  // phy_link_req and phy_rate_ack are timed with no hold check, since the register file's
  // status synchronizer and the PHY sample them at any phase. Each new value must stay for at
  // least three fab_clk cycles, so that a capture one cycle early or late loses nothing.
  for (genvar n = 0; n < 4; n++) begin : g_status_hold
    int unsigned link_req_age = 3;
    int unsigned rate_ack_age = 3;
    logic link_req_last;
    logic rate_ack_last;

    always @(posedge fab_clk) begin
      if (fab_rst_n && !scan_mode && phy_link_req[n] !== link_req_last && link_req_age < 3) begin
        model.fail($sformatf("channel %0d: phy_link_req changed after only %0d fab_clk cycles", n, link_req_age));
      end
      if (fab_rst_n && !scan_mode && phy_rate_ack[n] !== rate_ack_last && rate_ack_age < 3) begin
        model.fail($sformatf("channel %0d: phy_rate_ack changed after only %0d fab_clk cycles", n, rate_ack_age));
      end
      link_req_age = (phy_link_req[n] !== link_req_last) ? 1 : link_req_age + 1;
      rate_ack_age = (phy_rate_ack[n] !== rate_ack_last) ? 1 : rate_ack_age + 1;
      link_req_last = phy_link_req[n];
      rate_ack_last = phy_rate_ack[n];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_channel
    wtb_phy #(
      .CHANNEL (n)
    ) u_phy (
      .lclk_f         (lclk_f[n]),
      .lclk_h         (lclk_h[n]),
      .lrst_n         (lrst_n[n]),
      .link_req       (phy_link_req[n]),
      .rate_half      (phy_rate_half),
      .rate_ack       (phy_rate_ack[n]),
      .switch_request (switch_request),
      .switch_to_half (switch_to_half),
      .switch_ready   (switch_ready[n]),
      .switch_done    (switch_done[n]),
      .reset_request  (reset_request[n]),
      .power_on       (power_on),
      .scan_clk       (scan_clk),
      .scan_mode      (scan_mode),
      .use_half       (use_half[n]),
      .hold           (hold[n]),
      .link_reset     (link_reset[n]),
      .fab_link_reset (fab_link_reset[n])
    );

    wtb_host #(
      .CHANNEL (n)
    ) u_host (
      .lclk_f         (lclk_f[n]),
      .lclk_h         (lclk_h[n]),
      .scan_clk       (scan_clk),
      .scan_mode      (scan_mode),
      .use_half       (use_half[n]),
      .hold           (hold[n]),
      .link_reset     (link_reset[n]),
      .fab_link_reset (fab_link_reset[n]),
      .idle_check     (idle_check[n]),
      .fab_reset      (!fab_rst_n && !power_on),
      .tx_data        (tx_data[n]),
      .tx_seq         (tx_seq[n]),
      .tx_valid       (tx_valid[n]),
      .tx_ready       (tx_ready[n]),
      .rx_data        (rx_data[n]),
      .rx_valid       (rx_valid[n]),
      .rx_ready       (rx_ready[n]),
      .txack_valid    (txack_valid[n]),
      .txack_nak      (txack_nak[n]),
      .txack_seq      (txack_seq[n]),
      .rxack_valid    (rxack_valid[n]),
      .rxack_nak      (rxack_nak[n]),
      .rxack_seq      (rxack_seq[n])
    );

    always @(posedge link_reset[n]) begin
      if (fab_link_reset[n]) begin
        fab_link_count[n]++;
      end
    end

    // link outputs stay idle from a fab reset until the link reset that answers it
    always @(negedge fab_rst_n) begin
      int count;
      count = fab_link_count[n];
      #(real'(LINK_IDLE_CYCLES) * (use_half[n] ? 2.0 : 1.0) + 0.5);
      if (!power_on && count == fab_link_count[n]) begin
        if (phy_link_req[n] !== 1'b1) begin
          model.fail($sformatf("channel %0d: phy_link_req not raised %0d cycles into a fab reset", n, LINK_IDLE_CYCLES));
        end
        idle_check[n] = 1'b1;
        wait (fab_link_count[n] != count);
        idle_check[n] = 1'b0;
      end
    end
  end

  // After a fab reset each phy_link_req bit stays 1, and the channel's link outputs stay idle,
  // until lrst_n has fallen and risen again after fab_rst_n rose.
  real fab_fall_ns = 0.0;

  always @(negedge fab_rst_n) begin
    fab_fall_ns = $realtime;
  end

  logic [9:0] last_tx_seq [4];

  for (genvar n = 0; n < 4; n++) begin : g_link_request
    bit open = 0;
    bit link_fell = 0;
    bit reported = 0;
    real period;

    always @(posedge fab_rst_n or negedge fab_rst_n) begin
      open = 1;
      link_fell = 0;
      reported = 0;
    end

    always @(negedge lrst_n[n]) begin
      if (fab_rst_n === 1'b1) begin
        link_fell = 1;
      end
    end

    always @(posedge lrst_n[n]) begin
      if (link_fell) begin
        open = 0;
      end
    end

    always @(posedge fab_clk) begin
      #0.15;
      period = use_half[n] ? 2.0 : 1.0;
      if (!scan_mode && !reported && (open || fab_rst_n === 1'b0) && $realtime > fab_fall_ns + real'(LINK_IDLE_CYCLES + 1) * period) begin
        // one report for each reset
        if (phy_link_req[n] !== 1'b1) begin
          model.fail($sformatf("channel %0d: phy_link_req %b before lrst_n was asserted and released after the fab reset", n, phy_link_req[n]));
          reported = 1;
        end else if (tx_valid[n] !== 1'b0 || rx_ready[n] !== 1'b0 || rxack_valid[n] !== 1'b0) begin
          model.fail($sformatf("channel %0d: link port active before lrst_n was asserted and released after the fab reset (tx_valid %b rx_ready %b rxack_valid %b)", n, tx_valid[n], rx_ready[n], rxack_valid[n]));
          reported = 1;
        end
      end
    end

    always @(posedge lclk_f[n] or posedge lclk_h[n]) begin
      if (tx_valid[n] === 1'b1) begin
        last_tx_seq[n] = tx_seq[n];
      end
    end
  end

  // cfg_ack is 0 from the given cfg_clk edge after the fall of fab_rst_n, however short the reset
  always @(negedge fab_rst_n) begin
    if (!scan_mode && !power_on) begin
      repeat (CFG_ACK_EDGES) @(posedge cfg_clk);
      #0.05;
      if (cfg_ack !== 1'b0) begin
        model.fail($sformatf("cfg_ack %b at the cfg_clk edge %0d after fab_rst_n fell", cfg_ack, CFG_ACK_EDGES));
      end
    end
  end

  // no port accepts a transfer while its logic is in reset
  int fab_reset_cycles = 0;
  int cfg_reset_cycles = 0;

  always @(posedge fab_clk) begin
    #0.15;
    fab_reset_cycles = fab_rst_n ? 0 : fab_reset_cycles + 1;
    if (fab_reset_cycles > FAB_RESET_MARGIN) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0) begin
        model.fail($sformatf("AXI port active in fab reset (awready %b wready %b bvalid %b)", s_axi_awready, s_axi_wready, s_axi_bvalid));
      end
    end
  end

  // ready returns soon after a fab reset
  always @(posedge fab_rst_n) begin
    bit aw_seen;
    bit w_seen;
    aw_seen = 0;
    w_seen = 0;
    repeat (READY_CYCLES) begin
      @(posedge fab_root);
      #0.15;
      aw_seen |= (s_axi_awready === 1'b1);
      w_seen |= (s_axi_wready === 1'b1);
    end
    if (!aw_seen || !w_seen) begin
      model.fail($sformatf("AXI ready not back %0d cycles after fab reset (awready seen %b, wready seen %b)", READY_CYCLES, aw_seen, w_seen));
    end
  end

  // cfg_ack also stays low while the fab side is in reset
  int fab_reset_ns = 0;
  always @(posedge cfg_clk) begin
    #1.05;
    fab_reset_ns = fab_rst_n ? 0 : fab_reset_ns + 8;
    if (fab_reset_ns > 16 && cfg_ack !== 1'b0) begin
      model.fail("cfg_ack high in fab reset");
    end
  end

  always @(posedge cfg_clk) begin
    #1.05;
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (cfg_reset_cycles > CFG_RESET_MARGIN && cfg_ack !== 1'b0) begin
      model.fail("cfg_ack high in cfg reset");
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

  // helpers
  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #0.05;
  endtask

  task automatic links_up();
    int count;
    count = 0;
    while (count < 40) begin
      fab_wait(1);
      count = (link_reset == 4'b0000 && phy_link_req == 4'b0000) ? count + 1 : 0;
    end
  endtask

  // a write and a register read wait in the first cycle after their resets end
  task automatic power_up();
    bit [31:0] value;
    bit completed;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    power_on = 1'b1;
    phy_rate_half = 1'b0;
    switch_request = 1'b0;
    switch_to_half = 1'b0;
    reset_request = '0;
    idle_check = '0;
    fab_wait(20);
    fab_edge();
    fab_rst_n = 1'b1;
    model.fab_reset();
    model.queue_write(model.make_write(8'h00, new_page(1'b0), 6'd0));
    @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    power_on = 1'b0;
    #0.5;
    u_cfg.access(1'b0, REG_ID, '0, 1'b1, value, completed);
    if (!completed || value != ID_VALUE) begin
      model.fail($sformatf("ID read in the first cycle after reset: completed %b value %h", completed, value));
    end
    links_up();
  endtask

  // capture in scan mode, every clock root on scan_clk and scan_en low
  logic [31:0] scan_watch;

  assign scan_watch = {phy_rate_ack, phy_link_req, s_axi_awready, s_axi_wready, s_axi_bvalid, cfg_ack,
                       rx_ready[0], rx_ready[1], rx_ready[2], rx_ready[3],
                       tx_valid[0], tx_valid[1], tx_valid[2], tx_valid[3],
                       rxack_valid[0], rxack_valid[1], rxack_valid[2], rxack_valid[3]};

  // every output is a rising-edge flop, so none may change while scan_clk is low
  always @(negedge scan_clk) begin
    logic [31:0] held;
    if (scan_mode) begin
      held = scan_watch;
      #(SCAN_PERIOD / 2.0 - 0.1);
      if (scan_watch !== held) begin
        model.fail($sformatf("outputs changed while scan_clk was low: %h, then %h", held, scan_watch));
      end
    end
  end

  task automatic scan_cycles(int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  task automatic scan_rate(bit to_half);
    int waited;
    phy_rate_half = to_half;
    waited = 0;
    while (phy_rate_ack !== {4{to_half}}) begin
      scan_cycles(1);
      waited++;
      if (waited > SCAN_SWITCH_CYCLES) begin
        model.fail($sformatf("scan mode: phy_rate_ack %b %0d scan_clk cycles after phy_rate_half went to %b", phy_rate_ack, SCAN_SWITCH_CYCLES, to_half));
        break;
      end
    end
    scan_cycles(4);
  endtask

  // power-on reset, a rate switch, link bring-up and a register read, all on scan_clk
  task automatic scan_power_up();
    bit [31:0] value;
    int waited;
    phy_rate_half = 1'b0;
    switch_request = 1'b0;
    switch_to_half = 1'b0;
    reset_request = '0;
    fab_wait(20);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_cycles(4);
    scan_rate(1'b1);
    scan_rate(1'b0);

    fab_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    power_on = 1'b0;
    waited = 0;
    while (phy_link_req !== 4'b0000 || {rx_ready[0], rx_ready[1], rx_ready[2], rx_ready[3]} !== 4'b1111) begin
      scan_cycles(1);
      waited++;
      if (waited > SCAN_LINK_CYCLES) begin
        model.fail($sformatf("scan mode: links not up %0d scan_clk cycles after the resets (phy_link_req %b, rx_ready %b%b%b%b)", SCAN_LINK_CYCLES, phy_link_req, rx_ready[0], rx_ready[1], rx_ready[2], rx_ready[3]));
        break;
      end
    end

    fork
      u_cfg.read(REG_ID, value);
      scan_cycles(40);
    join
    if (value != ID_VALUE) begin
      model.fail($sformatf("scan mode: ID reads %h", value));
    end
    scan_mode = 1'b0;
  endtask

  task automatic rate_switch(bit to_half);
    int waited;
    switch_to_half = to_half;
    switch_request = 1'b1;
    waited = 0;
    while (switch_ready != 4'b1111) begin
      #1.0;
      waited++;
      if (waited == 2000) begin
        model.fail("rate switch: channels not ready to switch");
        break;
      end
    end
    #0.3;
    phy_rate_half = to_half;
    waited = 0;
    while (switch_done != 4'b1111) begin
      #1.0;
      waited++;
      if (waited == 2000) begin
        model.fail($sformatf("rate switch to %s: phy_rate_ack %b", to_half ? "half" : "full", phy_rate_ack));
        break;
      end
    end
    switch_request = 1'b0;
    while (switch_done != 4'b0000) begin
      #1.0;
    end
  endtask

  task automatic link_reset_pulse(int channel);
    reset_request[channel] = !reset_request[channel];
  endtask

  task automatic drain();
    int count;
    model.traffic_on = 0;
    model.bready_low = 0;
    count = 0;
    while (!(model.settled() && axi_idle)) begin
      fab_wait(10);
      count += 10;
      if (count >= DRAIN_CYCLES) begin
        model.fail($sformatf("drain: %0d writes without response, %0d invalidations open", model.outstanding(), model.invals_open()));
        break;
      end
    end
    fab_wait(100);
    model.final_check();
  endtask

  task automatic check_registers();
    bit [31:0] value;
    u_cfg.expect_value(REG_ID, '1, ID_VALUE, "ID");
    u_cfg.expect_value(REG_WINDOW, 32'h3FF, model.window, "WINDOW");
    u_cfg.expect_value(REG_TRACKER, 32'hFFFF_0000, 32'h0, "TRACKER blocked");
    u_cfg.expect_value(REG_LINK, 32'hFFF, {20'h0, 4'h0, phy_rate_ack, 4'h0}, "LINK");
    u_cfg.expect_value(REG_WRITES_IN, '1, model.writes_in, "WRITES_IN");
    u_cfg.expect_value(REG_WRITES_DONE, '1, model.writes_done, "WRITES_DONE");
    u_cfg.expect_value(REG_FAULTS, '1, model.faults, "FAULTS");
    u_cfg.read(REG_XLATE_REQS, value);
    if (model.link_resets_seen ? value > model.xlate_received : value != model.xlate_received) begin
      model.fail($sformatf("XLATE_REQS reads %0d, the host received %0d requests", value, model.xlate_received));
    end
    u_cfg.read(REG_INVALS, value);
    if (value != model.invals_taken) begin
      model.fail($sformatf("INVALS reads %0d, the bridge took %0d invalidation records", value, model.invals_taken));
    end
  endtask

  function automatic int unsigned model_count(bit [11:0] address);
    case (address)
      REG_WRITES_DONE: return model.writes_done;
      REG_XLATE_REQS: return model.xlate_received;
      REG_INVALS: return model.invals_taken;
      REG_FAULTS: return model.faults;
      default: return model.writes_in;
    endcase
  endfunction

  function automatic void set_count(bit [11:0] address, int unsigned value);
    case (address)
      REG_WRITES_DONE: model.writes_done = value;
      REG_XLATE_REQS: model.xlate_received = value;
      REG_INVALS: model.invals_taken = value;
      REG_FAULTS: model.faults = value;
      default: model.writes_in = value;
    endcase
  endfunction

  task automatic set_window(int value);
    u_cfg.write(REG_WINDOW, 32'(value));
    model.window = value;
  endtask

  // traffic set-up
  function automatic void use_all_ids();
    model.id_pool.delete();
    for (int id = 0; id < 256; id++) begin
      model.id_pool.push_back(8'(id));
    end
  endfunction

  function automatic void use_channel_ids(int channel);
    model.id_pool.delete();
    for (int id = 0; id < 256; id++) begin
      if (id_channel(8'(id)) == channel) begin
        model.id_pool.push_back(8'(id));
      end
    end
  endfunction

  function automatic bit [35:0] new_page(bit fault);
    bit [35:0] page;
    page = {4'h0, $urandom} ^ 36'hA_0000_0000;
    while (model.faulting.exists(page)) begin
      page++;
    end
    model.map_page(page, fault);
    return page;
  endfunction

  function automatic void use_pages(int count);
    model.page_pool.delete();
    for (int i = 0; i < count; i++) begin
      model.page_pool.push_back(new_page(1'b0));
    end
  endfunction

  function automatic bit [7:0] id_on(int channel);
    bit [7:0] id;
    do begin
      id = 8'($urandom_range(255));
    end while (id_channel(id) != channel);
    return id;
  endfunction

  task automatic wait_requests(bit [35:0] page, int count);
    int waited;
    waited = 0;
    while (model.requests_for(page) < count) begin
      fab_wait(1);
      waited++;
      if (waited == 5000) begin
        model.fail($sformatf("no translation request for page %h", page));
        break;
      end
    end
  endtask

  task automatic wait_done(wtb_inval inval, int limit);
    int waited;
    waited = 0;
    while (!inval.done) begin
      fab_wait(1);
      waited++;
      if (waited == limit) begin
        model.fail($sformatf("invalidation of page %h not answered within %0d cycles", inval.page, limit));
        break;
      end
    end
  endtask

  task automatic wait_delivered(wtb_write w, int limit);
    int waited;
    waited = 0;
    while (!w.delivered) begin
      fab_wait(1);
      waited++;
      if (waited == limit) begin
        model.fail($sformatf("write to page %h not delivered within %0d cycles", w.page, limit));
        break;
      end
    end
  endtask

  // writes taken at W and writes reaching the host, over the same window
  int measured_rate = 0;

  task automatic measure(string name, int warm, int window);
    int unsigned taken;
    int unsigned arrived;
    fab_wait(warm);
    taken = model.w_writes;
    arrived = model.delivered;
    fab_wait(window);
    measured_rate = int'(model.w_writes - taken) * 1000 / window;
    $display("FIGURE %s_writes_per_kcycle %0d", name, measured_rate);
    $display("FIGURE %s_delivered_per_kcycle %0d", name, int'(model.delivered - arrived) * 1000 / window);
  endtask

  // runs
  task automatic run_workload(bit half);
    if (half) begin
      rate_switch(1'b1);
    end
    use_all_ids();
    use_pages(8);
    model.traffic_on = 1;
    measure(half ? "half_rate" : "full_rate", 1500, 2000);
    drain();
    check_registers();
  endtask

  task automatic run_rate_switch();
    use_all_ids();
    use_pages(8);
    model.traffic_on = 1;
    fab_wait(300);
    for (int i = 0; i < 20; i++) begin
      rate_switch(i % 2 == 0);
      fab_wait(60 + int'($urandom_range(80)));
    end
    $display("FIGURE rate_switches 20");
    drain();
    check_registers();
  endtask

  task automatic run_nak_replay();
    int unsigned timeouts;
    use_all_ids();
    use_pages(8);
    model.nak_permille = 15;
    model.replay_nak_permille = 80;
    model.drop_permille = 15;
    model.traffic_on = 1;
    fab_wait(1800);

    // ring full behind a held nak
    for (int c = 0; c < 4; c++) begin
      model.ack_hold[c] = 1;
      model.nak_next[c] = 1;
      model.nak_hold_cycles[c] = 160;
    end
    fab_wait(300);
    for (int c = 0; c < 4; c++) begin
      model.ack_hold[c] = 0;
    end
    fab_wait(600);
    model.nak_permille = 0;
    model.replay_nak_permille = 0;
    model.drop_permille = 0;
    $display("FIGURE naks %0d", model.naks_sent);
    $display("FIGURE ring_flits_unacknowledged_worst %0d", model.ring_held_worst);
    $display("FIGURE rx_drops %0d", model.drops);
    $display("FIGURE replays_measured %0d", model.replays_measured);
    $display("FIGURE nak_to_replay_cycles_worst %0d", model.replay_worst);
    if (model.replays_measured == 0) begin
      model.fail("no nak was followed by a replay with tx_ready high");
    end

    // copies behind the expected flit, resent by the host while its acks are slow
    drain();
    timeouts = model.timeouts;
    model.rxack_extra_cycles[0] = 200;
    model.queue_write(model.make_write(id_on(0), model.page_pool[0], 6'd7));
    fab_wait(400);
    model.rxack_extra_cycles[0] = 0;
    $display("FIGURE rx_resend_timeouts %0d", model.timeouts - timeouts);
    if (model.timeouts == timeouts) begin
      model.fail("no RX flit was resent behind the expected one");
    end
    drain();
    rewind_ack_case();
    skip_ack_case();
    check_registers();
  endtask

  task automatic run_reset_link();
    bit [35:0] page;
    int channel;
    use_all_ids();
    use_pages(8);
    model.traffic_on = 1;
    fab_wait(300);
    for (int i = 0; i < 10; i++) begin
      fab_wait(60 + int'($urandom_range(160)));
      link_reset_pulse(int'($urandom_range(3)));
    end

    // invalidation, link reset, then the stale response
    for (int i = 0; i < 2; i++) begin
      channel = int'($urandom_range(3));
      page = new_page(1'b0);
      model.slow_xlate_ns[page] = 400.0;
      model.queue_write(model.make_write(id_on(channel), page, 6'd1));
      wait_requests(page, 1);
      fab_wait(20);
      void'(model.send_inval(channel, page, $realtime));
      fab_wait(i == 0 ? 60 : 420);

      // the channel that carries the entry's requests, so that they are resent
      link_reset_pulse(model.request_channel[page]);
      model.page_pool.push_back(page);
      fab_wait(500);
      model.slow_xlate_ns.delete(page);
    end
    fab_wait(300);
    drain();
    reset_acked_resend_case();
    hit_link_reset_case();
    check_registers();
  endtask

  task automatic run_reset_fab();
    int channel;
    int waited;
    use_all_ids();
    use_pages(8);
    model.traffic_on = 1;
    for (int i = 0; i < 2; i++) begin
      fab_wait(900 + int'($urandom_range(300)));
      fab_edge();
      fab_rst_n = 1'b0;
      fab_wait(30);
      @(posedge fab_clk);
      #0.05;

      // the first access lands in the first cycle that sees the reset released
      fab_rst_n = 1'b1;
      model.fab_reset();
      model.queue_write(model.random_write());
      fork
        begin
          @(posedge cfg_clk);
          #1.0;
          u_cfg.expect_value(REG_WINDOW, 32'h3FF, 32'd64, "WINDOW after fab reset");
        end
      join_none
      links_up();
    end

    // fab reset at half rate, acks held
    rate_switch(1'b1);
    channel = int'($urandom_range(3));
    fab_wait(200 + int'($urandom_range(200)));
    model.ack_hold[channel] = 1;
    fab_wait(200);
    fab_edge();
    fab_rst_n = 1'b0;
    fab_wait(30);
    @(posedge fab_clk);
    #0.05;
    fab_rst_n = 1'b1;
    model.fab_reset();
    links_up();

    // With its acks still held, the channel must send exactly 64 flits after the reset and
    // then stop, because the ring starts empty.
    use_channel_ids(channel);
    model.ring_held_worst = 0;
    waited = 0;
    while (model.ring_held_worst < RING_FLITS && waited < RING_FILL_CYCLES) begin
      fab_wait(10);
      waited += 10;
    end
    fab_wait(200);
    $display("FIGURE ring_flits_after_fab_reset %0d", model.ring_held_worst);
    if (model.ring_held_worst != RING_FLITS) begin
      model.fail($sformatf("channel %0d: %0d flits sent with acks held after a fab reset, the ring holds %0d", channel, model.ring_held_worst, RING_FLITS));
    end
    model.ack_hold[channel] = 0;
    use_all_ids();
    fab_wait(600);
    $display("FIGURE writes_dropped_by_fab_reset %0d", model.dropped_by_reset);
    drain();
    link_req_cases();
    check_registers();
  endtask

  task automatic run_reset_cfg();
    bit [11:0] counted [4] = '{REG_WRITES_DONE, REG_XLATE_REQS, REG_INVALS, REG_FAULTS};
    bit [31:0] base;
    bit [31:0] value;
    bit completed;
    bit [31:0] cut_value;
    bit cut_completed;
    int unsigned requested;
    int unsigned acknowledged;
    use_all_ids();
    use_pages(8);
    set_window(32);
    u_cfg.write(REG_WRITES_IN, 32'd1000);
    model.writes_in = 1000;
    model.issue_permille = 500;
    model.traffic_on = 1;
    for (int i = 0; i < 3; i++) begin
      fab_wait(300);
      fork
        u_cfg.access(1'b0, REG_ID, '0, 1'b0, cut_value, cut_completed);
      join_none
      repeat (2 + i) @(posedge cfg_clk);
      #0.5;
      cfg_rst_n = 1'b0;
      repeat (6) @(posedge cfg_clk);
      #0.5;
      cfg_rst_n = 1'b1;
      #0.5;
      u_cfg.access(1'b0, REG_WINDOW, '0, 1'b1, value, completed);
      if (!completed || value[9:0] != 10'd32) begin
        model.fail($sformatf("WINDOW after cfg reset: completed %b value %h", completed, value));
      end
      u_cfg.expect_value(REG_ID, '1, ID_VALUE, "ID after cfg reset");
    end

    // a counter written while it counts
    requested = model.writes_in;
    u_cfg.write(REG_WRITES_IN, 32'd5000);
    acknowledged = model.writes_in;
    fab_wait(200);
    model.traffic_on = 0;
    drain();
    u_cfg.read(REG_WRITES_IN, value);
    if (value < 5000 + model.writes_in - acknowledged - 2 || value > 5000 + model.writes_in - requested + 2) begin
      model.fail($sformatf("WRITES_IN reads %0d after a write of 5000 and %0d to %0d writes since", value, model.writes_in - acknowledged, model.writes_in - requested));
    end
    model.writes_in = value;

    // the other counters, each written while it counts
    use_pages(40);
    model.unsupported_permille = 200;
    foreach (counted[k]) begin
      base = 32'h1000 * (k + 1);
      model.traffic_on = 1;
      requested = model_count(counted[k]);
      u_cfg.write(counted[k], base);
      acknowledged = model_count(counted[k]);
      for (int c = 0; c < 4; c++) begin
        void'(model.send_inval(c, model.page_pool[c], $realtime));
        void'(model.send_inval(c, model.page_pool[c + 4], $realtime));
      end
      fab_wait(300);
      model.traffic_on = 0;
      fab_wait(300);
      u_cfg.read(counted[k], value);
      if (model_count(counted[k]) - acknowledged < 6) begin
        model.fail($sformatf("counter %h: only %0d events while it was checked", counted[k], model_count(counted[k]) - acknowledged));
      end
      if (value + acknowledged + 3 < base + model_count(counted[k]) || value + requested > base + model_count(counted[k]) + 3) begin
        model.fail($sformatf("counter %h reads %0d after a write of %0d and %0d to %0d events since", counted[k], value, base, model_count(counted[k]) - acknowledged, model_count(counted[k]) - requested));
      end
      set_count(counted[k], value);
    end
    model.unsupported_permille = 0;
    drain();

    // read-only and unmapped addresses
    u_cfg.write(REG_ID, 32'hFFFF_FFFF);
    u_cfg.write(12'h024, 32'hFFFF_FFFF);
    u_cfg.write(12'h006, 32'h0000_0010);
    u_cfg.expect_value(REG_ID, '1, ID_VALUE, "ID after a write");
    u_cfg.expect_value(12'h024, '1, 32'h0, "unmapped 0x024");
    u_cfg.expect_value(12'h006, '1, 32'h0, "unaligned 0x006");
    u_cfg.expect_value(12'hFFC, '1, 32'h0, "unmapped 0xFFC");
    u_cfg.expect_value(REG_WINDOW, '1, 32'd32, "WINDOW after an unaligned write");

    // a write in flight may land or not
    fork
      u_cfg.access(1'b1, REG_WINDOW, 32'd48, 1'b0, cut_value, cut_completed);
    join_none
    repeat (3) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    #0.5;
    u_cfg.access(1'b0, REG_WINDOW, '0, 1'b1, value, completed);
    if (!completed || (value[9:0] != 10'd32 && value[9:0] != 10'd48)) begin
      model.fail($sformatf("WINDOW after a write cut by cfg reset: completed %b value %h", completed, value));
    end
    set_window(64);
    model.issue_permille = 1000;
    model.traffic_on = 1;
    fab_wait(500);
    drain();
    cfg_fab_reset_case();
    check_registers();
  endtask

  task automatic run_tracker_cases();
    bit [35:0] page;
    bit [35:0] pages [$];
    wtb_write writes [$];
    wtb_inval invals [$];
    wtb_inval inval;
    int channel;
    set_window(8);
    use_all_ids();

    // back-to-back writes to a new page, then its invalidation under further writes
    for (int i = 0; i < 4; i++) begin
      page = new_page(1'b0);
      model.queue_write(model.make_write(id_on(i % 4), page, 6'd2));
      model.queue_write(model.make_write(id_on((i + 1) % 4), page, 6'd3));
      model.queue_write(model.make_write(id_on((i + 2) % 4), page, 6'd4));
      fab_wait(150);
      void'(model.send_inval(i % 4, page, $realtime));
      for (int k = 0; k < 12; k++) begin
        model.queue_write(model.make_write(id_on(k % 4), page, 6'(k)));
      end
      fab_wait(120);
    end

    // tracker full, victims chosen while neighbours hit
    use_pages(20);
    model.traffic_on = 1;
    fab_wait(700);

    // invalidations landing on pages hit every cycle
    use_pages(3);
    for (int i = 0; i < 10; i++) begin
      fab_wait(30 + i * 7);
      void'(model.send_inval(i % 4, model.page_pool[i % 3], $realtime));
    end
    fab_wait(300);
    model.traffic_on = 0;
    drain();

    // a resent invalidation before the page has drained
    page = new_page(1'b0);
    model.write_ack_ns_min = 300.0;
    model.write_ack_ns_max = 320.0;
    for (int k = 0; k < 4; k++) begin
      model.queue_write(model.make_write(id_on(1), page, 6'(k)));
    end
    fab_wait(200);
    inval = model.send_inval(0, page, $realtime);
    fab_wait(8);
    link_reset_pulse(0);
    fab_wait(40);
    model.resend_inval(inval, $realtime);
    for (int k = 0; k < 4; k++) begin
      model.queue_write(model.make_write(id_on(2), page, 6'(k + 8)));
    end
    fab_wait(400);
    model.write_ack_ns_min = 10.0;
    model.write_ack_ns_max = 30.0;
    drain();

    // two invalidations and a stale response
    for (int i = 0; i < 2; i++) begin
      channel = i + 1;
      page = new_page(1'b0);
      model.slow_xlate_ns[page] = 500.0;
      model.queue_write(model.make_write(id_on(channel), page, 6'd5));
      wait_requests(page, 1);
      fab_wait(30);
      void'(model.send_inval(3 - channel, page, $realtime));
      fab_wait(i == 0 ? 40 : 5);
      void'(model.send_inval(channel, page, $realtime));
      for (int k = 0; k < 6; k++) begin
        model.queue_write(model.make_write(id_on(k % 4), page, 6'(k)));
      end
      fab_wait(560);
      model.slow_xlate_ns.delete(page);
      for (int k = 0; k < 6; k++) begin
        model.queue_write(model.make_write(id_on(k % 4), page, 6'(k + 16)));
      end
      fab_wait(200);
    end
    drain();

    // every entry invalidated with exactly one write unacknowledged
    model.write_ack_ns_min = 400.0;
    model.write_ack_ns_max = 420.0;
    for (int i = 0; i < 16; i++) begin
      pages.push_back(new_page(1'b0));
      model.queue_write(model.make_write(id_on(i % 4), pages[i], 6'(i)));
    end
    drain();
    for (int round = 0; round < 4; round++) begin
      writes.delete();
      for (int c = 0; c < 4; c++) begin
        writes.push_back(model.make_write(id_on(c), pages[4 * round + c], 6'(round)));
        model.queue_write(writes[c]);
      end
      foreach (writes[c]) begin
        wait_delivered(writes[c], 600);
      end
      fab_wait(10);
      invals.delete();
      for (int c = 0; c < 4; c++) begin
        invals.push_back(model.send_inval(c, pages[4 * round + c], $realtime));
      end
      foreach (invals[c]) begin
        wait_done(invals[c], 1500);
      end
    end
    model.write_ack_ns_min = 10.0;
    model.write_ack_ns_max = 30.0;
    drain();
    hit_rate_case();
    check_registers();
  endtask

  task automatic run_saturate_channel();
    int channel;
    channel = 0;
    use_channel_ids(channel);
    use_pages(6);
    model.traffic_on = 1;
    measure("saturated_channel", 1200, 600);

    // ring stalled by tx_ready low while the queue is full
    model.stall_burst_permille = 20;
    model.stall_burst_cycles = 60;
    fab_wait(500);
    model.stall_burst_permille = 0;

    // replays
    model.nak_permille = 20;
    fab_wait(400);
    model.nak_permille = 0;

    // rate switch gap
    rate_switch(1'b1);
    fab_wait(200);
    rate_switch(1'b0);
    fab_wait(200);
    drain();
    check_registers();
  endtask

  task automatic run_bready_stall();
    bit streams_used [int];
    wtb_write w;
    use_all_ids();
    use_pages(8);
    model.ack_error_permille = 250;
    model.traffic_on = 1;
    fab_wait(500);
    model.bready_low = 1;
    fab_wait(600);
    model.bready_low = 0;
    fab_wait(500);
    model.bready_permille = 300;
    fab_wait(500);
    model.bready_permille = 1000;
    model.ack_error_permille = 0;
    $display("FIGURE rx_ready_low_cycles %0d", model.rx_ready_low_cycles);
    $display("FIGURE aw_stall_cycles %0d", model.aw_stall_cycles);
    drain();

    // unsupported bursts on idle streams while the B queue is full
    model.bready_low = 1;
    for (int id = 0; id < 256 && streams_used.size() < 12; id++) begin
      if (!streams_used.exists(global_stream(8'(id)))) begin
        streams_used[global_stream(8'(id))] = 1;
        w = model.make_write(8'(id), model.page_pool[0], 6'(id));
        w.len = 8'd2;
        model.queue_write(w);
      end
    end
    fab_wait(300);
    model.bready_low = 0;
    drain();
    check_registers();
  endtask

  // fault entries invalidated while their writes wait behind slow acks of the same stream
  task automatic fault_release_case();
    bit [35:0] good;
    bit [35:0] pages [$];
    bit [7:0] ids [$];
    bit streams_used [int];
    wtb_inval invals [$];
    good = new_page(1'b0);
    for (int id = 0; id < 256 && ids.size() < 12; id++) begin
      if (!streams_used.exists(global_stream(8'(id)))) begin
        streams_used[global_stream(8'(id))] = 1;
        ids.push_back(8'(id));
      end
    end
    model.write_ack_ns_min = 900.0;
    model.write_ack_ns_max = 920.0;
    foreach (ids[i]) begin
      model.queue_write(model.make_write(ids[i], good, 6'(i)));
    end
    foreach (ids[i]) begin
      pages.push_back(new_page(1'b1));
      model.queue_write(model.make_write(ids[i], pages[i], 6'(i)));
    end
    foreach (pages[i]) begin
      wait_requests(pages[i], 1);
    end
    fab_wait(100);

    // the host maps each page before it invalidates the fault
    foreach (pages[i]) begin
      model.map_page(pages[i], 1'b0);
      invals.push_back(model.send_inval(i % 4, pages[i], $realtime));
    end
    foreach (invals[i]) begin
      wait_done(invals[i], 800);
    end
    model.write_ack_ns_min = 10.0;
    model.write_ack_ns_max = 30.0;
    drain();

    // the freed entries ask again and the writes now leave
    foreach (pages[i]) begin
      model.queue_write(model.make_write(ids[i], pages[i], 6'(i + 16)));
    end
    drain();
  endtask

  // every line taken by writes that wait for one translation
  task automatic fill_buffer();
    bit [35:0] page;
    int unsigned first;
    int unsigned taken;
    int quiet;
    page = new_page(1'b0);
    model.hold_response[page] = 1;
    first = model.writes_in;
    for (int k = 0; k < LINES + 8; k++) begin
      model.queue_write(model.make_write(8'($urandom_range(255)), page, 6'(k)));
    end
    quiet = 0;
    while (quiet < AW_QUIET_CYCLES) begin
      taken = model.writes_in;
      fab_wait(1);
      quiet = (model.writes_in == taken) ? quiet + 1 : 0;
    end
    taken = model.writes_in - first;
    $display("FIGURE buffer_writes_held %0d", taken);
    if (taken < LINES) begin
      model.fail($sformatf("AW stopped after %0d writes held in a buffer of %0d lines", taken, LINES));
    end
    model.release_response(page, $realtime);
    drain();
  endtask

  task automatic run_fault_pages();
    bit [7:0] id;
    bit [35:0] good;
    bit [35:0] faulty;
    wtb_write w;
    use_all_ids();
    fault_release_case();
    fill_buffer();

    // seventeen faulting pages, then a mapped one
    for (int i = 0; i < 17; i++) begin
      model.queue_write(model.make_write(8'($urandom_range(255)), new_page(1'b1), 6'(i)));
      fab_wait(40);
    end
    good = new_page(1'b0);
    model.queue_write(model.make_write(8'h5A, good, 6'd0));
    drain();

    // unsupported bursts among ordinary writes of one id
    faulty = new_page(1'b1);
    for (int round = 0; round < 4; round++) begin
      id = 8'($urandom_range(255));
      model.queue_write(model.make_write(id, good, 6'd1));
      w = model.make_write(id, good, 6'd2);
      w.len = 8'd3;
      model.queue_write(w);
      model.queue_write(model.make_write(id, good, 6'd3));
      w = model.make_write(id, good, 6'd4);
      w.size = 3'd5;
      model.queue_write(w);
      model.queue_write(model.make_write(id, faulty, 6'd5));
      w = model.make_write(id, good, 6'd6);
      w.burst = 2'd0;
      model.queue_write(w);
      w = model.make_write(id, good, 6'd7);
      w.burst = 2'd2;
      w.len = 8'd1;
      model.queue_write(w);
      model.queue_write(model.make_write(id, good, 6'd8));
    end
    fab_wait(400);

    // mixed traffic
    use_pages(6);
    model.page_pool.push_back(faulty);
    model.page_pool.push_back(new_page(1'b1));
    model.unsupported_permille = 100;
    model.ack_error_permille = 50;
    model.traffic_on = 1;
    fab_wait(1500);
    model.unsupported_permille = 0;
    model.ack_error_permille = 0;
    drain();
    fault_inval_case();
    check_registers();
  endtask

  // stale translation after an invalidation of a pending entry, or just before it
  task automatic stale_response_case(int channel, bit response_first);
    bit [35:0] page;
    bit [REQNUM_BITS-1:0] number;
    int requests_before;
    int first_after;
    real times [$];
    bit [REQNUM_BITS-1:0] numbers [$];
    wtb_inval inval;
    page = new_page(1'b0);
    model.hold_response[page] = 1;
    model.queue_write(model.make_write(id_on(channel), page, 6'd9));
    wait_requests(page, 1);
    number = model.request_numbers[page][0];
    if (response_first) begin
      model.release_response(page, $realtime);
      inval = model.send_inval(channel, page, $realtime);
      wait_done(inval, 600);
    end else begin
      inval = model.send_inval(channel, page, $realtime);
      wait_done(inval, 300);
      model.release_response(page, $realtime);
    end
    fab_wait(150);
    for (int k = 0; k < 4; k++) begin
      model.queue_write(model.make_write(id_on(k), page, 6'(k + 20)));
    end
    fab_wait(150);

    // the done goes first and the next request carries the next number
    if (!response_first) begin
      requests_before = 0;
      first_after = -1;
      times = model.request_times[page];
      numbers = model.request_numbers[page];
      foreach (times[i]) begin
        if (times[i] < inval.done_ns) begin
          requests_before++;
        end else if (first_after < 0) begin
          first_after = i;
        end
      end
      if (requests_before != 1) begin
        model.fail($sformatf("page %h: %0d translation requests before the invalidation done", page, requests_before));
      end
      if (first_after < 0) begin
        model.fail($sformatf("page %h: no new translation request after the invalidation done", page));
      end else if (numbers[first_after] != number + 1'b1) begin
        model.fail($sformatf("page %h: new request number %0d, expected %0d", page, numbers[first_after], number + 1'b1));
      end
    end
  endtask

  // entry freed and taken again during TRACKER reads
  // The write that takes the entry starts at a range of offsets into each read. No entry may
  // read as blocked, since no invalidation is open.
  task automatic reused_entry_case(int entry);
    bit [31:0] value;
    wtb_inval inval;
    wtb_write w;
    for (int i = 0; i < 16; i++) begin
      model.queue_write(model.make_write(id_on(i % 4), new_page(1'b0), 6'd0));
    end
    drain();
    for (int offset = REUSE_FIRST_CYCLE; offset <= REUSE_LAST_CYCLE; offset++) begin
      if (!model.entry_known[entry]) begin
        model.fail($sformatf("entry %0d holds no page the host knows of", entry));
        break;
      end
      inval = model.send_inval(offset % 4, model.entry_page[entry], $realtime);
      wait_done(inval, 600);
      fab_wait(10);
      w = model.make_write(id_on(offset % 4), new_page(1'b0), 6'd0);
      fork
        u_cfg.read(REG_TRACKER, value);
        begin
          @(posedge cfg_clk);
          #1.0;
          fab_wait(offset);
          model.queue_write(w);
        end
      join
      if (value[31:16] != '0) begin
        model.fail($sformatf("TRACKER reads %h with no invalidation open, the write %0d cycles into the read", value, offset));
      end
      wait_delivered(w, 600);
    end
    drain();
  endtask

  task automatic run_model_cases();
    bit [35:0] page;
    bit [35:0] full_pages [$];
    wtb_inval inval;
    use_all_ids();
    use_pages(6);
    model.issue_permille = 300;
    model.traffic_on = 1;
    fab_wait(200);
    stale_response_case(0, 1'b0);
    stale_response_case(1, 1'b1);

    // a resent invalidation is a copy, and only the original done reaches the host
    page = new_page(1'b0);
    model.tx_hold[1] = 1;
    model.rxack_extra_cycles[1] = 400;
    fab_wait(20);
    inval = model.send_inval(1, page, $realtime);
    fab_wait(80);
    link_reset_pulse(1);
    fab_wait(60);
    model.rxack_extra_cycles[1] = 0;
    fab_wait(100);
    model.tx_hold[1] = 0;
    wait_done(inval, 600);
    fab_wait(200);
    if (inval.dones != 1) begin
      model.fail($sformatf("page %h tag %0d: %0d invalidation dones, expected exactly one", page, inval.tag, inval.dones));
    end

    // a second invalidation of one page, sent after the first done, with writes in flight
    page = new_page(1'b0);
    for (int k = 0; k < 6; k++) begin
      model.queue_write(model.make_write(id_on(k % 4), page, 6'(k)));
    end
    fab_wait(100);
    inval = model.send_inval(2, page, $realtime);
    wait_done(inval, 600);
    for (int k = 0; k < 6; k++) begin
      model.queue_write(model.make_write(id_on(k % 4), page, 6'(k + 8)));
    end
    fab_wait(30);
    inval = model.send_inval(2, page, $realtime);
    wait_done(inval, 1000);
    model.traffic_on = 0;
    drain();

    // invalidation around the pick of a single write
    page = new_page(1'b0);
    model.queue_write(model.make_write(id_on(0), page, 6'd0));
    fab_wait(120);
    for (int offset = 0; offset < 16; offset++) begin
      model.queue_write(model.make_write(id_on(0), page, 6'(offset)));
      fab_wait(offset);
      inval = model.send_inval(3, page, $realtime);
      wait_done(inval, 600);
      fab_wait(20);
    end

    // response and invalidation of one pending entry reaching the return merge together
    for (int offset = 0; offset < 8; offset++) begin
      page = new_page(1'b0);
      model.hold_response[page] = 1;
      model.queue_write(model.make_write(id_on(offset % 2), page, 6'd1));
      wait_requests(page, 1);
      fab_wait(20);
      model.release_response(page, $realtime);
      fab_wait(offset);
      inval = model.send_inval(2 + offset % 2, page, $realtime);
      wait_done(inval, 600);
      model.queue_write(model.make_write(id_on(offset % 2), page, 6'd2));
    end
    drain();

    // tracker full of idle entries, a new page against the invalidation of an old one
    for (int i = 0; i < 16; i++) begin
      full_pages.push_back(new_page(1'b0));
      model.queue_write(model.make_write(id_on(i % 4), full_pages[i], 6'd0));
    end
    drain();
    for (int offset = 0; offset < 8; offset++) begin
      model.queue_write(model.make_write(id_on(offset % 4), new_page(1'b0), 6'd0));
      fab_wait(offset);
      inval = model.send_inval(offset % 4, full_pages[offset], $realtime);
      fab_wait(10);
    end
    drain();
    reused_entry_case(ENTRIES / 2);
    response_copies_case();
    check_registers();
  endtask


  // ids of one stream
  function automatic bit [7:0] id_of_stream(int stream, int skip);
    for (int id = 0; id < 256; id++) begin
      if (global_stream(8'(id)) == stream) begin
        if (skip == 0) begin
          return 8'(id);
        end
        skip--;
      end
    end
    return 8'h00;
  endfunction

  // A write taken after the invalidation of a fault page is done leaves with the new
  // translation, and so does a write queued on the fault entry that was not yet picked.
  task automatic fault_inval_case();
    bit [35:0] held_page;
    bit [35:0] page;
    wtb_write first;
    wtb_write queued;
    wtb_write later;
    wtb_inval inval;
    int requests_after;
    held_page = new_page(1'b0);
    page = new_page(1'b1);
    model.write_ack_ns_min = 500.0;
    model.write_ack_ns_max = 520.0;
    first = model.make_write(id_of_stream(0, 0), held_page, 6'd1);
    queued = model.make_write(id_of_stream(0, 1), page, 6'd2);
    model.queue_write(first);
    model.queue_write(queued);
    wait_requests(page, 1);
    fab_wait(150);

    // the host maps the page, then invalidates it on another channel
    model.map_page(page, 1'b0);
    inval = model.send_inval(1, page, $realtime);
    wait_done(inval, 400);
    later = model.make_write(id_on(1), page, 6'd3);
    model.queue_write(later);
    model.write_ack_ns_min = 10.0;
    model.write_ack_ns_max = 30.0;
    drain();
    requests_after = 0;
    for (int i = 0; i < model.requests_for(page); i++) begin
      if (model.request_times[page][i] > inval.sent_ns) begin
        requests_after++;
      end
    end
    if (requests_after == 0) begin
      model.fail($sformatf("page %h: no translation request after its invalidation of a fault entry", page));
    end
    if (!queued.delivered) begin
      model.fail($sformatf("page %h: write %0d, queued on the fault entry behind an unacknowledged write of its stream, answered %b instead of leaving with the new translation", page, queued.number, queued.resp));
    end
  endtask

  // Sixteen invalidations of a pending page leave 15 requests outstanding and one waiting, a
  // link reset makes the host answer each of them twice, and the responses are released one
  // at a time, each followed by another invalidation.
  task automatic response_copies_case();
    bit [35:0] page;
    int channel;
    int other;
    int requests;
    int waited;
    wtb_write w;
    wtb_inval inval;
    page = new_page(1'b0);
    model.hold_all[page] = 1;
    for (int c = 0; c < 4; c++) begin
      model.ack_hold[c] = 1;
    end
    w = model.make_write(id_on(0), page, 6'd4);
    model.queue_write(w);
    wait_requests(page, 1);
    channel = model.request_channel[page];
    other = (channel + 2) % 4;
    for (int c = 0; c < 4; c++) begin
      model.ack_hold[c] = (c == channel);
    end
    for (int i = 0; i < 16; i++) begin
      inval = model.send_inval(other, page, $realtime);
      wait_done(inval, 600);
    end
    fab_wait(100);
    requests = model.requests_for(page);
    link_reset_pulse(channel);
    fab_wait(5);
    model.ack_hold[channel] = 0;
    fab_wait(300);
    $display("FIGURE copied_requests %0d", model.requests_for(page) - requests);
    if (model.requests_for(page) - requests < REQUESTS_OUTSTANDING) begin
      model.fail($sformatf("page %h: %0d requests resent after the link reset, %0d were outstanding", page, model.requests_for(page) - requests, REQUESTS_OUTSTANDING));
    end

    for (int i = 0; i < 24 && model.held_queue[page].size() > 0; i++) begin
      model.release_next(page, $realtime);
      fab_wait(20);
      inval = model.send_inval(other, page, $realtime);
      wait_done(inval, 600);
      fab_wait(10);
    end
    waited = 0;
    while (!w.delivered && waited < 3000) begin
      if (model.held_queue[page].size() > 0) begin
        model.release_next(page, $realtime);
      end
      fab_wait(20);
      waited += 20;
    end
    while (model.held_queue[page].size() > 0) begin
      model.release_next(page, $realtime);
    end
    model.hold_all.delete(page);
    drain();
    if (!w.delivered) begin
      model.fail($sformatf("page %h: write not delivered", page));
    end else if (w.phys != model.request_phys[page][model.request_phys[page].size() - 1]) begin
      model.fail($sformatf("page %h: write sent with physical page %h, the newest request was answered with %h", page, w.phys, model.request_phys[page][model.request_phys[page].size() - 1]));
    end
  endtask

  // Power-up with every link reset released before fab_rst_n, or a few ns after it, and a
  // PHY that answers phy_link_req only 300 ns after it sees it
  task automatic link_powerup_case(bit links_first, real offset_ns);
    real start;
    model.traffic_on = 0;
    for (int c = 0; c < 4; c++) begin
      model.link_answer_ns[c] = LINK_ANSWER_NS;
    end
    fab_edge();
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    power_on = 1'b1;
    start = $realtime;
    if (links_first) begin
      #(offset_ns);
      for (int c = 0; c < 4; c++) begin
        model.release_link[c] = 1;
        #1.1;
      end
    end
    #(start + 50.9 - $realtime);
    fab_rst_n = 1'b1;
    model.fab_reset();
    if (!links_first) begin
      #(offset_ns);
      for (int c = 0; c < 4; c++) begin
        model.release_link[c] = 1;
        #1.3;
      end
    end
    @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    power_on = 1'b0;
    links_up();
    for (int c = 0; c < 4; c++) begin
      model.link_answer_ns[c] = 0.0;
    end
  endtask

  // a link reset of the PHY's own, still asserted when a fab reset begins
  task automatic link_own_reset_case(int channel);
    use_all_ids();
    use_pages(6);
    model.traffic_on = 1;
    fab_wait(150);
    link_reset_pulse(channel);
    fab_wait(4);
    fab_edge();
    fab_rst_n = 1'b0;
    fab_wait(30);
    fab_edge();
    fab_rst_n = 1'b1;
    model.fab_reset();
    links_up();
    fab_wait(100);
    drain();
  endtask

  task automatic link_req_cases();
    real late [2] = '{1.4, 5.5};
    model.traffic_on = 0;
    drain();
    link_powerup_case(1'b1, 31.6);
    foreach (late[k]) begin
      link_powerup_case(1'b0, late[k]);
    end
    use_all_ids();
    use_pages(6);
    model.queue_write(model.random_write());
    drain();
    link_own_reset_case(2);
  endtask

  // an ack of every flit taken, on the pins d lclk cycles before lrst_n falls
  task automatic reset_acked_resend_case();
    int delays [6] = '{0, 6, 10, 14, 18, 26};
    int channel;
    channel = 1;
    use_channel_ids(channel);
    use_pages(4);
    model.traffic_on = 1;
    fab_wait(200);
    foreach (delays[k]) begin
      model.ack_hold[channel] = 1;
      fab_wait(55 + int'($urandom_range(25)));
      model.ack_hold[channel] = 0;
      do begin
        @(posedge lclk_f[channel]);
        #0.3;
      end while (txack_valid[channel] !== 1'b1 || txack_nak[channel] !== 1'b0);
      repeat (delays[k]) @(posedge lclk_f[channel]);
      link_reset_pulse(channel);
      fab_wait(120);
    end
    drain();
    use_all_ids();
  endtask

  // with the ring full and tx_ready low, a nak of the oldest flit and an ack of every flit
  task automatic rewind_ack_case();
    int channel;
    int waited;
    int covered;
    bit [9:0] next_seq;
    channel = 0;
    use_channel_ids(channel);
    use_pages(4);
    model.traffic_on = 1;
    fab_wait(200);
    model.ack_hold[channel] = 1;
    model.ring_held_worst = 0;
    waited = 0;
    while (model.ring_held_worst < RING_FLITS - 2 && waited < 400) begin
      fab_wait(1);
      waited++;
    end
    model.tx_hold[channel] = 1;
    fab_wait(10);
    if (model.ring_held_worst < RING_FLITS - 2) begin
      model.fail($sformatf("channel %0d: ring not full, %0d flits held", channel, model.ring_held_worst));
    end
    next_seq = last_tx_seq[channel] + 1'b1;
    model.rewind_ack[channel] = 1;
    fab_wait(20);
    model.ack_hold[channel] = 0;
    fab_wait(120);
    model.tx_hold[channel] = 0;

    // up to three flits already read from the ring may still leave before the new one
    covered = 0;
    do begin
      @(posedge lclk_f[channel]);
      #0.1;
      if (tx_valid[channel] === 1'b1 && tx_seq[channel] != next_seq) begin
        covered++;
        if (covered > 3 || sequence_distance(next_seq, tx_seq[channel]) > RING_FLITS) begin
          model.fail($sformatf("channel %0d: flit %0d sent after the nak and the ack of every flit, expected the new flit %0d", channel, tx_seq[channel], next_seq));
          break;
        end
      end
    end while (tx_valid[channel] !== 1'b1 || tx_seq[channel] != next_seq);
    fab_wait(100);
    drain();
    use_all_ids();
  endtask

  // With acks held and tx_ready low, a nak of the oldest flit and an ack of every flit taken
  // three cycles later, tx_ready back at 1 from the cycle in which the rewind empties the
  // skid. The first flit not acknowledged follows the ack within the replay bound. The pages
  // of the case before are used, since the tracker still holds their translations.
  task automatic skip_ack_case();
    int channel;
    int unsigned measured;
    channel = 2;
    use_channel_ids(channel);
    model.traffic_on = 1;
    fab_wait(60);
    model.ack_hold[channel] = 1;
    fab_wait(30);
    model.tx_hold[channel] = 1;
    fab_wait(20);
    measured = model.skips_measured;
    model.skip_ack[channel] = 1;
    fab_wait(30);
    model.ack_hold[channel] = 0;
    model.traffic_on = 0;
    $display("FIGURE ack_to_skipped_flit_cycles_worst %0d", model.skip_worst);
    if (model.skips_measured == measured) begin
      model.fail($sformatf("channel %0d: no ack past the send point was followed by its flit with tx_ready high", channel));
    end
    drain();
    use_all_ids();
  endtask

  // A register read is in flight when a fab reset of a few cycles begins. The master holds
  // cfg_req for a while after cfg_ack, so that an acknowledge left high shows.
  task automatic cfg_fab_reset_case();
    int reset_cycles [6] = '{4, 4, 5, 6, 8, 10};
    real reset_offset [6] = '{5.7, 7.1, 7.5, 7.4, 7.0, 7.2};
    bit [31:0] value;
    bit completed;
    int index;
    real fall_ns;
    int edges;
    use_all_ids();
    use_pages(6);
    index = 0;
    foreach (reset_cycles[k]) begin
      begin
        int cycles;
        real offset;
        cycles = reset_cycles[k];
        offset = reset_offset[k];
        set_window(16 + index);
        model.traffic_on = (index % 2 == 1);
        fab_wait(40);
        u_cfg.hold_after_ack = 6;
        fork
          u_cfg.access(1'b0, REG_WINDOW, '0, 1'b0, value, completed);
          begin
            @(posedge cfg_clk);
            repeat (3) @(posedge cfg_clk);
            #(offset);
            fab_rst_n = 1'b0;
            fall_ns = $realtime;
            repeat (cycles) @(posedge fab_clk);
            #0.05;
            fab_rst_n = 1'b1;
            model.fab_reset();
          end
        join
        u_cfg.hold_after_ack = 0;

        // an acknowledge before the fourth cfg_clk edge after the fall answers the access of before the reset
        edges = $rtoi((u_cfg.ack_ns - 1.0 - CFG_PHASE) / CFG_PERIOD + 0.5) - $rtoi((fall_ns - CFG_PHASE) / CFG_PERIOD);
        if (!completed) begin
          model.fail($sformatf("WINDOW read across a fab reset of %0d cycles not completed", cycles));
        end else if (value[9:0] != ((edges < CFG_ACK_EDGES) ? 10'(16 + index) : 10'd64)) begin
          model.fail($sformatf("WINDOW read across a fab reset of %0d cycles, acknowledged at the cfg_clk edge %0d after the fall, reads %0d (written %0d, reset value 64)", cycles, edges, value[9:0], 16 + index));
        end

        // an access in the first cfg_clk cycle after a second short reset
        fab_wait(int'($urandom_range(8)));
        fab_edge();
        fab_rst_n = 1'b0;
        fab_wait(cycles);
        #0.05;
        fab_rst_n = 1'b1;
        model.fab_reset();
        @(posedge cfg_clk);
        #1.0;
        u_cfg.access(1'b0, REG_WINDOW, '0, 1'b1, value, completed);
        if (!completed || value[9:0] != 10'd64) begin
          model.fail($sformatf("WINDOW in the first cfg_clk cycle after a fab reset of %0d cycles: completed %b value %0d", cycles, completed, value[9:0]));
        end
        links_up();
        model.traffic_on = 0;
        drain();
        index++;
      end
    end
  endtask

  // hit traffic, write k on channel k mod 4 and stream (k / 4) mod STREAMS
  bit hit_feeding = 0;
  int hit_pages_used = 0;
  int hit_number = 0;
  bit [35:0] hit_pages [$];

  always @(posedge fab_clk) begin
    if (hit_feeding) begin
      while (model.axi_pending.size() < 2) begin
        model.queue_write(model.make_write(id_of_stream((hit_number % 4) * STREAMS + (hit_number / 4) % STREAMS, 0),
                                           hit_pages[$urandom_range(hit_pages_used - 1)], 6'($urandom_range(63))));
        hit_number++;
      end
    end
  end

  // Every write hits a valid entry, so the lookup never waits for a candidate, with every
  // entry busy or with one left idle.
  task automatic hit_rate_case();
    int counts [2] = '{ENTRIES, ENTRIES - 1};
    set_window(64);
    model.full_strobe_permille = 1000;
    model.ack_every = 1;
    model.write_ack_ns_min = 5.0;
    model.write_ack_ns_max = 60.0;
    hit_pages.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      hit_pages.push_back(new_page(1'b0));
      model.queue_write(model.make_write(id_on(i % 4), hit_pages[i], 6'(i)));
    end
    drain();

    hit_number = 0;
    hit_feeding = 1;
    foreach (counts[k]) begin
      hit_pages_used = counts[k];
      measure($sformatf("hit_rate_%0d_pages", counts[k]), HIT_WARM_CYCLES, HIT_WINDOW_CYCLES);
      if (measured_rate < HIT_RATE_MIN) begin
        model.fail($sformatf("%0d writes taken per 1,000 cycles, all hits on %0d pages, at least %0d expected", measured_rate, counts[k], HIT_RATE_MIN));
      end
    end
    hit_feeding = 0;
    model.full_strobe_permille = 500;
    model.ack_every = 4;
    model.write_ack_ns_min = 10.0;
    model.write_ack_ns_max = 30.0;
    drain();
  endtask

  // an earlier write of the same page that still holds its entry, or -1
  function automatic int busy_witness(wtb_write writes [$], int index);
    for (int j = index - 1; j >= 0; j--) begin
      if (writes[j].page == writes[index].page) begin
        if (!writes[j].delivered) begin
          return j;
        end
        foreach (model.host_unacked[writes[j].stream][k]) begin
          if (model.host_unacked[writes[j].stream][k] == writes[j]) begin
            return j;
          end
        end
      end
    end
    return -1;
  endfunction

  // link reset traffic on the other channels, made as the port takes it
  bit held_feeding = 0;
  bit [35:0] held_pages [$];
  wtb_write held_writes [$];
  real held_taken_ns [$];

  // Every other write goes to the page of a write that has waited a while although the host
  // has had its page's request, on a stream with no write outstanding.
  function automatic wtb_write held_write();
    int channel;
    bit [35:0] page;
    bit [7:0] id;
    bit busy [ALL_STREAMS];
    int waiting [$];
    int idle [$];
    channel = int'($urandom_range(2));
    channel = (channel == HELD_CHANNEL) ? 3 : channel;
    id = id_on(channel);
    page = held_pages[$urandom_range(HELD_PAGES - 1)];
    if (held_writes.size() % 2 == 1) begin
      foreach (held_writes[j]) begin
        busy[held_writes[j].stream] |= !held_writes[j].delivered;
        if (j < held_taken_ns.size() && !held_writes[j].delivered && $realtime - held_taken_ns[j] > HELD_WAIT_NS
            && model.request_channel.exists(held_writes[j].page)) begin
          waiting.push_back(j);
        end
      end
      for (int s = 0; s < ALL_STREAMS; s++) begin
        if (s / STREAMS != HELD_CHANNEL && !busy[s]) begin
          idle.push_back(s);
        end
      end
      if (waiting.size() > 0 && idle.size() > 0) begin
        page = held_writes[waiting[$urandom_range(waiting.size() - 1)]].page;
        id = id_of_stream(idle[$urandom_range(idle.size() - 1)], 0);
      end
    end
    return model.make_write(id, page, 6'(held_writes.size()));
  endfunction

  always @(posedge fab_clk) begin
    if (held_feeding && model.axi_pending.size() == 0 && held_writes.size() < HELD_WRITES) begin
      held_writes.push_back(held_write());
      model.queue_write(held_writes[$]);
    end
  end

  // Channel 2 is held in link reset while writes of the other channels miss on new pages. The
  // entries whose requests use channel 2 stay pending, and the writes behind them in their
  // streams come to hold the other entries. A write whose page is held by an entry with a
  // write in it takes no entry, so it must never wait at the port, and it is answered during
  // the reset unless an earlier write of its stream waits.
  task automatic hit_link_reset_case();
    int unsigned first;
    int accepted;
    int stalled;
    int reported;
    int witness;
    int answered;
    int waiting;
    bit qualified;
    bit behind;
    real start;
    use_all_ids();
    held_pages.delete();
    held_writes.delete();
    held_taken_ns.delete();
    for (int i = 0; i < HELD_PAGES; i++) begin
      held_pages.push_back(new_page(1'b0));
    end

    // The PHY model releases its own link reset after a few cycles, so the pin and the host's
    // view of the reset are held from its start.
    link_reset_pulse(HELD_CHANNEL);
    while (lrst_n[HELD_CHANNEL] !== 1'b0) begin
      #0.1;
    end
    force lrst_n[HELD_CHANNEL] = 1'b0;
    force link_reset[HELD_CHANNEL] = 1'b1;
    start = $realtime;
    #2.0;
    first = model.writes_in;
    held_feeding = 1;

    // The reset ends once no write has been taken for a while. With both AW places full for a
    // few cycles, the older write is the one at the lookup.
    stalled = 0;
    reported = -1;
    accepted = 0;
    while (accepted == 0 || $realtime - held_taken_ns[$] < HELD_QUIET_NS) begin
      if ($realtime - start > HELD_LIMIT_NS) begin
        model.fail($sformatf("link reset: writes still taken %.0f ns after lrst_n%0d fell", HELD_LIMIT_NS, HELD_CHANNEL));
        break;
      end
      @(posedge fab_clk);
      #0.2;
      while (accepted < int'(model.writes_in - first)) begin
        held_taken_ns.push_back($realtime);
        accepted++;
      end
      stalled = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b0) ? stalled + 1 : 0;
      if (stalled >= PORT_STALL_CYCLES && accepted >= 2 && reported != accepted - 2) begin
        witness = busy_witness(held_writes, accepted - 2);
        if (witness >= 0) begin
          reported = accepted - 2;
          model.fail($sformatf("link reset: write %0d to page %h held at the lookup for %0d cycles while write %0d of its page holds the entry", accepted - 2, held_writes[accepted - 2].page, stalled, witness));
        end
      end
    end
    held_feeding = 0;
    $display("FIGURE link_reset_held_ns %0d", int'($realtime - start));

    // Hits on a valid entry that a waiting write holds. The entry keeps its page from before
    // the hit until lrst_n rises, and its request was answered on another channel. A write
    // still in the second AW place has not reached the lookup.
    answered = 0;
    waiting = 0;
    for (int i = 0; i < accepted - (s_axi_awready === 1'b0); i++) begin
      witness = -1;
      behind = 0;
      qualified = 0;
      for (int j = 0; j < i; j++) begin
        witness = (held_writes[j].page == held_writes[i].page && !held_writes[j].delivered) ? j : witness;
        behind |= held_writes[j].stream == held_writes[i].stream && !held_writes[j].delivered;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        qualified |= witness >= 0 && !behind && model.entry_known[e] && model.entry_page[e] == held_writes[i].page;
      end
      waiting += !held_writes[i].delivered;
      if (qualified && held_writes[i].answered) begin
        answered++;
      end else if (qualified) begin
        model.fail($sformatf("link reset: write %0d to page %h not answered in the link reset, though write %0d holds the page's valid entry and no earlier write of its stream waits", i, held_writes[i].page, witness));
      end
    end
    $display("FIGURE link_reset_writes_waiting %0d", waiting);
    $display("FIGURE link_reset_hits_answered %0d", answered);
    if (answered == 0 || waiting == 0) begin
      model.fail($sformatf("link reset: %0d hits on held valid entries answered and %0d writes waiting, both must be above zero", answered, waiting));
    end

    release lrst_n[HELD_CHANNEL];
    release link_reset[HELD_CHANNEL];
    drain();
  endtask

  // test selection
  initial begin
    string test;
    model = new();
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload_full";
    end
    if (test == "reset_fab") begin
      scan_power_up();
    end
    power_up();
    case (test)
      "workload_full": run_workload(1'b0);
      "workload_half": run_workload(1'b1);
      "rate_switch": run_rate_switch();
      "nak_replay": run_nak_replay();
      "reset_link": run_reset_link();
      "reset_fab": run_reset_fab();
      "reset_cfg": run_reset_cfg();
      "tracker_cases": run_tracker_cases();
      "saturate_channel": run_saturate_channel();
      "bready_stall": run_bready_stall();
      "fault_pages": run_fault_pages();
      "model_cases": run_model_cases();
      "fault_inval": begin
        use_all_ids();
        fault_inval_case();
      end
      "response_copies": begin
        use_all_ids();
        response_copies_case();
      end
      "link_req_powerup": link_req_cases();
      "reset_acked_resend": reset_acked_resend_case();
      "rewind_ack": rewind_ack_case();
      "skip_ack": begin
        use_all_ids();
        use_pages(4);
        model.traffic_on = 1;
        fab_wait(200);
        skip_ack_case();
      end
      "cfg_fab_reset": cfg_fab_reset_case();
      "hit_rate": hit_rate_case();
      "hit_link_reset": hit_link_reset_case();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    $display("FIGURE cycles %0d", fab_cycles);
    $display("FIGURE writes_delivered %0d", model.delivered);
    $display("FIGURE duplicates_dropped %0d", model.duplicates);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  end

endmodule
