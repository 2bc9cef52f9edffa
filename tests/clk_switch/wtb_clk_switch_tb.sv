`timescale 1ns/1ps

module wtb_clk_switch_tb;

  localparam integer SWITCHES = 60;
  localparam real GAP_LIMIT = 8.0;
  localparam real H_PERIOD = 2.0;
  localparam real F_HALF = 0.5;
  localparam real TOLERANCE = 0.001;

  reg lclk_f;
  reg lclk_h;
  reg f_run;
  reg h_run;
  reg phy_rate_half;
  wire rate_ack;
  wire clk_out;

  integer seed;
  integer errors;
  integer switch_count;
  real last_rise;
  real last_fall;
  real longest_period;
  real shortest_phase;
  real started;

  wtb_clk_switch dut (
    .lclk_f        (lclk_f),
    .lclk_h        (lclk_h),
    .phy_rate_half (phy_rate_half),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .rate_ack      (rate_ack),
    .clk_out       (clk_out)
  );

  // each clock restarts with a fresh phase every time the PHY starts it
  initial begin
    lclk_f = 1'b0;
    forever begin
      wait (f_run);
      lclk_f = 1'b1;
      #(F_HALF);
      lclk_f = 1'b0;
      #(F_HALF);
    end
  end

  initial begin
    lclk_h = 1'b0;
    forever begin
      wait (h_run);
      lclk_h = 1'b1;
      #(H_PERIOD / 2.0);
      lclk_h = 1'b0;
      #(H_PERIOD / 2.0);
    end
  end

  // phases and gaps of the muxed clock
  always @(posedge clk_out) begin
    if (last_fall > started && $realtime - last_fall < shortest_phase) begin
      shortest_phase = $realtime - last_fall;
    end
    if (last_rise > started && $realtime - last_rise > longest_period) begin
      longest_period = $realtime - last_rise;
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if (last_rise > started && $realtime - last_rise < shortest_phase) begin
      shortest_phase = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  function real random_ns(input real limit);
    random_ns = limit * ($random(seed) & 16'hFFFF) / 65536.0;
  endfunction

  task wait_ack(input value);
    integer waited;
    begin
      waited = 0;
      while (rate_ack !== value && waited < 400) begin
        #(0.5);
        waited = waited + 1;
      end
      if (rate_ack !== value) begin
        $display("ERROR %0t: rate_ack did not follow phy_rate_half %b", $realtime, phy_rate_half);
        errors = errors + 1;
      end
    end
  endtask

  task check_period(input real expected);
    real first;
    real period;
    begin
      @(posedge clk_out);
      @(posedge clk_out);
      first = $realtime;
      @(posedge clk_out);
      period = $realtime - first;
      if (period < expected - TOLERANCE || period > expected + TOLERANCE) begin
        $display("ERROR %0t: muxed clock period %0.3f ns, expected %0.3f ns", $realtime, period, expected);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    switch_count = 0;
    longest_period = 0.0;
    shortest_phase = 1000.0;
    last_rise = -1.0;
    last_fall = -1.0;
    started = 0.0;
    f_run = 1'b1;
    h_run = 1'b0;
    phy_rate_half = 1'b0;
    #(0.37);
    h_run = 1'b1;

    #(40.0);
    check_period(1.0);
    started = $realtime;
    repeat (SWITCHES / 2) begin

      // to half rate, lclk_f stopped once rate_ack shows lclk_h in use
      h_run = 1'b1;
      #(6.0 + random_ns(3.0));
      phy_rate_half = 1'b1;
      wait_ack(1'b1);
      switch_count = switch_count + 1;
      check_period(2.0);
      #(random_ns(5.0));
      f_run = 1'b0;
      #(20.0 + random_ns(40.0));

      // to full rate, lclk_f started before phy_rate_half falls
      f_run = 1'b1;
      #(4.0 + random_ns(6.0));
      phy_rate_half = 1'b0;
      wait_ack(1'b0);
      switch_count = switch_count + 1;
      check_period(1.0);
      #(random_ns(5.0));
      h_run = 1'b0;
      #(10.0 + random_ns(30.0));
    end

    $display("FIGURE clk_switch_switches %0d", switch_count);
    $display("FIGURE clk_switch_gap_lclk_h_cycles %0.2f", longest_period / H_PERIOD);
    $display("FIGURE clk_switch_shortest_phase_ns %0.3f", shortest_phase);
    if (longest_period / H_PERIOD > GAP_LIMIT) begin
      $display("ERROR muxed clock stopped for %0.2f lclk_h cycles, limit %0.0f", longest_period / H_PERIOD, GAP_LIMIT);
      errors = errors + 1;
    end
    if (shortest_phase < F_HALF - TOLERANCE) begin
      $display("ERROR glitch on the muxed clock, phase of %0.3f ns", shortest_phase);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
