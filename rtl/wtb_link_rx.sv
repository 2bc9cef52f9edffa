module wtb_link_rx import wtb_pkg::*; (
  input  logic                            clock,
  input  logic                            reset,
  input  logic [FLIT_BITS-1:0]            lnk_rx_data,
  input  logic                            lnk_rx_valid,
  input  logic [$clog2(RET_FIFO_DEPTH):0] fifo_free,
  output logic                            lnk_rx_ready,
  output logic                            lnk_rxack_valid,
  output logic                            lnk_rxack_nak,
  output logic [SEQ_BITS-1:0]             lnk_rxack_seq,
  output logic                            push_valid,
  output logic [REC_BITS-1:0]             push_record
);

  // The free count lags the pushes of the flits on the pins, in the input register and
  // being written, so ready needs three free places for every flit the host may send.
  localparam int READY_PLACES = 3;
  localparam int FREE_BITS = $clog2(RET_FIFO_DEPTH) + 1;
  localparam int HALF_RANGE = 2 ** (SEQ_BITS - 1);

  logic [SEQ_BITS+REC_BITS-1:0] rx_data_q;
  logic                         rx_valid_q;
  logic [SEQ_BITS-1:0]          rx_seq;
  logic [SEQ_BITS-1:0]          expected;
  logic                         naked;
  logic                         good;
  logic                         ahead;

  // pin registers
  always_ff @(posedge clock) begin
    rx_data_q <= lnk_rx_data[SEQ_BITS+REC_BITS-1:0];
    rx_valid_q <= lnk_rx_valid;
  end

  // A copy behind the expected flit is dropped without an answer.
  assign rx_seq = rx_data_q[SEQ_BITS-1:0];
  assign good = rx_valid_q & (rx_seq == expected);
  assign ahead = rx_valid_q & ~good & ((rx_seq - expected) < SEQ_BITS'(HALF_RANGE));
  assign push_valid = good & ~reset;
  assign push_record = rx_data_q[SEQ_BITS +: REC_BITS];

  always_ff @(posedge clock) begin
    if (reset) begin
      expected <= '0;
      naked <= 1'b0;
    end else if (good) begin
      expected <= expected + 1'b1;
      naked <= 1'b0;
    end else if (ahead) begin
      naked <= 1'b1;
    end
  end

  // Every good flit is acknowledged, and each gap is nakked once.
  always_ff @(posedge clock) begin
    if (reset) begin
      lnk_rxack_valid <= 1'b0;
      lnk_rxack_nak <= 1'b0;
      lnk_rx_ready <= 1'b0;
    end else begin
      lnk_rxack_valid <= good | (ahead & ~naked);
      lnk_rxack_nak <= ahead;
      lnk_rx_ready <= fifo_free >= FREE_BITS'(READY_PLACES);
    end
  end

  always_ff @(posedge clock) begin
    if (good | ahead) begin
      lnk_rxack_seq <= good ? rx_seq : expected;
    end
  end

endmodule
