module wtb_xlate import wtb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   lk_valid,
  input  logic [PAGE_BITS-1:0]   lk_page,
  input  logic [1:0]             lk_channel,

  input  logic                   pick_valid,
  input  logic [ENTRY_BITS-1:0]  pick_entry,
  input  logic                   ans_valid,
  input  logic [ENTRY_BITS-1:0]  ans_entry,
  input  logic                   msg_ready,

  input  logic                   rsp_valid,
  input  logic [ENTRY_BITS-1:0]  rsp_entry,
  input  logic [REQNUM_BITS-1:0] rsp_reqnum,
  input  logic [PAGE_BITS-1:0]   rsp_page,
  input  logic [PAGE_BITS-1:0]   rsp_phys,
  input  logic [1:0]             rsp_status,

  input  logic                   inv_valid,
  input  logic [1:0]             inv_channel,
  input  logic [PAGE_BITS-1:0]   inv_page,
  input  logic [INVTAG_BITS-1:0] inv_tag,

  input  logic                   ack_valid,
  input  logic [ENTRY_BITS-1:0]  ack_entry,

  output logic                   lk_ready,
  output logic                   res_valid,
  output logic [ENTRY_BITS-1:0]  res_entry,

  output logic [ENTRIES-1:0]     ent_valid,
  output logic [ENTRIES-1:0]     ent_fault,
  output logic [PAGE_BITS-1:0]   ent_phys [ENTRIES],

  output logic                   msg_valid,
  output logic [1:0]             msg_kind,
  output logic [1:0]             msg_channel,
  output logic [43:0]            msg_hdr,

  output logic                   inv_ready,

  output logic [ENTRIES-1:0]     ent_blocked,
  output logic                   req_sent,
  output logic                   inv_taken
);

  localparam int SOURCES = CHANNELS + 1;
  localparam int REQUEST_SOURCE = CHANNELS;

  // lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // bits above a one-hot position
  function automatic logic [ENTRIES-1:0] above(input logic [ENTRIES-1:0] onehot);
    logic [ENTRIES-1:0] spread;
    spread = onehot << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // lowest request above the last grant, else the lowest request
  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request,
                                                     input logic [ENTRIES-1:0] after);
    logic [ENTRIES-1:0] upper;
    upper = request & after;
    if (upper != '0) begin
      return lowest(upper);
    end
    return lowest(request);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    logic [ENTRIES-1:0]    column;
    for (int j = 0; j < ENTRY_BITS; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        column[e] = onehot[e] & (((e >> j) & 1) == 1);
      end
      index[j] = |column;
    end
    return index;
  endfunction

  function automatic logic [ENTRY_BITS:0] count_ones(input logic [ENTRIES-1:0] bits);
    logic [ENTRY_BITS:0] total;
    total = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      total = total + (ENTRY_BITS+1)'(bits[e]);
    end
    return total;
  endfunction

  // entry table
  logic [ENTRIES-1:0]     live;
  logic [ENTRIES-1:0]     pending;
  logic [ENTRIES-1:0]     allocatable;
  logic [ENTRIES-1:0]     requesting;
  logic [PAGE_BITS-1:0]   page [ENTRIES];
  logic [REQNUM_BITS-1:0] reqnum [ENTRIES];
  logic [1:0]             channel [ENTRIES];
  logic [CHANNELS-1:0]    drain_channels [ENTRIES];

  logic [ENTRIES-1:0]     allocate;
  logic [ENTRIES-1:0]     result_onehot;
  logic [ENTRIES-1:0]     stage1_match;
  logic [ENTRIES-1:0]     pick_onehot;
  logic [ENTRIES-1:0]     answer_onehot;
  logic [ENTRIES-1:0]     ack_onehot;
  logic [ENTRIES-1:0]     response_onehot;
  logic [ENTRIES-1:0]     inval_onehot;
  logic [ENTRIES-1:0]     request_onehot;
  logic [CHANNELS-1:0]    inval_channel_onehot;

  logic [PAGE_BITS-1:0]   stage2_page;
  logic [1:0]             stage2_channel;
  logic                   response1_page_ok;
  logic [REQNUM_BITS-1:0] response1_reqnum;
  logic [PAGE_BITS-1:0]   response1_phys;
  logic                   response1_fault;
  logic [REQNUM_BITS-1:0] msg_reqnum;

  assign pick_onehot = {ENTRIES{pick_valid}} & (ENTRIES'(1) << pick_entry);
  assign answer_onehot = {ENTRIES{ans_valid}} & (ENTRIES'(1) << ans_entry);
  assign ack_onehot = {ENTRIES{ack_valid}} & (ENTRIES'(1) << ack_entry);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    wtb_xlate_entry u_entry (
      .clk              (clk),
      .rst              (rst),
      .allocate         (allocate[e]),
      .allocate_page    (stage2_page),
      .allocate_channel (stage2_channel),
      .result           (result_onehot[e]),
      .matched          (stage1_match[e]),
      .pick             (pick_onehot[e]),
      .answer           (answer_onehot[e]),
      .ack              (ack_onehot[e]),
      .response         (response_onehot[e]),
      .response_page_ok (response1_page_ok),
      .response_reqnum  (response1_reqnum),
      .response_phys    (response1_phys),
      .response_fault   (response1_fault),
      .inval            (inval_onehot[e]),
      .inval_channel    (inval_channel_onehot),
      .request_sent     (request_onehot[e]),
      .request_reqnum   (msg_reqnum),
      .live             (live[e]),
      .pending          (pending[e]),
      .valid            (ent_valid[e]),
      .blocked          (ent_blocked[e]),
      .fault            (ent_fault[e]),
      .allocatable      (allocatable[e]),
      .requesting       (requesting[e]),
      .page             (page[e]),
      .phys             (ent_phys[e]),
      .reqnum           (reqnum[e]),
      .channel          (channel[e]),
      .drain_channels   (drain_channels[e])
    );
  end

  // lookup compare on the port page, against the entries and the two writes ahead
  logic                 lookup_take;
  logic [ENTRIES-1:0]   port_match;
  logic                 port_same_ahead;
  logic                 port_same_older;
  logic                 stage1_valid;
  logic [PAGE_BITS-1:0] stage1_page;
  logic [1:0]           stage1_channel;
  logic [ENTRIES-1:0]   stage1_raw;
  logic                 stage1_forward;
  logic                 stage1_same_older;
  logic                 stage2_valid;

  assign lookup_take = lk_valid & lk_ready;
  assign port_same_ahead = stage1_valid & (lk_page == stage1_page);
  assign port_same_older = stage2_valid & (lk_page == stage2_page);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_port_match
    assign port_match[e] = live[e] & (lk_page == page[e]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      stage1_page <= lk_page;
      stage1_channel <= lk_channel;
      stage1_raw <= port_match;
      stage1_forward <= port_same_ahead;
      stage1_same_older <= port_same_older;
    end
  end

  // stage 1: the compare is corrected for the entry that stage 2 allocated in the last
  // cycle and for entries freed since, and then holds until the result
  logic [ENTRIES-1:0] result_last;
  logic [ENTRIES-1:0] allocated_last;

  assign stage1_match = {ENTRIES{stage1_valid}}
                      & (stage1_same_older ? result_last : (stage1_raw & live & ~allocated_last));

  logic [ENTRIES-1:0] stage2_match;
  logic               stage2_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_page <= stage1_page;
      stage2_channel <= stage1_channel;
      stage2_match <= stage1_match;
      stage2_forward <= stage1_forward;
    end
  end

  // stage 2: forward, hit or allocate; the victim is never the entry stage 1 has matched
  logic               stage2_hit;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] free_candidates;
  logic [ENTRIES-1:0] fault_candidates;
  logic [ENTRIES-1:0] victim;
  logic               stage2_miss;

  assign stage2_hit = |stage2_match;
  assign candidates = allocatable & ~stage1_match;
  assign free_candidates = candidates & ~live;
  assign fault_candidates = candidates & ent_fault;

  always_comb begin
    if (free_candidates != '0) begin
      victim = lowest(free_candidates);
    end else if (fault_candidates != '0) begin
      victim = lowest(fault_candidates);
    end else begin
      victim = lowest(candidates);
    end
  end

  assign stage2_miss = stage2_valid & ~stage2_forward & ~stage2_hit;
  assign allocate = victim & {ENTRIES{stage2_miss}};

  always_comb begin
    if (~stage2_valid) begin
      result_onehot = '0;
    end else if (stage2_forward) begin
      result_onehot = result_last;
    end else if (stage2_hit) begin
      result_onehot = stage2_match;
    end else begin
      result_onehot = victim;
    end
  end

  assign res_valid = stage2_valid;
  assign res_entry = encode(result_onehot);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_last <= '0;
      allocated_last <= '0;
    end else begin
      result_last <= result_onehot;
      allocated_last <= allocate;
    end
  end

  // lookup ready: each write in flight may still take one allocatable entry, by a miss or by
  // a hit, so the count must cover all of them and the next one. Counting the write behind a
  // miss also covers the entry that it keeps out of the miss's choice.
  logic [ENTRY_BITS:0] spare;
  logic [2:0]          ahead;
  logic                stage1_takes;
  logic                stage2_takes;
  logic                enough_idle;
  logic                enough_taken;

  assign stage2_takes = stage2_valid & ~stage2_forward & (~stage2_hit | |(stage2_match & allocatable));
  assign stage1_takes = stage1_valid & ~stage1_forward & ((stage1_match == '0) | |(stage1_match & allocatable));
  assign spare = count_ones(allocatable);
  assign ahead = 3'(stage1_takes) + 3'(stage2_takes);
  assign enough_idle = spare >= (ENTRY_BITS+1)'(ahead) + (ENTRY_BITS+1)'(1);
  assign enough_taken = spare >= (ENTRY_BITS+1)'(ahead) + (ENTRY_BITS+1)'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= lookup_take ? enough_taken : enough_idle;
    end
  end

  // translation responses, page compared on the port and applied a cycle later
  logic                 response1_valid;
  logic [ENTRY_BITS-1:0] response1_entry;
  logic [PAGE_BITS-1:0] response_port_page;

  assign response_port_page = page[rsp_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      response1_valid <= 1'b0;
    end else begin
      response1_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      response1_entry <= rsp_entry;
      response1_page_ok <= response_port_page == rsp_page;
      response1_reqnum <= rsp_reqnum;
      response1_phys <= rsp_phys;
      response1_fault <= rsp_status != 2'b00;
    end
  end

  assign response_onehot = {ENTRIES{response1_valid}} & (ENTRIES'(1) << response1_entry);

  // invalidations, taken every cycle and compared on the port
  logic                   inval_take;
  logic [ENTRIES-1:0]     inval_port_match;
  logic                   inval1_valid;
  logic [1:0]             inval1_channel;
  logic [PAGE_BITS-1:0]   inval1_page;
  logic [INVTAG_BITS-1:0] inval1_tag;
  logic [ENTRIES-1:0]     inval1_raw;

  assign inval_take = inv_valid & inv_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_inval_match
    assign inval_port_match[e] = live[e] & (inv_page == page[e]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_ready <= 1'b0;
      inval1_valid <= 1'b0;
      inv_taken <= 1'b0;
    end else begin
      inv_ready <= 1'b1;
      inval1_valid <= inval_take;
      inv_taken <= inval_take;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_take) begin
      inval1_channel <= inv_channel;
      inval1_page <= inv_page;
      inval1_tag <= inv_tag;
      inval1_raw <= inval_port_match;
    end
  end

  // channel state: the last tag taken, its page, and whether its done has been sent
  logic [CHANNELS-1:0]    tag_known;
  logic [CHANNELS-1:0]    tag_answered;
  logic [CHANNELS-1:0]    done_owed;
  logic [INVTAG_BITS-1:0] last_tag [CHANNELS];
  logic [PAGE_BITS-1:0]   last_page [CHANNELS];

  // apply; an entry that stage 2 took for another page after the compare is dropped. An entry
  // just allocated for this page is missed, which answers at once as a pending entry would.
  logic [ENTRIES-1:0]  inval_hit;
  logic                inval_repeat;
  logic                inval_new;
  logic                inval_again;
  logic                inval_at_once;
  logic [CHANNELS-1:0] done_set;
  logic [CHANNELS-1:0] done_taken;

  assign inval_hit = {ENTRIES{inval1_valid}} & inval1_raw & live & ~allocated_last;
  assign inval_repeat = tag_known[inval1_channel] & (inval1_tag == last_tag[inval1_channel]);
  assign inval_new = inval1_valid & ~inval_repeat;
  assign inval_again = inval1_valid & inval_repeat & tag_answered[inval1_channel];
  assign inval_onehot = inval_hit & {ENTRIES{inval_new}};
  assign inval_channel_onehot = CHANNELS'(1) << inval1_channel;

  // no entry, a pending entry or a fault entry is answered at once
  assign inval_at_once = (inval_new & ((inval_hit == '0) | |(inval_hit & (pending | ent_fault)))) | inval_again;

  always_comb begin
    done_set = inval_channel_onehot & {CHANNELS{inval_at_once}};
    for (int e = 0; e < ENTRIES; e++) begin
      done_set = done_set | drain_channels[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_known <= '0;
      tag_answered <= '0;
      done_owed <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (inval_new & inval_channel_onehot[c]) begin
          tag_known[c] <= 1'b1;
          tag_answered[c] <= 1'b0;
        end else if (done_taken[c] & (msg_hdr[PAGE_BITS +: INVTAG_BITS] == last_tag[c])) begin
          tag_answered[c] <= 1'b1;
        end
      end

      // a new tag replaces a second answer still owed for the last one
      done_owed <= done_set | (done_owed & ~done_taken & ~(inval_channel_onehot & {CHANNELS{inval_new}}));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (inval_new & inval_channel_onehot[c]) begin
        last_tag[c] <= inval1_tag;
        last_page[c] <= inval1_page;
      end
    end
  end

  // request candidate, held until it is offered or can no longer be sent
  logic [ENTRIES-1:0]   request_after;
  logic [ENTRIES-1:0]   request_pick;
  logic                 candidate_valid;
  logic [ENTRIES-1:0]   candidate_entry;
  logic [PAGE_BITS-1:0] candidate_page;
  logic [1:0]           candidate_channel;
  logic                 candidate_ok;
  logic                 candidate_offered;
  logic                 candidate_reload;

  assign request_pick = round_robin(requesting, request_after);
  assign candidate_reload = ~candidate_valid | candidate_offered | ~candidate_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      request_after <= '0;
    end else if (candidate_reload) begin
      candidate_valid <= requesting != '0;
      if (requesting != '0) begin
        request_after <= above(request_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_reload) begin
      candidate_entry <= request_pick;
    end
    if (candidate_reload & (requesting != '0)) begin
      candidate_page <= page[encode(request_pick)];
      candidate_channel <= channel[encode(request_pick)];
    end
  end

  // a request waits while a done for its page is owed, so the done goes first
  logic [CHANNELS-1:0] done_same_page;
  logic                msg_is_request;
  logic [ENTRIES-1:0]  msg_entry;
  logic [CHANNELS-1:0] msg_done_channel;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_done_page
    assign done_same_page[c] = done_owed[c] & (last_page[c] == candidate_page);
  end

  // the message on offer is passed over in the next choice, whether taken or not
  logic [ENTRIES-1:0] offered_request;
  logic [SOURCES-1:0] sources;
  logic [SOURCES-1:0] source_after;
  logic [SOURCES-1:0] chosen;
  logic [CHANNELS-1:0] chosen_done;
  logic [ENTRY_BITS-1:0] candidate_index;
  logic [1:0]          chosen_done_index;
  xlate_req_t          request_hdr;
  inval_done_t         done_hdr;

  assign offered_request = msg_entry & {ENTRIES{msg_valid & msg_is_request}};
  // an invalidation applied in this cycle asks again for the candidate, so the candidate
  // waits and is sent after the done
  assign candidate_ok = candidate_valid
                      & ((candidate_entry & requesting & ~offered_request & ~inval_onehot) != '0)
                      & (done_same_page == '0);
  assign sources[CHANNELS-1:0] = done_owed & ~(msg_done_channel & {CHANNELS{msg_valid & ~msg_is_request}});
  assign sources[REQUEST_SOURCE] = candidate_ok;
  assign chosen = SOURCES'(round_robin(ENTRIES'(sources), ENTRIES'(source_after)));
  assign chosen_done = chosen[CHANNELS-1:0];
  assign candidate_offered = chosen[REQUEST_SOURCE];
  assign candidate_index = encode(candidate_entry);

  always_comb begin
    chosen_done_index = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen_done_index = chosen_done_index | (2'(c) & {2{chosen_done[c]}});
    end
  end

  assign request_hdr.page = candidate_page;
  assign request_hdr.reqnum = reqnum[candidate_index] + 1'b1;
  assign request_hdr.entry = candidate_index;
  assign done_hdr.invtag = last_tag[chosen_done_index];
  assign done_hdr.page = last_page[chosen_done_index];

  // message register, offered for one cycle
  logic msg_take;

  assign msg_take = msg_valid & msg_ready;
  assign done_taken = msg_done_channel & {CHANNELS{msg_take & ~msg_is_request}};
  assign request_onehot = msg_entry & {ENTRIES{msg_take & msg_is_request}};

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_valid <= 1'b0;
      msg_kind <= '0;
      msg_channel <= '0;
      source_after <= '0;
      req_sent <= 1'b0;
    end else begin
      msg_valid <= sources != '0;
      if (sources != '0) begin
        source_after <= SOURCES'(above(ENTRIES'(chosen)));
        msg_kind <= candidate_offered ? KIND_XLATE : KIND_INVAL;
        msg_channel <= candidate_offered ? candidate_channel : chosen_done_index;
      end
      req_sent <= msg_take & msg_is_request;
    end
  end

  always_ff @(posedge clk) begin
    if (sources != '0) begin
      msg_is_request <= candidate_offered;
      msg_entry <= candidate_entry;
      msg_reqnum <= request_hdr.reqnum;
      msg_done_channel <= chosen_done;
      msg_hdr <= candidate_offered ? 44'(request_hdr) : 44'(done_hdr);
    end
  end

  // checks
  logic [PAGE_BITS-1:0] repeat_page;

  assign repeat_page = last_page[inval1_channel];

  assert property (@(posedge clk) disable iff (rst) !stage2_miss || candidates != '0);
  assert property (@(posedge clk) disable iff (rst) !stage2_valid || result_onehot != '0);
  assert property (@(posedge clk) disable iff (rst) (result_onehot & (result_onehot - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) (stage1_match & (stage1_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) (inval_hit & (inval_hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !inval_new || !tag_known[inval1_channel] || tag_answered[inval1_channel]);
  assert property (@(posedge clk) disable iff (rst) !(inval1_valid && inval_repeat) || inval1_page == repeat_page);
  assert property (@(posedge clk) disable iff (rst) !pick_valid || (($past(ent_valid, 2) >> pick_entry) & ENTRIES'(1)) != '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_page_check
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst) !(live[e] && live[f] && page[e] == page[f]));
    end
  end

endmodule
