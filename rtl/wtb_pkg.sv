package wtb_pkg;

  // sizing
  localparam int STREAMS = 8;
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int CHANNELS = 4;
  localparam int ALL_STREAMS = CHANNELS * STREAMS;
  localparam int RESIDUAL_BITS = 8 - 2 - STREAM_BITS;

  // addresses
  localparam int VA_BITS = 48;
  localparam int PAGE_BITS = 36;
  localparam int OFFSET_BITS = 6;
  localparam int LINE_ADDR_BITS = 42;

  // write buffer
  localparam int LINES = 512;
  localparam int LINE_BITS = 9;
  localparam int BANK_LINES = 256;

  // translation tracker
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;
  localparam int REQNUM_BITS = 10;
  localparam int OUTSTANDING_BITS = 4;
  localparam int INVTAG_BITS = 8;
  localparam int COUNT_BITS = 10;

  // link
  localparam int FLIT_BITS = 256;
  localparam int SEQ_BITS = 10;
  localparam int TAG_BITS = 10;
  localparam int ID_BITS = 8;
  localparam int RING_FLITS = 64;
  localparam int RING_PTR_BITS = 7;
  localparam int RET_FIFO_DEPTH = 8;
  localparam int DSC_QUEUE_DEPTH = 4;

  // message kinds, on dsc_kind and in the low four bits of a first flit
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_XLATE = 2'd2;
  localparam logic [1:0] KIND_INVAL = 2'd3;

  // descriptor bus: header fields, then the line
  localparam int HDR_BITS = 133;
  localparam int DSC_BITS = HDR_BITS + 512;

  // return record: RX flit bits [101:10]
  localparam int REC_BITS = 92;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // header fields of a write, as on the descriptor bus and in the first flit above its kind
  typedef struct packed {
    logic [63:0] strobes;
    logic [LINE_ADDR_BITS-1:0] line_addr;
    logic [ENTRY_BITS-1:0] entry;
    logic [ID_BITS-1:0] id;
    logic [TAG_BITS-1:0] tag;
    logic [4:0] stream;
  } write_hdr_t;

  typedef struct packed {
    logic [PAGE_BITS-1:0] page;
    logic [REQNUM_BITS-1:0] reqnum;
    logic [ENTRY_BITS-1:0] entry;
  } xlate_req_t;

  typedef struct packed {
    logic [INVTAG_BITS-1:0] invtag;
    logic [PAGE_BITS-1:0] page;
  } inval_done_t;

  // return records, kind in the low bits
  typedef struct packed {
    logic [1:0] status;
    logic [ENTRY_BITS-1:0] entry;
    logic [ID_BITS-1:0] id;
    logic [TAG_BITS-1:0] tag;
    logic [4:0] stream;
    logic [3:0] kind;
  } write_ack_t;

  typedef struct packed {
    logic [1:0] status;
    logic [PAGE_BITS-1:0] phys;
    logic [PAGE_BITS-1:0] page;
    logic [REQNUM_BITS-1:0] reqnum;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0] kind;
  } xlate_rsp_t;

  typedef struct packed {
    logic [INVTAG_BITS-1:0] invtag;
    logic [PAGE_BITS-1:0] page;
    logic [3:0] kind;
  } inval_t;

  // ID hash, an invertible matrix over GF(2); row r (bits 8r+7 to 8r) gives hashed bit r
  localparam logic [63:0] HASH_ROWS = {
    8'b1000_0000, 8'b0100_0000, 8'b1010_0100, 8'b0101_0010,
    8'b0010_1001, 8'b0001_0100, 8'b0000_1010, 8'b0000_0101
  };

  function automatic logic [7:0] id_hash(input logic [7:0] id);
    logic [7:0] hashed;
    for (int r = 0; r < 8; r++) begin
      hashed[r] = ^(HASH_ROWS[8*r +: 8] & id);
    end
    return hashed;
  endfunction

endpackage
