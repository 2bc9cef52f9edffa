module wtb_clk_switch (
  input  logic lclk_f,
  input  logic lclk_h,
  input  logic phy_rate_half,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic rate_ack,
  output logic clk_out
);

  logic select;

  // a plain mux switched on lclk_h alone, which cuts the other clock's phases
  always_ff @(posedge lclk_h) begin
    select <= phy_rate_half;
  end

  assign rate_ack = select;
  assign clk_out = select ? lclk_h : lclk_f;

endmodule
