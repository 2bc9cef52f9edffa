module wtb_ingress
  import wtb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     s_axi_awvalid,
  input  logic [ID_BITS-1:0]       s_axi_awid,
  input  logic [VA_BITS-1:0]       s_axi_awaddr,
  input  logic [7:0]               s_axi_awlen,
  input  logic [2:0]               s_axi_awsize,
  input  logic [1:0]               s_axi_awburst,
  input  logic                     s_axi_wvalid,
  input  logic [511:0]             s_axi_wdata,
  input  logic [63:0]              s_axi_wstrb,
  input  logic                     s_axi_wlast,

  input  logic                     lk_ready,
  input  logic                     res_valid,
  input  logic [ENTRY_BITS-1:0]    res_entry,

  input  logic                     rd_busy_valid,
  input  logic                     rd_busy_bank,
  input  logic                     free_valid,
  input  logic [LINE_BITS-1:0]     free_line,

  output logic                     s_axi_awready,
  output logic                     s_axi_wready,

  output logic                     lk_valid,
  output logic [PAGE_BITS-1:0]     lk_page,

  output logic                     wr_valid,
  output logic [LINE_BITS-1:0]     wr_line,
  output logic [511:0]             wr_data,
  output logic [63:0]              wr_strb,

  output logic                     ap_valid,
  output logic [STREAM_BITS+1:0]   ap_stream,
  output logic [LINE_BITS-1:0]     ap_line,
  output logic [RESIDUAL_BITS-1:0] ap_residual,
  output logic [OFFSET_BITS-1:0]   ap_offset,
  output logic [ENTRY_BITS-1:0]    ap_entry,
  output logic                     ap_unsupported,

  output logic                     writes_in
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int SEGMENT_LINES = 32;
  localparam int SEGMENT_BITS = $clog2(SEGMENT_LINES);
  localparam int SEGMENTS = LINES / SEGMENT_LINES;
  localparam int BANK_SEGMENTS = BANK_LINES / SEGMENT_LINES;
  localparam int BANK_SEGMENT_BITS = $clog2(BANK_SEGMENTS);
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = SEGMENT_LINES / GROUP_BITS;
  localparam int RESULT_DELAY = 2;
  localparam int GLOBAL_STREAM_BITS = STREAM_BITS + 2;

  // lowest set bit of a group, as a one-hot vector
  function automatic logic [GROUP_BITS-1:0] lowest_one(input logic [GROUP_BITS-1:0] bits);
    logic [GROUP_BITS-1:0] below;
    for (int i = 0; i < GROUP_BITS; i++) begin
      below[i] = |(bits & GROUP_BITS'((1 << i) - 1));
    end
    return bits & ~below;
  endfunction

  // lowest free line of a segment, found group first to keep the loop short
  function automatic logic [SEGMENT_LINES-1:0] first_free(input logic [SEGMENT_LINES-1:0] bits);
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [GROUP_BITS-1:0] group_bits;
    logic [GROUP_BITS-1:0] bit_first;
    logic [SEGMENT_LINES-1:0] onehot;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*GROUP_BITS +: GROUP_BITS];
    end
    group_first = GROUPS'(lowest_one(GROUP_BITS'(group_any)));
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_bits = group_bits | (bits[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{group_first[g]}});
    end
    bit_first = lowest_one(group_bits);
    for (int g = 0; g < GROUPS; g++) begin
      onehot[g*GROUP_BITS +: GROUP_BITS] = bit_first & {GROUP_BITS{group_first[g]}};
    end
    return onehot;
  endfunction

  function automatic logic [SEGMENT_BITS-1:0] encode(input logic [SEGMENT_LINES-1:0] onehot);
    logic [SEGMENT_BITS-1:0] index;
    logic [SEGMENT_LINES-1:0] column;
    for (int j = 0; j < SEGMENT_BITS; j++) begin
      for (int i = 0; i < SEGMENT_LINES; i++) begin
        column[i] = onehot[i] & (((i >> j) & 1) == 1);
      end
      index[j] = |column;
    end
    return index;
  endfunction

  // aw pin register and skid
  logic                 aw_in;
  logic                 aw_load;
  logic                 aw_take;
  logic                 aw_skid_next;
  logic                 aw_room;
  logic                 pin_supported;
  logic                 aw_valid;
  logic                 aw_supported;
  logic [ID_BITS-1:0]   aw_id;
  logic [PAGE_BITS-1:0] aw_page;
  logic [OFFSET_BITS-1:0] aw_offset;
  logic                 aw_skid_valid;
  logic                 aw_skid_supported;
  logic [ID_BITS-1:0]   aw_skid_id;
  logic [PAGE_BITS-1:0] aw_skid_page;
  logic [OFFSET_BITS-1:0] aw_skid_offset;

  assign pin_supported = (s_axi_awlen == 8'd0) & (s_axi_awsize == 3'd6) & (s_axi_awburst == 2'b01);
  // the ready flop is masked by the reset itself, so no transfer is taken in the first cycle of a reset
  assign s_axi_awready = aw_room & ~rst;
  assign aw_in = s_axi_awvalid & s_axi_awready;
  assign aw_load = ~aw_valid | aw_take;
  assign aw_skid_next = ~aw_load & (aw_skid_valid | aw_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_room <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid <= aw_skid_valid | aw_in;
      end
      aw_skid_valid <= aw_skid_next;
      aw_room <= ~aw_skid_next;
    end
  end

  // the late take only enables the load, the source is chosen by the skid flop
  always_ff @(posedge clk) begin
    if (aw_load & (aw_skid_valid | aw_in)) begin
      aw_supported <= aw_skid_valid ? aw_skid_supported : pin_supported;
      aw_id <= aw_skid_valid ? aw_skid_id : s_axi_awid;
      aw_page <= aw_skid_valid ? aw_skid_page : s_axi_awaddr[VA_BITS-1 -: PAGE_BITS];
      aw_offset <= aw_skid_valid ? aw_skid_offset : s_axi_awaddr[VA_BITS-PAGE_BITS-1 -: OFFSET_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (~aw_skid_valid & aw_in) begin
      aw_skid_supported <= pin_supported;
      aw_skid_id <= s_axi_awid;
      aw_skid_page <= s_axi_awaddr[VA_BITS-1 -: PAGE_BITS];
      aw_skid_offset <= s_axi_awaddr[VA_BITS-PAGE_BITS-1 -: OFFSET_BITS];
    end
  end

  // w pin register and skid
  logic         w_in;
  logic         w_load;
  logic         w_take;
  logic         w_skid_next;
  logic         w_room;
  logic         w_valid;
  logic [511:0] w_data;
  logic [63:0]  w_strb;
  logic         w_last;
  logic         w_skid_valid;
  logic [511:0] w_skid_data;
  logic [63:0]  w_skid_strb;
  logic         w_skid_last;

  assign s_axi_wready = w_room & ~rst;
  assign w_in = s_axi_wvalid & s_axi_wready;
  assign w_load = ~w_valid | w_take;
  assign w_skid_next = ~w_load & (w_skid_valid | w_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      w_room <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid <= w_skid_valid | w_in;
      end
      w_skid_valid <= w_skid_next;
      w_room <= ~w_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load & (w_skid_valid | w_in)) begin
      w_data <= w_skid_valid ? w_skid_data : s_axi_wdata;
      w_strb <= w_skid_valid ? w_skid_strb : s_axi_wstrb;
      w_last <= w_skid_valid ? w_skid_last : s_axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (~w_skid_valid & w_in) begin
      w_skid_data <= s_axi_wdata;
      w_skid_strb <= s_axi_wstrb;
      w_skid_last <= s_axi_wlast;
    end
  end

  // id hash
  logic [ID_BITS-1:0]            hashed_id;
  logic [GLOBAL_STREAM_BITS-1:0] aw_stream;
  logic [RESIDUAL_BITS-1:0]      aw_residual;

  assign hashed_id = id_hash(aw_id);
  assign aw_stream = {hashed_id[1:0], hashed_id[2 +: STREAM_BITS]};
  assign aw_residual = hashed_id[ID_BITS-1 -: RESIDUAL_BITS];

  // free lines, sixteen segments of 32 with one candidate each
  logic [SEGMENTS-1:0][SEGMENT_LINES-1:0] free_map;
  logic [SEGMENTS-1:0][SEGMENT_LINES-1:0] found_onehot;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0]  candidate_index;
  logic [SEGMENTS-1:0]      candidate_valid;
  logic [SEGMENTS-1:0]      candidate_take;
  logic [SEGMENTS-1:0]      candidate_load;
  logic                     returned;
  logic [LINE_BITS-1:0]     returned_line;
  logic [SEGMENT_LINES-1:0] returned_onehot;
  logic [1:0]               bank_ready;
  logic [1:0][LINE_BITS-2:0] bank_line;
  logic                     write_bank;
  logic                     line_ok;
  logic [LINE_BITS-1:0]     new_line;
  logic                     append_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_line <= free_line;
  end

  assign returned_onehot = SEGMENT_LINES'(1) << returned_line[SEGMENT_BITS-1:0];

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic returned_here;

    assign found_onehot[k] = first_free(free_map[k]);
    assign candidate_load[k] = ~candidate_valid[k] | candidate_take[k];
    assign returned_here = returned & (returned_line[LINE_BITS-1:SEGMENT_BITS] == (LINE_BITS-SEGMENT_BITS)'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        free_map[k] <= '1;
        candidate_valid[k] <= 1'b0;
      end else begin
        free_map[k] <= (free_map[k] & ~(found_onehot[k] & {SEGMENT_LINES{candidate_load[k]}}))
                     | (returned_onehot & {SEGMENT_LINES{returned_here}});
        if (candidate_load[k]) begin
          candidate_valid[k] <= |free_map[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (candidate_load[k]) begin
        candidate_index[k] <= encode(found_onehot[k]);
      end
    end

    // a returned line must not be free already
    assert property (@(posedge clk) disable iff (rst || !checks_armed)
                     !returned_here || !free_map[k][returned_line[SEGMENT_BITS-1:0]]);
  end

  // per bank, two lines queued from the first segments holding a candidate
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BANK_SEGMENTS-1:0] valid;
    logic [GROUP_BITS-1:0]    first;
    logic [LINE_BITS-2:0]     line;
    logic                     refill;
    logic                     second_ready;
    logic [LINE_BITS-2:0]     second_line;
    logic                     taken;

    // the refill looks only at registered occupancy, so the late take never reaches the free map
    assign valid = candidate_valid[b*BANK_SEGMENTS +: BANK_SEGMENTS];
    assign first = lowest_one(GROUP_BITS'(valid));
    assign refill = ~second_ready & (|valid);
    assign candidate_take[b*BANK_SEGMENTS +: BANK_SEGMENTS] = first[BANK_SEGMENTS-1:0] & {BANK_SEGMENTS{refill}};

    always_comb begin
      line = '0;
      for (int s = 0; s < BANK_SEGMENTS; s++) begin
        line = line | ({BANK_SEGMENT_BITS'(s), candidate_index[b*BANK_SEGMENTS + s]} & {(LINE_BITS-1){first[s]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ready[b] <= 1'b0;
        second_ready <= 1'b0;
      end else begin
        bank_ready[b] <= second_ready | refill | (bank_ready[b] & ~taken);
        second_ready <= bank_ready[b] & ~taken & (second_ready | refill);
      end
    end

    always_ff @(posedge clk) begin
      if (taken | ~bank_ready[b]) begin
        bank_line[b] <= second_ready ? second_line : line;
      end
      if (~second_ready) begin
        second_line <= line;
      end
    end

    assign taken = append_fire & (write_bank == 1'(b));
  end

  // bank choice, away from the bank that the distributor reads in this cycle
  // the banks need no balancing, because reads fall on the bank that holds the older writes
  always_comb begin
    if (rd_busy_valid) begin
      write_bank = ~rd_busy_bank;
    end else begin
      write_bank = ~bank_ready[0];
    end
  end

  assign line_ok = bank_ready[write_bank];
  assign new_line = {write_bank, bank_line[write_bank]};

  // pairing of aw and w
  logic pair;
  logic write_fire;
  logic drop_beat;
  logic unsupported_fire;

  assign pair = aw_valid & w_valid;
  assign lk_valid = pair & aw_supported & line_ok;
  assign write_fire = lk_valid & lk_ready;
  assign drop_beat = pair & ~aw_supported & ~w_last;
  assign unsupported_fire = pair & ~aw_supported & w_last & line_ok;
  assign append_fire = write_fire | unsupported_fire;
  assign aw_take = append_fire;
  assign w_take = write_fire | drop_beat | unsupported_fire;

  assign lk_page = aw_page;

  // buffer write
  assign wr_valid = write_fire;
  assign wr_line = new_line;
  assign wr_data = w_data;
  assign wr_strb = w_strb;

  // writes wait here for their tracker entry
  logic [RESULT_DELAY-1:0]                         shadow_valid;
  logic [RESULT_DELAY-1:0]                         shadow_lookup;
  logic [RESULT_DELAY-1:0][LINE_BITS-1:0]          shadow_line;
  logic [RESULT_DELAY-1:0][GLOBAL_STREAM_BITS-1:0] shadow_stream;
  logic [RESULT_DELAY-1:0][RESIDUAL_BITS-1:0]      shadow_residual;
  logic [RESULT_DELAY-1:0][OFFSET_BITS-1:0]        shadow_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid[0] <= append_fire;
      for (int i = 1; i < RESULT_DELAY; i++) begin
        shadow_valid[i] <= shadow_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_fire) begin
      shadow_lookup[0] <= aw_supported;
      shadow_line[0] <= new_line;
      shadow_stream[0] <= aw_stream;
      shadow_residual[0] <= aw_residual;
      shadow_offset[0] <= aw_offset;
    end
    for (int i = 1; i < RESULT_DELAY; i++) begin
      if (shadow_valid[i-1]) begin
        shadow_lookup[i] <= shadow_lookup[i-1];
        shadow_line[i] <= shadow_line[i-1];
        shadow_stream[i] <= shadow_stream[i-1];
        shadow_residual[i] <= shadow_residual[i-1];
        shadow_offset[i] <= shadow_offset[i-1];
      end
    end
  end

  // the tracker answers every accepted lookup a fixed two cycles later
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
                   res_valid == (shadow_valid[RESULT_DELAY-1] & shadow_lookup[RESULT_DELAY-1]));

  // append to the stream lists
  always_ff @(posedge clk) begin
    if (rst) begin
      ap_valid <= 1'b0;
      writes_in <= 1'b0;
    end else begin
      ap_valid <= shadow_valid[RESULT_DELAY-1];
      writes_in <= append_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_valid[RESULT_DELAY-1]) begin
      ap_stream <= shadow_stream[RESULT_DELAY-1];
      ap_line <= shadow_line[RESULT_DELAY-1];
      ap_residual <= shadow_residual[RESULT_DELAY-1];
      ap_offset <= shadow_offset[RESULT_DELAY-1];
      ap_unsupported <= ~shadow_lookup[RESULT_DELAY-1];
      ap_entry <= shadow_lookup[RESULT_DELAY-1] ? res_entry : '0;
    end
  end

endmodule
