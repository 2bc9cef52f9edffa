{
  "top": "wtb_chan",
  "files": [
    "rtl/wtb_pkg.sv",
    "rtl/wtb_sync.sv",
    "rtl/wtb_rst_sync.sv",
    "rtl/wtb_clk_gate.sv",
    "rtl/wtb_clk_test_mux.sv",
    "rtl/wtb_clk_switch.sv",
    "rtl/wtb_dsc_queue.sv",
    "rtl/wtb_pack.sv",
    "rtl/wtb_windows.sv",
    "rtl/wtb_ring_ram.sv",
    "rtl/wtb_ring.sv",
    "rtl/wtb_ret_fifo.sv",
    "rtl/wtb_link_tx.sv",
    "rtl/wtb_link_rx.sv",
    "rtl/wtb_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "lclk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_h",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wtb_tb",
    "files": [
      "rtl/wtb_sram_256x128.sv",
      "rtl/wtb_sram_256x64.sv",
      "rtl/wtb_wbuf.sv",
      "rtl/wtb_ingress.sv",
      "rtl/wtb_lists.sv",
      "rtl/wtb_xlate_entry.sv",
      "rtl/wtb_xlate.sv",
      "rtl/wtb_dist.sv",
      "rtl/wtb_ret.sv",
      "rtl/wtb_regs.sv",
      "rtl/wtb_top.sv",
      "model/wtb_ref_pkg.sv",
      "tb/models/fakeregfile_64x64.v",
      "tb/wtb_axi_master.sv",
      "tb/wtb_cfg_master.sv",
      "tb/wtb_phy.sv",
      "tb/wtb_host.sv",
      "tb/wtb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_half",
      "+test=rate_switch",
      "+test=nak_replay",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=reset_cfg",
      "+test=tracker_cases",
      "+test=saturate_channel",
      "+test=bready_stall",
      "+test=fault_pages",
      "+test=model_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wtb_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wtb_chan/config.mk",
    "sdc": [
      "constraints/wtb_chan/full.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
