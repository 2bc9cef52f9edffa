module wtb_xlate_entry import wtb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   allocate,
  input  logic [PAGE_BITS-1:0]   allocate_page,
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
  output logic [CHANNELS-1:0]    drain_channels
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  typedef enum logic [2:0] {
    FREE,
    PENDING,
    VALID,
    BLOCKED,
    FAULT
  } state_t;

  state_t                      state;
  state_t                      state_next;
  logic [COUNT_BITS-1:0]       queued;
  logic [COUNT_BITS-1:0]       sent;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        request_waiting;
  logic                        settled;
  logic                        drain;
  logic [CHANNELS-1:0]         waiting;

  assign live = state != FREE;
  assign pending = state == PENDING;
  assign valid = state == VALID;
  assign blocked = state == BLOCKED;
  assign fault = state == FAULT;

  // counts, with registered zero flags
  logic                  taken;
  logic                  queued_zero;
  logic                  queued_one;
  logic                  queued_left_zero;
  logic                  sent_zero;
  logic                  sent_one;
  logic                  sent_next_zero;
  logic [COUNT_BITS-1:0] queued_with_result;
  logic [COUNT_BITS-1:0] queued_without_result;

  assign taken = pick | answer;
  assign queued_one = queued == COUNT_BITS'(1);
  assign sent_one = sent == COUNT_BITS'(1);

  // a lookup result comes late in the cycle, so both next counts are formed without it
  assign queued_with_result = taken ? queued : queued + 1'b1;
  assign queued_without_result = taken ? queued - 1'b1 : queued;

  // queued writes left before a new result
  assign queued_left_zero = queued_zero | (queued_one & taken);
  assign sent_next_zero = (sent_zero & ~(pick & ~ack)) | (sent_one & ack & ~pick);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      sent <= '0;
      queued_zero <= 1'b1;
      sent_zero <= 1'b1;
    end else begin
      queued <= result ? queued_with_result : queued_without_result;
      queued_zero <= ~result & queued_left_zero;
      if (pick & ~ack) begin
        sent <= sent + 1'b1;
        sent_zero <= 1'b0;
      end else if (ack & ~pick) begin
        sent <= sent - 1'b1;
        sent_zero <= sent_one;
      end
    end
  end

  assign allocatable = (state == FREE) | (valid & queued_zero & sent_zero) | (fault & queued_zero);

  // drain of a blocked entry
  logic closing;

  // picks granted while the entry was still valid arrive up to two cycles after it was
  // blocked, so a drain with writes queued waits until the entry has been blocked a cycle
  assign closing = (valid & inval) | blocked;
  assign drain = closing & sent_next_zero & (queued_left_zero | (blocked & settled));
  assign drain_channels = {CHANNELS{drain}} & (waiting | (inval_channel & {CHANNELS{inval}}));

  // Responses come back in request order, so only one that answers the oldest outstanding
  // request is counted off. A copy resent after a link reset never has that number.
  logic [REQNUM_BITS-1:0] response_age;
  logic [REQNUM_BITS-1:0] oldest_age;
  logic                   counted;
  logic                   take_response;

  assign response_age = reqnum - response_reqnum;
  assign oldest_age = REQNUM_BITS'(outstanding - 1'b1);
  assign counted = response & (outstanding != '0) & (response_age == oldest_age);

  // only a response to the newest request is taken
  assign take_response = counted
                       & (response_age == '0)
                       & response_page_ok
                       & pending
                       & ~request_waiting
                       & ~inval;

  // state, with the late lookup terms last
  state_t state_held;
  state_t state_idle;
  logic   late_busy;
  logic   busy;

  always_comb begin
    state_held = state;
    state_idle = state;
    case (state)
      PENDING: begin
        if (take_response & response_fault) begin
          state_held = FAULT;
          state_idle = FAULT;
        end else if (take_response) begin
          state_held = VALID;
          state_idle = VALID;
        end
      end
      VALID, BLOCKED: begin
        if (drain) begin
          state_held = PENDING;
          state_idle = FREE;
        end else if (inval) begin
          state_held = BLOCKED;
          state_idle = BLOCKED;
        end
      end
      FAULT: begin
        if (inval) begin
          state_held = PENDING;
          state_idle = FREE;
        end
      end
      default: begin
        state_held = state;
      end
    endcase
  end

  assign late_busy = result | matched;
  assign busy = late_busy | ~queued_left_zero;

  always_comb begin
    if (allocate) begin
      state_next = PENDING;
    end else if (busy) begin
      state_next = state_held;
    end else begin
      state_next = state_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
      request_waiting <= 1'b0;
      waiting <= '0;
      settled <= 1'b0;
    end else begin
      state <= state_next;
      settled <= blocked & ~drain;
      if (allocate) begin
        request_waiting <= 1'b1;
        waiting <= '0;
      end else begin
        request_waiting <= (request_waiting & ~request_sent) | (pending & inval) | ((drain | (fault & inval)) & busy);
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
    end
    if (take_response & ~response_fault) begin
      phys <= response_phys;
    end
  end

  // requests, kept across allocations
  logic [OUTSTANDING_BITS-1:0] outstanding_left;

  assign outstanding_left = counted ? outstanding - 1'b1 : outstanding;
  assign requesting = pending & request_waiting & (outstanding != '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reqnum <= '0;
      outstanding <= '0;
    end else begin
      if (request_sent) begin
        reqnum <= request_reqnum;
      end
      outstanding <= request_sent ? outstanding_left + 1'b1 : outstanding_left;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(taken && queued_zero));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pick && answer));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(result && !taken && queued == '1));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(ack && sent_zero));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pick && !ack && sent == '1));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pick && !(valid || blocked)));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(answer && !fault && !$past(fault) && !$past(fault, 2)));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(allocate && !allocatable));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(allocate && matched));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(result && !live && !allocate));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(request_sent && !requesting));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pending && !sent_zero));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) queued_zero == (queued == '0));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) sent_zero == (sent == '0));

endmodule
