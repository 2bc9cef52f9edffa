module wtb_ret import wtb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [CHANNELS-1:0]    ret_valid,
  input  logic [REC_BITS-1:0]    ret_data [CHANNELS],

  input  logic                   self_valid,
  input  logic [ID_BITS-1:0]     self_id,
  input  logic [1:0]             self_resp,

  input  logic                   inv_ready,

  input  logic                   s_axi_bready,

  output logic [CHANNELS-1:0]    ret_credit,

  output logic                   self_ready,

  output logic                   ack_valid,
  output logic [ENTRY_BITS-1:0]  ack_entry,
  output logic [STREAM_BITS+1:0] ack_stream,
  output logic [TAG_BITS-1:0]    ack_tag,

  output logic                   rsp_valid,
  output logic [ENTRY_BITS-1:0]  rsp_entry,
  output logic [REQNUM_BITS-1:0] rsp_reqnum,
  output logic [PAGE_BITS-1:0]   rsp_page,
  output logic [PAGE_BITS-1:0]   rsp_phys,
  output logic [1:0]             rsp_status,

  output logic                   inv_valid,
  output logic [1:0]             inv_channel,
  output logic [PAGE_BITS-1:0]   inv_page,
  output logic [INVTAG_BITS-1:0] inv_tag,

  output logic                   s_axi_bvalid,
  output logic [ID_BITS-1:0]     s_axi_bid,
  output logic [1:0]             s_axi_bresp,

  output logic                   writes_done,
  output logic                   faults
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int BUFFER_DEPTH = 4;
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam int RESPONSE_DEPTH = 4;
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH);
  localparam int INVAL_DEPTH = 2;
  localparam int INVAL_BITS = $clog2(INVAL_DEPTH);

  localparam logic [3:0] RECORD_ACK = 4'd1;
  localparam logic [3:0] RECORD_RESPONSE = 4'd2;
  localparam logic [3:0] RECORD_INVAL = 4'd3;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [1:0]         resp;
  } response_t;

  typedef struct packed {
    logic [1:0]             channel;
    logic [PAGE_BITS-1:0]   page;
    logic [INVTAG_BITS-1:0] tag;
  } inval_entry_t;

  // input registers
  logic [CHANNELS-1:0] in_valid;
  logic [REC_BITS-1:0] in_data [CHANNELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_data[c] <= ret_data[c];
    end
  end

  // class queue state, read by the take below
  logic                     take_ack;
  logic                     take_response;
  logic                     take_inval;
  logic [1:0]               take_channel;
  logic [REC_BITS-1:0]      take_record;
  logic [RESPONSE_BITS:0]   response_count;
  logic [INVAL_BITS:0]      inval_count;
  logic                     ack_room;
  logic                     inval_room;

  // an ack taken now enters the queue next cycle, beside a possible self answer
  assign ack_room = (response_count + (RESPONSE_BITS+1)'(take_ack))
                  <= (RESPONSE_BITS+1)'(RESPONSE_DEPTH - 2);
  assign inval_room = (inval_count + (INVAL_BITS+1)'(take_inval))
                    < (INVAL_BITS+1)'(INVAL_DEPTH);

  // input buffers, one place for each return credit
  logic [REC_BITS-1:0]  head [CHANNELS];
  logic [CHANNELS-1:0]  head_ack;
  logic [CHANNELS-1:0]  head_response;
  logic [CHANNELS-1:0]  head_inval;
  logic [CHANNELS-1:0]  eligible;
  logic [CHANNELS-1:0]  take;
  logic [CHANNELS-1:0]  channel_after;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_buffer
    logic [REC_BITS-1:0]  slot [BUFFER_DEPTH];
    logic [BUFFER_BITS:0] write_slot;
    logic [BUFFER_BITS:0] read_slot;
    logic                 filled;
    logic [3:0]           kind;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        write_slot <= write_slot + (BUFFER_BITS+1)'(in_valid[c]);
        read_slot <= read_slot + (BUFFER_BITS+1)'(take[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[c]) begin
        slot[write_slot[BUFFER_BITS-1:0]] <= in_data[c];
      end
    end

    assign filled = write_slot != read_slot;
    assign head[c] = slot[read_slot[BUFFER_BITS-1:0]];
    assign kind = head[c][3:0];
    assign head_ack[c] = kind == RECORD_ACK;
    assign head_response[c] = kind == RECORD_RESPONSE;
    assign head_inval[c] = kind == RECORD_INVAL;

    // a record of an unknown kind is taken and dropped
    assign eligible[c] = filled & (~head_ack[c] | ack_room) & (~head_inval[c] | inval_room);

    // the partition sends only under credit
    assert property (@(posedge clk) disable iff (rst || !checks_armed)
                     !(in_valid[c] && ((write_slot - read_slot) == (BUFFER_BITS+1)'(BUFFER_DEPTH))));
  end

  // one record per cycle, round-robin over the channels
  logic [CHANNELS-1:0] lower;
  logic [CHANNELS-1:0] upper;
  logic [CHANNELS-1:0] upper_lower;
  logic [CHANNELS-1:0] take_after;

  always_comb begin
    upper = eligible & channel_after;
    for (int c = 0; c < CHANNELS; c++) begin
      lower[c] = |(eligible & CHANNELS'((1 << c) - 1));
      upper_lower[c] = |(upper & CHANNELS'((1 << c) - 1));
    end
    if (upper != '0) begin
      take = upper & ~upper_lower;
    end else begin
      take = eligible & ~lower;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      take_after[c] = |(take & CHANNELS'((1 << c) - 1));
    end
  end

  logic [REC_BITS-1:0] take_next;
  logic [1:0]          take_channel_next;

  always_comb begin
    take_next = '0;
    take_channel_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      take_next = take_next | (head[c] & {REC_BITS{take[c]}});
      take_channel_next = take_channel_next | (2'(c) & {2{take[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_ack <= 1'b0;
      take_response <= 1'b0;
      take_inval <= 1'b0;
      ret_credit <= '0;
      channel_after <= '0;
    end else begin
      take_ack <= |(take & head_ack);
      take_response <= |(take & head_response);
      take_inval <= |(take & head_inval);
      ret_credit <= take;
      if (take != '0) begin
        channel_after <= take_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take != '0) begin
      take_record <= take_next;
      take_channel <= take_channel_next;
    end
  end

  // class outputs straight from the take register; the kind bits end here
  /* verilator lint_off UNUSEDSIGNAL */
  write_ack_t ack_record;
  xlate_rsp_t response_record;
  inval_t     inval_record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ack_record = write_ack_t'(take_record[$bits(write_ack_t)-1:0]);
  assign response_record = xlate_rsp_t'(take_record[$bits(xlate_rsp_t)-1:0]);
  assign inval_record = inval_t'(take_record[$bits(inval_t)-1:0]);

  assign ack_valid = take_ack;
  assign ack_entry = ack_record.entry;
  assign ack_stream = {take_channel, ack_record.stream[STREAM_BITS-1:0]};
  assign ack_tag = ack_record.tag;

  assign rsp_valid = take_response;
  assign rsp_entry = response_record.entry;
  assign rsp_reqnum = response_record.reqnum;
  assign rsp_page = response_record.page;
  assign rsp_phys = response_record.phys;
  assign rsp_status = response_record.status;

  // invalidation queue
  inval_entry_t          inval_slot [INVAL_DEPTH];
  inval_entry_t          inval_head;
  logic [INVAL_BITS-1:0] inval_write_slot;
  logic [INVAL_BITS-1:0] inval_read_slot;
  logic                  inval_leave;

  assign inval_head = inval_slot[inval_read_slot];
  assign inv_valid = inval_count != '0;
  assign inv_channel = inval_head.channel;
  assign inv_page = inval_head.page;
  assign inv_tag = inval_head.tag;
  assign inval_leave = inv_valid & inv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_write_slot <= '0;
      inval_read_slot <= '0;
      inval_count <= '0;
    end else begin
      inval_write_slot <= inval_write_slot + INVAL_BITS'(take_inval);
      inval_read_slot <= inval_read_slot + INVAL_BITS'(inval_leave);
      inval_count <= inval_count + (INVAL_BITS+1)'(take_inval) - (INVAL_BITS+1)'(inval_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (take_inval) begin
      inval_slot[inval_write_slot].channel <= take_channel;
      inval_slot[inval_write_slot].page <= inval_record.page;
      inval_slot[inval_write_slot].tag <= inval_record.invtag;
    end
  end

  // b queue: a self answer goes ahead of an ack in the same cycle
  response_t                response_slot [RESPONSE_DEPTH];
  logic [RESPONSE_BITS-1:0] response_write_slot;
  logic [RESPONSE_BITS-1:0] response_read_slot;
  logic                     self_take;
  logic                     b_leave;
  logic                     b_free;
  logic                     skid_valid;
  logic [ID_BITS-1:0]       skid_id;
  logic [1:0]               skid_resp;

  assign self_ready = ~rst & ((response_count + (RESPONSE_BITS+1)'(take_ack))
                             < (RESPONSE_BITS+1)'(RESPONSE_DEPTH));
  assign self_take = self_valid & self_ready;

  always_ff @(posedge clk) begin
    if (self_take) begin
      response_slot[response_write_slot].id <= self_id;
      response_slot[response_write_slot].resp <= self_resp;
    end
    if (take_ack) begin
      response_slot[response_write_slot + RESPONSE_BITS'(self_take)].id <= ack_record.id;
      response_slot[response_write_slot + RESPONSE_BITS'(self_take)].resp <= ack_record.status;
    end
  end

  // A skid register beside the B pin registers lets the queue leave on registered state alone,
  // so s_axi_bready steers only the two stages at the pins. The queue sends only while the skid
  // is empty, and the skid fills when the pins are held.
  assign b_free = ~s_axi_bvalid | s_axi_bready;
  assign b_leave = ~skid_valid & (response_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write_slot <= '0;
      response_read_slot <= '0;
      response_count <= '0;
      s_axi_bvalid <= 1'b0;
      skid_valid <= 1'b0;
      writes_done <= 1'b0;
      faults <= 1'b0;
    end else begin
      response_write_slot <= response_write_slot + RESPONSE_BITS'(self_take) + RESPONSE_BITS'(take_ack);
      response_read_slot <= response_read_slot + RESPONSE_BITS'(b_leave);
      response_count <= response_count + (RESPONSE_BITS+1)'(self_take) + (RESPONSE_BITS+1)'(take_ack)
                      - (RESPONSE_BITS+1)'(b_leave);
      if (b_free) begin
        s_axi_bvalid <= skid_valid | b_leave;
      end
      skid_valid <= (skid_valid | b_leave) & ~b_free;
      writes_done <= s_axi_bvalid & s_axi_bready;
      faults <= s_axi_bvalid & s_axi_bready & s_axi_bresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (b_free & skid_valid) begin
      s_axi_bid <= skid_id;
      s_axi_bresp <= skid_resp;
    end else if (b_free & b_leave) begin
      s_axi_bid <= response_slot[response_read_slot].id;
      s_axi_bresp <= response_slot[response_read_slot].resp;
    end
    if (b_leave & ~b_free) begin
      skid_id <= response_slot[response_read_slot].id;
      skid_resp <= response_slot[response_read_slot].resp;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst || !checks_armed) skid_valid |-> s_axi_bvalid);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) response_count <= (RESPONSE_BITS+1)'(RESPONSE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) inval_count <= (INVAL_BITS+1)'(INVAL_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (take & (take - 1'b1)) == '0);

endmodule
