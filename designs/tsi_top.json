{
  "top": "tsi_top",
  "files": [
    "rtl/tsi_aligner.sv",
    "rtl/tsi_axi_slave.sv",
    "rtl/tsi_calendar.sv",
    "rtl/tsi_clock_gate.sv",
    "rtl/tsi_config_stage.sv",
    "rtl/tsi_regfile_64x64.sv",
    "rtl/tsi_registers.sv",
    "rtl/tsi_reset.sv",
    "rtl/tsi_slice.sv",
    "rtl/tsi_slice_config.sv",
    "rtl/tsi_slice_conflict.sv",
    "rtl/tsi_slice_grain.sv",
    "rtl/tsi_slice_health.sv",
    "rtl/tsi_slice_input.sv",
    "rtl/tsi_slice_map.sv",
    "rtl/tsi_slice_port_bank.sv",
    "rtl/tsi_slice_read.sv",
    "rtl/tsi_slice_request.sv",
    "rtl/tsi_sram_256x32.sv",
    "rtl/tsi_sram_256x64.sv",
    "rtl/tsi_top.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/tsi_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "model/tsi_model.sv",
      "tb/tsi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=conflict",
      "+test=align",
      "+test=round_start",
      "+test=grain",
      "+test=axi",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=isolation",
      "+test=reset_after_write"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "tsi_slice"
  ],
  "flow": {
    "config": "flow/tsi_top/config.mk",
    "sdc": [
      "constraints/tsi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  }
}
