`timescale 1ns/100fs

module wtb_xsim_link #(
  parameter LINK = "lnk_",
  parameter REQUEST = "link_req",
  parameter ACK = "rate_ack"
) (
  input  logic         lclk_f,
  input  logic         lclk_h,
  input  logic         fab_released,
  input  logic         checking,
  output logic         lrst_n,
  output logic         released,
  input  logic         link_req,
  input  logic         rate_ack,
  input  logic         tx_valid,
  input  logic [9:0]   tx_seq,
  input  logic [255:0] tx_data,
  input  logic         rx_ready,
  input  logic         rxack_valid,
  input  logic         rxack_nak,
  input  logic [9:0]   rxack_seq
);

  localparam integer RESET_CYCLES = 4;
  localparam integer REQUEST_CYCLES = 64;
  localparam integer ATTEMPTS = 4;

  integer power_up_cycles;
  integer cycle;
  integer attempt;

  // power-up
  // Both link clocks run three cycles each before the first release, which the
  // specification takes as enough for the clock switch to settle.
  initial begin
    lrst_n = 1'b0;
    released = 1'b0;
    if (!$value$plusargs("reset_cycles=%d", power_up_cycles)) begin
      power_up_cycles = RESET_CYCLES;
    end
    fork
      repeat (power_up_cycles) @(posedge lclk_f);
      repeat (3) @(posedge lclk_h);
    join
    @(negedge lclk_f);
    lrst_n = 1'b1;
    released = 1'b1;
  end

  // link reset on request
  // The PHY answers link_req after the fab reset with a link reset, and resets the link
  // again while link_req stays 1.
  initial begin
    wait (fab_released === 1'b1 && released === 1'b1);
    cycle = 0;
    while (link_req !== 1'b1 && cycle < REQUEST_CYCLES) begin
      @(posedge lclk_f);
      cycle = cycle + 1;
    end
    if (link_req !== 1'b1) begin
      error($sformatf("%s was %b, not 1, after the fab reset", REQUEST, link_req));
    end else begin
      attempt = 0;
      while (link_req === 1'b1 && attempt < ATTEMPTS) begin
        @(negedge lclk_f);
        lrst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge lclk_f);
        @(negedge lclk_f);
        expect_value($sformatf("%stx_valid", LINK), tx_valid, 0, "in the link reset");
        expect_value($sformatf("%srx_ready", LINK), rx_ready, 0, "in the link reset");
        expect_value($sformatf("%srxack_valid", LINK), rxack_valid, 0, "in the link reset");
        lrst_n = 1'b1;
        cycle = 0;
        while (link_req === 1'b1 && cycle < REQUEST_CYCLES) begin
          @(posedge lclk_f);
          cycle = cycle + 1;
        end
        attempt = attempt + 1;
      end
      if (link_req !== 1'b0) begin
        error($sformatf("%s was %b after %0d link resets", REQUEST, link_req, attempt));
      end else if (attempt > 1) begin
        $display("note: %s fell only after %0d link resets", REQUEST, attempt);
      end
    end
  end

  // link side outputs
  always @(negedge lclk_f) begin
    if (checking) begin
      check(REQUEST, link_req);
      check(ACK, rate_ack);
      check($sformatf("%stx_valid", LINK), tx_valid);
      check($sformatf("%srx_ready", LINK), rx_ready);
      check($sformatf("%srxack_valid", LINK), rxack_valid);
      check($sformatf("%srxack_nak", LINK), rxack_nak);
      if (rxack_valid === 1'b1) begin
        check($sformatf("%srxack_seq", LINK), rxack_seq);
      end
      if (tx_valid === 1'b1) begin
        check($sformatf("%stx_seq", LINK), tx_seq);
        check($sformatf("%stx_data", LINK), tx_data);
      end
    end
  end

  task automatic check(input string name, input logic [255:0] value);
    monitor.check(name, value);
  endtask

  task automatic expect_value(input string name, input logic [255:0] value,
                              input logic [255:0] expected, input string when);
    monitor.expect_value(name, value, expected, when);
  endtask

  task automatic error(input string text);
    monitor.error(text);
  endtask

endmodule
