module wtb_pack import wtb_pkg::*; (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       run,
  input  logic                       head_valid,
  input  logic [DSC_QUEUE_DEPTH-1:0] read_select,
  input  logic [1:0]                 entry_kind [DSC_QUEUE_DEPTH],
  input  logic [DSC_BITS-1:0]        entry_data [DSC_QUEUE_DEPTH],
  input  logic                       ring_ready,
  output logic                       pop,
  output logic                       write_popped,
  output logic [STREAM_BITS-1:0]     popped_stream,
  output logic [TAG_BITS-1:0]        popped_tag,
  output logic                       flit_valid,
  output logic [FLIT_BITS-1:0]       flit
);

  localparam int PAD_BITS = FLIT_BITS - 4 - HDR_BITS;

  logic [2:0]           beat_select;
  logic [1:0]           head_kind;
  logic                 last_flit;
  logic [HDR_BITS-1:0]  head_bits;
  write_hdr_t           head_header;
  logic [FLIT_BITS-1:0] slice [DSC_QUEUE_DEPTH][3];

  // one-hot beat of the head message, header first
  assign flit_valid = run & head_valid & ring_ready;
  assign last_flit = (head_kind != KIND_WRITE) | beat_select[2];
  assign pop = flit_valid & last_flit;
  assign write_popped = pop & (head_kind == KIND_WRITE);

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_select <= 3'b001;
    end else if (flit_valid) begin
      beat_select <= last_flit ? 3'b001 : {beat_select[1:0], 1'b0};
    end
  end

  // The flit is an and-or of one-hot entry and beat selects, so that no select reaches a
  // whole entry through a decoder.
  always_comb begin
    head_kind = '0;
    head_bits = '0;
    flit = '0;
    for (int e = 0; e < DSC_QUEUE_DEPTH; e++) begin
      slice[e][0] = {{PAD_BITS{1'b0}}, entry_data[e][HDR_BITS-1:0], 2'b00, entry_kind[e]};
      slice[e][1] = entry_data[e][HDR_BITS +: FLIT_BITS];
      slice[e][2] = entry_data[e][HDR_BITS + FLIT_BITS +: FLIT_BITS];
      head_kind = head_kind | ({2{read_select[e]}} & entry_kind[e]);
      head_bits = head_bits | ({HDR_BITS{read_select[e]}} & entry_data[e][HDR_BITS-1:0]);
      for (int b = 0; b < 3; b++) begin
        flit = flit | ({FLIT_BITS{read_select[e] & beat_select[b]}} & slice[e][b]);
      end
    end
  end

  // popped write for its window
  assign head_header = head_bits;
  assign popped_stream = head_header.stream[STREAM_BITS-1:0];
  assign popped_tag = head_header.tag;

endmodule
