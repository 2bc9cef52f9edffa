module wtb_ret_fifo import wtb_pkg::*; (
  input  logic                            link_clock,
  input  logic                            link_ring_reset,
  input  logic                            push_valid,
  input  logic [REC_BITS-1:0]             push_record,
  input  logic                            fab_clock,
  input  logic                            fab_ring_reset,
  input  logic                            pop,
  output logic [$clog2(RET_FIFO_DEPTH):0] free_places,
  output logic                            record_valid,
  output logic [REC_BITS-1:0]             record
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed_link = 1'b0;
  always @(posedge link_clock) if (link_ring_reset) checks_armed_link <= 1'b1;
  bit checks_armed_fab = 1'b0;
  always @(posedge fab_clock) if (fab_ring_reset) checks_armed_fab <= 1'b1;

  localparam int INDEX_BITS = $clog2(RET_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [REC_BITS-1:0]     storage [RET_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_link;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_fab;
  logic                    take;

  // write side, link clock
  assign write_next = write_pointer + push_valid;

  always_ff @(posedge link_clock) begin
    if (push_valid) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= push_record;
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_ring_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      free_places <= POINTER_BITS'(RET_FIFO_DEPTH);
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
      free_places <= POINTER_BITS'(RET_FIFO_DEPTH) - (write_next - from_gray(read_gray_link));
    end
  end

  wtb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk      (link_clock),
    .rst      (link_ring_reset),
    .data_in  (read_gray),
    .data_out (read_gray_link)
  );

  // read side, fab clock
  wtb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (fab_clock),
    .rst      (fab_ring_reset),
    .data_in  (write_gray),
    .data_out (write_gray_fab)
  );

  assign record_valid = read_gray != write_gray_fab;
  assign record = storage[read_pointer[INDEX_BITS-1:0]];
  assign take = pop & record_valid;

  always_ff @(posedge fab_clock) begin
    if (fab_ring_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // pointer checks
  assert property (@(posedge link_clock) disable iff (link_ring_reset || !checks_armed_link) !(push_valid && free_places == '0));
  assert property (@(posedge link_clock) disable iff (!checks_armed_link)
    $past(link_ring_reset) || $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge fab_clock) disable iff (!checks_armed_fab)
    $past(fab_ring_reset) || $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
