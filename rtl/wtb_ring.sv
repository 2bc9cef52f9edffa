module wtb_ring import wtb_pkg::*; (
  input  logic                     fab_clock,
  input  logic                     fab_ring_reset,
  input  logic                     write_valid,
  input  logic [FLIT_BITS-1:0]     write_flit,
  input  logic                     link_clock,
  input  logic                     link_ring_reset,
  input  logic                     read_enable,
  input  logic [5:0]               read_address,
  input  logic [RING_PTR_BITS-1:0] release_pointer,
  output logic                     write_ready,
  output logic [FLIT_BITS-1:0]     read_flit,
  output logic [RING_PTR_BITS-1:0] written_pointer
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed_fab = 1'b0;
  always @(posedge fab_clock) if (fab_ring_reset) checks_armed_fab <= 1'b1;
  bit checks_armed_link = 1'b0;
  always @(posedge link_clock) if (link_ring_reset) checks_armed_link <= 1'b1;

  localparam int MACROS = FLIT_BITS / 64;

  function automatic logic [RING_PTR_BITS-1:0] to_gray(input logic [RING_PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [RING_PTR_BITS-1:0] from_gray(input logic [RING_PTR_BITS-1:0] gray);
    logic [RING_PTR_BITS-1:0] binary;
    binary[RING_PTR_BITS-1] = gray[RING_PTR_BITS-1];
    for (int i = RING_PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [RING_PTR_BITS-1:0] write_pointer;
  logic [RING_PTR_BITS-1:0] committed_pointer;
  logic [RING_PTR_BITS-1:0] written_gray;
  logic [RING_PTR_BITS-1:0] free_pointer;
  logic [RING_PTR_BITS-1:0] free_gray_fab;
  logic                     stage_enable;
  logic [5:0]               stage_address;
  logic [FLIT_BITS-1:0]     stage_flit;
  logic [RING_PTR_BITS-1:0] written_gray_link;
  logic [RING_PTR_BITS-1:0] step_pointer;
  logic [RING_PTR_BITS-1:0] free_gray;

  // write side, fab clock
  assign write_ready = (write_pointer ^ free_pointer) != {1'b1, {(RING_PTR_BITS-1){1'b0}}};

  always_ff @(posedge fab_clock) begin
    if (write_valid) begin
      stage_address <= write_pointer[5:0];
      stage_flit <= write_flit;
    end
  end

  // The published pointer follows the macro write by one cycle, so that a flit is in the
  // array before the link side can see it.
  always_ff @(posedge fab_clock) begin
    if (fab_ring_reset) begin
      write_pointer <= '0;
      stage_enable <= 1'b0;
      committed_pointer <= '0;
      written_gray <= '0;
      free_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      stage_enable <= write_valid;
      if (stage_enable) begin
        committed_pointer <= committed_pointer + 1'b1;
      end
      written_gray <= to_gray(committed_pointer);
      free_pointer <= from_gray(free_gray_fab);
    end
  end

  wtb_sync #(
    .WIDTH (RING_PTR_BITS)
  ) u_free_sync (
    .clk      (fab_clock),
    .rst      (fab_ring_reset),
    .data_in  (free_gray),
    .data_out (free_gray_fab)
  );

  // read side, link clock
  wtb_sync #(
    .WIDTH (RING_PTR_BITS)
  ) u_written_sync (
    .clk      (link_clock),
    .rst      (link_ring_reset),
    .data_in  (written_gray),
    .data_out (written_gray_link)
  );

  // The free pointer walks one place a cycle toward the released position, so that its
  // Gray code never changes by more than one bit between samples.
  always_ff @(posedge link_clock) begin
    if (link_ring_reset) begin
      written_pointer <= '0;
      step_pointer <= '0;
      free_gray <= '0;
    end else begin
      written_pointer <= from_gray(written_gray_link);
      if (step_pointer != release_pointer) begin
        step_pointer <= step_pointer + 1'b1;
      end
      free_gray <= to_gray(step_pointer);
    end
  end

  // macros side by side, 64 bits of every flit each
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    wtb_ring_ram u_ram (
      .write_clock   (fab_clock),
      .write_enable  (stage_enable),
      .write_address (stage_address),
      .write_data    (stage_flit[64*m +: 64]),
      .read_clock    (link_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_flit[64*m +: 64])
    );
  end

  // pointer checks
  assert property (@(posedge fab_clock) disable iff (fab_ring_reset || !checks_armed_fab) !(write_valid && !write_ready));
  assert property (@(posedge fab_clock) disable iff (!checks_armed_fab)
    $past(fab_ring_reset) || $countones(written_gray ^ $past(written_gray)) <= 1);
  assert property (@(posedge link_clock) disable iff (!checks_armed_link)
    $past(link_ring_reset) || $countones(free_gray ^ $past(free_gray)) <= 1);

endmodule
