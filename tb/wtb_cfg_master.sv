`timescale 1ns/1ps

module wtb_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  import wtb_ref_pkg::*;

  localparam int ACK_LIMIT = 16;

  // a slow master keeps cfg_req high for a while after it has taken cfg_ack
  int hold_after_ack = 0;
  real ack_ns = 0.0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
  end

  // four-phase access, abandoned when cfg_rst_n falls
  // with immediate set, the caller is already 1 ns after a cfg_clk edge
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] value, input bit immediate, output bit [31:0] result, output bit completed);
    int count;
    int limit;

    // the front end itself leaves reset a few cycles after the first one
    limit = immediate ? ACK_LIMIT + 4 : ACK_LIMIT;
    completed = 0;
    result = '0;
    if (!immediate) begin
      @(posedge clk);
      #1.0;
    end
    if (!rst_n) begin
      return;
    end
    req = 1'b1;
    we = write;
    addr = address;
    wdata = value;
    count = 0;
    forever begin
      @(posedge clk);
      #1.0;
      if (!rst_n) begin
        req = 1'b0;
        return;
      end
      if (ack === 1'b1) begin
        break;
      end
      count++;
      if (count == limit) begin
        model.fail($sformatf("register %h: no cfg_ack after %0d cycles", address, limit));
        req = 1'b0;
        return;
      end
    end
    result = rdata;
    ack_ns = $realtime;
    repeat (hold_after_ack) begin
      @(posedge clk);
      #1.0;
    end
    req = 1'b0;
    count = 0;
    forever begin
      @(posedge clk);
      #1.0;
      if (!rst_n || ack !== 1'b1) begin
        break;
      end
      count++;
      if (count == ACK_LIMIT) begin
        model.fail($sformatf("register %h: cfg_ack stays high after cfg_req fell", address));
        return;
      end
    end
    completed = 1;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] result);
    bit completed;
    access(1'b0, address, '0, 1'b0, result, completed);
    if (!completed) begin
      model.fail($sformatf("register %h: read not completed", address));
    end
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] result;
    bit completed;
    access(1'b1, address, value, 1'b0, result, completed);
    if (!completed) begin
      model.fail($sformatf("register %h: write not completed", address));
    end
  endtask

  task automatic expect_value(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string name);
    bit [31:0] result;
    read(address, result);
    if ((result & mask) != (value & mask)) begin
      model.fail($sformatf("register %s reads %h, expected %h under mask %h", name, result, value, mask));
    end
  endtask

endmodule
