module wtb_windows import wtb_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   run,
  input  logic [9:0]             window,
  input  logic                   sent_valid,
  input  logic [STREAM_BITS-1:0] sent_stream,
  input  logic [TAG_BITS-1:0]    sent_tag,
  input  logic                   record_valid,
  input  logic [REC_BITS-1:0]    record,
  input  logic                   ret_credit,
  output logic                   record_pop,
  output logic [STREAMS-1:0]     dsc_credit,
  output logic                   ret_valid,
  output logic [REC_BITS-1:0]    ret_data
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clock) if (reset) checks_armed <= 1'b1;

  // A write takes its window place when the packer pops it. The distributor sees a credit
  // three cycles after the count it was computed from, so at most one more pop falls in
  // between, and up to four writes can be picked and not yet popped. The credit is therefore
  // given only while more than four places are free.
  localparam int CREDIT_MARGIN = 4;
  localparam int RETURN_CREDITS = 4;
  localparam logic [3:0] KIND_ACK = 4'd1;

  logic [TAG_BITS-1:0] next_tag [STREAMS];
  logic [TAG_BITS-1:0] oldest_tag [STREAMS];
  // packed, so that synthesis keeps it as registers rather than a two-word memory
  logic [STREAMS-1:0][TAG_BITS-1:0] outstanding;
  logic [9:0]          limit;

  logic                   popped_valid;
  logic [REC_BITS-1:0]    popped_record;
  logic [STREAM_BITS-1:0] popped_stream;
  logic                   popped_take;

  logic                   check_valid;
  logic [REC_BITS-1:0]    check_record;
  logic [STREAM_BITS-1:0] check_stream;
  logic [TAG_BITS-1:0]    check_tag;
  logic [TAG_BITS-1:0]    check_oldest;
  logic [TAG_BITS-1:0]    check_next;
  logic                   check_take;
  logic                   check_leave;
  logic                   check_forward;
  logic [TAG_BITS-1:0]    check_forward_tag;
  logic [TAG_BITS-1:0]    check_oldest_used;
  logic                   check_is_ack;
  logic                   check_known;
  logic                   check_oldest_match;
  logic                   check_accept;
  logic                   check_keep;
  logic                   check_accepted;
  logic                   check_send;

  logic [2:0] credits;
  logic       credit_available;

  // writes popped by the packer
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        next_tag[s] <= '0;
      end
    end else if (sent_valid) begin
      next_tag[sent_stream] <= sent_tag + 1'b1;
    end
  end

  // stream credits
  always_ff @(posedge clock) begin
    limit <= (window > 10'(CREDIT_MARGIN)) ? window - 10'(CREDIT_MARGIN) : 10'd0;
    for (int s = 0; s < STREAMS; s++) begin
      outstanding[s] <= next_tag[s] - oldest_tag[s];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dsc_credit <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        dsc_credit[s] <= run & (outstanding[s] < limit);
      end
    end
  end

  // return records
  assign check_leave = check_valid & credit_available;
  assign check_take = popped_valid & (~check_valid | check_leave);
  assign popped_take = run & record_valid & (~popped_valid | check_take);
  assign record_pop = popped_take;
  assign popped_stream = popped_record[4 +: STREAM_BITS];

  always_ff @(posedge clock) begin
    if (reset) begin
      popped_valid <= 1'b0;
    end else if (popped_take) begin
      popped_valid <= 1'b1;
    end else if (check_take) begin
      popped_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (popped_take) begin
      popped_record <= record;
    end
  end

  // The check stage takes the stream's tags on entry. The record ahead of it may update the
  // same stream's oldest tag in that cycle, so that update is forwarded.
  always_ff @(posedge clock) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (check_take) begin
      check_valid <= 1'b1;
    end else if (check_leave) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (check_take) begin
      check_record <= popped_record;
      check_oldest <= oldest_tag[popped_stream];
      check_next <= next_tag[popped_stream];
      check_forward <= check_leave & check_accept & (check_stream == popped_stream);
      check_forward_tag <= check_tag + 1'b1;
    end
  end

  // The host acknowledges each stream in order, so an ack is taken only for the oldest tag
  // still open. A lower tag is a copy resent after a link reset and is dropped.
  assign check_stream = check_record[4 +: STREAM_BITS];
  assign check_tag = check_record[9 +: TAG_BITS];
  assign check_oldest_used = check_forward ? check_forward_tag : check_oldest;
  assign check_is_ack = check_record[3:0] == KIND_ACK;
  assign check_known = (check_record[3:0] != 4'd0) & (check_record[3:0] <= 4'd3);
  assign check_oldest_match = (check_tag == check_oldest_used) & (check_next != check_oldest_used);
  assign check_accept = check_is_ack & check_oldest_match;
  assign check_keep = check_known & (~check_is_ack | check_oldest_match);
  assign check_accepted = check_leave & check_accept;
  assign check_send = check_leave & check_keep;

  // oldest tag not acknowledged
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        oldest_tag[s] <= '0;
      end
    end else if (check_accepted) begin
      oldest_tag[check_stream] <= check_tag + 1'b1;
    end
  end

  // output under the top's credits
  assign credit_available = credits != 3'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= 3'(RETURN_CREDITS);
      ret_valid <= 1'b0;
    end else begin
      credits <= credits - check_send + ret_credit;
      ret_valid <= check_send;
    end
  end

  always_ff @(posedge clock) begin
    if (check_send) begin
      ret_data <= check_record;
    end
  end

  // An ack above the oldest open tag would mean that the host skipped one.
  assert property (@(posedge clock) disable iff (reset || !checks_armed)
    !(check_valid && check_is_ack && !check_oldest_match
      && ((check_tag - check_oldest_used) < (check_next - check_oldest_used))));

endmodule
