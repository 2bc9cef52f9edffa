`timescale 1ns/1ps

module wtb_axi_master (
  input  logic         clk,
  input  logic         in_reset,
  output logic         awvalid,
  output logic [7:0]   awid,
  output logic [47:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  input  logic         awready,
  output logic         wvalid,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,
  output logic         wlast,
  input  logic         wready,
  input  logic         bvalid,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  output logic         bready,
  output logic         idle
);

  import wtb_ref_pkg::*;

  wtb_write aw_queue [$];
  wtb_write w_queue [$];
  wtb_write aw_current;
  wtb_write w_current;
  int w_beat = 0;
  bit b_waiting = 0;
  bit [9:0] b_last = '0;

  initial begin
    idle = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
  end

  always @(posedge clk) begin
    #0.1;
    drive();
    #0.05;
    sample();
  end

  function automatic void drive();
    if (in_reset) begin
      aw_queue.delete();
      w_queue.delete();
      aw_current = null;
      w_current = null;
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      b_waiting = 0;
      idle = 1'b1;
      return;
    end

    // refill from the test, or from the generator
    if (model.axi_pending.size() == 0 && model.traffic_on && aw_queue.size() < 2) begin
      if (int'($urandom_range(999)) < model.issue_permille) begin
        model.axi_pending.push_back(model.random_write());
      end
    end
    if (model.axi_pending.size() > 0 && aw_queue.size() < 2 && w_queue.size() < 4) begin
      wtb_write w;
      w = model.axi_pending.pop_front();
      aw_queue.push_back(w);
      w_queue.push_back(w);
    end

    if (aw_current == null && aw_queue.size() > 0) begin
      aw_current = aw_queue.pop_front();
    end
    awvalid = aw_current != null;
    if (aw_current != null) begin
      awid = aw_current.id;
      awaddr = aw_current.addr;
      awlen = aw_current.len;
      awsize = aw_current.size;
      awburst = aw_current.burst;
    end

    if (w_current == null && w_queue.size() > 0) begin
      w_current = w_queue.pop_front();
      w_beat = 0;
    end
    wvalid = w_current != null;
    if (w_current != null) begin
      wdata = w_current.data;
      wstrb = w_current.strobes;
      if (w_beat > 0) begin
        wdata = {w_current.data[255:0], w_current.data[511:256]};
      end
      wlast = (w_beat == w_current.beats() - 1);
    end

    bready = !model.bready_low && int'($urandom_range(999)) < model.bready_permille;
  endfunction

  function automatic void sample();
    if (in_reset) begin
      return;
    end
    if (awvalid && awready === 1'b1) begin
      model.aw_accepted(aw_current);
      aw_current = null;
    end else if (awvalid) begin
      model.aw_stall_cycles++;
    end
    if (wvalid && wready === 1'b1) begin
      w_beat++;
      if (wlast) begin
        model.w_writes++;
        w_current = null;
      end
    end

    // a response once shown stays until taken
    if (b_waiting && (bvalid !== 1'b1 || {bid, bresp} != b_last)) begin
      model.fail($sformatf("B channel changed before BREADY (bvalid %b bid %h bresp %b)", bvalid, bid, bresp));
    end
    b_waiting = 0;
    if (bvalid === 1'b1) begin
      if (bready) begin
        model.b_response(bid, bresp);
      end else begin
        b_waiting = 1;
        b_last = {bid, bresp};
      end
    end
    idle = aw_current == null && w_current == null && aw_queue.size() == 0 && w_queue.size() == 0;
  endfunction

endmodule
