const
  ENTRIES: 2;
  PAGES: 3;
  STREAMS: 2;
  DEPTH: 2;
  WRITES: 3;
  NUMBERS: 4;
  INVALS: 2;
  VERSIONS: 3;
  LINK: 2;
  FAULTS: 1;
  COPIES: 1;

type
  entry_t: scalarset(ENTRIES);
  page_t: scalarset(PAGES);
  stream_t: scalarset(STREAMS);
  depth_t: 0..DEPTH;
  count_t: 0..WRITES;
  number_t: 0..NUMBERS-1;
  invtag_t: 0..INVALS-1;
  invcount_t: 0..INVALS;
  version_t: 0..VERSIONS-1;
  link_fill_t: 0..LINK;
  budget_t: 0..FAULTS;
  copies_t: 0..COPIES;

  state_t: enum { FREE, PENDING, VALID, BLOCKED, FAULT };
  kind_t: enum { XLATE_REQ, INVAL_DONE };

  entry_rec_t: record
    state: state_t;
    page: page_t;
    phys_version: version_t;
    number: number_t;
    outstanding: number_t;
    request: boolean;
    queued: count_t;
    sent: count_t;
    invtag: invtag_t;
  end;

  write_t: record
    page: page_t;
    entry: entry_t;
  end;

  message_t: record
    kind: kind_t;
    entry: entry_t;
    number: number_t;
    page: page_t;
    invtag: invtag_t;
  end;

  response_t: record
    entry: entry_t;
    number: number_t;
    page: page_t;
    phys_version: version_t;
    fault: boolean;
    copy: boolean;
  end;

var
  -- ingress to stage 1
  lk_valid: boolean;
  lk_page: page_t;
  lk_stream: stream_t;
  accepted: count_t;

  -- lookup pipeline
  s1_valid: boolean;
  s1_page: page_t;
  s1_stream: stream_t;
  s2_valid: boolean;
  s2_page: page_t;
  s2_stream: stream_t;
  s2_match: array [entry_t] of boolean;

  -- tables
  entries: array [entry_t] of entry_rec_t;
  next_invtag: invcount_t;
  answer_now: boolean;
  answer_page: page_t;
  answer_tag: invtag_t;

  -- message port to the distributor
  msg_valid: boolean;
  msg: message_t;

  -- stream lists and the distributor
  list: array [stream_t] of array [0..DEPTH-1] of write_t;
  list_count: array [stream_t] of depth_t;
  unacked: array [stream_t] of count_t;
  pick_valid: boolean;
  pick_entry: entry_t;
  ans_valid: boolean;
  ans_entry: entry_t;
  in_flight: array [entry_t] of count_t;

  -- inputs from the return merge
  rsp_valid: boolean;
  rsp: response_t;
  inv_valid: boolean;
  inv_page: page_t;
  inv_tag: invtag_t;
  ack_valid: boolean;
  ack_entry: entry_t;
  ack_stream: stream_t;

  -- host
  to_host: array [0..LINK-1] of message_t;
  to_host_count: link_fill_t;
  responses: array [0..LINK-1] of response_t;
  responses_count: link_fill_t;
  host_version: array [page_t] of version_t;
  host_open: boolean;
  host_page: page_t;
  host_next_invtag: invcount_t;
  sent_writes: array [stream_t] of array [0..WRITES-1] of entry_t;
  sent_count: array [stream_t] of count_t;
  faults_left: budget_t;
  copy_valid: boolean;
  copy: response_t;
  copies_left: copies_t;

function holds(e: entry_t; p: page_t): boolean;
begin
  if entries[e].state = FREE then
    return false;
  end;
  return entries[e].page = p;
end;

function mapped(p: page_t): boolean;
begin
  return exists e: entry_t do holds(e, p) end;
end;

-- entries that a write in stage 1 or stage 2 has matched, this cycle
function matched(e: entry_t): boolean;
begin
  if s2_valid then
    if s2_match[e] then
      return true;
    end;
  end;
  if s1_valid then
    if holds(e, s1_page) then
      return true;
    end;
  end;
  return false;
end;

function inv_ready(): boolean;
begin
  if !inv_valid then
    return false;
  end;
  if inv_tag != next_invtag then
    return true;
  end;
  if answer_now then
    return false;
  end;
  return !(exists e: entry_t do holds(e, inv_page) & entries[e].state = BLOCKED end);
end;

function inv_takes(e: entry_t): boolean;
begin
  if !inv_ready() then
    return false;
  end;
  return inv_tag = next_invtag & holds(e, inv_page);
end;

-- an entry that the invalidation of this cycle matches is not a victim either
function allocatable(e: entry_t): boolean;
begin
  if matched(e) | inv_takes(e) then
    return false;
  end;
  return entries[e].state = FREE
       | (entries[e].state = VALID & entries[e].queued = 0 & entries[e].sent = 0)
       | (entries[e].state = FAULT & entries[e].queued = 0);
end;

function s2_hit(): boolean;
begin
  return exists e: entry_t do s2_match[e] end;
end;

function stall(): boolean;
begin
  if !s2_valid then
    return false;
  end;
  if s2_hit() then
    return false;
  end;
  return !(exists e: entry_t do allocatable(e) end);
end;

procedure entry_free(var r: entry_rec_t);
begin
  r.state := FREE;
  undefine r.page;
  undefine r.phys_version;
  undefine r.invtag;
  r.request := false;
end;

function quiet(): boolean;
begin
  if accepted < WRITES | lk_valid | s1_valid | s2_valid | msg_valid | pick_valid | ans_valid
     | rsp_valid | inv_valid | ack_valid | answer_now | host_open
     | to_host_count > 0 | responses_count > 0 | copy_valid then
    return false;
  end;
  for s: stream_t do
    if list_count[s] > 0 | unacked[s] > 0 then
      return false;
    end;
  end;
  for e: entry_t do
    if entries[e].request | entries[e].state = BLOCKED | entries[e].outstanding > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure restart();
begin
  lk_valid := false;
  undefine lk_page;
  undefine lk_stream;
  accepted := 0;
  s1_valid := false;
  undefine s1_page;
  undefine s1_stream;
  s2_valid := false;
  undefine s2_page;
  undefine s2_stream;
  undefine s2_match;
  for e: entry_t do
    entry_free(entries[e]);
    entries[e].number := 0;
    entries[e].outstanding := 0;
    entries[e].queued := 0;
    entries[e].sent := 0;
    in_flight[e] := 0;
  end;
  next_invtag := 0;
  answer_now := false;
  undefine answer_page;
  undefine answer_tag;
  msg_valid := false;
  undefine msg;
  undefine list;
  for s: stream_t do
    list_count[s] := 0;
    unacked[s] := 0;
    sent_count[s] := 0;
  end;
  undefine sent_writes;
  pick_valid := false;
  undefine pick_entry;
  ans_valid := false;
  undefine ans_entry;
  rsp_valid := false;
  undefine rsp;
  inv_valid := false;
  undefine inv_page;
  undefine inv_tag;
  ack_valid := false;
  undefine ack_entry;
  undefine ack_stream;
  undefine to_host;
  to_host_count := 0;
  undefine responses;
  responses_count := 0;
  for p: page_t do
    host_version[p] := 0;
  end;
  host_open := false;
  undefine host_page;
  host_next_invtag := 0;
  faults_left := FAULTS;
  copy_valid := false;
  undefine copy;
  copies_left := COPIES;
end;

startstate
begin
  restart();
end;

-- one fab_clk cycle, with a free choice of victim, pick and message
ruleset victim: entry_t; pick: boolean; pick_stream: stream_t; chosen: entry_t do
  rule "cycle"
    !s2_valid | stall() | s2_hit() | allocatable(victim)
  ==>
  var
    next: array [entry_t] of entry_rec_t;
    result_entry: entry_t;
    result: boolean;
    forwarded: boolean;
    forward_entry: entry_t;
    forward_page: page_t;
    load: boolean;
    head: write_t;
    moved: boolean;
  begin
    next := entries;
    result := false;
    forwarded := false;
    undefine result_entry;
    undefine forward_entry;
    undefine forward_page;

    -- stage 2 hit or victim allocation
    if s2_valid & !stall() then
      if s2_hit() then
        for e: entry_t do
          if s2_match[e] then
            result_entry := e;
          end;
        end;
      else
        result_entry := victim;
        entry_free(next[victim]);
        next[victim].state := PENDING;
        next[victim].page := s2_page;
        next[victim].request := true;
        next[victim].queued := 0;
        next[victim].sent := 0;
      end;
      result := true;
      forwarded := true;
      forward_entry := result_entry;
      forward_page := s2_page;
    end;

    -- distributor pick and fault answer, registered last cycle
    if pick_valid then
      next[pick_entry].queued := next[pick_entry].queued - 1;
      next[pick_entry].sent := next[pick_entry].sent + 1;
    end;
    if ans_valid then
      next[ans_entry].queued := next[ans_entry].queued - 1;
    end;
    if ack_valid then
      assert next[ack_entry].sent > 0 "write ack with nothing sent";
      next[ack_entry].sent := next[ack_entry].sent - 1;
    end;
    if result then
      next[result_entry].queued := next[result_entry].queued + 1;
    end;

    -- invalidation, against the table of this cycle
    if inv_ready() then
      if inv_tag = next_invtag then
        next_invtag := next_invtag + 1;
        if !mapped(inv_page) then
          answer_now := true;
          answer_page := inv_page;
          answer_tag := inv_tag;
        end;
        for e: entry_t do
          if holds(e, inv_page) then
            if entries[e].state = PENDING then
              next[e].request := true;
              answer_now := true;
              answer_page := inv_page;
              answer_tag := inv_tag;
            elsif entries[e].state = VALID then
              next[e].state := BLOCKED;
              next[e].invtag := inv_tag;
            elsif entries[e].state = FAULT then
              answer_now := true;
              answer_page := inv_page;
              answer_tag := inv_tag;
              undefine next[e].phys_version;
              if next[e].queued > 0 | matched(e) then
                next[e].state := PENDING;
                next[e].request := true;
              else
                entry_free(next[e]);
              end;
            end;
          end;
        end;
      end;
      inv_valid := false;
      undefine inv_page;
      undefine inv_tag;
    end;

    -- translation response, counted off only as the answer to the oldest outstanding
    -- request, taken only for the newest, and dropped if an invalidation of its pending
    -- entry came this cycle
    if rsp_valid then
      if entries[rsp.entry].outstanding > 0
         & (rsp.number + entries[rsp.entry].outstanding - 1) % NUMBERS = entries[rsp.entry].number then
        assert !rsp.copy "a copy of a response counted off";
        next[rsp.entry].outstanding := next[rsp.entry].outstanding - 1;
        if entries[rsp.entry].state = PENDING & !next[rsp.entry].request
           & entries[rsp.entry].page = rsp.page & entries[rsp.entry].number = rsp.number
           & next[rsp.entry].state = PENDING then
          next[rsp.entry].phys_version := rsp.phys_version;
          if rsp.fault then
            next[rsp.entry].state := FAULT;
          else
            next[rsp.entry].state := VALID;
          end;
        end;
      end;
    end;

    -- message port
    if msg_valid & to_host_count < LINK then
      to_host[to_host_count] := msg;
      to_host_count := to_host_count + 1;
      msg_valid := false;
      undefine msg;
    end;
    load := !msg_valid;
    if load & answer_now then
      msg_valid := true;
      msg.kind := INVAL_DONE;
      msg.page := answer_page;
      msg.invtag := answer_tag;
      answer_now := false;
      undefine answer_page;
      undefine answer_tag;
      load := false;
    end;
    -- a pick registered last cycle is not yet in the sent count, so it holds the done back
    if load & entries[chosen].state = BLOCKED & entries[chosen].sent = 0
       & next[chosen].state = BLOCKED & !(pick_valid & pick_entry = chosen) then
      assert in_flight[chosen] = 0 "invalidation done with a write of its page in flight";
      msg_valid := true;
      msg.kind := INVAL_DONE;
      msg.page := entries[chosen].page;
      msg.invtag := entries[chosen].invtag;
      undefine next[chosen].invtag;
      undefine next[chosen].phys_version;
      if next[chosen].queued > 0 | matched(chosen) then
        next[chosen].state := PENDING;
        next[chosen].request := true;
      else
        entry_free(next[chosen]);
      end;
      load := false;
    end;
    if load & entries[chosen].request & next[chosen].request
       & entries[chosen].outstanding < NUMBERS - 1
       & !(answer_now & answer_page = entries[chosen].page) then
      msg_valid := true;
      msg.kind := XLATE_REQ;
      msg.entry := chosen;
      next[chosen].number := (entries[chosen].number + 1) % NUMBERS;
      next[chosen].outstanding := next[chosen].outstanding + 1;
      next[chosen].request := false;
      msg.number := next[chosen].number;
      msg.page := entries[chosen].page;
      -- the specification's bound: no copy arrives once its entry has sent this many newer requests
      if copy_valid then
        if copy.entry = chosen & (next[chosen].number + NUMBERS - copy.number) % NUMBERS = NUMBERS - 1 then
          copy_valid := false;
          undefine copy;
        end;
      end;
    end;

    -- distributor pick of a head whose entry is valid, or fault answer
    pick_valid := false;
    undefine pick_entry;
    ans_valid := false;
    undefine ans_entry;
    if pick & list_count[pick_stream] > 0 then
      head := list[pick_stream][0];
      moved := false;
      if entries[head.entry].state = VALID then
        assert entries[head.entry].page = head.page "write picked on another page's entry";
        assert entries[head.entry].phys_version = host_version[head.page] "write picked with a revoked translation";
        pick_valid := true;
        pick_entry := head.entry;
        in_flight[head.entry] := in_flight[head.entry] + 1;
        unacked[pick_stream] := unacked[pick_stream] + 1;
        sent_writes[pick_stream][sent_count[pick_stream]] := head.entry;
        sent_count[pick_stream] := sent_count[pick_stream] + 1;
        moved := true;
      elsif entries[head.entry].state = FAULT & unacked[pick_stream] = 0 then
        assert entries[head.entry].page = head.page "write answered on another page's entry";
        assert entries[head.entry].phys_version = host_version[head.page] "write answered with a revoked fault";
        ans_valid := true;
        ans_entry := head.entry;
        moved := true;
      end;
      if moved then
        for i: 0..DEPTH-1 do
          if i + 1 < list_count[pick_stream] then
            list[pick_stream][i] := list[pick_stream][i + 1];
          else
            undefine list[pick_stream][i];
          end;
        end;
        list_count[pick_stream] := list_count[pick_stream] - 1;
      end;
    end;

    -- acks and responses are taken in the cycle they are presented
    ack_valid := false;
    undefine ack_entry;
    undefine ack_stream;
    rsp_valid := false;
    undefine rsp;

    -- lookup pipeline moves
    if result then
      assert next[result_entry].state != FREE & next[result_entry].page = s2_page "result names an entry of another page";
      list[s2_stream][list_count[s2_stream]].page := s2_page;
      list[s2_stream][list_count[s2_stream]].entry := result_entry;
      list_count[s2_stream] := list_count[s2_stream] + 1;
      s2_valid := false;
      undefine s2_page;
      undefine s2_stream;
      undefine s2_match;
    end;
    if !s2_valid & s1_valid then
      s2_valid := true;
      s2_page := s1_page;
      s2_stream := s1_stream;
      for e: entry_t do
        s2_match[e] := holds(e, s1_page);
      end;
      if forwarded then
        if forward_page = s1_page then
          for e: entry_t do
            s2_match[e] := (e = forward_entry);
          end;
        end;
      end;
      s1_valid := false;
      undefine s1_page;
      undefine s1_stream;
    end;
    if !s1_valid & lk_valid then
      s1_valid := true;
      s1_page := lk_page;
      s1_stream := lk_stream;
      lk_valid := false;
      undefine lk_page;
      undefine lk_stream;
    end;

    entries := next;
  end;
end;

-- ingress presents a write when its stream list has room for it
ruleset p: page_t; s: stream_t do
  rule "lookup presented"
    !lk_valid & accepted < WRITES
    & list_count[s] + (s1_valid & s1_stream = s ? 1 : 0) + (s2_valid & s2_stream = s ? 1 : 0) < DEPTH
  ==>
  begin
    lk_valid := true;
    lk_page := p;
    lk_stream := s;
    accepted := accepted + 1;
  end;
end;

-- host and return path

rule "host takes a message"
  to_host_count > 0 & (to_host[0].kind = INVAL_DONE | responses_count < LINK)
==>
var
  m: message_t;
begin
  m := to_host[0];
  for i: 0..LINK-1 do
    if i + 1 < LINK then
      to_host[i] := to_host[i + 1];
    else
      undefine to_host[i];
    end;
  end;
  to_host_count := to_host_count - 1;
  if m.kind = XLATE_REQ then
    responses[responses_count].entry := m.entry;
    responses[responses_count].number := m.number;
    responses[responses_count].page := m.page;
    responses[responses_count].phys_version := host_version[m.page];
    responses[responses_count].fault := false;
    responses[responses_count].copy := false;
    responses_count := responses_count + 1;
  else
    assert host_open & m.page = host_page & m.invtag + 1 = host_next_invtag "unexpected invalidation done";
    host_version[m.page] := (host_version[m.page] + 1) % VERSIONS;
    host_open := false;
    undefine host_page;
  end;
end;

rule "host answers a fault"
  to_host_count > 0 & to_host[0].kind = XLATE_REQ & responses_count < LINK & faults_left > 0
==>
begin
  responses[responses_count].entry := to_host[0].entry;
  responses[responses_count].number := to_host[0].number;
  responses[responses_count].page := to_host[0].page;
  responses[responses_count].phys_version := host_version[to_host[0].page];
  responses[responses_count].fault := true;
  responses[responses_count].copy := false;
  responses_count := responses_count + 1;
  faults_left := faults_left - 1;
  for i: 0..LINK-1 do
    if i + 1 < LINK then
      to_host[i] := to_host[i + 1];
    else
      undefine to_host[i];
    end;
  end;
  to_host_count := to_host_count - 1;
end;

-- the host sends the first response again after a link reset, at any later time within the
-- bound
rule "response presented"
  responses_count > 0 & !rsp_valid
==>
begin
  rsp := responses[0];
  rsp_valid := true;
  if !copy_valid & copies_left > 0 then
    copy := responses[0];
    copy.copy := true;
    copy_valid := true;
    copies_left := copies_left - 1;
  end;
  for i: 0..LINK-1 do
    if i + 1 < LINK then
      responses[i] := responses[i + 1];
    else
      undefine responses[i];
    end;
  end;
  responses_count := responses_count - 1;
end;

rule "response copy presented"
  copy_valid & !rsp_valid
==>
begin
  rsp := copy;
  rsp_valid := true;
  copy_valid := false;
  undefine copy;
end;

ruleset p: page_t do
  rule "invalidation presented"
    !host_open & host_next_invtag < INVALS & !inv_valid
  ==>
  begin
    host_open := true;
    host_page := p;
    inv_valid := true;
    inv_page := p;
    inv_tag := host_next_invtag;
    host_next_invtag := host_next_invtag + 1;
  end;
end;

ruleset s: stream_t do
  rule "write ack presented"
    sent_count[s] > 0 & !ack_valid
  ==>
  begin
    ack_valid := true;
    ack_entry := sent_writes[s][0];
    ack_stream := s;
    in_flight[ack_entry] := in_flight[ack_entry] - 1;
    unacked[s] := unacked[s] - 1;
    for i: 0..WRITES-1 do
      if i + 1 < sent_count[s] then
        sent_writes[s][i] := sent_writes[s][i + 1];
      else
        undefine sent_writes[s][i];
      end;
    end;
    sent_count[s] := sent_count[s] - 1;
  end;
end;

rule "finished"
  quiet()
==>
begin
  restart();
end;

-- checks

invariant "one entry per page"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != FREE & entries[f].state != FREE) -> entries[e].page != entries[f].page
  end end;

invariant "stage 2 match names its page"
  s2_valid -> forall e: entry_t do s2_match[e] -> holds(e, s2_page) end;

invariant "sent count matches the writes in flight"
  forall e: entry_t do
    entries[e].sent + (pick_valid & pick_entry = e ? 1 : 0) = in_flight[e] + (ack_valid & ack_entry = e ? 1 : 0)
  end;

-- every request is counted off exactly once, by its first response
invariant "outstanding count matches the requests unanswered"
  forall e: entry_t do
    entries[e].outstanding =
      (msg_valid & msg.kind = XLATE_REQ & msg.entry = e ? 1 : 0)
      + (to_host_count > 0 & to_host[0].kind = XLATE_REQ & to_host[0].entry = e ? 1 : 0)
      + (to_host_count > 1 & to_host[1].kind = XLATE_REQ & to_host[1].entry = e ? 1 : 0)
      + (responses_count > 0 & responses[0].entry = e ? 1 : 0)
      + (responses_count > 1 & responses[1].entry = e ? 1 : 0)
      + (rsp_valid & !rsp.copy & rsp.entry = e ? 1 : 0)
  end;
