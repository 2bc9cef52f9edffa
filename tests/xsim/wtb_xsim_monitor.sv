`timescale 1ns/100fs

module wtb_xsim_monitor;

  localparam integer SIGNALS = 256;
  localparam integer PRINTED = 4;

  string names [0:SIGNALS-1];
  integer unknown [0:SIGNALS-1];
  realtime first_seen [0:SIGNALS-1];
  realtime last_seen [0:SIGNALS-1];
  integer used = 0;
  integer samples = 0;
  integer unknown_samples = 0;
  integer wrong = 0;

  function automatic integer find(input string name);
    integer index;
    for (index = 0; index < used; index = index + 1) begin
      if (names[index] == name) begin
        return index;
      end
    end
    if (used == SIGNALS) begin
      $display("FAIL more than %0d signals were unknown", SIGNALS);
      $finish;
    end
    names[used] = name;
    unknown[used] = 0;
    used = used + 1;
    return used - 1;
  endfunction

  // every bit must be 0 or 1
  task automatic check(input string name, input logic [255:0] value);
    integer index;
    samples = samples + 1;
    if (^value === 1'bx) begin
      index = find(name);
      if (unknown[index] == 0) begin
        first_seen[index] = $realtime;
      end
      last_seen[index] = $realtime;
      if (unknown[index] < PRINTED) begin
        $display("UNKNOWN %0.3f ns %s = %0h", $realtime, name, value);
      end
      unknown[index] = unknown[index] + 1;
      unknown_samples = unknown_samples + 1;
    end
  endtask

  // a value that the specification states
  task automatic expect_value(input string name, input logic [255:0] value,
                              input logic [255:0] expected, input string when);
    samples = samples + 1;
    if (value !== expected) begin
      $display("WRONG %0.3f ns %s = %0h %s, expected %0h", $realtime, name, value, when, expected);
      wrong = wrong + 1;
    end
  endtask

  task automatic error(input string text);
    $display("WRONG %0.3f ns %s", $realtime, text);
    wrong = wrong + 1;
  endtask

  task automatic finish_run;
    integer index;
    for (index = 0; index < used; index = index + 1) begin
      $display("unknown %s in %0d samples from %0.3f to %0.3f ns", names[index], unknown[index],
               first_seen[index], last_seen[index]);
    end
    $display("%0d samples, %0d unknown, %0d wrong", samples, unknown_samples, wrong);
    if (samples == 0 || unknown_samples != 0 || wrong != 0) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  endtask

endmodule
