// The kit's models do not compile in Icarus. These keep their ports and read timing, and their
// contents are unknown until written.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer i;

  // an unknown enable, write enable or address may write anywhere
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {128{1'bx}};
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  // an unknown enable, write enable or address may write anywhere
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
