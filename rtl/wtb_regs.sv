module wtb_regs import wtb_pkg::*; (
  input  logic                fab_clk,
  input  logic                fab_rst,
  input  logic                cfg_clk,
  input  logic                cfg_rst,

  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,

  input  logic [ENTRIES-1:0]  ent_valid,
  input  logic [ENTRIES-1:0]  ent_blocked,
  input  logic [CHANNELS-1:0] lrst_n,
  input  logic [CHANNELS-1:0] rate_ack,
  input  logic [CHANNELS-1:0] link_req,

  input  logic                writes_in,
  input  logic                writes_done,
  input  logic                req_sent,
  input  logic                inv_taken,
  input  logic                faults,

  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  output logic [9:0]          set_window
);

  localparam logic [31:0] ID_VALUE = 32'h5754_4201;
  localparam logic [9:0]  WINDOW_RESET = 10'd64;
  localparam int          COUNTERS = 5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_TRACKER = 12'h008;
  localparam logic [11:0] ADDR_LINK = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge cfg_clk) if (cfg_rst) checks_armed <= 1'b1;

  // cfg_clk pin registers, held while a request is open
  logic        req_pin;
  logic        we_pin;
  logic [11:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        req_level;
  logic        answered;
  logic        ack_sync;
  logic        ack_taken;
  logic        fab_in_reset;
  logic        fab_reset_seen;
  logic        front_reset;
  logic        fab_reset_level;
  logic        reset_seen_sync;
  logic        req_sync;
  logic        ack_level;
  logic [31:0] read_hold;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (~req_level) begin
      we_pin <= cfg_we;
      addr_pin <= cfg_addr;
      wdata_pin <= cfg_wdata;
    end
  end

  // Neither synchronizer here is reset with cfg_clk. After a cfg_clk reset alone they still
  // show the fab_clk side as it is, so an acknowledge left high by the dropped access, or a
  // fab_clk reset, holds off the next request.
  wtb_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  wtb_sync u_fab_reset_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (fab_reset_level),
    .data_out (fab_in_reset)
  );

  // four-phase handshake, cfg_clk side
  assign front_reset = cfg_rst | fab_in_reset;
  assign ack_taken = req_level & ack_sync & ~front_reset;

  always_ff @(posedge cfg_clk) begin
    if (front_reset) begin
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (~req_level & ~answered & req_pin & ~ack_sync) begin
        req_level <= 1'b1;
      end else if (ack_taken) begin
        req_level <= 1'b0;
      end
      if (ack_taken) begin
        cfg_ack <= 1'b1;
      end else if (~req_pin) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // A fab_clk reset clears cfg_ack but not this, so a request answered before the reset is
  // not performed again while cfg_req stays high.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      answered <= 1'b0;
    end else if (ack_taken) begin
      answered <= 1'b1;
    end else if (~req_pin) begin
      answered <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_taken) begin
      cfg_rdata <= read_hold;
    end
  end

  // req_level is 0 whenever this is 1
  always_ff @(posedge cfg_clk) begin
    fab_reset_seen <= fab_in_reset;
  end

  // four-phase handshake, fab_clk side
  logic        access;
  logic        access_start;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  wtb_sync u_req_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .data_in  (req_level),
    .data_out (req_sync)
  );

  wtb_sync u_reset_seen_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .data_in  (fab_reset_seen),
    .data_out (reset_seen_sync)
  );

  // The fab_clk reset is held as a level until the cfg_clk side has seen it and dropped its
  // request, because a shorter pulse can fall between two cfg_clk edges. Until then no access
  // starts, so read_hold is never written while the cfg_clk side may still take it for a
  // request of before the reset.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_reset_level <= 1'b1;
    end else if (reset_seen_sync & ~req_sync) begin
      fab_reset_level <= 1'b0;
    end
  end

  assign access_start = req_sync & ~ack_level & ~access & ~fab_reset_level;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      access <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= access_start;
      if (access) begin
        ack_level <= 1'b1;
      end else if (~req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (access_start) begin
      access_we <= we_pin;
      access_addr <= addr_pin;
      access_wdata <= wdata_pin;
    end
  end

  // status from other clock domains
  logic [CHANNELS-1:0] lrst_n_sync;
  logic [CHANNELS-1:0] rate_ack_sync;
  logic [CHANNELS-1:0] link_req_sync;

  wtb_sync #(.WIDTH(3 * CHANNELS)) u_status_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .data_in  ({link_req, rate_ack, lrst_n}),
    .data_out ({link_req_sync, rate_ack_sync, lrst_n_sync})
  );

  // register file
  logic [9:0]          window;
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] count_pulse;
  logic [COUNTERS-1:0] counter_write;
  logic                window_write;
  logic [31:0]         read_value;

  assign count_pulse = {faults, inv_taken, req_sent, writes_done, writes_in};
  assign window_write = access & access_we & (access_addr == ADDR_WINDOW);
  assign set_window = window;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign counter_write[k] = access & access_we & (access_addr == ADDR_COUNTERS + 12'(4 * k));

    // a register write wins over a count in the same cycle
    always_ff @(posedge fab_clk) begin
      if (fab_rst) begin
        counter[k] <= '0;
      end else if (counter_write[k]) begin
        counter[k] <= access_wdata;
      end else if (count_pulse[k]) begin
        counter[k] <= counter[k] + 1'b1;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      window <= WINDOW_RESET;
    end else if (window_write) begin
      window <= access_wdata[9:0];
    end
  end

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_WINDOW: read_value = 32'(window);
      ADDR_TRACKER: read_value = {ent_blocked, ent_valid};
      ADDR_LINK: read_value = 32'({link_req_sync, rate_ack_sync, ~lrst_n_sync});
      ADDR_COUNTERS: read_value = counter[0];
      ADDR_COUNTERS + 12'h004: read_value = counter[1];
      ADDR_COUNTERS + 12'h008: read_value = counter[2];
      ADDR_COUNTERS + 12'h00C: read_value = counter[3];
      ADDR_COUNTERS + 12'h010: read_value = counter[4];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

  // read_hold steady from before the acknowledge synchronizer can take the acknowledge
  assert property (@(posedge cfg_clk) disable iff (cfg_rst || !checks_armed)
    !ack_taken || (read_hold == $past(read_hold) && $past(read_hold) == $past(read_hold, 2)));

endmodule
