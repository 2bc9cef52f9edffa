module wtb_dist import wtb_pkg::*; (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [ALL_STREAMS-1:0]   head_valid,
  input  logic [LINE_BITS-1:0]     head_line [ALL_STREAMS],
  input  logic [ENTRY_BITS-1:0]    head_entry [ALL_STREAMS],
  input  logic [RESIDUAL_BITS-1:0] head_residual [ALL_STREAMS],
  input  logic [OFFSET_BITS-1:0]   head_offset [ALL_STREAMS],
  input  logic                     head_unsupported [ALL_STREAMS],

  input  logic [ENTRIES-1:0]       ent_valid,
  input  logic [ENTRIES-1:0]       ent_fault,
  input  logic [PAGE_BITS-1:0]     ent_phys [ENTRIES],

  input  logic                     msg_valid,
  input  logic [1:0]               msg_kind,
  input  logic [1:0]               msg_channel,
  input  logic [$bits(xlate_req_t)-1:0] msg_hdr,

  input  logic [511:0]             rd_data,
  input  logic [63:0]              rd_strb,

  input  logic [CHANNELS-1:0]      dsc_pop,
  input  logic [STREAMS-1:0]       dsc_credit [CHANNELS],

  input  logic                     ack_valid,
  input  logic [STREAM_BITS+1:0]   ack_stream,
  input  logic [TAG_BITS-1:0]      ack_tag,

  input  logic                     self_ready,

  output logic                     msg_ready,

  output logic                     pop_valid,
  output logic [STREAM_BITS+1:0]   pop_stream,

  output logic                     pick_valid,
  output logic [ENTRY_BITS-1:0]    pick_entry,
  output logic                     ans_valid,
  output logic [ENTRY_BITS-1:0]    ans_entry,

  output logic                     rd_valid,
  output logic [LINE_BITS-1:0]     rd_line,
  output logic                     rd_busy_valid,
  output logic                     rd_busy_bank,
  output logic                     free_valid,
  output logic [LINE_BITS-1:0]     free_line,

  output logic [CHANNELS-1:0]      dsc_valid,
  output logic [1:0]               dsc_kind,
  output logic [DSC_BITS-1:0]      dsc_data,

  output logic                     self_valid,
  output logic [ID_BITS-1:0]       self_id,
  output logic [1:0]               self_resp
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int INDEX_BITS = STREAM_BITS + 2;
  localparam int MESSAGE_BITS = $bits(xlate_req_t);
  localparam logic [2:0] CREDITS = 3'(DSC_QUEUE_DEPTH);

  // inverse of HASH_ROWS over GF(2), eight bits a row with row 0 lowest; row r gives ID bit r
  localparam logic [63:0] INVERSE_ROWS = 64'h8040_5FFB_A9FF_ABFE;

  typedef struct packed {
    logic                     unsupported;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [OFFSET_BITS-1:0]   offset;
    logic [ENTRY_BITS-1:0]    entry;
    logic [LINE_BITS-1:0]     line;
    logic [TAG_BITS-1:0]      tag;
  } head_t;

  typedef struct packed {
    logic [OFFSET_BITS-1:0] offset;
    logic [ENTRY_BITS-1:0]  entry;
    logic [ID_BITS-1:0]     id;
    logic [TAG_BITS-1:0]    tag;
    logic [4:0]             stream;
  } write_fields_t;

  typedef struct packed {
    logic [1:0]              kind;
    logic [1:0]              channel;
    logic [MESSAGE_BITS-1:0] fields;
  } slot_t;

  // set where any lower bit is set
  function automatic logic [ALL_STREAMS-1:0] lower_any(input logic [ALL_STREAMS-1:0] bits);
    logic [ALL_STREAMS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < ALL_STREAMS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // lowest request above the last grant, else the lowest request
  function automatic logic [ALL_STREAMS-1:0] round_robin(input logic [ALL_STREAMS-1:0] request,
                                                         input logic [ALL_STREAMS-1:0] after);
    logic [ALL_STREAMS-1:0] upper;
    upper = request & after;
    if (upper != '0) begin
      return upper & ~lower_any(upper);
    end
    return request & ~lower_any(request);
  endfunction

  // input registers
  logic [CHANNELS-1:0] pop_in;
  logic [STREAMS-1:0]  window_open [CHANNELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_in <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        window_open[c] <= '0;
      end
    end else begin
      pop_in <= dsc_pop;
      for (int c = 0; c < CHANNELS; c++) begin
        window_open[c] <= dsc_credit[c];
      end
    end
  end

  // pick state
  logic [ALL_STREAMS-1:0]  grant_q;
  logic [ALL_STREAMS-1:0]  answer_q;
  logic                    message_q;
  logic [1:0]              message_kind_q;
  logic [1:0]              message_channel_q;
  logic [MESSAGE_BITS-1:0] message_hdr_q;
  logic [CHANNELS-1:0]     channel_q;
  logic [TAG_BITS-1:0]     tag_count [ALL_STREAMS];
  logic [ALL_STREAMS-1:0]  idle;
  logic [CHANNELS-1:0][2:0] credit_count;
  logic [STREAMS-1:0]      stream_after [CHANNELS];
  logic [CHANNELS-1:0]     channel_after;

  logic [ALL_STREAMS-1:0]  chosen_write;
  logic [ALL_STREAMS-1:0]  chosen_answer;
  logic                    picked;
  logic                    picked_write;
  logic                    picked_answer;
  logic [CHANNELS-1:0]     picked_channels;
  logic [CHANNELS-1:0]     spend;
  logic [CHANNELS-1:0]     spend_early;

  assign chosen_write = grant_q & ~answer_q;
  assign chosen_answer = grant_q & answer_q;
  assign picked = |grant_q;
  assign picked_write = |chosen_write;
  assign picked_answer = |chosen_answer;

  // stage a: one stream head, or a tracker message, per cycle
  logic [ALL_STREAMS-1:0] recent;
  logic [ALL_STREAMS-1:0] write_request;
  logic [ALL_STREAMS-1:0] answer_request;
  logic [CHANNELS-1:0]    credit_ok;
  logic [CHANNELS-1:0]    channel_request;
  logic [CHANNELS-1:0]    channel_grant;
  logic [STREAMS-1:0]     local_grant [CHANNELS];
  logic [ALL_STREAMS-1:0] grant;
  logic                   answer_room;
  logic                   take_message;

  // the self answer register must be free when an answer reaches it a cycle later
  assign answer_room = ~picked_answer & (~self_valid | self_ready);

  for (genvar s = 0; s < ALL_STREAMS; s++) begin : g_stream
    logic entry_valid;
    logic entry_fault;
    logic window;

    assign entry_valid = ent_valid[head_entry[s]];
    assign entry_fault = ent_fault[head_entry[s]];
    assign window = window_open[s / STREAMS][s % STREAMS];

    // a picked head stays visible until the pop has reached the lists
    assign recent[s] = grant_q[s] | (pop_valid & (pop_stream == INDEX_BITS'(s)));

    assign write_request[s] = head_valid[s]
                            & ~head_unsupported[s]
                            & entry_valid
                            & window
                            & credit_ok[s / STREAMS]
                            & ~recent[s];

    assign answer_request[s] = head_valid[s]
                             & (head_unsupported[s] | entry_fault)
                             & idle[s]
                             & answer_room
                             & ~recent[s];
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [STREAMS-1:0] request;

    assign spend[c] = (|chosen_write[c*STREAMS +: STREAMS]) | (message_q & (message_channel_q == 2'(c)));

    // an answer picked last cycle holds back a credit for one cycle, to keep this path short
    assign spend_early[c] = channel_q[c] | (message_q & (message_channel_q == 2'(c)));
    assign credit_ok[c] = credit_count[c] > 3'(spend_early[c]);
    assign picked_channels[c] = |grant_q[c*STREAMS +: STREAMS];

    assign request = write_request[c*STREAMS +: STREAMS] | answer_request[c*STREAMS +: STREAMS];
    assign channel_request[c] = |request;
    assign local_grant[c] = STREAMS'(round_robin(ALL_STREAMS'(request), ALL_STREAMS'(stream_after[c])));
    assign grant[c*STREAMS +: STREAMS] = local_grant[c] & {STREAMS{channel_grant[c]}};
  end

  // tracker messages go first
  assign msg_ready = ~rst & credit_ok[msg_channel];
  assign take_message = msg_valid & msg_ready;
  assign channel_grant = CHANNELS'(round_robin(ALL_STREAMS'(channel_request), ALL_STREAMS'(channel_after)))
                       & {CHANNELS{~take_message}};

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      channel_q <= '0;
      message_q <= 1'b0;
    end else begin
      grant_q <= grant;
      channel_q <= channel_grant;
      message_q <= take_message;
    end
  end

  always_ff @(posedge clk) begin
    answer_q <= answer_request;
    if (take_message) begin
      message_kind_q <= msg_kind;
      message_channel_q <= msg_channel;
      message_hdr_q <= msg_hdr;
    end
  end

  // round-robin masks
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_after <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        stream_after[c] <= '0;
      end
    end else begin
      if (picked) begin
        channel_after <= CHANNELS'(lower_any(ALL_STREAMS'(picked_channels)));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (picked_channels[c]) begin
          stream_after[c] <= STREAMS'(lower_any(ALL_STREAMS'(grant_q[c*STREAMS +: STREAMS])));
        end
      end
    end
  end

  // descriptor credits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_count[c] <= CREDITS;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_count[c] <= credit_count[c] - 3'(spend[c]) + 3'(pop_in[c]);
      end
    end
  end

  // stage b: fields of the picked head
  head_t                 head [ALL_STREAMS];
  head_t                 picked_head;
  logic [INDEX_BITS-1:0] picked_stream;
  logic [1:0]            picked_channel;
  logic [ID_BITS-1:0]    hashed_id;
  logic [ID_BITS-1:0]    rebuilt_id;
  write_fields_t         write_fields;
  slot_t                 read_slot_next;

  for (genvar s = 0; s < ALL_STREAMS; s++) begin : g_head
    assign head[s].unsupported = head_unsupported[s];
    assign head[s].residual = head_residual[s];
    assign head[s].offset = head_offset[s];
    assign head[s].entry = head_entry[s];
    assign head[s].line = head_line[s];
    assign head[s].tag = tag_count[s];
  end

  for (genvar k = 0; k < $bits(head_t); k++) begin : g_head_bit
    logic [ALL_STREAMS-1:0] column;
    for (genvar s = 0; s < ALL_STREAMS; s++) begin : g_row
      assign column[s] = head[s][k];
    end
    assign picked_head[k] = |(grant_q & column);
  end

  for (genvar j = 0; j < INDEX_BITS; j++) begin : g_index_bit
    logic [ALL_STREAMS-1:0] column;
    for (genvar s = 0; s < ALL_STREAMS; s++) begin : g_row
      assign column[s] = 1'((s >> j) & 1);
    end
    assign picked_stream[j] = |(grant_q & column);
  end

  assign picked_channel = picked_stream[INDEX_BITS-1 -: 2];

  // axi id from residual, local stream and channel
  assign hashed_id = {picked_head.residual, picked_stream[STREAM_BITS-1:0], picked_channel};

  for (genvar r = 0; r < ID_BITS; r++) begin : g_id_bit
    assign rebuilt_id[r] = ^(INVERSE_ROWS[8*r +: 8] & hashed_id);
  end

  assign write_fields.offset = picked_head.offset;
  assign write_fields.entry = picked_head.entry;
  assign write_fields.id = rebuilt_id;
  assign write_fields.tag = picked_head.tag;
  assign write_fields.stream = 5'(picked_stream[STREAM_BITS-1:0]);

  always_comb begin
    if (message_q) begin
      read_slot_next.kind = message_kind_q;
      read_slot_next.channel = message_channel_q;
      read_slot_next.fields = message_hdr_q;
    end else begin
      read_slot_next.kind = KIND_WRITE;
      read_slot_next.channel = picked_channel;
      read_slot_next.fields = MESSAGE_BITS'(write_fields);
    end
  end

  // sequence tags, taken only by writes that are sent
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < ALL_STREAMS; s++) begin
        tag_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < ALL_STREAMS; s++) begin
        if (chosen_write[s]) begin
          tag_count[s] <= picked_head.tag + 1'b1;
        end
      end
    end
  end

  // acks come back once each and in tag order, so the ack of the last tag sent drains the stream
  logic drained;

  assign drained = (ack_tag + 1'b1) == tag_count[ack_stream];

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= '1;
    end else begin
      for (int s = 0; s < ALL_STREAMS; s++) begin
        if (chosen_write[s]) begin
          idle[s] <= 1'b0;
        end else if (ack_valid & drained & (ack_stream == INDEX_BITS'(s))) begin
          idle[s] <= 1'b1;
        end
      end
    end
  end

  // pop, pick, answer and line read, two cycles after the pick
  logic [ENTRY_BITS-1:0] entry_q;

  // A pick reaches the tracker two cycles after the cycle in which its entry was seen valid.
  // The tracker must therefore count picks for two cycles after an entry stops showing valid
  // before it takes the entry's sent count as drained.

  assign pick_entry = entry_q;
  assign ans_entry = entry_q;
  assign rd_busy_valid = rd_valid;
  assign rd_busy_bank = rd_line[LINE_BITS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
      pick_valid <= 1'b0;
      ans_valid <= 1'b0;
      rd_valid <= 1'b0;
      free_valid <= 1'b0;
      self_valid <= 1'b0;
    end else begin
      pop_valid <= picked;
      pick_valid <= picked_write;
      ans_valid <= picked_answer & ~picked_head.unsupported;
      rd_valid <= picked_write;
      free_valid <= pop_valid;
      if (picked_answer) begin
        self_valid <= 1'b1;
      end else if (self_ready) begin
        self_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      pop_stream <= picked_stream;
      entry_q <= picked_head.entry;
      rd_line <= picked_head.line;
    end
    if (pop_valid) begin
      free_line <= rd_line;
    end
    if (picked_answer) begin
      self_id <= rebuilt_id;
      self_resp <= picked_head.unsupported ? RESP_SLVERR : RESP_DECERR;
    end
  end

  // descriptor slots wait for the line read
  logic  read_slot_valid;
  logic  access_slot_valid;
  logic  data_slot_valid;
  slot_t read_slot;
  slot_t access_slot;
  slot_t data_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_valid <= 1'b0;
      access_slot_valid <= 1'b0;
      data_slot_valid <= 1'b0;
    end else begin
      read_slot_valid <= picked_write | message_q;
      access_slot_valid <= read_slot_valid;
      data_slot_valid <= access_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_write | message_q) begin
      read_slot <= read_slot_next;
    end
    if (read_slot_valid) begin
      access_slot <= read_slot;
    end
    if (access_slot_valid) begin
      data_slot <= access_slot;
    end
  end

  // descriptor register, broadcast to the four partitions
  write_fields_t data_fields;
  write_hdr_t    write_header;
  logic          data_is_write;

  assign data_fields = write_fields_t'(data_slot.fields[$bits(write_fields_t)-1:0]);
  assign data_is_write = data_slot.kind == KIND_WRITE;

  assign write_header.strobes = rd_strb;
  assign write_header.line_addr = {ent_phys[data_fields.entry], data_fields.offset};
  assign write_header.entry = data_fields.entry;
  assign write_header.id = data_fields.id;
  assign write_header.tag = data_fields.tag;
  assign write_header.stream = data_fields.stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_valid <= '0;
    end else begin
      dsc_valid <= {CHANNELS{data_slot_valid}} & (CHANNELS'(1) << data_slot.channel);
    end
  end

  always_ff @(posedge clk) begin
    if (data_slot_valid) begin
      dsc_kind <= data_slot.kind;
      dsc_data[HDR_BITS-1:0] <= data_is_write ? write_header : HDR_BITS'(data_slot.fields);
    end
    if (data_slot_valid & data_is_write) begin
      dsc_data[DSC_BITS-1:HDR_BITS] <= rd_data;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (grant_q & (grant_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(message_q && picked));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !picked || (id_hash(rebuilt_id) == hashed_id));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(ack_valid && idle[ack_stream]));

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst || !checks_armed) credit_count[c] <= CREDITS);
  end

endmodule
