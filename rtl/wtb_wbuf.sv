module wtb_wbuf
  import wtb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 wr_valid,
  input  logic [LINE_BITS-1:0] wr_line,
  input  logic [511:0]         wr_data,
  input  logic [63:0]          wr_strb,
  input  logic                 rd_valid,
  input  logic [LINE_BITS-1:0] rd_line,
  output logic [511:0]         rd_data,
  output logic [63:0]          rd_strb
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int BANKS = 2;
  localparam int DATA_MACROS = 4;
  localparam int WORD_BITS = 128;
  localparam int ADDRESS_BITS = LINE_BITS - 1;

  logic [BANKS-1:0][511:0] bank_data;
  logic [BANKS-1:0][63:0]  bank_strb;
  logic         read_pending;
  logic         read_bank;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    read;
    logic                    write;
    logic                    enable;
    logic [ADDRESS_BITS-1:0] address;

    assign read = rd_valid & (rd_line[LINE_BITS-1] == 1'(b));
    assign write = wr_valid & (wr_line[LINE_BITS-1] == 1'(b));
    assign enable = read | write;
    assign address = read ? rd_line[ADDRESS_BITS-1:0] : wr_line[ADDRESS_BITS-1:0];

    for (genvar k = 0; k < DATA_MACROS; k++) begin : g_data
      wtb_sram_256x128 u_sram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (wr_data[k*WORD_BITS +: WORD_BITS]),
        .rd_out  (bank_data[b][k*WORD_BITS +: WORD_BITS])
      );
    end

    wtb_sram_256x64 u_strobe (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (wr_strb),
      .rd_out  (bank_strb[b])
    );

    // the ingress steers every write away from the bank being read
    assert property (@(posedge clk) disable iff (rst || !checks_armed) !(read && write));
  end

  // read data register beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_line[LINE_BITS-1];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= bank_data[read_bank];
      rd_strb <= bank_strb[read_bank];
    end
  end

endmodule
