const
  STREAMS: 2;
  PAGES: 2;
  -- one entry, so that its reuse for the other page is reached within the bounds
  ENTRIES: 1;
  WRITES: 2;
  TOTAL_WRITES: 3;
  RING: 4;
  SEQS: 8;
  WIRE: 1;
  HOST_BUFFER: 2;
  NUMBERS: 4;
  HOST_INVALS: 1;
  INVALS: 2;
  VERSIONS: 3;
  LINK_RESETS: 1;
  TX_ERRORS: 1;
  RX_LOSSES: 1;
  FAULTS: 0;

type
  stream_t: scalarset(STREAMS);
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  index_t: 0..WRITES-1;
  count_t: 0..WRITES;
  queued_t: 0..STREAMS*WRITES;
  fill_t: 0..RING;
  seq_t: 0..SEQS-1;
  wire_fill_t: 0..WIRE;
  host_fill_t: 0..HOST_BUFFER;
  number_t: 0..NUMBERS-1;
  invtag_t: 0..INVALS-1;
  invcount_t: 0..INVALS;
  open_t: 0..HOST_INVALS;
  version_t: 0..VERSIONS-1;
  budget_t: 0..2;

  kind_t: enum { WRITE_HEADER, WRITE_DATA0, WRITE_DATA1, XLATE_REQ, INVAL_DONE,
                 WRITE_ACK, XLATE_RSP, INVAL };
  state_t: enum { FREE, PENDING, VALID, BLOCKED, FAULT };

  -- index and phys version are carried for checking only
  flit_t: record
    kind: kind_t;
    stream: stream_t;
    tag: index_t;
    index: index_t;
    entry: entry_t;
    number: number_t;
    page: page_t;
    phys_page: page_t;
    phys_version: version_t;
    invtag: invtag_t;
    fault: boolean;
  end;

  wire_flit_t: record
    flit: flit_t;
    seq: seq_t;
    bad: boolean;
  end;

  link_ack_t: record
    nak: boolean;
    seq: seq_t;
  end;

  entry_rec_t: record
    state: state_t;
    page: page_t;
    phys_page: page_t;
    phys_version: version_t;
    number: number_t;
    outstanding: number_t;
    request: boolean;
    queued: queued_t;
    sent: queued_t;
    invtag: invtag_t;
  end;

  host_inval_t: record
    page: page_t;
    invtag: invtag_t;
  end;

var
  -- ingress, stream lists and windows
  issued: array [stream_t] of count_t;
  accepted: 0..TOTAL_WRITES;
  picked: array [stream_t] of count_t;
  responded: array [stream_t] of count_t;
  write_page: array [stream_t] of array [index_t] of page_t;
  write_entry: array [stream_t] of array [index_t] of entry_t;
  next_tag: array [stream_t] of count_t;
  oldest_tag: array [stream_t] of count_t;
  tag_index: array [stream_t] of array [index_t] of index_t;

  -- tracker
  entries: array [entry_t] of entry_rec_t;
  next_invtag: invcount_t;
  answer_page: page_t;
  answer_tag: invtag_t;
  answer_now: boolean;

  -- replay ring, oldest message first; the send point and the flits ever sent
  ring: array [0..RING-1] of flit_t;
  ring_used: fill_t;
  ring_sent: fill_t;
  ring_high: fill_t;
  ring_acked: fill_t;
  ring_base: seq_t;

  -- bridge receiver
  rx_expected: seq_t;
  rx_naked: boolean;

  -- wires
  to_host: array [0..WIRE-1] of wire_flit_t;
  to_host_count: wire_fill_t;
  to_bridge: array [0..WIRE-1] of wire_flit_t;
  to_bridge_count: wire_fill_t;
  host_acks: array [0..WIRE-1] of link_ack_t;
  host_acks_count: wire_fill_t;
  bridge_acks: array [0..WIRE-1] of link_ack_t;
  bridge_acks_count: wire_fill_t;

  -- host link layer
  host_rx_expected: seq_t;
  host_rx_naked: boolean;
  host_frame: 0..2;
  host_header: flit_t;
  host_buffer: array [0..HOST_BUFFER-1] of flit_t;
  host_used: host_fill_t;
  host_sent: host_fill_t;
  host_base: seq_t;

  -- host transaction layer
  host_tag: array [stream_t] of count_t;
  host_index: array [stream_t] of count_t;
  host_version: array [page_t] of version_t;
  host_open: array [0..HOST_INVALS-1] of host_inval_t;
  host_open_count: open_t;
  host_next_invtag: invcount_t;

  -- error budgets
  resets_left: budget_t;
  errors_left: budget_t;
  losses_left: budget_t;
  faults_left: budget_t;

function length(f: flit_t): fill_t;
begin
  if f.kind = WRITE_HEADER then
    return 3;
  end;
  return 1;
end;

function seq_add(a: seq_t; b: 0..SEQS): seq_t;
begin
  return (a + b) % SEQS;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

-- ring

procedure ring_push(f: flit_t);
begin
  assert ring_used < RING "ring overrun";
  ring[ring_used] := f;
  ring_used := ring_used + 1;
end;

procedure ring_free();
var
  n: fill_t;
begin
  while ring_used > 0 & length(ring[0]) <= ring_acked do
    n := length(ring[0]);
    for i: 0..RING-1 do
      if i + n < ring_used then
        ring[i] := ring[i + n];
      else
        undefine ring[i];
      end;
    end;
    ring_used := ring_used - n;
    ring_sent := ring_sent - n;
    ring_high := ring_high - n;
    ring_acked := ring_acked - n;
    ring_base := seq_add(ring_base, n);
  end;
end;

-- wires

procedure host_wire_push(f: flit_t; bad: boolean);
begin
  to_host[to_host_count].flit := f;
  to_host[to_host_count].seq := seq_add(ring_base, ring_sent);
  to_host[to_host_count].bad := bad;
  to_host_count := to_host_count + 1;
end;

procedure host_wire_pop();
begin
  for i: 0..WIRE-1 do
    if i + 1 < WIRE then
      to_host[i] := to_host[i + 1];
    else
      undefine to_host[i];
    end;
  end;
  to_host_count := to_host_count - 1;
end;

procedure bridge_wire_pop();
begin
  for i: 0..WIRE-1 do
    if i + 1 < WIRE then
      to_bridge[i] := to_bridge[i + 1];
    else
      undefine to_bridge[i];
    end;
  end;
  to_bridge_count := to_bridge_count - 1;
end;

procedure send_host_ack(nak: boolean; seq: seq_t);
begin
  if !nak & host_acks_count > 0 & !host_acks[host_acks_count-1].nak then
    host_acks[host_acks_count-1].seq := seq;
  else
    host_acks[host_acks_count].nak := nak;
    host_acks[host_acks_count].seq := seq;
    host_acks_count := host_acks_count + 1;
  end;
end;

procedure send_bridge_ack(nak: boolean; seq: seq_t);
begin
  if !nak & bridge_acks_count > 0 & !bridge_acks[bridge_acks_count-1].nak then
    bridge_acks[bridge_acks_count-1].seq := seq;
  else
    bridge_acks[bridge_acks_count].nak := nak;
    bridge_acks[bridge_acks_count].seq := seq;
    bridge_acks_count := bridge_acks_count + 1;
  end;
end;

procedure host_push(f: flit_t);
begin
  assert host_used < HOST_BUFFER "host buffer overrun";
  host_buffer[host_used] := f;
  host_used := host_used + 1;
end;

-- tracker

procedure entry_free(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].page;
  undefine entries[e].phys_page;
  undefine entries[e].phys_version;
  undefine entries[e].invtag;
  entries[e].request := false;
end;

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

function can_allocate(e: entry_t): boolean;
begin
  return entries[e].state = FREE
       | (entries[e].state = VALID & entries[e].queued = 0 & entries[e].sent = 0)
       | (entries[e].state = FAULT & entries[e].queued = 0);
end;

-- an invalidation waits at the head only when it cannot be recorded
function inval_waits(f: flit_t): boolean;
begin
  if f.invtag != next_invtag then
    return false;
  end;
  if answer_now then
    return true;
  end;
  return exists e: entry_t do holds(e, f.page) & entries[e].state = BLOCKED end;
end;

-- a tag below the next one is a copy resent after a link reset, and its done is already in the ring
procedure take_inval(f: flit_t);
begin
  if f.invtag < next_invtag then
    return;
  end;
  assert f.invtag = next_invtag "invalidation tag skipped";
  next_invtag := next_invtag + 1;
  if !mapped(f.page) then
    answer_now := true;
    answer_page := f.page;
    answer_tag := f.invtag;
  end;
  for e: entry_t do
    if holds(e, f.page) then
      if entries[e].state = PENDING then
        entries[e].request := true;
        answer_now := true;
        answer_page := f.page;
        answer_tag := f.invtag;
      elsif entries[e].state = VALID then
        entries[e].state := BLOCKED;
        entries[e].invtag := f.invtag;
      elsif entries[e].state = FAULT then
        answer_now := true;
        answer_page := f.page;
        answer_tag := f.invtag;
        if entries[e].queued = 0 then
          entry_free(e);
        else
          entries[e].state := PENDING;
          entries[e].request := true;
        end;
      else
        error "invalidation taken for a blocked entry";
      end;
    end;
  end;
end;

procedure take_response(f: flit_t);
var
  e: entry_t;
begin
  e := f.entry;
  -- counted off only as the answer to the oldest outstanding request, taken only for the newest
  if entries[e].outstanding = 0 then
    return;
  end;
  if (f.number + entries[e].outstanding - 1) % NUMBERS != entries[e].number then
    return;
  end;
  entries[e].outstanding := entries[e].outstanding - 1;
  if entries[e].state = PENDING & !entries[e].request then
    if entries[e].page = f.page & entries[e].number = f.number then
      if f.fault then
        entries[e].state := FAULT;
      else
        entries[e].state := VALID;
        entries[e].phys_page := f.phys_page;
        entries[e].phys_version := f.phys_version;
      end;
    end;
  end;
end;

procedure take_write_ack(f: flit_t);
var
  s: stream_t;
  i: index_t;
  e: entry_t;
begin
  s := f.stream;
  if f.tag < oldest_tag[s] then
    return;
  end;
  assert f.tag = oldest_tag[s] "write ack out of stream order";
  i := tag_index[s][f.tag];
  assert i = responded[s] "B response out of order";
  e := write_entry[s][i];
  assert f.entry = e "write ack names another entry";
  assert entries[e].sent > 0 "write ack with nothing sent";
  entries[e].sent := entries[e].sent - 1;
  responded[s] := responded[s] + 1;
  oldest_tag[s] := oldest_tag[s] + 1;
  undefine tag_index[s][f.tag];
  undefine write_page[s][i];
  undefine write_entry[s][i];
end;

-- host transaction layer

function host_needs_room(f: flit_t): boolean;
begin
  return f.kind = XLATE_REQ | (f.kind = WRITE_DATA1 & host_frame = 2);
end;

procedure host_done(f: flit_t);
var
  found: boolean;
begin
  found := false;
  for i: 0..HOST_INVALS-1 do
    if i < host_open_count & !found then
      if host_open[i].invtag = f.invtag then
        assert host_open[i].page = f.page "invalidation done for another page";
        found := true;
        host_version[f.page] := (host_version[f.page] + 1) % VERSIONS;
        for j: 0..HOST_INVALS-1 do
          if j >= i & j + 1 < host_open_count then
            host_open[j] := host_open[j + 1];
          end;
        end;
        undefine host_open[HOST_INVALS-1];
        host_open_count := host_open_count - 1;
      end;
    end;
  end;
  if !found then
    assert f.invtag < host_next_invtag "invalidation done for a tag never sent";
  end;
end;

procedure host_write(f: flit_t);
var
  s: stream_t;
  reply: flit_t;
begin
  s := f.stream;
  if f.tag < host_tag[s] then
    return;
  end;
  assert f.tag = host_tag[s] "write missing at the host";
  assert f.index >= host_index[s] "write delivered twice or out of order";
  assert f.phys_page = f.page "write sent with another page's translation";
  assert f.phys_version = host_version[f.page] "write sent with a revoked translation";
  host_tag[s] := host_tag[s] + 1;
  host_index[s] := f.index + 1;
  undefine reply;
  reply.kind := WRITE_ACK;
  reply.stream := s;
  reply.tag := f.tag;
  reply.entry := f.entry;
  host_push(reply);
end;

procedure host_take(f: flit_t; fault: boolean);
var
  reply: flit_t;
begin
  if host_frame = 0 then
    if f.kind = WRITE_HEADER then
      host_header := f;
      host_frame := 1;
    elsif f.kind = XLATE_REQ then
      undefine reply;
      reply.kind := XLATE_RSP;
      reply.entry := f.entry;
      reply.number := f.number;
      reply.page := f.page;
      reply.fault := fault;
      if !fault then
        reply.phys_page := f.page;
        reply.phys_version := host_version[f.page];
      end;
      host_push(reply);
    elsif f.kind = INVAL_DONE then
      host_done(f);
    else
      error "host expected a message header";
    end;
  elsif host_frame = 1 then
    assert f.kind = WRITE_DATA0 "host expected the first data flit";
    assert f.stream = host_header.stream & f.index = host_header.index "data flit of another write";
    host_frame := 2;
  else
    assert f.kind = WRITE_DATA1 "host expected the second data flit";
    assert f.stream = host_header.stream & f.index = host_header.index "data flit of another write";
    host_frame := 0;
    host_write(host_header);
    undefine host_header;
  end;
end;

function in_flight(e: entry_t): queued_t;
var
  n: queued_t;
begin
  n := 0;
  for s: stream_t do
    for i: index_t do
      if i >= responded[s] & i < picked[s] then
        if write_entry[s][i] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  if accepted < TOTAL_WRITES then
    return false;
  end;
  for s: stream_t do
    if responded[s] < issued[s] then
      return false;
    end;
  end;
  for e: entry_t do
    if entries[e].request | entries[e].state = BLOCKED | entries[e].outstanding > 0 then
      return false;
    end;
  end;
  return ring_used = 0 & host_used = 0 & host_open_count = 0 & !answer_now
       & to_host_count = 0 & to_bridge_count = 0 & host_frame = 0;
end;

procedure restart();
begin
  accepted := 0;
  for s: stream_t do
    issued[s] := 0;
    picked[s] := 0;
    responded[s] := 0;
    next_tag[s] := 0;
    oldest_tag[s] := 0;
    host_tag[s] := 0;
    host_index[s] := 0;
    for i: index_t do
      undefine write_page[s][i];
      undefine write_entry[s][i];
      undefine tag_index[s][i];
    end;
  end;
  for e: entry_t do
    entry_free(e);
    entries[e].number := 0;
    entries[e].outstanding := 0;
    entries[e].queued := 0;
    entries[e].sent := 0;
  end;
  next_invtag := 0;
  undefine answer_page;
  undefine answer_tag;
  answer_now := false;

  undefine ring;
  ring_used := 0;
  ring_sent := 0;
  ring_high := 0;
  ring_acked := 0;
  ring_base := 0;
  rx_expected := 0;
  rx_naked := false;

  undefine to_host;
  to_host_count := 0;
  undefine to_bridge;
  to_bridge_count := 0;
  undefine host_acks;
  host_acks_count := 0;
  undefine bridge_acks;
  bridge_acks_count := 0;

  host_rx_expected := 0;
  host_rx_naked := false;
  host_frame := 0;
  undefine host_header;
  undefine host_buffer;
  host_used := 0;
  host_sent := 0;
  host_base := 0;
  for p: page_t do
    host_version[p] := 0;
  end;
  undefine host_open;
  host_open_count := 0;
  host_next_invtag := 0;

  resets_left := LINK_RESETS;
  errors_left := TX_ERRORS;
  losses_left := RX_LOSSES;
  faults_left := FAULTS;
end;

startstate
begin
  restart();
end;

-- ingress and lookup

ruleset s: stream_t; p: page_t; e: entry_t do
  rule "write accepted"
    issued[s] < WRITES
    & accepted < TOTAL_WRITES
    & (holds(e, p) | (!mapped(p) & can_allocate(e)))
  ==>
  var
    i: index_t;
  begin
    i := issued[s];
    if !mapped(p) then
      entry_free(e);
      entries[e].state := PENDING;
      entries[e].page := p;
      entries[e].request := true;
    end;
    entries[e].queued := entries[e].queued + 1;
    write_page[s][i] := p;
    write_entry[s][i] := e;
    issued[s] := issued[s] + 1;
    accepted := accepted + 1;
  end;
end;

-- distributor

ruleset s: stream_t do
  rule "write picked"
    picked[s] < issued[s]
    & entries[write_entry[s][picked[s]]].state = VALID
    & ring_used + 3 <= RING
  ==>
  var
    i: index_t;
    e: entry_t;
    f: flit_t;
  begin
    i := picked[s];
    e := write_entry[s][i];
    assert entries[e].page = write_page[s][i] "write picked on another page's entry";
    assert entries[e].phys_version = host_version[write_page[s][i]] "write picked with a revoked translation";
    entries[e].queued := entries[e].queued - 1;
    entries[e].sent := entries[e].sent + 1;
    tag_index[s][next_tag[s]] := i;
    undefine f;
    f.kind := WRITE_HEADER;
    f.stream := s;
    f.tag := next_tag[s];
    f.index := i;
    f.entry := e;
    f.page := write_page[s][i];
    f.phys_page := entries[e].phys_page;
    f.phys_version := entries[e].phys_version;
    ring_push(f);
    undefine f;
    f.kind := WRITE_DATA0;
    f.stream := s;
    f.index := i;
    ring_push(f);
    f.kind := WRITE_DATA1;
    ring_push(f);
    next_tag[s] := next_tag[s] + 1;
    picked[s] := picked[s] + 1;
  end;

  rule "fault answered by the bridge"
    picked[s] < issued[s]
    & entries[write_entry[s][picked[s]]].state = FAULT
    & responded[s] = picked[s]
  ==>
  var
    i: index_t;
    e: entry_t;
  begin
    i := picked[s];
    e := write_entry[s][i];
    entries[e].queued := entries[e].queued - 1;
    picked[s] := picked[s] + 1;
    responded[s] := responded[s] + 1;
    undefine write_page[s][i];
    undefine write_entry[s][i];
  end;
end;

ruleset e: entry_t do
  rule "translation request sent"
    entries[e].request
    & entries[e].outstanding < NUMBERS - 1
    & ring_used < RING
    & !(answer_now & answer_page = entries[e].page)
  ==>
  var
    f: flit_t;
  begin
    entries[e].number := (entries[e].number + 1) % NUMBERS;
    entries[e].outstanding := entries[e].outstanding + 1;
    entries[e].request := false;
    undefine f;
    f.kind := XLATE_REQ;
    f.entry := e;
    f.number := entries[e].number;
    f.page := entries[e].page;
    ring_push(f);
  end;

  rule "blocked entry drained"
    entries[e].state = BLOCKED
    & entries[e].sent = 0
    & ring_used < RING
  ==>
  var
    f: flit_t;
  begin
    undefine f;
    f.kind := INVAL_DONE;
    f.page := entries[e].page;
    f.invtag := entries[e].invtag;
    ring_push(f);
    if entries[e].queued > 0 then
      entries[e].state := PENDING;
      entries[e].request := true;
      undefine entries[e].phys_page;
      undefine entries[e].phys_version;
      undefine entries[e].invtag;
    else
      entry_free(e);
    end;
  end;
end;

rule "invalidation answered at once"
  answer_now & ring_used < RING
==>
var
  f: flit_t;
begin
  undefine f;
  f.kind := INVAL_DONE;
  f.page := answer_page;
  f.invtag := answer_tag;
  ring_push(f);
  answer_now := false;
  undefine answer_page;
  undefine answer_tag;
end;

-- bridge link transmitter

ruleset bad: boolean do
  rule "bridge sends a flit"
    ring_sent < ring_used & to_host_count < WIRE & (!bad | errors_left > 0)
  ==>
  begin
    host_wire_push(ring[ring_sent], bad);
    ring_sent := ring_sent + 1;
    if ring_sent > ring_high then
      ring_high := ring_sent;
    end;
    if bad then
      errors_left := errors_left - 1;
    end;
  end;
end;

rule "bridge takes a link ack"
  host_acks_count > 0
==>
var
  a: link_ack_t;
  k: seq_t;
begin
  a := host_acks[0];
  for i: 0..WIRE-1 do
    if i + 1 < WIRE then
      host_acks[i] := host_acks[i + 1];
    else
      undefine host_acks[i];
    end;
  end;
  host_acks_count := host_acks_count - 1;
  if a.nak then
    k := seq_diff(a.seq, ring_base);
  else
    k := seq_diff(seq_add(a.seq, 1), ring_base);
  end;
  assert k <= ring_high "ack or nak of a flit not sent";
  if k > ring_acked then
    ring_acked := k;
  end;
  -- a nak rewinds, and an ack that passes the send point moves it on before the slots are freed
  if a.nak | ring_sent < ring_acked then
    ring_sent := ring_acked;
  end;
  ring_free();
end;

-- host link receiver

ruleset fault: boolean do
  rule "host receives a flit"
    to_host_count > 0
    & host_acks_count < WIRE
    & (to_host[0].bad
       | to_host[0].seq != host_rx_expected
       | ((!host_needs_room(to_host[0].flit) | host_used < HOST_BUFFER)
          & (!fault | (faults_left > 0 & to_host[0].flit.kind = XLATE_REQ))))
  ==>
  var
    w: wire_flit_t;
  begin
    w := to_host[0];
    host_wire_pop();
    if w.bad then
      send_host_ack(true, host_rx_expected);
      host_rx_naked := true;
    elsif w.seq = host_rx_expected then
      host_rx_expected := seq_add(host_rx_expected, 1);
      host_rx_naked := false;
      send_host_ack(false, w.seq);
      host_take(w.flit, fault);
      if fault then
        faults_left := faults_left - 1;
      end;
    elsif seq_diff(w.seq, host_rx_expected) < SEQS / 2 & !host_rx_naked then
      send_host_ack(true, host_rx_expected);
      host_rx_naked := true;
    end;
  end;
end;

-- host link transmitter

rule "host sends a flit"
  host_sent < host_used & to_bridge_count < WIRE
==>
begin
  to_bridge[to_bridge_count].flit := host_buffer[host_sent];
  to_bridge[to_bridge_count].seq := seq_add(host_base, host_sent);
  to_bridge[to_bridge_count].bad := false;
  to_bridge_count := to_bridge_count + 1;
  host_sent := host_sent + 1;
end;

rule "host takes a link ack"
  bridge_acks_count > 0
==>
var
  a: link_ack_t;
  k: seq_t;
begin
  a := bridge_acks[0];
  for i: 0..WIRE-1 do
    if i + 1 < WIRE then
      bridge_acks[i] := bridge_acks[i + 1];
    else
      undefine bridge_acks[i];
    end;
  end;
  bridge_acks_count := bridge_acks_count - 1;
  if a.nak then
    k := seq_diff(a.seq, host_base);
  else
    k := seq_diff(seq_add(a.seq, 1), host_base);
  end;
  assert k <= host_sent "host: ack or nak of a flit not sent";
  for i: 0..HOST_BUFFER-1 do
    if i + k < host_used then
      host_buffer[i] := host_buffer[i + k];
    else
      undefine host_buffer[i];
    end;
  end;
  host_used := host_used - k;
  host_sent := host_sent - k;
  host_base := seq_add(host_base, k);
  if a.nak then
    host_sent := 0;
  end;
end;

-- the adapter drops a bad flit, and the host resends after a timeout
rule "flit to the bridge lost"
  to_bridge_count > 0 & losses_left > 0
==>
begin
  bridge_wire_pop();
  losses_left := losses_left - 1;
end;

rule "host replay timeout"
  host_sent > 0 & to_bridge_count = 0 & bridge_acks_count = 0
==>
begin
  host_sent := 0;
end;

-- bridge link receiver

rule "bridge receives a flit"
  to_bridge_count > 0
  & bridge_acks_count < WIRE
  & (to_bridge[0].seq != rx_expected
     | to_bridge[0].flit.kind != INVAL
     | !inval_waits(to_bridge[0].flit))
==>
var
  w: wire_flit_t;
begin
  w := to_bridge[0];
  bridge_wire_pop();
  if w.seq = rx_expected then
    rx_expected := seq_add(rx_expected, 1);
    rx_naked := false;
    send_bridge_ack(false, w.seq);
    if w.flit.kind = WRITE_ACK then
      take_write_ack(w.flit);
    elsif w.flit.kind = XLATE_RSP then
      take_response(w.flit);
    elsif w.flit.kind = INVAL then
      take_inval(w.flit);
    else
      error "bridge received a message kind it never expects";
    end;
  elsif seq_diff(w.seq, rx_expected) < SEQS / 2 & !rx_naked then
    send_bridge_ack(true, rx_expected);
    rx_naked := true;
  end;
end;

-- host invalidations

ruleset p: page_t do
  rule "host invalidates a page"
    host_next_invtag < INVALS
    & host_open_count < HOST_INVALS
    & host_used < HOST_BUFFER
  ==>
  var
    f: flit_t;
  begin
    undefine f;
    f.kind := INVAL;
    f.page := p;
    f.invtag := host_next_invtag;
    host_push(f);
    host_open[host_open_count].page := p;
    host_open[host_open_count].invtag := host_next_invtag;
    host_open_count := host_open_count + 1;
    host_next_invtag := host_next_invtag + 1;
  end;
end;

-- link reset at both ends

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ring_sent := 0;
  ring_high := 0;
  ring_acked := 0;
  ring_base := 0;
  rx_expected := 0;
  rx_naked := false;
  host_rx_expected := 0;
  host_rx_naked := false;
  host_frame := 0;
  undefine host_header;
  host_sent := 0;
  host_base := 0;
  undefine to_host;
  to_host_count := 0;
  undefine to_bridge;
  to_bridge_count := 0;
  undefine host_acks;
  host_acks_count := 0;
  undefine bridge_acks;
  bridge_acks_count := 0;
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

invariant "sent count matches the writes in flight"
  forall e: entry_t do
    entries[e].sent = in_flight(e)
  end;

invariant "the send point lies between the acknowledged flits and the flits held"
  ring_acked <= ring_sent & ring_sent <= ring_high & ring_high <= ring_used;
