`timescale 1ns/1ps

module wtb_host #(
  parameter int CHANNEL = 0
) (
  input  logic         lclk_f,
  input  logic         lclk_h,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         use_half,
  input  logic         hold,
  input  logic         link_reset,
  input  logic         fab_link_reset,
  input  logic         idle_check,
  input  logic         fab_reset,
  input  logic [255:0] tx_data,
  input  logic [9:0]   tx_seq,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         txack_valid,
  output logic         txack_nak,
  output logic [9:0]   txack_seq,
  input  logic         rxack_valid,
  input  logic         rxack_nak,
  input  logic [9:0]   rxack_seq
);

  import wtb_ref_pkg::*;

  // adapter pipeline depths, in link cycles
  localparam int TX_DELAY = 4;
  localparam int RX_DELAY = 3;
  localparam int ACK_DELAY = 3;
  localparam int RXACK_DELAY = 3;
  localparam int RX_PIPE_DEPTH = 8;
  localparam int SENT_LIMIT = 256;
  localparam int REPLAY_BOUND = 6;
  localparam int RING_FLITS = 64;
  localparam int OLD_ORDER_CYCLES = 3;
  localparam int SKIP_ACK_GAP = 3;
  localparam int READ_AHEAD = 4;
  localparam int RXACK_BOUND = 4;
  localparam int RESEND_CYCLES = 48;
  localparam int RESET_MARGIN = 5;
  // The interface asks 16 cycles of the power-up reset, in which a netlist started from an
  // arbitrary state brings its ring reset handshake to rest.
  localparam int POWER_UP_RESET_MARGIN = 16;

  typedef struct packed {
    logic [255:0] data;
    logic [9:0]   seq;
    logic [31:0]  due;
  } flit_t;

  typedef struct packed {
    logic        nak;
    logic [9:0]  seq;
    logic [31:0] due;
  } ack_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  due;
    logic         fresh;
  } rx_flit_t;


  int unsigned cycle = 0;

  // adapter pipelines
  flit_t tx_pipe [$];
  ack_t ack_pipe [$];
  ack_t rxack_pipe [$];
  rx_flit_t rx_pipe [$];
  wtb_record rx_pipe_record [$];

  // receiver of bridge flits
  bit [9:0] expect_seq = '0;
  bit [9:0] last_good = '0;
  bit [9:0] highest_seen = '0;
  bit seen_any = 0;
  bit discarding = 0;
  bit ack_owed = 0;
  int ack_timer = 0;
  int parts = 0;
  bit [255:0] first_flit = '0;
  bit [255:0] low_flit = '0;

  // sender of host flits
  wtb_record sent [$];
  int send_index = 0;
  bit [9:0] next_seq = '0;
  bit dropped_last = 0;

  // the bridge receiver as seen from the pins
  bit [9:0] bridge_expect = '0;
  bit bridge_dropping = 0;
  bit nak_due = 0;
  int unsigned gap_cycle = 0;
  bit [9:0] unacked_seq [$];
  int unsigned unacked_cycle [$];
  int unsigned last_progress = 0;

  // pin history
  bit ready_1 = 0;
  bit ready_2 = 0;
  int stall_left = 0;

  // nak to replay bound
  bit nak_open = 0;
  bit nak_clean = 0;
  bit [9:0] nak_seq = '0;
  int unsigned nak_cycle = 0;

  bit in_reset = 0;
  bit powered_up = 0;
  int reset_cycles = 0;
  bit [9:0] acked_through = '0;

  // flit contents by sequence
  bit [255:0] seq_content [1024];
  bit seq_known [1024];

  // messages since the last link reset, and when an ack on the pins covered each
  bit [255:0] message_header [$];
  bit [9:0] message_last [$];
  real message_acked_ns [$];
  real link_reset_ns = 0.0;
  bit [255:0] honoured_header [$];
  real honoured_age [$];
  bit resend_open = 0;

  // flits already read when an ack covered the replay point, which may still leave
  int covered_left = 0;

  // ack past the send point after a nak, to the first flit not acknowledged
  bit skip_open = 0;
  bit skip_clean = 0;
  bit skip_in_ring = 0;
  bit [9:0] skip_seq = '0;
  int unsigned skip_cycle = 0;
  int unsigned skip_release = 0;

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    txack_valid = 1'b0;
    txack_nak = 1'b0;
    txack_seq = '0;
  end

  always @(posedge lclk_f) begin
    if (!use_half && !scan_mode) begin
      #0.2;
      step();
    end
  end

  always @(posedge lclk_h) begin
    if (use_half && !scan_mode) begin
      #0.2;
      step();
    end
  end

  always @(posedge scan_clk) begin
    if (scan_mode) begin
      #0.2;
      step();
    end
  end

  always @(posedge link_reset) begin
    link_reset_ns = $realtime;
  end

  function automatic void drive_idle();
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    txack_valid = 1'b0;
    ready_1 = 1'b0;
    ready_2 = 1'b0;
  endfunction

  function automatic void flush(bit after_fab);
    real period;

    // messages acknowledged on the pins before lrst_n fell are not sent again
    period = use_half ? 2.0 : 1.0;
    honoured_header.delete();
    honoured_age.delete();
    resend_open = !after_fab;
    foreach (message_header[i]) begin
      if (message_acked_ns[i] > 0.0 && link_reset_ns - message_acked_ns[i] >= real'(model.ack_honoured_cycles) * period) begin
        honoured_header.push_back(message_header[i]);
        honoured_age.push_back((link_reset_ns - message_acked_ns[i]) / period);
      end
    end
    message_header.delete();
    message_last.delete();
    message_acked_ns.delete();
    for (int s = 0; s < 1024; s++) begin
      seq_known[s] = 0;
    end

    tx_pipe.delete();
    ack_pipe.delete();
    rxack_pipe.delete();
    rx_pipe.delete();
    rx_pipe_record.delete();
    expect_seq = '0;
    acked_through = '1;
    seen_any = 0;
    discarding = 0;
    ack_owed = 0;
    ack_timer = 0;
    parts = 0;
    nak_open = 0;
    covered_left = 0;
    skip_open = 0;
    skip_in_ring = 0;
    dropped_last = 0;
    bridge_expect = '0;
    bridge_dropping = 0;
    nak_due = 0;
    unacked_seq.delete();
    unacked_cycle.delete();
    last_progress = cycle;

    // the host resends what the bridge has not acknowledged, numbered from 0
    if (after_fab) begin
      sent.delete();
      model.host_restart(CHANNEL);
    end
    foreach (sent[i]) begin
      sent[i].seq = 10'(i);
      sent[i].transmissions = 0;
    end
    next_seq = 10'(sent.size());
    send_index = 0;
  endfunction

  function automatic void check_idle(string reason);
    if (tx_valid !== 1'b0 || rx_ready !== 1'b0 || rxack_valid !== 1'b0) begin
      model.fail($sformatf("channel %0d: link port active during %s (tx_valid %b rx_ready %b rxack_valid %b)", CHANNEL, reason, tx_valid, rx_ready, rxack_valid));
    end
  endfunction

  // bridge flit at the pins
  function automatic void sample_tx();
    int latency;
    if (tx_valid !== 1'b1) begin
      return;
    end
    if (!ready_2) begin
      model.fail($sformatf("channel %0d: flit %0d sent two cycles after tx_ready was low", CHANNEL, tx_seq));
    end
    tx_pipe.push_back('{data: tx_data, seq: tx_seq, due: cycle + TX_DELAY});

    // a sequence names one flit until it is 512 sequences old
    if (seq_known[tx_seq] && seq_content[tx_seq] != tx_data) begin
      model.fail($sformatf("channel %0d: flit %0d carries other content than when first sent (kind %0d, first sent as kind %0d)", CHANNEL, tx_seq, tx_data[3:0], seq_content[tx_seq][3:0]));
    end else if (!seq_known[tx_seq]) begin
      seq_known[tx_seq] = 1;
      seq_content[tx_seq] = tx_data;
      seq_known[tx_seq + 10'd512] = 0;
    end

    // the resend after a link reset starts at the oldest message not wholly acknowledged
    if (resend_open) begin
      resend_open = 0;
      for (int i = honoured_header.size() - 1; i >= 0; i--) begin
        if (honoured_header[i] == tx_data) begin
          model.fail($sformatf("channel %0d: resend after the link reset starts with a message (kind %0d) whose ack was on the pins %.1f cycles before lrst_n fell", CHANNEL, tx_data[3:0], honoured_age[i]));
          break;
        end
      end
    end
    if (sequence_distance(tx_seq, acked_through) < 512 && sequence_distance(tx_seq, acked_through) > model.ring_held_worst) begin
      model.ring_held_worst = sequence_distance(tx_seq, acked_through);
    end

    // ring capacity
    if (sequence_distance(tx_seq, acked_through) < 512 && sequence_distance(tx_seq, acked_through) > RING_FLITS) begin
      model.fail($sformatf("channel %0d: flit %0d sent %0d places past the last acknowledged flit %0d, beyond the ring's %0d", CHANNEL, tx_seq, sequence_distance(tx_seq, acked_through), acked_through, RING_FLITS));
    end

    // The rewind empties the skid, so a flit of the old order can follow a nak only from
    // the output register or the skid, at most three cycles after the nak.
    if (nak_open && nak_clean && tx_seq != nak_seq && int'(cycle - nak_cycle) > OLD_ORDER_CYCLES) begin
      model.fail($sformatf("channel %0d: flit %0d left %0d cycles after the nak of %0d, ahead of the replay", CHANNEL, tx_seq, cycle - nak_cycle, nak_seq));
    end
    if (nak_open && tx_seq == nak_seq) begin
      latency = int'(cycle - nak_cycle);
      if (nak_clean) begin
        model.replays_measured++;
        if (latency > model.replay_worst) begin
          model.replay_worst = latency;
        end
        assert (latency <= REPLAY_BOUND)
        else $error("channel %0d: replay of flit %0d on the pins %0d cycles after its nak", CHANNEL, nak_seq, latency);
      end
      nak_open = 0;
    end

    // An ack past the send point is applied like a rewind, so the first flit not
    // acknowledged follows it within the replay bound.
    if (skip_open && tx_seq == skip_seq) begin
      latency = int'(cycle - skip_cycle);
      if (skip_clean) begin
        model.skips_measured++;
        if (latency > model.skip_worst) begin
          model.skip_worst = latency;
        end
        if (latency > REPLAY_BOUND) begin
          model.fail($sformatf("channel %0d: flit %0d on the pins %0d cycles after the ack of %0d that passed the send point", CHANNEL, skip_seq, latency, skip_seq - 1'b1));
        end
      end
      skip_open = 0;
    end
  endfunction

  // acks and naks of host flits, checked against the receiver rules at the pins
  function automatic void sample_rxack();
    if (rxack_valid === 1'b1) begin
      if (rxack_nak) begin
        if (!nak_due || rxack_seq != bridge_expect) begin
          model.fail($sformatf("channel %0d: rxack nak %0d, the bridge expects %0d and %s", CHANNEL, rxack_seq, bridge_expect, nak_due ? "owes a nak" : "owes none"));
        end
        nak_due = 0;
      end else begin
        if (sequence_distance(bridge_expect, rxack_seq) == 0 || sequence_distance(bridge_expect, rxack_seq) >= 512) begin
          model.fail($sformatf("channel %0d: rxack %0d for a flit not taken (expected %0d)", CHANNEL, rxack_seq, bridge_expect));
        end
        while (unacked_seq.size() > 0 && sequence_distance(rxack_seq, unacked_seq[0]) < 512) begin
          void'(unacked_seq.pop_front());
          void'(unacked_cycle.pop_front());
        end
      end
      rxack_pipe.push_back('{nak: rxack_nak, seq: rxack_seq, due: cycle + RXACK_DELAY + model.rxack_extra_cycles[CHANNEL]});
    end
    if (unacked_cycle.size() > 0 && int'(cycle - unacked_cycle[0]) > RXACK_BOUND) begin
      model.fail($sformatf("channel %0d: RX flit %0d not acknowledged %0d cycles after the pins", CHANNEL, unacked_seq[0], RXACK_BOUND));
      void'(unacked_seq.pop_front());
      void'(unacked_cycle.pop_front());
    end
    if (nak_due && int'(cycle - gap_cycle) > 32) begin
      model.fail($sformatf("channel %0d: no nak for the gap before RX flit %0d", CHANNEL, bridge_expect));
      nak_due = 0;
    end
  endfunction

  function automatic void bridge_takes(bit [9:0] seq, wtb_record record);
    if (seq == bridge_expect) begin
      bridge_dropping = 0;
      bridge_expect++;
      unacked_seq.push_back(seq);
      unacked_cycle.push_back(cycle);
      if (record.kind == RX_INVAL) begin
        model.invals_taken++;
      end
    end else if (sequence_distance(seq, bridge_expect) < 512 && !bridge_dropping) begin
      bridge_dropping = 1;
      nak_due = 1;
      gap_cycle = cycle;
    end
  endfunction

  function automatic void push_ack(bit nak, bit [9:0] seq, int extra);
    ack_pipe.push_back('{nak: nak, seq: seq, due: cycle + ACK_DELAY + extra});
  endfunction

  function automatic void message_end(bit [255:0] header, bit [9:0] seq);
    message_header.push_back(header);
    message_last.push_back(seq);
    message_acked_ns.push_back(0.0);
    if (message_header.size() > 256) begin
      void'(message_header.pop_front());
      void'(message_last.pop_front());
      void'(message_acked_ns.pop_front());
    end
  endfunction

  function automatic void deliver(bit [255:0] data, bit [9:0] seq);
    if (parts == 0) begin
      if (data[3:0] != TX_WRITE) begin
        message_end(data, seq);
      end
      case (data[3:0])
        TX_WRITE: begin
          first_flit = data;
          parts = 1;
        end
        TX_XLATE: model.host_xlate(CHANNEL, data, $realtime);
        TX_DONE: model.host_done(CHANNEL, data, $realtime);
        default: model.fail($sformatf("channel %0d: message kind %0d", CHANNEL, data[3:0]));
      endcase
    end else if (parts == 1) begin
      low_flit = data;
      parts = 2;
    end else begin
      parts = 0;
      message_end(first_flit, seq);
      model.host_write(CHANNEL, first_flit, {data, low_flit}, $realtime);
    end
  endfunction

  function automatic void receive(bit [255:0] data, bit [9:0] seq);
    int permille;
    bit replayed;
    replayed = seen_any && sequence_distance(highest_seen, seq) < 512;
    if (!seen_any || !replayed) begin
      highest_seen = seq;
      seen_any = 1;
    end
    if (discarding) begin
      if (seq != expect_seq) begin
        return;
      end
      discarding = 0;
    end
    if (seq != expect_seq && covered_left > 0 && sequence_distance(expect_seq, seq) < 512) begin
      covered_left--;
      return;
    end
    if (seq != expect_seq) begin
      model.fail($sformatf("channel %0d: flit %0d received, %0d expected", CHANNEL, seq, expect_seq));
      return;
    end
    permille = replayed ? model.replay_nak_permille : model.nak_permille;
    if (model.nak_next[CHANNEL] || int'($urandom_range(999)) < permille) begin
      model.nak_next[CHANNEL] = 0;
      model.naks_sent++;

      // the nak also acknowledges what came before it, and a later ack of those would name a freed flit
      ack_owed = 0;
      ack_timer = 0;
      push_ack(1'b1, expect_seq, model.nak_hold_cycles[CHANNEL]);
      model.nak_hold_cycles[CHANNEL] = 0;
      discarding = 1;
      return;
    end
    last_good = seq;
    expect_seq = seq + 1'b1;
    ack_owed = 1;
    deliver(data, seq);
  endfunction

  function automatic void receive_rxack(bit nak, bit [9:0] seq);
    int distance;
    if (sent.size() == 0) begin
      distance = sequence_distance(seq, next_seq);
      if (nak || distance < 512) begin
        model.fail($sformatf("channel %0d: rxack %s %0d with no flit outstanding (next %0d)", CHANNEL, nak ? "nak" : "ack", seq, next_seq));
      end
      return;
    end
    distance = sequence_distance(seq, sent[0].seq);
    if (distance >= sent.size()) begin
      if (distance < 512 || nak) begin
        model.fail($sformatf("channel %0d: rxack %s %0d outside the %0d flits from %0d", CHANNEL, nak ? "nak" : "ack", seq, sent.size(), sent[0].seq));
      end
      return;
    end
    if (!nak) begin
      distance++;
    end
    last_progress = cycle;
    for (int i = 0; i < distance; i++) begin
      void'(sent.pop_front());
    end
    send_index = nak ? 0 : ((send_index > distance) ? send_index - distance : 0);
  endfunction

  function automatic void host_side();
    ack_t ack;
    flit_t flit;
    real now;

    while (tx_pipe.size() > 0 && tx_pipe[0].due <= cycle) begin
      flit = tx_pipe.pop_front();
      receive(flit.data, flit.seq);
    end
    while (rxack_pipe.size() > 0 && rxack_pipe[0].due <= cycle) begin
      ack = rxack_pipe.pop_front();
      receive_rxack(ack.nak, ack.seq);
    end

    // a nak of the oldest unacknowledged flit, then an ack of every flit taken one cycle later
    if (model.rewind_ack[CHANNEL] && ack_pipe.size() == 0) begin
      model.rewind_ack[CHANNEL] = 0;
      push_ack(1'b1, acked_through + 1'b1, 0);
      push_ack(1'b0, last_good, 1);
      ack_owed = 0;
      ack_timer = 0;
    end

    // The same pair three cycles apart, once the bridge's flits have all arrived, with tx_ready
    // low until the nak has emptied the skid. The flit after the last one received was then
    // read from the ring and is still there.
    if (model.skip_ack[CHANNEL] && ack_pipe.size() == 0 && tx_pipe.size() == 0) begin
      model.skip_ack[CHANNEL] = 0;
      push_ack(1'b1, acked_through + 1'b1, 0);
      push_ack(1'b0, last_good, SKIP_ACK_GAP - 1);
      ack_owed = 0;
      ack_timer = 0;
      skip_in_ring = 1;
      skip_release = cycle + ACK_DELAY + 2;
    end

    // link acks with latency
    if (ack_owed && !model.ack_hold[CHANNEL]) begin
      ack_timer++;
      if (ack_timer >= model.ack_every) begin
        push_ack(1'b0, last_good, 0);
        ack_owed = 0;
        ack_timer = 0;
      end
    end

    // resend after a time of its own, since the bridge naks only on a gap
    if (send_index > 0 && rx_pipe.size() == 0 && int'(cycle - last_progress) > RESEND_CYCLES) begin
      send_index = 0;
      last_progress = cycle;
      model.timeouts++;
    end

    // records into the replay buffer, one per cycle
    now = $realtime;
    if (sent.size() < SENT_LIMIT) begin
      foreach (model.outbox[CHANNEL][i]) begin
        if (model.outbox[CHANNEL][i].due <= now) begin
          wtb_record record;
          record = model.outbox[CHANNEL][i];
          model.outbox[CHANNEL].delete(i);
          record.seq = next_seq;
          record.transmissions = 0;
          next_seq++;
          sent.push_back(record);
          break;
        end
      end
    end

    // into the adapter
    if (send_index < sent.size() && rx_pipe.size() < RX_PIPE_DEPTH) begin
      wtb_record record;
      bit [255:0] data;
      record = sent[send_index];
      data = record.flit;
      data[9:0] = record.seq;
      rx_pipe.push_back('{data: data, due: cycle + RX_DELAY, fresh: record.transmissions == 0});
      rx_pipe_record.push_back(record);
      record.transmissions++;
      send_index++;
    end
  endfunction

  function automatic void drive_pins();
    rx_valid = 1'b0;
    if (!hold && rx_ready !== 1'b1 && rx_pipe.size() > 0) begin
      model.rx_ready_low_cycles++;
    end
    if (!hold && rx_ready === 1'b1 && rx_pipe.size() > 0 && rx_pipe[0].due <= cycle) begin
      rx_flit_t flit;
      wtb_record record;
      bit drop;
      flit = rx_pipe.pop_front();
      record = rx_pipe_record.pop_front();
      last_progress = cycle;
      if (!record.left) begin
        record.left = 1;
        if (record.kind == RX_ACK) begin
          model.ack_left(record.stream, record.tag);
        end
      end

      // drop only a first copy with another flit behind it, so the gap is seen and the nak asked once
      drop = flit.fresh && !dropped_last && rx_pipe.size() > 0 && int'($urandom_range(999)) < model.drop_permille;
      dropped_last = drop;
      if (drop) begin
        model.drops++;
      end else begin
        rx_valid = 1'b1;
        rx_data = flit.data;
        bridge_takes(flit.data[9:0], record);
      end
    end

    txack_valid = 1'b0;
    if (!hold && ack_pipe.size() > 0 && ack_pipe[0].due <= cycle) begin
      ack_t ack;
      ack = ack_pipe.pop_front();
      txack_valid = 1'b1;
      txack_nak = ack.nak;
      txack_seq = ack.seq;
      acked_through = ack.nak ? ack.seq - 1'b1 : ack.seq;
      foreach (message_last[i]) begin
        if (message_acked_ns[i] == 0.0 && sequence_distance(acked_through, message_last[i]) < 512) begin
          message_acked_ns[i] = $realtime;
        end
      end
      if (ack.nak) begin
        nak_open = 1;
        nak_clean = 1;
        nak_seq = ack.seq;
        nak_cycle = cycle;
      end else if (nak_open && sequence_distance(ack.seq, nak_seq) < 512) begin
        nak_open = 0;
        covered_left = 3;

        // The ack passes the send point if the nak's flit has not left, since at most three
        // flits are read ahead of it. An ack in the cycle after the nak is checked while the
        // rewind is applied and waits one cycle, so it is not timed.
        skip_open = 1;
        skip_seq = ack.seq + 1'b1;
        skip_cycle = cycle;
        skip_clean = int'(cycle - nak_cycle) >= 2 && sequence_distance(skip_seq, nak_seq) > READ_AHEAD
                     && (skip_in_ring || seq_known[skip_seq]);
        skip_in_ring = 0;
      end
    end

    if (skip_release != 0 && cycle >= skip_release) begin
      model.tx_hold[CHANNEL] = 0;
      skip_release = 0;
    end

    if (stall_left > 0) begin
      stall_left--;
    end else if (int'($urandom_range(999)) < model.stall_burst_permille) begin
      stall_left = model.stall_burst_cycles;
    end
    tx_ready = !hold && !model.tx_hold[CHANNEL] && stall_left == 0 && int'($urandom_range(999)) >= model.stall_permille;
    if (nak_open && !tx_ready) begin
      nak_clean = 0;
    end
    if (skip_open && !tx_ready) begin
      skip_clean = 0;
    end
    if (skip_open && skip_clean && int'(cycle - skip_cycle) >= REPLAY_BOUND) begin
      model.fail($sformatf("channel %0d: flit %0d not on the pins %0d cycles after the ack of %0d that passed the send point", CHANNEL, skip_seq, REPLAY_BOUND, skip_seq - 1'b1));
      skip_open = 0;
    end
    if (nak_open && nak_clean && int'(cycle - nak_cycle) > 64) begin
      model.fail($sformatf("channel %0d: no replay of flit %0d 64 cycles after its nak", CHANNEL, nak_seq));
      nak_open = 0;
    end
    ready_2 = ready_1;
    ready_1 = tx_ready;
  endfunction

  function automatic void step();
    cycle++;
    if (link_reset) begin
      if (!in_reset) begin
        flush(fab_link_reset);
        in_reset = 1;
        reset_cycles = 0;
      end
      reset_cycles++;
      drive_idle();
      if (reset_cycles > (powered_up ? RESET_MARGIN : POWER_UP_RESET_MARGIN)) begin
        check_idle("lrst_n");
      end
      return;
    end
    in_reset = 0;
    powered_up = 1;
    if (idle_check) begin
      check_idle("fab_rst_n");
    end

    // the link side follows the fab reset, so its ack bounds do not hold
    if (fab_reset || idle_check) begin
      unacked_seq.delete();
      unacked_cycle.delete();
      nak_due = 0;
    end
    sample_tx();
    sample_rxack();
    host_side();
    drive_pins();
  endfunction

endmodule
