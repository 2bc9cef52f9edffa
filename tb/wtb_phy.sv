`timescale 1ns/1ps

module wtb_phy #(
  parameter int CHANNEL = 0
) (
  output logic lclk_f,
  output logic lclk_h,
  output logic lrst_n,
  input  logic link_req,
  input  logic rate_half,
  input  logic rate_ack,
  input  logic switch_request,
  input  logic switch_to_half,
  output logic switch_ready,
  output logic switch_done,
  input  logic reset_request,
  input  logic power_on,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic use_half,
  output logic hold,
  output logic link_reset,
  output logic fab_link_reset
);

  import wtb_ref_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int REQUEST_CYCLES = 20;
  localparam int ANSWER_CYCLES = 24;
  localparam int SETTLE_CYCLES = 32;
  localparam int HOLD_CYCLES = 4;
  localparam int SWITCH_LIMIT = 400;

  typedef enum int {IDLE, HOLDING, WAITING, DONE} switch_state_t;

  bit f_run = 0;
  bit h_run = 0;
  int request_count = 0;
  int request_seen = 0;
  bit answering = 0;
  switch_state_t switch_state = IDLE;
  int hold_count = 0;
  int wait_count = 0;
  bit resetting = 0;
  int reset_count = 0;
  int settle = 0;
  int repeats = 0;
  bit reset_request_seen = 0;
  bit link_req_high = 0;
  int steps = 0;
  real answer_ns = 0.0;
  bit power_seen = 1;

  // link clocks, each with its own phase
  initial begin
    real offset;
    lclk_f = 1'b0;
    f_run = 1'b1;
    offset = real'($urandom_range(999)) / 1000.0;
    #(offset);
    forever begin
      if (f_run) begin
        lclk_f = 1'b1;
      end
      #0.5;
      lclk_f = 1'b0;
      #0.5;
    end
  end

  initial begin
    real offset;
    lclk_h = 1'b0;
    h_run = 1'b1;
    offset = real'($urandom_range(1999)) / 1000.0;
    #(offset);
    forever begin
      if (h_run) begin
        lclk_h = 1'b1;
      end
      #1.0;
      lclk_h = 1'b0;
      #1.0;
    end
  end

  initial begin
    lrst_n = 1'b0;
    use_half = 1'b0;
    hold = 1'b0;
    link_reset = 1'b1;
    fab_link_reset = 1'b1;
    switch_ready = 1'b0;
    switch_done = 1'b0;
    switch_state = IDLE;
    resetting = 1'b1;
    answering = 1'b1;
    reset_count = 0;
  end

  always @(posedge lclk_f) begin
    if (!use_half && !scan_mode) begin
      #0.6;
      step();
    end
  end

  always @(posedge lclk_h) begin
    if (use_half && !scan_mode) begin
      #0.6;
      step();
    end
  end

  // in scan mode the link side runs on scan_clk, so its reset is counted there
  always @(posedge scan_clk) begin
    if (scan_mode) begin
      #0.6;
      step();
    end
  end

  // every link reset while phy_link_req is 1 counts as requested
  function automatic void start_reset(bit after_fab);
    fab_link_reset = after_fab || link_req === 1'b1;
    lrst_n = 1'b0;
    link_reset = 1'b1;
    resetting = 1'b1;
    answering = after_fab;
    reset_count = 0;
    request_count = 0;
    request_seen = 0;
  endfunction

  function automatic void step();

    // phy_link_req falls only after the partition has seen lrst_n released
    // Its value from a random start is not judged until the power-on reset has acted.
    if (steps < RESET_CYCLES) begin
      steps++;
    end
    if (link_req_high && link_req === 1'b0 && lrst_n === 1'b0 && steps == RESET_CYCLES) begin
      model.fail($sformatf("channel %0d: phy_link_req fell while lrst_n was still asserted", CHANNEL));
    end
    link_req_high = (link_req === 1'b1);

    // a power-up reset of every domain, and a link reset released at a time the test sets
    if (power_on && !power_seen) begin
      start_reset(1'b1);
      answer_ns = 0.0;
    end
    power_seen = power_on;
    if (resetting && model.release_link[CHANNEL]) begin
      model.release_link[CHANNEL] = 0;
      lrst_n = 1'b1;
      link_reset = 1'b0;
      resetting = 1'b0;
      settle = SETTLE_CYCLES;
      return;
    end

    // link reset
    if (resetting) begin
      if (power_on) begin
        return;
      end
      reset_count++;
      if (link_req === 1'b1) begin
        request_count++;
      end

      // a reset that answers phy_link_req is held until the request has been seen for a while
      if (reset_count >= RESET_CYCLES && (!answering || request_count >= REQUEST_CYCLES || reset_count >= 4 * REQUEST_CYCLES)) begin
        lrst_n = 1'b1;
        link_reset = 1'b0;
        resetting = 1'b0;
        settle = SETTLE_CYCLES;
      end
      return;
    end
    if (settle > 0) begin
      settle--;
    end

    // a slow PHY answers phy_link_req a fixed time after it first sees it, whatever the bit does meanwhile
    if (model.link_answer_ns[CHANNEL] > 0.0) begin
      if (answer_ns == 0.0 && link_req === 1'b1 && !power_on) begin
        answer_ns = $realtime + model.link_answer_ns[CHANNEL];
      end
      if (answer_ns > 0.0 && $realtime >= answer_ns && switch_state == IDLE) begin
        answer_ns = 0.0;
        start_reset(1'b1);
      end
      return;
    end
    request_seen = (link_req === 1'b1) ? request_seen + 1 : 0;
    if (request_seen >= ANSWER_CYCLES && settle == 0 && switch_state == IDLE) begin
      repeats++;
      if (repeats > 3) begin
        model.fail($sformatf("channel %0d: phy_link_req still high after %0d link resets", CHANNEL, repeats - 1));
      end
      start_reset(1'b1);
      return;
    end
    if (link_req !== 1'b1 && settle == 0) begin
      repeats = 0;
    end
    if (reset_request != reset_request_seen && switch_state == IDLE) begin
      reset_request_seen = reset_request;
      model.link_resets_seen = 1;
      start_reset(1'b0);
      return;
    end

    // rate switch, lclk_f stopped only once phy_rate_ack shows lclk_h in use
    case (switch_state)
      IDLE: begin
        if (switch_request && !switch_done) begin
          f_run = 1'b1;
          h_run = 1'b1;
          hold = 1'b1;
          hold_count = 0;
          switch_state = HOLDING;
        end
      end
      HOLDING: begin
        hold_count++;
        if (hold_count >= (switch_to_half ? 2 * HOLD_CYCLES : HOLD_CYCLES)) begin
          switch_ready = 1'b1;
          wait_count = 0;
          switch_state = WAITING;
        end
      end
      WAITING: begin
        wait_count++;
        if (rate_half == switch_to_half && rate_ack === switch_to_half) begin
          use_half = switch_to_half;

          // the clock not in use may stop
          if (switch_to_half) begin
            f_run = 1'b0;
          end else if (model.stop_idle_clock) begin
            h_run = 1'b0;
          end
          hold = 1'b0;
          switch_ready = 1'b0;
          switch_done = 1'b1;
          switch_state = DONE;
        end else if (wait_count == SWITCH_LIMIT) begin
          model.fail($sformatf("channel %0d: phy_rate_ack did not follow phy_rate_half %b", CHANNEL, rate_half));
        end
      end
      DONE: begin
        if (!switch_request) begin
          switch_done = 1'b0;
          switch_state = IDLE;
        end
      end
    endcase
  endfunction

endmodule
