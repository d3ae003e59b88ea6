{
  "top": "rrp",
  "files": [
    "rtl/rrp_pkg.sv",
    "rtl/rrp_apb_bridge.sv",
    "rtl/rrp_clock_gate.sv",
    "rtl/rrp_clock_mux.sv",
    "rtl/rrp_core_front.sv",
    "rtl/rrp_decode_lane.sv",
    "rtl/rrp_dfi_front.sv",
    "rtl/rrp_dispatch.sv",
    "rtl/rrp_fifo.sv",
    "rtl/rrp_gf_inv.sv",
    "rtl/rrp_gf_mul.sv",
    "rtl/rrp_occ.sv",
    "rtl/rrp_regfile_64x64.sv",
    "rtl/rrp_regs.sv",
    "rtl/rrp_reorder.sv",
    "rtl/rrp_reorder_log.sv",
    "rtl/rrp_reorder_outbuf.sv",
    "rtl/rrp_replay.sv",
    "rtl/rrp_reset_sync.sv",
    "rtl/rrp_sram_256x32.sv",
    "rtl/rrp_sram_256x64.sv",
    "rtl/rrp_sram_64x256.sv",
    "rtl/rrp_sync.sv",
    "rtl/rrp_sync_word.sv",
    "rtl/rrp_test_clock_mux.sv",
    "rtl/rrp_writeback.sv",
    "rtl/rrp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.740741,
      "target_ns": 0.740741
    },
    {
      "port": "dfi_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrp_tb",
    "files": [
      "tb/rrp_tb_pkg.sv",
      "tb/rrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=symbols",
      "+test=crc",
      "+test=stale",
      "+test=banks",
      "+test=slots",
      "+test=backpressure",
      "+test=core_reset",
      "+test=dfi_reset",
      "+test=resets",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrp_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rrp_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
