module wtb_dsc_queue import wtb_pkg::*; (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       push_valid,
  input  logic [1:0]                 push_kind,
  input  logic [DSC_BITS-1:0]        push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [DSC_QUEUE_DEPTH-1:0] read_select,
  output logic [1:0]                 entry_kind [DSC_QUEUE_DEPTH],
  output logic [DSC_BITS-1:0]        entry_data [DSC_QUEUE_DEPTH],
  output logic                       dsc_pop
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clock) if (reset) checks_armed <= 1'b1;

  localparam int INDEX_BITS = $clog2(DSC_QUEUE_DEPTH);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic                  push;
  logic                  take;

  assign push = push_valid & ~reset;
  assign take = pop & head_valid;

  // storage
  always_ff @(posedge clock) begin
    if (push) begin
      entry_kind[write_index] <= push_kind;
      entry_data[write_index] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      write_index <= '0;
      read_select <= DSC_QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (take) begin
        read_select <= {read_select[DSC_QUEUE_DEPTH-2:0], read_select[DSC_QUEUE_DEPTH-1]};
      end
      count <= count + push - take;
    end
  end

  assign head_valid = count != '0;

  // credit return
  always_ff @(posedge clock) begin
    if (reset) begin
      dsc_pop <= 1'b0;
    end else begin
      dsc_pop <= take;
    end
  end

  // the distributor's credits keep the queue from overflowing
  assert property (@(posedge clock) disable iff (reset || !checks_armed) !(push && count == (INDEX_BITS+1)'(DSC_QUEUE_DEPTH)));

endmodule
