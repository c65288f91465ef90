{
  "top": "pce_top",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_64x256.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_engine_child_address.sv",
    "rtl/pce_engine_key_pipeline.sv",
    "rtl/pce_engine_node_compare.sv",
    "rtl/pce_engine_node_level.sv",
    "rtl/pce_engine_result.sv",
    "rtl/pce_engine_root_node.sv",
    "rtl/pce_engine_row_control.sv",
    "rtl/pce_engine_rule_bank.sv",
    "rtl/pce_engine.sv",
    "rtl/pce_axi_slave.sv",
    "rtl/pce_clock_divider.sv",
    "rtl/pce_key_fanout.sv",
    "rtl/pce_key_ingress.sv",
    "rtl/pce_read_merge.sv",
    "rtl/pce_reset_control.sv",
    "rtl/pce_result_capture.sv",
    "rtl/pce_result_merge.sv",
    "rtl/pce_row_scheduler.sv",
    "rtl/pce_row_staging.sv",
    "rtl/pce_tag_delay.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=nodes",
      "+test=priority",
      "+test=reads",
      "+test=errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "pce_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_top/config.mk",
    "sdc": [
      "constraints/pce_top.func.sdc"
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
