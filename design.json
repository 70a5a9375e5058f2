{
  "top": "vce",
  "files": [
    "rtl/vce_pkg.sv",
    "rtl/vce.sv",
    "rtl/vce_align.sv",
    "rtl/vce_clock_gate.sv",
    "rtl/vce_cmdq.sv",
    "rtl/vce_csr.sv",
    "rtl/vce_dispatch.sv",
    "rtl/vce_dispatch_port.sv",
    "rtl/vce_extract.sv",
    "rtl/vce_mbist.sv",
    "rtl/vce_merge.sv",
    "rtl/vce_merge_decode.sv",
    "rtl/vce_merge_first.sv",
    "rtl/vce_ntf.sv",
    "rtl/vce_qctx.sv",
    "rtl/vce_rd.sv",
    "rtl/vce_reset_sync.sv",
    "rtl/vce_session.sv",
    "rtl/vce_sram_128x64.sv",
    "rtl/vce_sram_256x128.sv",
    "rtl/vce_sram_64x256.sv",
    "rtl/vce_sync.sv",
    "rtl/vce_tap.sv",
    "rtl/vce_walker.sv",
    "rtl/vce_wr.sv",
    "rtl/vce_wr_first.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vce_tb",
    "files": [
      "model/vce_ref.sv",
      "tb/vce_tb_pkg.sv",
      "tb/vce_tb_axi_read.sv",
      "tb/vce_tb_axi_write.sv",
      "tb/vce_tb_engine.sv",
      "tb/vce_tb_hold.sv",
      "tb/vce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=services",
      "+test=errors",
      "+test=backpressure",
      "+test=control",
      "+test=tap_mbist",
      "+test=resets",
      "+test=review",
      "+test=single",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vce_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/vce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_request",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
