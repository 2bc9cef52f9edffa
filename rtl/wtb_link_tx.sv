module wtb_link_tx import wtb_pkg::*; (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     ring_reset,
  input  logic                     lnk_tx_ready,
  input  logic                     lnk_txack_valid,
  input  logic                     lnk_txack_nak,
  input  logic [SEQ_BITS-1:0]      lnk_txack_seq,
  input  logic [RING_PTR_BITS-1:0] written_pointer,
  input  logic [FLIT_BITS-1:0]     ring_flit,
  output logic                     ring_read_enable,
  output logic [5:0]               ring_read_address,
  output logic [RING_PTR_BITS-1:0] release_pointer,
  output logic [FLIT_BITS-1:0]     lnk_tx_data,
  output logic [SEQ_BITS-1:0]      lnk_tx_seq,
  output logic                     lnk_tx_valid
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clock) if (reset) checks_armed <= 1'b1;
  bit ring_checks_armed = 1'b0;
  always @(posedge clock) if (ring_reset) ring_checks_armed <= 1'b1;

  localparam int SLOTS = 64;

  logic                ready_q;
  logic                txack_valid_q;
  logic                txack_nak_q;
  logic [SEQ_BITS-1:0] txack_seq_q;

  logic [RING_PTR_BITS-1:0] release_index;
  logic [RING_PTR_BITS-1:0] sent_count;
  logic [RING_PTR_BITS-1:0] acked_count;
  logic [RING_PTR_BITS-1:0] frontier;
  logic [1:0]               frame_remaining;
  logic [SLOTS-1:0]         write_start;
  logic                     frame_new;
  logic                     frame_write;

  logic [RING_PTR_BITS-1:0] offset;
  logic                     in_range;
  logic                     nak_taken;
  logic [RING_PTR_BITS-1:0] acked_new;
  logic                     ack_advance;
  logic [RING_PTR_BITS-1:0] out_offset;
  logic                     out_new;
  logic [RING_PTR_BITS-1:0] release_length;
  logic                     release_step;
  logic [RING_PTR_BITS-1:0] released;

  logic [RING_PTR_BITS-1:0] acked_slot;
  logic [5:0]               previous_slot;
  logic [5:0]               second_slot;
  logic [RING_PTR_BITS-1:0] restart_back;
  logic [RING_PTR_BITS-1:0] restart_pointer;
  logic [RING_PTR_BITS-1:0] restart_count;

  logic [RING_PTR_BITS-1:0] acked_next;
  logic [RING_PTR_BITS-1:0] send_offset;
  logic                     skip_taken;

  logic                     rewind;
  logic [RING_PTR_BITS-1:0] rewind_pointer;
  logic [SEQ_BITS-1:0]      rewind_seq;

  logic [RING_PTR_BITS-1:0] send_pointer;
  logic [SEQ_BITS-1:0]      send_seq;
  logic                     available;
  logic                     room;
  logic                     issue;
  logic                     read_valid;
  logic [RING_PTR_BITS-1:0] read_slot;
  logic [SEQ_BITS-1:0]      read_seq;
  logic                     landing;

  logic [FLIT_BITS-1:0] skid_flit [2];
  logic [SEQ_BITS-1:0]  skid_seq [2];
  logic                 skid_write;
  logic                 skid_read;
  logic [1:0]           skid_count;
  logic                 send_out;

  // pin registers
  always_ff @(posedge clock) begin
    ready_q <= lnk_tx_ready;
    txack_valid_q <= lnk_txack_valid;
    txack_nak_q <= lnk_txack_nak;
    txack_seq_q <= lnk_txack_seq;
  end

  // At most 64 flits are held, so acks and naks are compared modulo the ring pointer
  // against the oldest flit held. An ack names a flit already sent, and a nak may also name
  // the next one. A nak acknowledges every flit before its sequence.
  assign offset = txack_seq_q[RING_PTR_BITS-1:0] - release_index;
  assign in_range = txack_nak_q ? (offset <= sent_count) : (offset < sent_count);
  assign nak_taken = ~reset & txack_valid_q & txack_nak_q & in_range;
  assign acked_new = txack_nak_q ? offset : offset + 1'b1;
  assign ack_advance = ~reset & txack_valid_q & in_range & (acked_new > acked_count);

  // Slots are released a whole message at a time. The release goes on through a link
  // reset, so that every acknowledged message is freed whatever the reset interrupts.
  assign release_length = write_start[release_pointer[5:0]] ? RING_PTR_BITS'(3) : RING_PTR_BITS'(1);
  assign release_step = ~ring_reset & (acked_count >= release_length);
  assign released = release_step ? release_length : '0;

  // restart point, the header of the message that holds the first flit not acknowledged
  assign acked_slot = release_pointer + acked_count;
  assign previous_slot = acked_slot[5:0] - 6'd1;
  assign second_slot = acked_slot[5:0] - 6'd2;

  always_comb begin
    restart_back = '0;
    if (acked_count >= RING_PTR_BITS'(1) && write_start[previous_slot]) begin
      restart_back = RING_PTR_BITS'(1);
    end else if (acked_count >= RING_PTR_BITS'(2) && write_start[second_slot]) begin
      restart_back = RING_PTR_BITS'(2);
    end
  end

  assign restart_pointer = acked_slot - restart_back;
  assign restart_count = acked_count - released - restart_back;

  always_ff @(posedge clock) begin
    if (ring_reset) begin
      release_pointer <= '0;
    end else if (release_step) begin
      release_pointer <= release_pointer + release_length;
    end
  end

  // A link reset numbers the restart point 0, so the wholly acknowledged flits before it
  // count as sent and acknowledged until they are released.
  always_ff @(posedge clock) begin
    if (ring_reset) begin
      release_index <= '0;
      sent_count <= '0;
      acked_count <= '0;
    end else if (reset) begin
      release_index <= '0 - restart_count;
      sent_count <= restart_count;
      acked_count <= restart_count;
    end else begin
      release_index <= release_index + released;
      sent_count <= sent_count + RING_PTR_BITS'(out_new) - released;
      acked_count <= acked_next - released;
    end
  end

  // An ack that passes the send point, after a rewind, moves the send point on to the first
  // flit not acknowledged, since the slots behind it may be freed before the replay reads them.
  assign acked_next = ack_advance ? acked_new : acked_count;
  assign send_offset = send_seq[RING_PTR_BITS-1:0] - release_index;
  assign skip_taken = ~reset & ~rewind & (send_offset < acked_next);

  // A nak, or an ack that passes the send point, is checked in the cycle after its input
  // register and applied in the next.
  always_ff @(posedge clock) begin
    if (reset) begin
      rewind <= 1'b0;
    end else begin
      rewind <= nak_taken | skip_taken;
    end
  end

  always_ff @(posedge clock) begin
    if (nak_taken) begin
      rewind_pointer <= release_pointer + offset;
      rewind_seq <= txack_seq_q;
    end else if (skip_taken) begin
      rewind_pointer <= release_pointer + acked_next;
      rewind_seq <= send_seq + SEQ_BITS'(acked_next - send_offset);
    end
  end

  // send pointer, restarted at the oldest message not wholly acknowledged by a link reset
  assign available = send_pointer != written_pointer;
  assign room = (3'(skid_count) + 3'(read_valid)) <= (3'd1 + 3'(send_out));
  assign issue = available & room;
  assign ring_read_enable = issue;
  assign ring_read_address = send_pointer[5:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      send_pointer <= restart_pointer;
      send_seq <= '0;
    end else if (rewind) begin
      send_pointer <= rewind_pointer;
      send_seq <= rewind_seq;
    end else if (issue) begin
      send_pointer <= send_pointer + 1'b1;
      send_seq <= send_seq + 1'b1;
    end
  end

  // ring read in flight, dropped by a rewind
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue & ~rewind;
    end
  end

  always_ff @(posedge clock) begin
    read_slot <= send_pointer;
    read_seq <= send_seq;
  end

  assign landing = read_valid & ~rewind;

  // framing, recorded when a slot is read for the first time
  assign frame_new = landing & (read_slot == frontier);
  assign frame_write = (frame_remaining == 2'd0) & (ring_flit[3:0] == {2'b00, KIND_WRITE});

  always_ff @(posedge clock) begin
    if (reset) begin
      frontier <= restart_pointer;
      frame_remaining <= 2'd0;
    end else if (frame_new) begin
      frontier <= frontier + 1'b1;
      if (frame_remaining != 2'd0) begin
        frame_remaining <= frame_remaining - 2'd1;
      end else if (frame_write) begin
        frame_remaining <= 2'd2;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_new) begin
      write_start[read_slot[5:0]] <= frame_write;
    end
  end

  // skid buffer, emptied by a rewind
  assign send_out = ready_q & (skid_count != 2'd0);

  always_ff @(posedge clock) begin
    if (reset | rewind) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (landing) begin
        skid_write <= ~skid_write;
      end
      if (send_out) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count + landing - send_out;
    end
  end

  always_ff @(posedge clock) begin
    if (landing) begin
      skid_flit[skid_write] <= ring_flit;
      skid_seq[skid_write] <= read_seq;
    end
  end

  // a flit leaving for the first time extends the sent range
  assign out_offset = skid_seq[skid_read][RING_PTR_BITS-1:0] - release_index;
  assign out_new = send_out & (out_offset == sent_count);

  // output registers, a new flit only while the registered ready is high
  always_ff @(posedge clock) begin
    if (reset) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= send_out;
    end
  end

  always_ff @(posedge clock) begin
    if (send_out) begin
      lnk_tx_data <= skid_flit[skid_read];
      lnk_tx_seq <= skid_seq[skid_read];
    end
  end

  // acks and naks of sent flits only
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(txack_valid_q && !in_range));

  // every ring read is of a slot that the ring still holds
  assert property (@(posedge clock) disable iff (reset || !ring_checks_armed)
    !(issue && !rewind
      && (RING_PTR_BITS'(send_pointer - release_pointer) >= RING_PTR_BITS'(written_pointer - release_pointer))));

  // the release never passes the restart point of a link reset
  assert property (@(posedge clock) disable iff (ring_reset || !ring_checks_armed)
    !(reset && (restart_back + released > acked_count)));

  // A rewind puts the flit that it names on the pins four cycles later, provided the flit is
  // in the ring and the registered ready is high.
  assert property (@(posedge clock) disable iff (!checks_armed)
    !($past(rewind, 4) && !$past(rewind, 3) && !$past(rewind, 2) && !$past(rewind, 1)
      && $past(available, 3) && $past(ready_q, 1)
      && !$past(reset, 4) && !$past(reset, 3) && !$past(reset, 2) && !$past(reset, 1))
    || (lnk_tx_valid && lnk_tx_seq == $past(rewind_seq, 4)));

endmodule
