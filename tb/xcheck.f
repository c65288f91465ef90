rtl/pce_pkg.sv
rtl/pce_clock_gate.sv
rtl/pce_sram_64x256.sv
rtl/pce_sram_256x128.sv
rtl/pce_engine_node_compare.sv
rtl/pce_engine_child_address.sv
rtl/pce_engine_node_level.sv
rtl/pce_engine_root_node.sv
rtl/pce_engine_rule_bank.sv
rtl/pce_engine_key_pipeline.sv
rtl/pce_engine_row_control.sv
rtl/pce_engine_result.sv
rtl/pce_engine.sv
rtl/pce_clock_divider.sv
rtl/pce_reset_control.sv
rtl/pce_row_staging.sv
rtl/pce_axi_slave.sv
rtl/pce_row_scheduler.sv
rtl/pce_key_ingress.sv
rtl/pce_key_fanout.sv
rtl/pce_result_capture.sv
rtl/pce_result_merge.sv
rtl/pce_read_merge.sv
rtl/pce_tag_delay.sv
rtl/pce_top.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeram7_64x256.v
sim/models/fakeram_256x128.v
tb/pce_xcheck_tb.sv
