module wtb_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic sync_q1;
  logic sync_q2;

  // the raw reset is sampled like data, so assertion and release both take two edges
  always_ff @(posedge clk) begin
    sync_q1 <= rst_n_in;
    sync_q2 <= sync_q1;
  end

  assign rst_out = ~sync_q2;

endmodule
