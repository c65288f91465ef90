--- a/rtl/pce_axi_slave.sv
+++ b/rtl/pce_axi_slave.sv
@@ -77,11 +77,17 @@
   // decode the write address and data
   logic write_to_stage;
   logic write_to_command;
+  logic reserved_rule;
   logic command_fields_valid;
 
   assign write_to_stage = axi_awaddr[19:5] == 15'd0;
   assign write_to_command = axi_awaddr[19:2] == 18'h00008;
-  assign command_fields_valid = axi_wstrb == 4'hF && axi_wdata[31] && axi_wdata[30:14] == 17'd0 && row_is_mapped(axi_wdata[11:8], axi_wdata[7:0]);
+
+  // refuse a rule row whose priority or action is the error result's 16'hFFFF
+  // Table bit 3 selects the rule banks, since tables 14 and 15 are refused as
+  // unmapped. Node rows hold boundaries in these bits and are not checked.
+  assign reserved_rule = axi_wdata[11] && (&staged_row[119:104] || &staged_row[247:232]);
+  assign command_fields_valid = axi_wstrb == 4'hF && axi_wdata[31] && axi_wdata[30:14] == 17'd0 && row_is_mapped(axi_wdata[11:8], axi_wdata[7:0]) && !reserved_rule;
 
   // decode the read address
   logic read_from_stage;
