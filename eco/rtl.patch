diff --git a/rtl/pce_engine_rule_bank.sv b/rtl/pce_engine_rule_bank.sv
index 236c48c..6bf6ed3 100644
--- a/rtl/pce_engine_rule_bank.sv
+++ b/rtl/pce_engine_rule_bank.sv
@@ -36,6 +36,7 @@ module pce_engine_rule_bank
   logic [15:0] action_field;
   logic valid;
   logic match;
+  logic error;
 
   // read both halves of the rule row
   pce_sram_256x128 u_sram_low (
@@ -77,7 +78,10 @@ module pce_engine_rule_bank
   // match the key on every masked bit
   assign match = valid & ~|((key ^ value) & mask);
 
-  // register the hit, zero on a miss
+  // check the even parity of both halves
+  assign error = ^rule[127:0] | ^rule[255:128];
+
+  // register the hit or the error result, zero on a miss
   pce_clock_gate u_match_gate (
     .clk(clk),
     .enable(key_valid_match),
@@ -86,9 +90,9 @@ module pce_engine_rule_bank
   );
 
   always_ff @(posedge match_clk) begin
-    rule_hit <= match;
-    rule_priority <= match ? priority_field : 16'd0;
-    rule_action <= match ? action_field : 16'd0;
+    rule_hit <= match | error;
+    rule_priority <= error ? 16'hFFFF : (match ? priority_field : 16'd0);
+    rule_action <= error ? 16'hFFFF : (match ? action_field : 16'd0);
   end
 
   // select the word of a row read
