{
  "top": "btu",
  "files": [
    "rtl/btu_sync.sv",
    "rtl/btu_reset_sync.sv",
    "rtl/btu_clock_gate.sv",
    "rtl/btu_sram_2p512x32.sv",
    "rtl/btu_timestamp.sv",
    "rtl/btu_capture.sv",
    "rtl/btu_compressor.sv",
    "rtl/btu_trace_fifo.sv",
    "rtl/btu_prefetch.sv",
    "rtl/btu_packer.sv",
    "rtl/btu_frame_out.sv",
    "rtl/btu_config.sv",
    "rtl/btu_regs.sv",
    "rtl/btu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_mac",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btu_tb",
    "files": [
      "tb/btu_tb_pkg.sv",
      "tb/btu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=regs",
      "+test=overflow",
      "+test=records",
      "+test=filters",
      "+test=flush",
      "+test=stall",
      "+test=resets",
      "+test=reset_settings",
      "+test=reset_buffers",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/records.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packer_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
