module wtb_xlate_entry import wtb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   allocate,
  input  logic [PAGE_BITS-1:0]   allocate_page,
  input  logic [1:0]             allocate_channel,
  input  logic                   result,
  input  logic                   matched,

  input  logic                   pick,
  input  logic                   answer,
  input  logic                   ack,

  input  logic                   response,
  input  logic                   response_page_ok,
  input  logic [REQNUM_BITS-1:0] response_reqnum,
  input  logic [PAGE_BITS-1:0]   response_phys,
  input  logic                   response_fault,

  input  logic                   inval,
  input  logic [CHANNELS-1:0]    inval_channel,

  input  logic                   request_sent,
  input  logic [REQNUM_BITS-1:0] request_reqnum,

  output logic                   live,
  output logic                   pending,
  output logic                   valid,
  output logic                   blocked,
  output logic                   fault,
  output logic                   allocatable,
  output logic                   requesting,
  output logic [PAGE_BITS-1:0]   page,
  output logic [PAGE_BITS-1:0]   phys,
  output logic [REQNUM_BITS-1:0] reqnum,
  output logic [1:0]             channel,
  output logic [CHANNELS-1:0]    drain_channels
);

  typedef enum logic [2:0] {
    FREE,
    PENDING,
    VALID,
    BLOCKED,
    FAULT
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [COUNT_BITS-1:0]  queued;
  logic [COUNT_BITS-1:0]  sent;
  logic [REQNUM_BITS-1:0] outstanding;
  logic                   request_waiting;
  logic                   release_pending;
  logic                   settled;
  logic                   drain;
  logic [CHANNELS-1:0]    waiting;

  assign live = state != FREE;
  assign pending = state == PENDING;
  assign valid = state == VALID;
  assign blocked = state == BLOCKED;
  assign fault = state == FAULT;

  // counts
  logic taken;
  logic queued_zero;
  logic queued_one;
  logic queued_left_zero;
  logic sent_zero;
  logic sent_one;
  logic sent_next_zero;

  assign taken = pick | answer;
  assign queued_zero = queued == '0;
  assign queued_one = queued == COUNT_BITS'(1);
  assign sent_zero = sent == '0;
  assign sent_one = sent == COUNT_BITS'(1);

  // queued writes left after this cycle's pick or answer, before a new result
  assign queued_left_zero = queued_zero | (queued_one & taken);
  assign sent_next_zero = (sent_zero & ~pick) | (sent_one & ack & ~pick);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      sent <= '0;
    end else begin
      if (result & ~taken) begin
        queued <= queued + 1'b1;
      end else if (taken & ~result) begin
        queued <= queued - 1'b1;
      end
      if (pick & ~ack) begin
        sent <= sent + 1'b1;
      end else if (ack & ~pick) begin
        sent <= sent - 1'b1;
      end
    end
  end

  assign allocatable = (state == FREE) | (valid & queued_zero & sent_zero) | (fault & queued_zero);

  // an entry that writes still hold, or that a lookup stage has matched, keeps its page
  logic busy;

  assign busy = ~queued_left_zero | result | matched;

  // drain of a blocked entry
  logic closing;

  // picks granted while the entry was still valid arrive up to two cycles after it was
  // blocked, so a drain with writes queued waits until the entry has been blocked a cycle
  assign closing = (valid & inval) | blocked;
  assign drain = closing & sent_next_zero & (queued_left_zero | (blocked & settled));
  assign drain_channels = {CHANNELS{drain}} & (waiting | (inval_channel & {CHANNELS{inval}}));

  // response
  logic take_response;

  assign take_response = response
                       & response_page_ok
                       & (response_reqnum == reqnum)
                       & pending
                       & ~request_waiting
                       & ~inval;

  // state
  always_comb begin
    state_next = state;
    case (state)
      PENDING: begin
        if (take_response) begin
          state_next = response_fault ? FAULT : VALID;
        end
      end
      VALID, BLOCKED: begin
        if (drain) begin
          state_next = busy ? PENDING : FREE;
        end else if (inval) begin
          state_next = BLOCKED;
        end
      end
      FAULT: begin
        if ((release_pending | inval) & ~busy) begin
          state_next = FREE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase
    if (allocate) begin
      state_next = PENDING;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
      request_waiting <= 1'b0;
      release_pending <= 1'b0;
      waiting <= '0;
      settled <= 1'b0;
    end else begin
      state <= state_next;
      settled <= blocked & (state_next == BLOCKED);
      if (allocate) begin
        request_waiting <= 1'b1;
        release_pending <= 1'b0;
        waiting <= '0;
      end else begin
        request_waiting <= (request_waiting & ~request_sent) | (pending & inval) | (drain & busy);
        release_pending <= release_pending | (fault & inval);
        if (drain) begin
          waiting <= '0;
        end else if (closing) begin
          waiting <= waiting | (inval_channel & {CHANNELS{inval}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      page <= allocate_page;
      channel <= allocate_channel;
    end
    if (take_response & ~response_fault) begin
      phys <= response_phys;
    end
  end

  // request number and requests outstanding, kept across allocations
  logic [REQNUM_BITS-1:0] outstanding_left;

  assign outstanding_left = (response & (outstanding != '0)) ? outstanding - 1'b1 : outstanding;
  assign requesting = pending & request_waiting & (outstanding != '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reqnum <= '0;
      outstanding <= '0;
    end else begin
      if (request_sent) begin
        reqnum <= request_reqnum;
      end
      outstanding <= outstanding_left + REQNUM_BITS'(request_sent);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !(taken && queued_zero));
  assert property (@(posedge clk) disable iff (rst) !(pick && answer));
  assert property (@(posedge clk) disable iff (rst) !(result && !taken && queued == '1));
  assert property (@(posedge clk) disable iff (rst) !(ack && sent_zero));
  assert property (@(posedge clk) disable iff (rst) !(pick && !ack && sent == '1));
  assert property (@(posedge clk) disable iff (rst) !(pick && !(valid || blocked)));
  assert property (@(posedge clk) disable iff (rst) !(answer && !fault));
  assert property (@(posedge clk) disable iff (rst) !(allocate && !allocatable));
  assert property (@(posedge clk) disable iff (rst) !(allocate && matched));
  assert property (@(posedge clk) disable iff (rst) !(result && !live && !allocate));
  assert property (@(posedge clk) disable iff (rst) !(request_sent && !requesting));
  assert property (@(posedge clk) disable iff (rst) !(pending && !sent_zero));

endmodule
