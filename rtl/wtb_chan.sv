module wtb_chan import wtb_pkg::*; (
  input  logic                 fab_clk,
  input  logic                 fab_rst,
  input  logic                 lclk_f,
  input  logic                 lclk_h,
  input  logic                 lrst_n,
  input  logic                 phy_rate_half,
  output logic                 rate_ack,
  output logic                 link_req,
  input  logic                 dsc_valid,
  input  logic [1:0]           dsc_kind,
  input  logic [DSC_BITS-1:0]  dsc_data,
  output logic [STREAMS-1:0]   dsc_credit,
  output logic                 dsc_pop,
  output logic                 ret_valid,
  output logic [REC_BITS-1:0]  ret_data,
  input  logic                 ret_credit,
  input  logic [9:0]           set_window,
  output logic [FLIT_BITS-1:0] lnk_tx_data,
  output logic [SEQ_BITS-1:0]  lnk_tx_seq,
  output logic                 lnk_tx_valid,
  input  logic                 lnk_tx_ready,
  input  logic [FLIT_BITS-1:0] lnk_rx_data,
  input  logic                 lnk_rx_valid,
  output logic                 lnk_rx_ready,
  input  logic                 lnk_txack_valid,
  input  logic                 lnk_txack_nak,
  input  logic [SEQ_BITS-1:0]  lnk_txack_seq,
  output logic                 lnk_rxack_valid,
  output logic                 lnk_rxack_nak,
  output logic [SEQ_BITS-1:0]  lnk_rxack_seq,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int FREE_BITS = $clog2(RET_FIFO_DEPTH) + 1;

  // The request to the link side stays low for this many cycles after a fab reset, so that
  // it is low for longer than the muxed link clock can stop and the link side forgets any
  // request of before the reset.
  localparam int CLEAR_CYCLES = 24;
  localparam int CLEAR_BITS = $clog2(CLEAR_CYCLES);

  logic fab_clock;
  logic switched_clock;
  logic link_clock;

  logic                fab_reset;
  logic                dsc_valid_q;
  logic [1:0]          dsc_kind_q;
  logic [DSC_BITS-1:0] dsc_data_q;
  logic                ret_credit_q;
  logic [9:0]          set_window_q;

  logic                   link_hold;
  logic                   link_request;
  logic                   link_release;
  logic [CLEAR_BITS-1:0]  clear_count;
  logic                   ring_reset_seen;
  logic                   link_reset_seen;
  logic                   fab_ring_reset;
  logic                   run;

  logic link_rst;
  logic hold_seen;
  logic request_seen;
  logic link_armed;
  logic link_ring_reset;
  logic link_in_reset;
  logic link_reset;

  logic                       head_valid;
  logic [DSC_QUEUE_DEPTH-1:0] read_select;
  logic [1:0]                 entry_kind [DSC_QUEUE_DEPTH];
  logic [DSC_BITS-1:0]        entry_data [DSC_QUEUE_DEPTH];
  logic                       head_pop;
  logic                       write_popped;
  logic [STREAM_BITS-1:0]     popped_stream;
  logic [TAG_BITS-1:0]        popped_tag;
  logic                       flit_valid;
  logic [FLIT_BITS-1:0]       flit;
  logic                       ring_ready;

  logic                     ring_read_enable;
  logic [5:0]               ring_read_address;
  logic [FLIT_BITS-1:0]     ring_flit;
  logic [RING_PTR_BITS-1:0] written_pointer;
  logic [RING_PTR_BITS-1:0] release_pointer;

  logic                 push_valid;
  logic [REC_BITS-1:0]  push_record;
  logic [FREE_BITS-1:0] fifo_free;
  logic                 record_valid;
  logic [REC_BITS-1:0]  record;
  logic                 record_pop;

  // clock roots
  wtb_clk_test_mux u_fab_test_mux (
    .func_clk  (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fab_clock)
  );

  wtb_clk_switch u_clk_switch (
    .lclk_f        (lclk_f),
    .lclk_h        (lclk_h),
    .phy_rate_half (phy_rate_half),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rate_ack      (rate_ack),
    .clk_out       (switched_clock)
  );

  wtb_clk_test_mux u_link_test_mux (
    .func_clk  (switched_clock),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (link_clock)
  );

  // fabric pin registers
  always_ff @(posedge fab_clock) begin
    fab_reset <= fab_rst;
    dsc_valid_q <= dsc_valid;
    dsc_kind_q <= dsc_kind;
    dsc_data_q <= dsc_data;
    ret_credit_q <= ret_credit;
    set_window_q <= set_window;
  end

  // After a fab reset the link layer is held idle, and the ring and return FIFO pointers
  // are kept until the link side reports that it holds its own in reset for a link reset
  // that began after the fab reset ended. Both sides then start from zero.
  always_ff @(posedge fab_clock) begin
    if (fab_reset) begin
      link_hold <= 1'b1;
      link_request <= 1'b0;
      link_release <= 1'b0;
      clear_count <= '0;
      link_req <= 1'b1;
    end else if (link_request) begin
      if (ring_reset_seen) begin
        link_request <= 1'b0;
        link_release <= 1'b1;
      end
    end else if (link_release) begin
      if (~ring_reset_seen & ~link_reset_seen) begin
        link_release <= 1'b0;
        link_hold <= 1'b0;
        link_req <= 1'b0;
      end
    end else if (link_hold) begin
      if (clear_count != CLEAR_BITS'(CLEAR_CYCLES - 1)) begin
        clear_count <= clear_count + 1'b1;
      end else if (~ring_reset_seen) begin
        link_request <= 1'b1;
      end
    end
  end

  assign fab_ring_reset = link_request & ring_reset_seen;
  assign run = ~link_hold;

  wtb_sync u_ring_reset_sync (
    .clk      (fab_clock),
    .rst      (1'b0),
    .data_in  (link_ring_reset),
    .data_out (ring_reset_seen)
  );

  wtb_sync u_link_reset_sync (
    .clk      (fab_clock),
    .rst      (1'b0),
    .data_in  (link_in_reset),
    .data_out (link_reset_seen)
  );

  // link resets
  wtb_rst_sync u_link_rst_sync (
    .clk      (link_clock),
    .rst_n_in (lrst_n),
    .rst_out  (link_rst)
  );

  wtb_sync u_hold_sync (
    .clk      (link_clock),
    .rst      (1'b0),
    .data_in  (link_hold),
    .data_out (hold_seen)
  );

  wtb_sync u_request_sync (
    .clk      (link_clock),
    .rst      (1'b0),
    .data_in  (link_request),
    .data_out (request_seen)
  );

  // The ring pointers are reset only by a link reset that the fab side has asked for, and
  // only at a fall of the link reset seen after the request, with the link out of reset in
  // between.
  always_ff @(posedge link_clock) begin
    link_armed <= request_seen & (link_armed | ~link_rst);
    link_ring_reset <= request_seen & (link_ring_reset | (link_armed & link_rst));
    link_in_reset <= link_rst;
    link_reset <= link_rst | hold_seen;
  end

  // descriptors
  wtb_dsc_queue u_dsc_queue (
    .clock       (fab_clock),
    .reset       (fab_reset),
    .push_valid  (dsc_valid_q),
    .push_kind   (dsc_kind_q),
    .push_data   (dsc_data_q),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .read_select (read_select),
    .entry_kind  (entry_kind),
    .entry_data  (entry_data),
    .dsc_pop     (dsc_pop)
  );

  wtb_pack u_pack (
    .clock         (fab_clock),
    .reset         (fab_reset),
    .run           (run),
    .head_valid    (head_valid),
    .read_select   (read_select),
    .entry_kind    (entry_kind),
    .entry_data    (entry_data),
    .ring_ready    (ring_ready),
    .pop           (head_pop),
    .write_popped  (write_popped),
    .popped_stream (popped_stream),
    .popped_tag    (popped_tag),
    .flit_valid    (flit_valid),
    .flit          (flit)
  );

  // replay ring
  wtb_ring u_ring (
    .fab_clock       (fab_clock),
    .fab_ring_reset  (fab_ring_reset),
    .write_valid     (flit_valid),
    .write_flit      (flit),
    .link_clock      (link_clock),
    .link_ring_reset (link_ring_reset),
    .read_enable     (ring_read_enable),
    .read_address    (ring_read_address),
    .release_pointer (release_pointer),
    .write_ready     (ring_ready),
    .read_flit       (ring_flit),
    .written_pointer (written_pointer)
  );

  // link side
  wtb_link_tx u_link_tx (
    .clock             (link_clock),
    .reset             (link_reset),
    .ring_reset        (link_ring_reset),
    .lnk_tx_ready      (lnk_tx_ready),
    .lnk_txack_valid   (lnk_txack_valid),
    .lnk_txack_nak     (lnk_txack_nak),
    .lnk_txack_seq     (lnk_txack_seq),
    .written_pointer   (written_pointer),
    .ring_flit         (ring_flit),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .release_pointer   (release_pointer),
    .lnk_tx_data       (lnk_tx_data),
    .lnk_tx_seq        (lnk_tx_seq),
    .lnk_tx_valid      (lnk_tx_valid)
  );

  wtb_link_rx u_link_rx (
    .clock           (link_clock),
    .reset           (link_reset),
    .lnk_rx_data     (lnk_rx_data),
    .lnk_rx_valid    (lnk_rx_valid),
    .fifo_free       (fifo_free),
    .lnk_rx_ready    (lnk_rx_ready),
    .lnk_rxack_valid (lnk_rxack_valid),
    .lnk_rxack_nak   (lnk_rxack_nak),
    .lnk_rxack_seq   (lnk_rxack_seq),
    .push_valid      (push_valid),
    .push_record     (push_record)
  );

  // return path
  wtb_ret_fifo u_ret_fifo (
    .link_clock      (link_clock),
    .link_ring_reset (link_ring_reset),
    .push_valid      (push_valid),
    .push_record     (push_record),
    .fab_clock       (fab_clock),
    .fab_ring_reset  (fab_ring_reset),
    .pop             (record_pop),
    .free_places     (fifo_free),
    .record_valid    (record_valid),
    .record          (record)
  );

  wtb_windows u_windows (
    .clock        (fab_clock),
    .reset        (fab_reset),
    .run          (run),
    .window       (set_window_q),
    .sent_valid   (write_popped),
    .sent_stream  (popped_stream),
    .sent_tag     (popped_tag),
    .record_valid (record_valid),
    .record       (record),
    .ret_credit   (ret_credit_q),
    .record_pop   (record_pop),
    .dsc_credit   (dsc_credit),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  // Scan chains are stitched on the placed database.
  assign scan_out = '0;

endmodule
