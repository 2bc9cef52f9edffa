`timescale 1ns/1ps

module wtb_gate_tb;

  localparam real H_PERIOD = 2.0;

  wtb_tb u_bench ();

  // muxed link clock of each channel, from the first functional rate switch on
  wtb_gate_clock_monitor u_clock0 (
    .clock     (u_bench.dut.u_chan0.switched_clock),
    .rate_half (u_bench.phy_rate_half),
    .scan_mode (u_bench.scan_mode)
  );

  wtb_gate_clock_monitor u_clock1 (
    .clock     (u_bench.dut.u_chan1.switched_clock),
    .rate_half (u_bench.phy_rate_half),
    .scan_mode (u_bench.scan_mode)
  );

  wtb_gate_clock_monitor u_clock2 (
    .clock     (u_bench.dut.u_chan2.switched_clock),
    .rate_half (u_bench.phy_rate_half),
    .scan_mode (u_bench.scan_mode)
  );

  wtb_gate_clock_monitor u_clock3 (
    .clock     (u_bench.dut.u_chan3.switched_clock),
    .rate_half (u_bench.phy_rate_half),
    .scan_mode (u_bench.scan_mode)
  );

  // printed after the bench's own verdict, so the run script reads both
  final begin
    real longest;
    real shortest;
    longest = u_clock0.stop();
    shortest = u_clock0.shortest;
    if (u_clock1.stop() > longest) longest = u_clock1.stop();
    if (u_clock2.stop() > longest) longest = u_clock2.stop();
    if (u_clock3.stop() > longest) longest = u_clock3.stop();
    if (u_clock1.shortest < shortest) shortest = u_clock1.shortest;
    if (u_clock2.shortest < shortest) shortest = u_clock2.shortest;
    if (u_clock3.shortest < shortest) shortest = u_clock3.shortest;
    if (u_clock0.switches > 0) begin
      $display("FIGURE clock_switches %0d", u_clock0.switches);
      $display("FIGURE clock_stop_lclk_h_cycles %0.2f", longest / H_PERIOD);
      $display("FIGURE clock_shortest_phase_ns %0.3f", shortest);
    end
  end

endmodule

module wtb_gate_clock_monitor (
  input logic clock,
  input logic rate_half,
  input logic scan_mode
);

  real longest = 0.0;
  real shortest = 1000.0;
  real last_rise = -1.0;
  real last_fall = -1.0;
  real armed_at = 0.0;
  int switches = 0;
  logic armed = 1'b0;

  // a rate change outside scan mode arms the count
  always @(rate_half) begin
    if (!scan_mode && $time > 0) begin
      if (!armed) begin
        armed_at = $realtime;
      end
      armed = 1'b1;
      switches++;
    end
  end

  // In scan mode the muxed clock follows scan_clk, so the count starts again after it.
  always @(scan_mode) begin
    armed = 1'b0;
    last_rise = -1.0;
    last_fall = -1.0;
  end

  always @(posedge clock) begin
    if (armed && !scan_mode) begin
      if (last_rise >= 0.0 && $realtime - last_rise > longest) begin
        longest = $realtime - last_rise;
      end
      if (last_fall >= 0.0 && $realtime - last_fall < shortest) begin
        shortest = $realtime - last_fall;
      end
      last_rise = $realtime;
    end
  end

  // a clock that has not restarted counts as stopped until now
  function automatic real stop();
    real open;
    open = 0.0;
    if (armed && !scan_mode) begin
      open = $realtime - (last_rise >= 0.0 ? last_rise : armed_at);
    end
    return open > longest ? open : longest;
  endfunction

  always @(negedge clock) begin
    if (armed && !scan_mode) begin
      if (last_rise >= 0.0 && $realtime - last_rise < shortest) begin
        shortest = $realtime - last_rise;
      end
      last_fall = $realtime;
    end
  end

endmodule
