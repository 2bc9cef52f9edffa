module wtb_clk_test_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Kit cells, so that the clock root gets a strong AND-OR rather than the weak cell that
  // synthesis picks for a mux. scan_mode is static, so the select never changes under a clock.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (func_clk),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
