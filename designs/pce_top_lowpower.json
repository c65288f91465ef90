{
  "top": "pce_top",
  "files": [
    "build/eco_power/rtl/pce_pkg.sv",
    "build/eco_power/rtl/pce_clock_gate.sv",
    "build/eco_power/rtl/pce_sram_64x256.sv",
    "build/eco_power/rtl/pce_sram_256x128.sv",
    "build/eco_power/rtl/pce_engine_child_address.sv",
    "build/eco_power/rtl/pce_engine_key_pipeline.sv",
    "build/eco_power/rtl/pce_engine_node_compare.sv",
    "build/eco_power/rtl/pce_engine_node_level.sv",
    "build/eco_power/rtl/pce_engine_result.sv",
    "build/eco_power/rtl/pce_engine_root_node.sv",
    "build/eco_power/rtl/pce_engine_row_control.sv",
    "build/eco_power/rtl/pce_engine_rule_bank.sv",
    "build/eco_power/rtl/pce_engine.sv",
    "build/eco_power/rtl/pce_axi_slave.sv",
    "build/eco_power/rtl/pce_clock_divider.sv",
    "build/eco_power/rtl/pce_key_fanout.sv",
    "build/eco_power/rtl/pce_key_ingress.sv",
    "build/eco_power/rtl/pce_read_merge.sv",
    "build/eco_power/rtl/pce_reset_control.sv",
    "build/eco_power/rtl/pce_result_capture.sv",
    "build/eco_power/rtl/pce_result_merge.sv",
    "build/eco_power/rtl/pce_row_scheduler.sv",
    "build/eco_power/rtl/pce_row_staging.sv",
    "build/eco_power/rtl/pce_tag_delay.sv",
    "build/eco_power/rtl/pce_top.sv"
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
      "build/eco_power/tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco_power/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=update",
      "+test=nodes",
      "+test=priority",
      "+test=reads_metal +cases=build/eco_power/tests/cases",
      "+test=errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=parity +cases=build/eco_power/tests/cases",
      "+test=reserved +cases=build/eco_power/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_power/model/pce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "pce_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_top_lowpower/config.mk",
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
