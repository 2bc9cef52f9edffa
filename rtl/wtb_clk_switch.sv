module wtb_clk_switch (
  input  logic lclk_f,
  input  logic lclk_h,
  input  logic phy_rate_half,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic rate_ack,
  output logic clk_out
);

  logic full_clock;
  logic half_clock;
  logic half_seen_f;
  logic enable_h_seen_f;
  logic enable_f;
  logic half_seen_h;
  logic enable_f_seen_h;
  logic enable_h;
  logic gated_f;
  logic gated_h;

  // The switch has no reset, because a reset must never stop a running link clock. Its
  // state settles from phy_rate_half within three cycles of each clock.

  // own flop clocks
  wtb_clk_test_mux u_test_mux_f (
    .func_clk  (lclk_f),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (full_clock)
  );

  wtb_clk_test_mux u_test_mux_h (
    .func_clk  (lclk_h),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (half_clock)
  );

  // full rate side
  wtb_sync u_half_sync_f (
    .clk      (full_clock),
    .rst      (1'b0),
    .data_in  (phy_rate_half),
    .data_out (half_seen_f)
  );

  wtb_sync u_enable_sync_f (
    .clk      (full_clock),
    .rst      (1'b0),
    .data_in  (enable_h),
    .data_out (enable_h_seen_f)
  );

  always_ff @(negedge full_clock) begin
    enable_f <= ~half_seen_f & ~enable_h_seen_f;
  end

  // half rate side
  wtb_sync u_half_sync_h (
    .clk      (half_clock),
    .rst      (1'b0),
    .data_in  (phy_rate_half),
    .data_out (half_seen_h)
  );

  wtb_sync u_enable_sync_h (
    .clk      (half_clock),
    .rst      (1'b0),
    .data_in  (enable_f),
    .data_out (enable_f_seen_h)
  );

  always_ff @(negedge half_clock) begin
    enable_h <= half_seen_h & ~enable_f_seen_h;
  end

  // rate_ack falls only once lclk_f is running again, so that the PHY releases the link
  // after the muxed clock has restarted.
  always_ff @(posedge half_clock) begin
    rate_ack <= enable_h | (rate_ack & ~enable_f_seen_h);
  end

  // final gating
  AND2x2_ASAP7_75t_R u_gate_f (
    .A (lclk_f),
    .B (enable_f),
    .Y (gated_f)
  );

  AND2x2_ASAP7_75t_R u_gate_h (
    .A (lclk_h),
    .B (enable_h),
    .Y (gated_h)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (gated_f),
    .B (gated_h),
    .Y (clk_out)
  );

endmodule
