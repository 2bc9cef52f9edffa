module wtb_lists
  import wtb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     ap_valid,
  input  logic [STREAM_BITS+1:0]   ap_stream,
  input  logic [LINE_BITS-1:0]     ap_line,
  input  logic [RESIDUAL_BITS-1:0] ap_residual,
  input  logic [OFFSET_BITS-1:0]   ap_offset,
  input  logic [ENTRY_BITS-1:0]    ap_entry,
  input  logic                     ap_unsupported,

  input  logic                     pop_valid,
  input  logic [STREAM_BITS+1:0]   pop_stream,

  output logic [ALL_STREAMS-1:0]   head_valid,
  output logic [LINE_BITS-1:0]     head_line [ALL_STREAMS],
  output logic [ENTRY_BITS-1:0]    head_entry [ALL_STREAMS],
  output logic [RESIDUAL_BITS-1:0] head_residual [ALL_STREAMS],
  output logic [OFFSET_BITS-1:0]   head_offset [ALL_STREAMS],
  output logic                     head_unsupported [ALL_STREAMS]
);

  // Checks are armed once reset has been seen, since from an arbitrary power-up state the
  // registers hold anything until the reset synchronizers have passed the reset on.
  bit checks_armed = 1'b0;
  always @(posedge clk) if (rst) checks_armed <= 1'b1;

  localparam int GLOBAL_STREAM_BITS = STREAM_BITS + 2;
  localparam int READ_GROUPS = 16;
  localparam int GROUP_BITS = $clog2(READ_GROUPS);
  localparam int GROUP_ROWS = LINES / READ_GROUPS;
  localparam int GROUP_ROW_BITS = $clog2(GROUP_ROWS);
  localparam int ROW_LOW_BITS = GROUP_ROW_BITS / 2;
  localparam int ROW_HIGH_BITS = GROUP_ROW_BITS - ROW_LOW_BITS;

  typedef struct packed {
    logic                     unsupported;
    logic [ENTRY_BITS-1:0]    entry;
    logic [OFFSET_BITS-1:0]   offset;
    logic [RESIDUAL_BITS-1:0] residual;
  } fields_t;

  typedef struct packed {
    fields_t              fields;
    logic [LINE_BITS-1:0] next;
  } row_t;

  // per-stream list state
  logic [ALL_STREAMS-1:0]                nonempty;
  logic [ALL_STREAMS-1:0]                head_ready;
  logic [ALL_STREAMS-1:0]                has_next;
  logic [ALL_STREAMS-1:0][LINE_BITS-1:0] head_next;
  logic [ALL_STREAMS-1:0][LINE_BITS-1:0] tail;

  // appends are registered here, the tail they link being looked up on the way in
  logic [ALL_STREAMS-1:0]        ap_select;
  logic [LINE_BITS-1:0]          ap_tail;
  logic                          append_valid;
  logic [GLOBAL_STREAM_BITS-1:0] append_stream;
  logic [LINE_BITS-1:0]          append_line;
  fields_t                       append_fields;
  logic                          ap_nonempty;
  logic                          link_enable;
  logic [LINE_BITS-1:0]          link_target;
  logic [ALL_STREAMS-1:0]        append_select;

  always_comb begin
    for (int s = 0; s < ALL_STREAMS; s++) begin
      ap_select[s] = ap_stream == GLOBAL_STREAM_BITS'(s);
    end
  end

  always_comb begin
    ap_tail = '0;
    for (int s = 0; s < ALL_STREAMS; s++) begin
      ap_tail = ap_tail | (tail[s] & {LINE_BITS{ap_select[s]}});
    end
  end

  // a link written into the line of a head popped in the meantime is harmless,
  // because that row is written again before it is read
  assign ap_nonempty = |(nonempty & ap_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= ap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ap_valid) begin
      append_stream <= ap_stream;
      append_line <= ap_line;
      append_fields <= '{unsupported: ap_unsupported, entry: ap_entry, offset: ap_offset, residual: ap_residual};
      if (append_valid & (append_stream == ap_stream)) begin
        link_enable <= 1'b1;
        link_target <= append_line;
      end else begin
        link_enable <= ap_nonempty;
        link_target <= ap_tail;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < ALL_STREAMS; s++) begin
      append_select[s] = append_valid & (append_stream == GLOBAL_STREAM_BITS'(s));
    end
  end

  // line table, fields and link pointer of each row behind their own clock gates
  logic [READ_GROUPS-1:0]                 fields_group;
  logic [GROUP_ROWS-1:0]                  fields_row;
  logic [READ_GROUPS-1:0]                 link_group;
  logic [GROUP_ROWS-1:0]                  link_row;
  row_t [READ_GROUPS-1:0][GROUP_ROWS-1:0] table_row;

  always_comb begin
    for (int g = 0; g < READ_GROUPS; g++) begin
      fields_group[g] = append_valid & (append_line[LINE_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g));
      link_group[g] = append_valid & link_enable & (link_target[LINE_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g));
    end
    for (int r = 0; r < GROUP_ROWS; r++) begin
      fields_row[r] = append_line[GROUP_ROW_BITS-1:0] == GROUP_ROW_BITS'(r);
      link_row[r] = link_target[GROUP_ROW_BITS-1:0] == GROUP_ROW_BITS'(r);
    end
  end

  for (genvar r = 0; r < LINES; r++) begin : g_row
    logic                 fields_clk;
    logic                 next_clk;
    fields_t              fields;
    logic [LINE_BITS-1:0] next;

    wtb_clk_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_group[r / GROUP_ROWS] & fields_row[r % GROUP_ROWS]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    wtb_clk_gate u_next_gate (
      .clk         (clk),
      .enable      (link_group[r / GROUP_ROWS] & link_row[r % GROUP_ROWS]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= append_fields;
    end

    always_ff @(posedge next_clk) begin
      next <= append_line;
    end

    assign table_row[r / GROUP_ROWS][r % GROUP_ROWS] = '{fields: fields, next: next};
  end

  // refill read, issued at a pop whose head has a successor
  logic [ALL_STREAMS-1:0]        pop_select;
  logic                          pop_has_next;
  logic [LINE_BITS-1:0]          pop_next;
  logic                          read_valid;
  logic [GLOBAL_STREAM_BITS-1:0] read_stream;
  logic [LINE_BITS-1:0]          read_line;
  logic [(1 << ROW_HIGH_BITS)-1:0] read_row_high;
  logic [(1 << ROW_LOW_BITS)-1:0]  read_row_low;
  logic [GROUP_ROWS-1:0]         read_row_select;
  logic [ALL_STREAMS-1:0]        read_select;
  logic [LINE_BITS-1:0]          read_tail;
  logic                          read_open;
  logic [READ_GROUPS-1:0][$bits(row_t)-1:0] read_part;
  logic                          load_valid;
  logic [GLOBAL_STREAM_BITS-1:0] load_stream;
  logic [LINE_BITS-1:0]          load_line;
  logic [READ_GROUPS-1:0]        load_group_select;
  logic                          load_open;
  logic                          load_bypass;
  logic [LINE_BITS-1:0]          load_bypass_line;
  row_t [READ_GROUPS-1:0]        load_part;
  row_t                          load_row;
  logic                          load_has_next;
  logic [LINE_BITS-1:0]          load_next;
  logic                          append_to_read;
  logic                          append_to_load;

  always_comb begin
    for (int s = 0; s < ALL_STREAMS; s++) begin
      pop_select[s] = pop_valid & (pop_stream == GLOBAL_STREAM_BITS'(s));
      read_select[s] = read_stream == GLOBAL_STREAM_BITS'(s);
    end
  end

  always_comb begin
    pop_next = '0;
    read_tail = '0;
    for (int s = 0; s < ALL_STREAMS; s++) begin
      pop_next = pop_next | (head_next[s] & {LINE_BITS{pop_select[s]}});
      read_tail = read_tail | (tail[s] & {LINE_BITS{read_select[s]}});
    end
  end

  assign pop_has_next = |(has_next & pop_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_valid <= pop_has_next;
      load_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      read_stream <= pop_stream;
      read_line <= pop_next;
      for (int i = 0; i < (1 << ROW_HIGH_BITS); i++) begin
        read_row_high[i] <= pop_next[GROUP_ROW_BITS-1 -: ROW_HIGH_BITS] == ROW_HIGH_BITS'(i);
      end
      for (int i = 0; i < (1 << ROW_LOW_BITS); i++) begin
        read_row_low[i] <= pop_next[ROW_LOW_BITS-1:0] == ROW_LOW_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < GROUP_ROWS; r++) begin
      read_row_select[r] = read_row_high[r >> ROW_LOW_BITS] & read_row_low[r % (1 << ROW_LOW_BITS)];
    end
  end

  always_comb begin
    for (int g = 0; g < READ_GROUPS; g++) begin
      read_part[g] = '0;
      for (int r = 0; r < GROUP_ROWS; r++) begin
        read_part[g] = read_part[g] | (table_row[g][r] & {$bits(row_t){read_row_select[r]}});
      end
    end
  end

  // a successor that is still the tail has no link in the table yet, so the append that links it is caught here
  assign read_open = read_tail == read_line;
  assign append_to_read = append_valid & (append_stream == read_stream);
  assign append_to_load = append_valid & (append_stream == load_stream);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      load_stream <= read_stream;
      load_line <= read_line;
      for (int g = 0; g < READ_GROUPS; g++) begin
        load_group_select[g] <= read_line[LINE_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g);
      end
      load_open <= read_open & ~append_to_read;
      load_bypass <= read_open & append_to_read;
      load_bypass_line <= append_line;
      load_part <= read_part;
    end
  end

  always_comb begin
    load_row = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      load_row = load_row | (load_part[g] & {$bits(row_t){load_group_select[g]}});
    end
  end
  assign load_has_next = ~load_open | append_to_load;

  always_comb begin
    if (load_open) begin
      load_next = append_line;
    end else if (load_bypass) begin
      load_next = load_bypass_line;
    end else begin
      load_next = load_row.next;
    end
  end

  // streams
  for (genvar s = 0; s < ALL_STREAMS; s++) begin : g_stream
    logic ap_here;
    logic pop_here;
    logic load_here;
    logic start_head;
    logic link_head;

    assign ap_here = append_select[s];
    assign pop_here = pop_select[s];
    assign load_here = load_valid & (load_stream == GLOBAL_STREAM_BITS'(s));
    assign start_head = ap_here & (~nonempty[s] | (pop_here & ~has_next[s]));
    // has_next stays set through a refill, so a refill never takes this path
    assign link_head = ap_here & nonempty[s] & ~has_next[s] & ~pop_here;

    // a popped head is not offered again in its own cycle
    assign head_valid[s] = head_ready[s] & ~pop_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        nonempty[s] <= 1'b0;
        head_ready[s] <= 1'b0;
        has_next[s] <= 1'b0;
      end else begin
        if (ap_here) begin
          nonempty[s] <= 1'b1;
        end else if (pop_here & ~has_next[s]) begin
          nonempty[s] <= 1'b0;
        end

        if (start_head | load_here) begin
          head_ready[s] <= 1'b1;
        end else if (pop_here) begin
          head_ready[s] <= 1'b0;
        end

        if (start_head) begin
          has_next[s] <= 1'b0;
        end else if (load_here) begin
          has_next[s] <= load_has_next;
        end else if (link_head) begin
          has_next[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ap_here) begin
        tail[s] <= append_line;
      end

      if (load_here) begin
        head_next[s] <= load_next;
      end else if (link_head) begin
        head_next[s] <= append_line;
      end
    end

    always_ff @(posedge clk) begin
      if (start_head) begin
        head_line[s] <= append_line;
        head_entry[s] <= append_fields.entry;
        head_residual[s] <= append_fields.residual;
        head_offset[s] <= append_fields.offset;
        head_unsupported[s] <= append_fields.unsupported;
      end else if (load_here) begin
        head_line[s] <= load_line;
        head_entry[s] <= load_row.fields.entry;
        head_residual[s] <= load_row.fields.residual;
        head_offset[s] <= load_row.fields.offset;
        head_unsupported[s] <= load_row.fields.unsupported;
      end
    end
  end

  // the distributor pops only heads it was offered
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !pop_valid || head_ready[pop_stream]);

endmodule
