`timescale 1ns/1ps

package wtb_ref_pkg;

  localparam int CHANNELS = 4;
  localparam int STREAMS = wtb_pkg::STREAMS;
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int ALL_STREAMS = CHANNELS * STREAMS;
  localparam int ENTRIES = 16;
  localparam int REQNUM_BITS = 10;
  localparam int REQUESTS_OUTSTANDING = 15;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // message kinds
  localparam bit [3:0] TX_WRITE = 4'd1;
  localparam bit [3:0] TX_XLATE = 4'd2;
  localparam bit [3:0] TX_DONE = 4'd3;
  localparam bit [3:0] RX_ACK = 4'd1;
  localparam bit [3:0] RX_XLATE = 4'd2;
  localparam bit [3:0] RX_INVAL = 4'd3;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_WINDOW = 12'h004;
  localparam bit [11:0] REG_TRACKER = 12'h008;
  localparam bit [11:0] REG_LINK = 12'h00C;
  localparam bit [11:0] REG_WRITES_IN = 12'h010;
  localparam bit [11:0] REG_WRITES_DONE = 12'h014;
  localparam bit [11:0] REG_XLATE_REQS = 12'h018;
  localparam bit [11:0] REG_INVALS = 12'h01C;
  localparam bit [11:0] REG_FAULTS = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h5754_4201;

  // id hash, hashed bit r is the parity of row r and the id
  localparam bit [7:0] HASH_ROWS [8] = '{
    8'b0000_0101, 8'b0000_1010, 8'b0001_0100, 8'b0010_1001,
    8'b0101_0010, 8'b1010_0100, 8'b0100_0000, 8'b1000_0000
  };

  function automatic bit [7:0] id_hash(bit [7:0] id);
    bit [7:0] hashed;
    for (int r = 0; r < 8; r++) begin
      hashed[r] = ^(HASH_ROWS[r] & id);
    end
    return hashed;
  endfunction

  function automatic int id_channel(bit [7:0] id);
    bit [7:0] hashed;
    hashed = id_hash(id);
    return int'(hashed[1:0]);
  endfunction

  function automatic int id_stream(bit [7:0] id);
    bit [7:0] hashed;
    hashed = id_hash(id);
    return int'(hashed >> 2) % STREAMS;
  endfunction

  function automatic int global_stream(bit [7:0] id);
    return id_channel(id) * STREAMS + id_stream(id);
  endfunction

  function automatic bit [35:0] mapped_phys(bit [35:0] page, int version);
    bit [35:0] phys;
    phys = page ^ 36'h9_3C5A_0F11;
    phys = phys + 36'h0_0101_1000 * 36'(version + 1);
    return phys;
  endfunction

  function automatic int sequence_distance(bit [9:0] later, bit [9:0] earlier);
    bit [9:0] difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  class wtb_write;
    int unsigned number = 0;
    bit [7:0] id = '0;
    bit [47:0] addr = '0;
    bit [7:0] len = '0;
    bit [2:0] size = '0;
    bit [1:0] burst = '0;
    bit [511:0] data = '0;
    bit [63:0] strobes = '0;
    int channel = 0;
    int stream = 0;
    bit [35:0] page = '0;
    bit [5:0] offset = '0;
    bit [1:0] resp = '0;
    bit [9:0] tag = '0;
    bit [35:0] phys = '0;
    bit delivered = 0;
    bit answered = 0;
    bit either = 0;

    function bit supported();
      return len == 8'd0 && size == 3'd6 && burst == 2'd1;
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction
  endclass

  class wtb_record;
    bit [255:0] flit = '0;
    bit [3:0] kind = '0;
    int stream = 0;
    bit [9:0] tag = '0;
    real due = 0.0;
    bit [9:0] seq = '0;
    int transmissions = 0;
    bit left = 0;
    bit [35:0] page = '0;
    int request = -1;
  endclass

  class wtb_inval;
    int channel = 0;
    bit [7:0] tag = '0;
    bit [35:0] page = '0;
    bit [35:0] revoked [$];
    bit sent = 0;
    bit done = 0;
    int copies = 0;
    int dones = 0;
    real sent_ns = 0.0;
    real done_ns = 0.0;
    bit ends_fault = 0;
  endclass

  class wtb_ref_model;

    function new();
      for (int s = 0; s < ALL_STREAMS; s++) begin
        host_tag[s] = '0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        ack_hold[c] = 0;
        tx_hold[c] = 0;
        rxack_extra_cycles[c] = 0;
        nak_hold_cycles[c] = 0;
        nak_next[c] = 0;
        last_ack_due[c] = 0.0;
        next_invtag[c] = '0;
        rewind_ack[c] = 0;
        skip_ack[c] = 0;
        release_link[c] = 0;
        link_answer_ns[c] = 0.0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_page[e] = '0;
        entry_known[e] = 0;
      end
    endfunction

    // errors
    int errors = 0;
    int error_limit = 25;

    // test settings, shared by every channel unless indexed
    int nak_permille = 0;
    int replay_nak_permille = 0;
    int drop_permille = 0;
    int stall_permille = 0;
    int stall_burst_permille = 0;
    int stall_burst_cycles = 40;
    int ack_every = 4;
    bit ack_hold [CHANNELS];
    bit tx_hold [CHANNELS];
    int rxack_extra_cycles [CHANNELS];
    int nak_hold_cycles [CHANNELS];
    bit nak_next [CHANNELS];
    real write_ack_ns_min = 10.0;
    real write_ack_ns_max = 30.0;
    real xlate_ns_min = 20.0;
    real xlate_ns_max = 60.0;
    int ack_error_permille = 0;
    real slow_xlate_ns [bit [35:0]];
    real xlate_due_last [16];
    int bready_permille = 1000;
    bit stop_idle_clock = 1;
    bit bready_low = 0;
    int window = 64;
    int ack_honoured_cycles = 0;
    bit rewind_ack [CHANNELS];
    bit skip_ack [CHANNELS];
    bit release_link [CHANNELS];
    real link_answer_ns [CHANNELS];

    // traffic generator
    bit traffic_on = 0;
    int issue_permille = 1000;
    bit [7:0] id_pool [$];
    bit [35:0] page_pool [$];
    int full_strobe_permille = 500;
    int unsupported_permille = 0;
    wtb_write axi_pending [$];

    // bridge side prediction
    wtb_write stream_queue [ALL_STREAMS][$];
    wtb_write id_queue [256][$];

    // host side
    bit [9:0] host_tag [ALL_STREAMS];
    wtb_write host_seen [ALL_STREAMS][1024];
    wtb_write host_unacked [ALL_STREAMS][$];
    wtb_record outbox [CHANNELS][$];
    real last_ack_due [CHANNELS];

    // host page table
    bit [35:0] phys_now [bit [35:0]];
    bit faulting [bit [35:0]];
    int page_version [bit [35:0]];
    bit allowed [bit [71:0]];
    int page_requests [bit [35:0]];
    bit [REQNUM_BITS-1:0] request_numbers [bit [35:0]][$];
    real request_times [bit [35:0]][$];
    bit hold_response [bit [35:0]];
    wtb_record held_response [bit [35:0]];
    bit fault_lifted [bit [35:0]];

    // every response of a page held in arrival order, and the page's requests told apart from copies
    bit hold_all [bit [35:0]];
    int request_channel [bit [35:0]];
    wtb_record held_queue [bit [35:0]][$];
    bit [REQNUM_BITS-1:0] next_request [bit [35:0]];
    bit [REQNUM_BITS-1:0] request_number [bit [35:0]][$];
    bit [35:0] request_phys [bit [35:0]][$];
    bit request_answered [bit [35:0]][$];
    int copies_received = 0;
    bit [35:0] entry_page [ENTRIES];
    bit entry_known [ENTRIES];
    wtb_inval invals [$];
    bit [7:0] next_invtag [CHANNELS];

    // counts since the last fab reset
    int unsigned writes_in = 0;
    int unsigned writes_done = 0;
    int unsigned faults = 0;
    int unsigned xlate_received = 0;
    int unsigned invals_sent = 0;
    int unsigned invals_taken = 0;
    int unsigned w_writes = 0;
    bit link_resets_seen = 0;

    // counts over the run
    int unsigned delivered = 0;
    int unsigned duplicates = 0;
    int unsigned naks_sent = 0;
    int unsigned drops = 0;
    int unsigned replays_measured = 0;
    int replay_worst = 0;
    int unsigned skips_measured = 0;
    int skip_worst = 0;
    int unsigned stale_dropped = 0;
    int unsigned dones_received = 0;
    int unsigned timeouts = 0;
    int ring_held_worst = 0;
    int unsigned rx_ready_low_cycles = 0;
    int unsigned aw_stall_cycles = 0;
    int unsigned dropped_by_reset = 0;

    function void fail(string text);
      errors++;
      $display("ERROR %t: %s", $realtime, text);
      if (errors >= error_limit) begin
        $display("BENCH FAIL %0d errors, stopped", errors);
        $finish;
      end
    endfunction

    function int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
    endfunction

    // host page table
    function void map_page(bit [35:0] page, bit fault);
      if (!phys_now.exists(page)) begin
        page_version[page] = 0;
      end

      // until an invalidation of the page is done, the bridge may still hold its fault entry
      if (faulting.exists(page) && faulting[page] && !fault) begin
        fault_lifted[page] = 1;
      end
      phys_now[page] = fault ? 36'd0 : mapped_phys(page, page_version[page]);
      faulting[page] = fault;
    endfunction

    function bit [35:0] pick_page();
      return page_pool[$urandom_range(page_pool.size() - 1)];
    endfunction

    // traffic
    function wtb_write make_write(bit [7:0] id, bit [35:0] page, bit [5:0] offset);
      wtb_write w;
      w = new();
      w.id = id;
      w.addr = {page, offset, 6'($urandom_range(63))};
      w.len = 8'd0;
      w.size = 3'd6;
      w.burst = 2'd1;
      for (int i = 0; i < 16; i++) begin
        w.data[i * 32 +: 32] = $urandom;
      end
      if (int'($urandom_range(999)) < full_strobe_permille) begin
        w.strobes = '1;
      end else if ($urandom_range(49) == 0) begin
        w.strobes = '0;
      end else begin
        w.strobes = {$urandom, $urandom};
      end
      return w;
    endfunction

    function wtb_write random_write();
      bit [7:0] id;
      wtb_write w;
      id = id_pool[$urandom_range(id_pool.size() - 1)];
      w = make_write(id, pick_page(), 6'($urandom_range(63)));
      if (int'($urandom_range(999)) < unsupported_permille) begin
        case ($urandom_range(2))
          0: w.len = 8'($urandom_range(3, 1));
          1: w.size = 3'($urandom_range(5));
          default: w.burst = ($urandom_range(1) == 0) ? 2'd0 : 2'd2;
        endcase
      end
      return w;
    endfunction

    function void queue_write(wtb_write w);
      axi_pending.push_back(w);
    endfunction

    // ingress
    function void aw_accepted(wtb_write w);
      w.number = writes_in;
      writes_in++;
      w.channel = id_channel(w.id);
      w.stream = global_stream(w.id);
      w.page = w.addr[47:12];
      w.offset = w.addr[11:6];
      if (!w.supported()) begin
        w.resp = RESP_SLVERR;
      end else if (!faulting.exists(w.page)) begin
        fail($sformatf("bench: write to page %h that the host has no entry for", w.page));
        w.resp = RESP_DECERR;
      end else if (faulting[w.page]) begin
        w.resp = RESP_DECERR;
      end else begin
        w.resp = RESP_OKAY;
        w.either = fault_lifted.exists(w.page);
        stream_queue[w.stream].push_back(w);
      end
      id_queue[w.id].push_back(w);
    endfunction

    // Writes that an invalidation finds queued on a fault entry leave with the new
    // translation, except those already picked for their DECERR answer. Which these are is
    // free, so each may end either way.
    function void fault_writes_either(bit [35:0] page);
      for (int id = 0; id < 256; id++) begin
        foreach (id_queue[id][k]) begin
          wtb_write w;
          w = id_queue[id][k];
          if (w.page == page && w.supported() && w.resp == RESP_DECERR && !w.either) begin
            int place;
            w.either = 1;
            place = stream_queue[w.stream].size();
            for (int i = stream_queue[w.stream].size() - 1; i >= 0; i--) begin
              if (stream_queue[w.stream][i].number > w.number) begin
                place = i;
              end
            end
            stream_queue[w.stream].insert(place, w);
          end
        end
      end
    endfunction

    function void leave_stream(wtb_write w);
      foreach (stream_queue[w.stream][i]) begin
        if (stream_queue[w.stream][i] == w) begin
          stream_queue[w.stream].delete(i);
          return;
        end
      end
    endfunction

    function void b_response(bit [7:0] id, bit [1:0] resp);
      wtb_write w;
      if (id_queue[id].size() == 0) begin
        fail($sformatf("B response for id %h with no write outstanding", id));
        return;
      end
      w = id_queue[id].pop_front();
      w.answered = 1;
      writes_done++;
      if (resp == RESP_SLVERR || resp == RESP_DECERR) begin
        faults++;
      end
      if (w.either && !w.delivered && resp == RESP_DECERR) begin
        leave_stream(w);
        return;
      end
      if (w.either && !w.delivered) begin
        fail($sformatf("id %h write %0d to %h: BRESP %b, neither DECERR nor the host's ack", id, w.number, w.addr, resp));
        return;
      end
      if (resp != w.resp) begin
        fail($sformatf("id %h write %0d to %h: BRESP %b, expected %b", id, w.number, w.addr, resp, w.resp));
      end else if (w.resp == RESP_OKAY && !w.delivered) begin
        fail($sformatf("id %h write %0d: OKAY before the host received the write", id, w.number));
      end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int id = 0; id < 256; id++) begin
        count += id_queue[id].size();
      end
      return count;
    endfunction

    // host, write message
    function void host_write(int channel, bit [255:0] first, bit [511:0] data, real now);
      bit [132:0] header;
      int local_stream;
      int stream;
      bit [9:0] tag;
      bit [7:0] id;
      bit [3:0] entry;
      bit [41:0] line;
      bit [63:0] strobes;
      int ahead;
      wtb_write w;
      wtb_record ack;

      header = first[136:4];
      local_stream = int'(header[4:0]);
      tag = header[14:5];
      id = header[22:15];
      entry = header[26:23];
      line = header[68:27];
      strobes = header[132:69];
      if (first[255:137] != '0) begin
        fail($sformatf("channel %0d: write header flit has bits set above the header", channel));
      end
      if (local_stream >= STREAMS) begin
        fail($sformatf("channel %0d: write on stream %0d", channel, local_stream));
        return;
      end
      stream = channel * STREAMS + local_stream;
      ahead = sequence_distance(tag, host_tag[stream]);

      // duplicate after a link reset
      if (ahead >= 512) begin
        w = host_seen[stream][tag];
        duplicates++;
        if (w == null) begin
          fail($sformatf("channel %0d stream %0d: tag %0d repeated but never seen", channel, local_stream, tag));
        end else if (w.id != id || w.strobes != strobes || w.offset != line[5:0]) begin
          fail($sformatf("channel %0d stream %0d: repeated tag %0d differs from the first copy", channel, local_stream, tag));
        end
        return;
      end
      if (ahead != 0) begin
        fail($sformatf("channel %0d stream %0d: tag %0d received, %0d expected (write lost)", channel, local_stream, tag, host_tag[stream]));
        return;
      end
      if (stream_queue[stream].size() == 0) begin
        fail($sformatf("channel %0d stream %0d: write tag %0d id %h that was never accepted", channel, local_stream, tag, id));
        return;
      end

      // new write, past writes that may have been answered DECERR instead
      w = stream_queue[stream].pop_front();
      while (w.either && stream_queue[stream].size() > 0
             && (w.id != id || w.offset != line[5:0] || w.strobes != strobes || !entry_known[entry] || entry_page[entry] != w.page)) begin
        w.resp = RESP_DECERR;
        w = stream_queue[stream].pop_front();
      end
      host_tag[stream]++;
      delivered++;
      w.delivered = 1;
      w.tag = tag;
      if (w.either) begin
        w.resp = RESP_OKAY;
      end
      w.phys = line[41:6];
      if (w.id != id) begin
        fail($sformatf("channel %0d stream %0d tag %0d: id %h, expected %h (order or id)", channel, local_stream, tag, id, w.id));
      end
      if (w.offset != line[5:0]) begin
        fail($sformatf("channel %0d stream %0d tag %0d: line offset %h, expected %h", channel, local_stream, tag, line[5:0], w.offset));
      end
      if (!allowed.exists({w.page, w.phys})) begin
        fail($sformatf("channel %0d stream %0d tag %0d: page %h sent with physical page %h, which the host has not given or has revoked", channel, local_stream, tag, w.page, w.phys));
      end
      if (!entry_known[entry] || entry_page[entry] != w.page) begin
        fail($sformatf("channel %0d stream %0d tag %0d: entry %0d was last requested for page %h, write is to page %h", channel, local_stream, tag, entry, entry_page[entry], w.page));
      end
      if (strobes != w.strobes) begin
        fail($sformatf("channel %0d stream %0d tag %0d: strobes %h, expected %h", channel, local_stream, tag, strobes, w.strobes));
      end
      for (int b = 0; b < 64; b++) begin
        if (w.strobes[b] && data[b * 8 +: 8] != w.data[b * 8 +: 8]) begin
          fail($sformatf("channel %0d stream %0d tag %0d: data byte %0d is %h, expected %h", channel, local_stream, tag, b, data[b * 8 +: 8], w.data[b * 8 +: 8]));
          break;
        end
      end
      host_seen[stream][tag] = w;
      host_unacked[stream].push_back(w);
      if (host_unacked[stream].size() > window) begin
        fail($sformatf("channel %0d stream %0d: %0d writes held at the host, window %0d", channel, local_stream, host_unacked[stream].size(), window));
      end

      // write ack, in arrival order on its channel
      ack = new();
      ack.kind = RX_ACK;
      ack.stream = stream;
      ack.tag = tag;
      ack.flit = '0;
      ack.flit[13:10] = RX_ACK;
      ack.flit[18:14] = header[4:0];
      ack.flit[28:19] = tag;
      ack.flit[36:29] = id;
      ack.flit[40:37] = entry;
      ack.flit[42:41] = RESP_OKAY;
      if (int'($urandom_range(999)) < ack_error_permille) begin
        w.resp = ($urandom_range(1) == 0) ? RESP_SLVERR : RESP_DECERR;
        ack.flit[42:41] = w.resp;
      end
      ack.due = now + random_real(write_ack_ns_min, write_ack_ns_max);
      if (ack.due < last_ack_due[channel]) begin
        ack.due = last_ack_due[channel];
      end
      last_ack_due[channel] = ack.due;
      outbox[channel].push_back(ack);
    endfunction

    // the ack left the host, so its buffer place is free
    function void ack_left(int stream, bit [9:0] tag);
      if (host_unacked[stream].size() == 0 || host_unacked[stream][0].tag != tag) begin
        fail($sformatf("bench: write ack for stream %0d tag %0d out of order", stream, tag));
        return;
      end
      void'(host_unacked[stream].pop_front());
    endfunction

    // host, translation request
    function void host_xlate(int channel, bit [255:0] flit, real now);
      bit [3:0] entry;
      bit [REQNUM_BITS-1:0] reqnum;
      bit [35:0] page;
      bit [35:0] phys;
      bit fault;
      int request;
      int unanswered;
      wtb_record response;

      entry = flit[7:4];
      reqnum = flit[8 +: REQNUM_BITS];
      page = flit[8 + REQNUM_BITS +: 36];
      if ((flit >> (44 + REQNUM_BITS)) != '0) begin
        fail($sformatf("channel %0d: translation request has bits set above its fields", channel));
      end
      if (!phys_now.exists(page)) begin
        fail($sformatf("channel %0d: translation request for page %h, which no write used", channel, page));
        return;
      end
      xlate_received++;
      if (!page_requests.exists(page)) begin
        page_requests[page] = 0;
      end
      page_requests[page]++;
      request_numbers[page].push_back(reqnum);
      request_channel[page] = channel;
      request_times[page].push_back(now);
      entry_page[entry] = page;
      entry_known[entry] = 1;
      fault = faulting[page];
      phys = phys_now[page];
      if (!fault) begin
        allowed[{page, phys}] = 1;
      end

      // A request carries the next number of its entry, and a copy resent after a link reset an
      // older one, so the distinct requests still unanswered can be counted.
      request = -1;
      if (hold_all.exists(page)) begin
        if (request_number[page].size() == 0 || reqnum == next_request[page]) begin
          request = request_number[page].size();
          request_number[page].push_back(reqnum);
          request_phys[page].push_back(phys);
          request_answered[page].push_back(0);
          next_request[page] = reqnum + 1'b1;
        end else begin
          copies_received++;
          for (int i = request_number[page].size() - 1; i >= 0 && request < 0; i--) begin
            if (request_number[page][i] == reqnum) begin
              request = i;
            end
          end
          if (request < 0) begin
            fail($sformatf("channel %0d: request number %0d for page %h is neither the next one nor a copy", channel, reqnum, page));
          end
        end
        unanswered = 0;
        for (int i = 0; i < request_answered[page].size(); i++) begin
          unanswered += !request_answered[page][i];
        end
        if (unanswered > REQUESTS_OUTSTANDING) begin
          fail($sformatf("channel %0d: request %0d for page %h sent while %0d distinct requests of it are unanswered", channel, reqnum, page, unanswered - 1));
        end
      end

      response = new();
      response.kind = RX_XLATE;
      response.page = page;
      response.request = request;
      response.flit = '0;
      response.flit[13:10] = RX_XLATE;
      response.flit[17:14] = entry;
      response.flit[18 +: REQNUM_BITS] = reqnum;
      response.flit[18 + REQNUM_BITS +: 36] = page;
      response.flit[54 + REQNUM_BITS +: 36] = phys;
      response.flit[90 + REQNUM_BITS +: 2] = fault ? 2'($urandom_range(3, 1)) : 2'b00;
      if (hold_all.exists(page)) begin
        response.due = 1.0e12;
        held_queue[page].push_back(response);
      end else if (hold_response.exists(page) && hold_response[page]) begin
        response.due = 1.0e12;
        held_response[page] = response;
        hold_response[page] = 0;
      end else begin
        // The host answers an entry's requests in their order, which the bridge relies on to
        // count each response off once, so a response never leaves before an older one.
        if (slow_xlate_ns.exists(page)) begin
          response.due = now + slow_xlate_ns[page];
        end else begin
          response.due = now + random_real(xlate_ns_min, xlate_ns_max);
        end
        if (response.due < xlate_due_last[entry]) begin
          response.due = xlate_due_last[entry];
        end
        xlate_due_last[entry] = response.due;
      end
      outbox[channel].push_back(response);
    endfunction

    function void release_response(bit [35:0] page, real now);
      if (!held_response.exists(page)) begin
        fail($sformatf("bench: no held translation response for page %h", page));
        return;
      end
      held_response[page].due = now;
      held_response.delete(page);
    endfunction

    // the oldest held response of the page leaves the host
    function void release_next(bit [35:0] page, real now);
      wtb_record response;
      response = held_queue[page].pop_front();
      response.due = now;
      if (response.request >= 0) begin
        request_answered[page][response.request] = 1;
      end
    endfunction

    // host, invalidation
    function wtb_inval send_inval(int channel, bit [35:0] page, real now);
      wtb_inval inval;
      inval = new();
      inval.channel = channel;
      inval.page = page;
      invals.push_back(inval);
      start_invals(now);
      return inval;
    endfunction

    // one invalidation outstanding per channel, the next one waits for its done
    function void start_invals(real now);
      bit busy [CHANNELS];
      foreach (invals[i]) begin
        wtb_inval inval;
        inval = invals[i];
        if (inval.sent && !inval.done) begin
          busy[inval.channel] = 1;
        end
      end
      foreach (invals[i]) begin
        wtb_inval inval;
        inval = invals[i];
        if (!inval.sent && !busy[inval.channel]) begin
          busy[inval.channel] = 1;
          inval.sent = 1;
          inval.sent_ns = now;
          inval.ends_fault = fault_lifted.exists(inval.page);
          fault_writes_either(inval.page);
          inval.tag = next_invtag[inval.channel];
          next_invtag[inval.channel]++;
          for (int v = 0; v <= page_version[inval.page]; v++) begin
            inval.revoked.push_back(mapped_phys(inval.page, v));
          end
          if (!faulting[inval.page]) begin
            page_version[inval.page]++;
            phys_now[inval.page] = mapped_phys(inval.page, page_version[inval.page]);
          end
          invals_sent++;
          resend_inval(inval, now);
        end
      end
    endfunction

    function void resend_inval(wtb_inval inval, real now);
      wtb_record record;
      if (!inval.sent) begin
        return;
      end
      inval.copies++;
      record = new();
      record.kind = RX_INVAL;
      record.flit = '0;
      record.flit[13:10] = RX_INVAL;
      record.flit[49:14] = inval.page;
      record.flit[57:50] = inval.tag;
      record.due = now;
      outbox[inval.channel].push_back(record);
    endfunction

    function void host_done(int channel, bit [255:0] flit, real now);
      bit [35:0] page;
      bit [7:0] tag;
      wtb_inval inval;

      page = flit[39:4];
      tag = flit[47:40];
      if (flit[255:48] != '0) begin
        fail($sformatf("channel %0d: invalidation done has bits set above its fields", channel));
      end
      dones_received++;
      foreach (invals[i]) begin
        if (invals[i].sent && invals[i].page == page && invals[i].tag == tag && invals[i].channel == channel) begin
          inval = invals[i];
        end
      end
      if (inval == null) begin
        fail($sformatf("channel %0d: invalidation done for page %h tag %0d that the host did not send on it", channel, page, tag));
        return;
      end
      inval.dones++;
      if (inval.done) begin
        return;
      end
      inval.done = 1;
      inval.done_ns = now;
      if (inval.ends_fault && fault_lifted.exists(page)) begin
        fault_lifted.delete(page);
      end
      foreach (inval.revoked[v]) begin
        for (int s = 0; s < ALL_STREAMS; s++) begin
          foreach (host_unacked[s][k]) begin
            if (host_unacked[s][k].page == page && host_unacked[s][k].phys == inval.revoked[v]) begin
              fail($sformatf("channel %0d: invalidation done for page %h tag %0d while write %0d of it is still unacknowledged", channel, page, tag, host_unacked[s][k].number));
            end
          end
        end
        if (allowed.exists({page, inval.revoked[v]})) begin
          allowed.delete({page, inval.revoked[v]});
        end
      end
      start_invals(now);
    endfunction

    function int requests_for(bit [35:0] page);
      return page_requests.exists(page) ? page_requests[page] : 0;
    endfunction

    function int invals_open();
      int count;
      count = 0;
      foreach (invals[i]) begin
        if (!invals[i].done) begin
          count++;
        end
      end
      return count;
    endfunction

    // resets
    function void fab_reset();
      dropped_by_reset += outstanding();
      for (int s = 0; s < ALL_STREAMS; s++) begin
        stream_queue[s].delete();
      end
      fault_lifted.delete();
      for (int id = 0; id < 256; id++) begin
        id_queue[id].delete();
      end
      foreach (invals[i]) begin
        if (!invals[i].done) begin
          invals[i].done = 1;
          foreach (invals[i].revoked[v]) begin
            if (allowed.exists({invals[i].page, invals[i].revoked[v]})) begin
              allowed.delete({invals[i].page, invals[i].revoked[v]});
            end
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_known[e] = 0;
      end
      writes_in = 0;
      writes_done = 0;
      faults = 0;
      xlate_received = 0;
      invals_sent = 0;
      invals_taken = 0;
      link_resets_seen = 0;
      window = 64;
    endfunction

    // link reset that answers link_req, so the host starts its tags again
    function void host_restart(int channel);
      for (int s = channel * STREAMS; s < (channel + 1) * STREAMS; s++) begin
        host_tag[s] = '0;
        host_unacked[s].delete();
        for (int t = 0; t < 1024; t++) begin
          host_seen[s][t] = null;
        end
      end
      outbox[channel].delete();
      last_ack_due[channel] = 0.0;
      next_invtag[channel] = '0;
    endfunction

    function bit settled();
      int pending;
      pending = axi_pending.size() + outstanding() + invals_open();
      for (int c = 0; c < CHANNELS; c++) begin
        pending += outbox[c].size();
      end
      return pending == 0;
    endfunction

    function void final_check();
      for (int s = 0; s < ALL_STREAMS; s++) begin
        if (stream_queue[s].size() != 0) begin
          fail($sformatf("stream %0d: %0d writes never reached the host, first id %h tag %0d", s, stream_queue[s].size(), stream_queue[s][0].id, stream_queue[s][0].tag));
        end
      end
      for (int id = 0; id < 256; id++) begin
        if (id_queue[id].size() != 0) begin
          fail($sformatf("id %h: %0d writes without a B response", id, id_queue[id].size()));
        end
      end
      foreach (invals[i]) begin
        if (!invals[i].done) begin
          fail($sformatf("invalidation of page %h tag %0d on channel %0d never answered", invals[i].page, invals[i].tag, invals[i].channel));
        end
      end
    endfunction

  endclass

  wtb_ref_model model;

endpackage
