`timescale 1ns/1ps

module wtb_scan_tb;

  localparam integer CHAINS = 8;
  localparam integer PATTERN = 64;
  localparam integer MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  reg scan_clk;
  reg scan_mode;
  reg scan_en;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  integer cycles [0:CHAINS-1];
  integer flops [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer seed;
  integer value;
  integer longest;
  integer cycle;
  integer chain;
  integer failed;
  reg expected;

  // Only the scan ports are driven. The functional clocks float, which the test muxes ignore
  // while scan_mode is 1.
  `DUT dut (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // expected lengths from the stitch report
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("cycles%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d has no length from the stitch report", chain);
        $finish;
      end
      cycles[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("flops%0d=%%d", chain), value));
      flops[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value;
      if (cycles[chain] < 1 || cycles[chain] + PATTERN > MAX_CYCLES) begin
        $display("FAIL chain %0d has an unusable length of %0d cycles", chain, cycles[chain]);
        $finish;
      end
      if (cycles[chain] > longest) begin
        longest = cycles[chain];
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
    end
  end

  // shift
  // scan_in changes 1 ns after each rising edge, and scan_out is sampled 1 ns before the next.
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #1;
    @(posedge scan_clk);
    for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #(PERIOD - 2.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= cycles[chain] && cycle < cycles[chain] + PATTERN) begin
          expected = pattern[cycle - cycles[chain]][chain] ^ (inverted[chain] != 0);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      @(posedge scan_clk);
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d cycles, PASS", chain, flops[chain], cycles[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d cycles, FAIL (%0d of %0d bits wrong, first in cycle %0d)",
          chain, flops[chain], cycles[chain], errors[chain], PATTERN, first_error[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
