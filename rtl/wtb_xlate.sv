module wtb_xlate import wtb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   lk_valid,
  input  logic [PAGE_BITS-1:0]   lk_page,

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
  output logic [$bits(xlate_req_t)-1:0] msg_hdr,

  output logic                   inv_ready,

  output logic [ENTRIES-1:0]     ent_blocked,
  output logic                   req_sent,
  output logic                   inv_taken
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int SOURCES = CHANNELS + 1;
  localparam int REQUEST_SOURCE = CHANNELS;
  localparam int MESSAGE_BITS = $bits(xlate_req_t);

  // lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // highest set bit
  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] upper;
    upper = bits >> 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      upper = upper | (upper >> step);
    end
    return bits & ~upper;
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

  // population count as an adder tree
  function automatic logic [ENTRY_BITS:0] count_ones(input logic [ENTRIES-1:0] bits);
    logic [ENTRY_BITS:0] sum [ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      sum[e] = (ENTRY_BITS+1)'(bits[e]);
    end
    for (int width = 1; width < ENTRIES; width = width * 2) begin
      for (int e = 0; e < ENTRIES; e = e + 2 * width) begin
        sum[e] = sum[e] + sum[e + width];
      end
    end
    return sum[0];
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
      .drain_channels   (drain_channels[e])
    );

    // Every request of an entry goes on one fixed channel, so that its copies resent after a
    // link reset come from one ring and one host buffer.
    assign channel[e] = 2'(e % CHANNELS);
  end

  // lookup compare on the port
  logic                 lookup_take;
  logic [ENTRIES-1:0]   port_match;
  logic                 port_same_ahead;
  logic                 port_same_older;
  logic                 stage1_valid;
  logic [PAGE_BITS-1:0] stage1_page;
  logic [ENTRIES-1:0]   stage1_raw;
  logic                 stage1_forward;
  logic                 stage1_same_older;
  logic                 stage2_valid;
  logic [ENTRIES-1:0]   stage2_match;
  logic                 stage2_forward;
  logic [ENTRIES-1:0]   stage2_first;
  logic [ENTRIES-1:0]   stage2_second;
  logic                 stage2_hit;
  logic                 stage2_miss;
  logic [ENTRIES-1:0]   result_last;
  logic [ENTRIES-1:0]   allocated_last;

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

  // these load every cycle, so the late take reaches only the valid bit
  always_ff @(posedge clk) begin
    stage1_page <= lk_page;
    stage1_raw <= port_match;
    stage1_forward <= port_same_ahead;
    stage1_same_older <= port_same_older;
  end

  // stage 1 match, corrected for the last allocation and for frees
  assign stage1_match = {ENTRIES{stage1_valid}}
                      & (stage1_same_older ? result_last : (stage1_raw & live & ~allocated_last));

  // victim choice, made in stage 1
  logic [ENTRIES-1:0] stage2_claim;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] free_candidates;
  logic [ENTRIES-1:0] fault_candidates;
  logic [ENTRIES-1:0] first_choice;
  logic [ENTRIES-1:0] highest_candidate;
  logic [ENTRIES-1:0] second_choice;

  assign candidates = allocatable & ~stage2_claim;
  assign free_candidates = candidates & ~live;
  assign fault_candidates = candidates & ent_fault;

  // a second choice is kept in case the write behind matches the first
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] lowest_fault;
  logic [ENTRIES-1:0] lowest_candidate;
  logic               first_highest;

  assign lowest_free = lowest(free_candidates);
  assign lowest_fault = lowest(fault_candidates);
  assign lowest_candidate = lowest(candidates);
  assign highest_candidate = highest(candidates);

  always_comb begin
    if (free_candidates != '0) begin
      first_choice = lowest_free;
      first_highest = (lowest_free & highest_candidate) != '0;
    end else if (fault_candidates != '0) begin
      first_choice = lowest_fault;
      first_highest = (lowest_fault & highest_candidate) != '0;
    end else begin
      first_choice = lowest_candidate;
      first_highest = (lowest_candidate & highest_candidate) != '0;
    end
  end

  assign second_choice = first_highest ? lowest_candidate : highest_candidate;

  // what stage 2 takes is kept out of the next choice; when it takes its second choice, the
  // write behind hits the first and needs no victim
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_claim <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      if (~stage1_valid) begin
        stage2_claim <= '0;
      end else if (~stage1_forward & (stage1_match == '0)) begin
        stage2_claim <= first_choice;
      end else begin
        stage2_claim <= stage1_match;
      end
    end
  end

  // result indexes
  logic [ENTRY_BITS-1:0] stage2_match_index;
  logic [ENTRY_BITS-1:0] stage2_first_index;
  logic [ENTRY_BITS-1:0] result_last_index;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_page <= stage1_page;
      stage2_match <= stage1_match;
      stage2_hit <= stage1_match != '0;
      stage2_forward <= stage1_forward;
      stage2_first <= first_choice;
      stage2_second <= second_choice;
      stage2_match_index <= encode(stage1_match);
      stage2_first_index <= encode(first_choice);
    end
  end

  // stage 2 result; the second choice is taken exactly when the write behind matches the
  // first, which it then hits. On a miss the first choice is neither the write ahead's
  // result nor its allocation, so the match needs only the live part of its correction.
  logic               second_needed;
  logic [ENTRIES-1:0] victim;

  assign stage2_miss = stage2_valid & ~stage2_forward & ~stage2_hit;
  assign second_needed = stage1_valid & ~stage1_same_older & ((stage2_first & stage1_raw & live) != '0);
  assign victim = second_needed ? stage2_second : stage2_first;
  assign allocate = victim & {ENTRIES{stage2_miss}};

  always_comb begin
    if (~stage2_valid) begin
      result_onehot = '0;
      res_entry = '0;
    end else if (stage2_forward) begin
      result_onehot = result_last;
      res_entry = result_last_index;
    end else if (stage2_hit) begin
      result_onehot = stage2_match;
      res_entry = stage2_match_index;
    end else begin
      result_onehot = victim;
      res_entry = second_needed ? encode(stage2_second) : stage2_first_index;
    end
  end

  assign res_valid = stage2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_last <= '0;
      result_last_index <= '0;
      allocated_last <= '0;
    end else begin
      result_last <= result_onehot;
      result_last_index <= res_entry;
      allocated_last <= allocate;
    end
  end

  // each write in flight may still take one allocatable entry, by a miss or by a hit, so a
  // lookup that may take one is taken only while the count covers them all and it.
  // A write at the port takes no entry when its page is that of a write in either stage or
  // of a live entry that is not allocatable (it holds writes, or is pending or blocked); it is
  // taken in any case. Such an entry can still become allocatable, or be freed, before the
  // write's stage 1, and the write then counts as taking one; but that same change adds the
  // entry to the count, so the writes already counted keep their cover.
  logic [ENTRY_BITS:0] spare;
  logic [2:0]          ahead;
  logic                stage1_takes;
  logic                stage2_takes;
  logic                enough_idle;
  logic                enough_taken;
  logic                count_ready;
  logic                port_takes_none;

  assign stage2_takes = stage2_valid & ~stage2_forward & (~stage2_hit | ((stage2_match & allocatable) != '0));
  assign stage1_takes = stage1_valid & ~stage1_forward & ((stage1_match == '0) | ((stage1_match & allocatable) != '0));
  assign spare = count_ones(allocatable);
  assign ahead = 3'(stage1_takes) + 3'(stage2_takes);
  assign enough_idle = spare >= (ENTRY_BITS+1)'(ahead) + (ENTRY_BITS+1)'(1);
  assign enough_taken = spare >= (ENTRY_BITS+1)'(ahead) + (ENTRY_BITS+1)'(2);
  assign port_takes_none = port_same_ahead | port_same_older | ((port_match & ~allocatable) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_ready <= 1'b0;
    end else begin
      count_ready <= (lookup_take & ~port_takes_none) ? enough_taken : enough_idle;
    end
  end

  // the reset term keeps the port closed in reset, as the registered count alone did
  assign lk_ready = count_ready | (port_takes_none & ~rst);

  // translation responses; an allocation between compare and apply leaves the entry asking,
  // so the response is dropped
  logic                   response0_valid;
  logic [ENTRIES-1:0]     response0_entry;
  logic [REQNUM_BITS-1:0] response0_reqnum;
  logic [PAGE_BITS-1:0]   response0_page;
  logic [PAGE_BITS-1:0]   response0_phys;
  logic                   response0_fault;
  logic [PAGE_BITS-1:0]   response0_entry_page;
  logic                   response1_valid;
  logic [ENTRIES-1:0]     response1_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      response0_valid <= 1'b0;
      response1_valid <= 1'b0;
    end else begin
      response0_valid <= rsp_valid;
      response1_valid <= response0_valid;
    end
  end

  always_ff @(posedge clk) begin
    response0_entry <= ENTRIES'(1) << rsp_entry;
    response0_reqnum <= rsp_reqnum;
    response0_page <= rsp_page;
    response0_phys <= rsp_phys;
    response0_fault <= rsp_status != 2'b00;
  end

  always_comb begin
    response0_entry_page = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      response0_entry_page = response0_entry_page | (page[e] & {PAGE_BITS{response0_entry[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (response0_valid) begin
      response1_entry <= response0_entry;
      response1_page_ok <= response0_entry_page == response0_page;
      response1_reqnum <= response0_reqnum;
      response1_phys <= response0_phys;
      response1_fault <= response0_fault;
    end
  end

  assign response_onehot = response1_entry & {ENTRIES{response1_valid}};

  // invalidations
  logic                   inval_take;
  logic [ENTRIES-1:0]     inval_port_match;
  logic                   inval1_valid;
  logic [1:0]             inval1_channel;
  logic [PAGE_BITS-1:0]   inval1_page;
  logic [ENTRIES-1:0]     inval1_raw;
  logic                   inval1_expected;
  logic                   inval1_following;
  logic                   inval1_after_new;

  // channel state; the host keeps one invalidation open on a channel, so a done answers the
  // tag before the expected one
  logic [INVTAG_BITS-1:0] expected_tag [CHANNELS];
  logic [PAGE_BITS-1:0]   last_page [CHANNELS];
  logic [CHANNELS-1:0]    done_owed;
  logic [CHANNELS-1:0]    tag_open;
  logic                   inval_new;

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

  // tag compare on the port, also with the following tag for a new one applied meanwhile
  always_ff @(posedge clk) begin
    inval1_channel <= inv_channel;
    inval1_page <= inv_page;
    inval1_raw <= inval_port_match;
    inval1_expected <= inv_tag == expected_tag[inv_channel];
    inval1_following <= inv_tag == expected_tag[inv_channel] + 1'b1;
    inval1_after_new <= inval_new & (inv_channel == inval1_channel);
  end

  // apply; any tag but the expected one is a copy resent after a link reset. An entry that
  // stage 2 took after the compare is dropped, and one it just took for this page is missed,
  // which answers at once as a pending entry would.
  logic [ENTRIES-1:0]  inval_hit;
  logic                inval_at_once;
  logic [CHANNELS-1:0] done_set;
  logic [CHANNELS-1:0] done_taken;

  assign inval_hit = {ENTRIES{inval1_valid}} & inval1_raw & live & ~allocated_last;
  assign inval_new = inval1_valid & (inval1_after_new ? inval1_following : inval1_expected);
  assign inval_onehot = inval_hit & {ENTRIES{inval_new}};
  assign inval_channel_onehot = CHANNELS'(1) << inval1_channel;

  // answered at once
  assign inval_at_once = inval_new & ((inval_hit == '0) | ((inval_hit & (pending | ent_fault)) != '0));

  always_comb begin
    done_set = inval_channel_onehot & {CHANNELS{inval_at_once}};
    for (int e = 0; e < ENTRIES; e++) begin
      done_set = done_set | drain_channels[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        expected_tag[c] <= '0;
      end
      done_owed <= '0;
      tag_open <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (inval_new & inval_channel_onehot[c]) begin
          expected_tag[c] <= expected_tag[c] + 1'b1;
        end
      end
      done_owed <= done_set | (done_owed & ~done_taken);
      tag_open <= (tag_open & ~done_taken) | (inval_channel_onehot & {CHANNELS{inval_new}});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (inval_new & inval_channel_onehot[c]) begin
        last_page[c] <= inval1_page;
      end
    end
  end

  // request candidate
  logic [ENTRIES-1:0]   request_after;
  logic [ENTRIES-1:0]   request_pick;
  logic                 candidate_valid;
  logic                 candidate_fetched;
  logic [ENTRIES-1:0]   candidate_entry;
  logic [PAGE_BITS-1:0] candidate_page;
  logic [1:0]           candidate_channel;
  logic [REQNUM_BITS-1:0] candidate_reqnum;
  logic                 candidate_eligible;
  logic [ENTRIES-1:0]   offered_request;
  logic                 candidate_ok;
  logic                 candidate_offered;
  logic                 candidate_reload;

  assign request_pick = round_robin(requesting, request_after);
  assign candidate_reload = ~candidate_valid | candidate_offered | (candidate_fetched & ~candidate_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_fetched <= 1'b0;
      request_after <= '0;
    end else begin
      candidate_fetched <= candidate_valid & ~candidate_reload;
      if (candidate_reload) begin
        candidate_valid <= requesting != '0;
      end
      if (candidate_valid) begin
        request_after <= above(candidate_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_reload) begin
      candidate_entry <= request_pick;
    end
  end

  logic [PAGE_BITS-1:0]   candidate_entry_page;
  logic [1:0]             candidate_entry_channel;
  logic [REQNUM_BITS-1:0] candidate_entry_reqnum;

  always_comb begin
    candidate_entry_page = '0;
    candidate_entry_channel = '0;
    candidate_entry_reqnum = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_entry_page = candidate_entry_page | (page[e] & {PAGE_BITS{candidate_entry[e]}});
      candidate_entry_channel = candidate_entry_channel | (channel[e] & {2{candidate_entry[e]}});
      candidate_entry_reqnum = candidate_entry_reqnum | (reqnum[e] & {REQNUM_BITS{candidate_entry[e]}});
    end
  end

  // candidate read; a request waits while a done for its page is owed, so the done goes first
  logic [CHANNELS-1:0] fetch_same_page;
  logic [CHANNELS-1:0] candidate_same_page;
  logic                candidate_same_inval;
  logic [CHANNELS-1:0] tag_moved;
  logic [CHANNELS-1:0] done_same_page;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_fetch_page
    assign fetch_same_page[c] = candidate_entry_page == last_page[c];
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      candidate_page <= candidate_entry_page;
      candidate_channel <= candidate_entry_channel;
      candidate_reqnum <= candidate_entry_reqnum + 1'b1;
      candidate_eligible <= (candidate_entry & requesting & ~offered_request) != '0;
      candidate_same_page <= fetch_same_page;
      candidate_same_inval <= candidate_entry_page == inval1_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_moved <= '0;
    end else begin
      tag_moved <= inval_channel_onehot & {CHANNELS{inval_new}};
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_done_page
    assign done_same_page[c] = done_owed[c] & (tag_moved[c] ? candidate_same_inval : candidate_same_page[c]);
  end

  logic [ENTRIES-1:0]  msg_request_entry;
  logic [CHANNELS-1:0] msg_done_channel;

  // message choice
  logic [SOURCES-1:0] sources;
  logic [SOURCES-1:0] source_after;
  logic [SOURCES-1:0] chosen;
  logic [CHANNELS-1:0] chosen_done;
  logic [ENTRY_BITS-1:0] candidate_index;
  logic [1:0]          chosen_done_index;
  xlate_req_t          request_hdr;
  inval_done_t         done_hdr;

  assign offered_request = msg_request_entry;
  // an invalidation applied in this cycle may ask again for the candidate, so it waits
  assign candidate_ok = candidate_fetched
                      & candidate_eligible
                      & ~inval1_valid
                      & (done_same_page == '0);
  assign sources[CHANNELS-1:0] = done_owed & ~msg_done_channel;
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
  assign request_hdr.reqnum = candidate_reqnum;
  assign request_hdr.entry = candidate_index;
  assign done_hdr.invtag = expected_tag[chosen_done_index] - 1'b1;
  assign done_hdr.page = last_page[chosen_done_index];

  // message register; msg_ready comes late from the distributor, so it only gates one-hot
  // copies of the offer
  assign done_taken = msg_done_channel & {CHANNELS{msg_ready}};
  assign request_onehot = msg_request_entry & {ENTRIES{msg_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_valid <= 1'b0;
      msg_kind <= '0;
      msg_channel <= '0;
      msg_request_entry <= '0;
      msg_done_channel <= '0;
      source_after <= '0;
      req_sent <= 1'b0;
    end else begin
      msg_valid <= sources != '0;
      msg_request_entry <= candidate_entry & {ENTRIES{candidate_offered}};
      msg_done_channel <= chosen_done;
      if (sources != '0) begin
        source_after <= SOURCES'(above(ENTRIES'(chosen)));
        msg_kind <= candidate_offered ? KIND_XLATE : KIND_INVAL;
        msg_channel <= candidate_offered ? candidate_channel : chosen_done_index;
      end
      req_sent <= (msg_request_entry != '0) & msg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sources != '0) begin
      msg_reqnum <= request_hdr.reqnum;
      msg_hdr <= candidate_offered ? MESSAGE_BITS'(request_hdr) : MESSAGE_BITS'(done_hdr);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !stage2_valid || result_onehot != '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (result_onehot & (result_onehot - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (allocate & stage1_match) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(stage2_miss && second_needed) || (stage1_match & stage2_first) != '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (stage1_match & (stage1_match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (inval_hit & (inval_hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !inval_new || (tag_open & inval_channel_onehot) == '0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !pick_valid || (($past(ent_valid, 2) >> pick_entry) & ENTRIES'(1)) != '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_page_check
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst || !checks_armed) !(live[e] && live[f] && page[e] == page[f]));
    end
  end

endmodule
