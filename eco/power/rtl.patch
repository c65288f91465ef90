--- a/rtl/pce_engine_node_level.sv
+++ b/rtl/pce_engine_node_level.sv
@@ -46,6 +46,7 @@
 
   pce_sram_64x256 u_sram (
     .clk(clk),
+    .test_enable(scan_en),
     .enable(key_valid_address | row_enable),
     .write(row_write),
     .address(6'(address)),
--- a/rtl/pce_engine_rule_bank.sv
+++ b/rtl/pce_engine_rule_bank.sv
@@ -41,6 +41,7 @@
   // read both halves of the rule row
   pce_sram_256x128 u_sram_low (
     .clk(clk),
+    .test_enable(scan_en),
     .enable(key_valid_address | row_enable),
     .write(row_write),
     .address(address),
@@ -50,6 +51,7 @@
 
   pce_sram_256x128 u_sram_high (
     .clk(clk),
+    .test_enable(scan_en),
     .enable(key_valid_address | row_enable),
     .write(row_write),
     .address(address),
--- a/rtl/pce_sram_256x128.sv
+++ b/rtl/pce_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Rule SRAM, 256 rows of 128 bits
 module pce_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,8 +9,18 @@
   output logic [127:0] read_data
 );
 
-  fakeram_256x128 u_macro (
+  logic sram_clk;
+
+  // gate the macro clock with its enable
+  pce_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .test_enable(test_enable),
+    .gated_clk(sram_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(sram_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
--- a/rtl/pce_sram_64x256.sv
+++ b/rtl/pce_sram_64x256.sv
@@ -1,6 +1,7 @@
 // Node SRAM, 64 rows of 256 bits
 module pce_sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -8,8 +9,18 @@
   output logic [255:0] read_data
 );
 
-  fakeram7_64x256 u_macro (
+  logic sram_clk;
+
+  // gate the macro clock with its enable
+  pce_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(enable),
+    .test_enable(test_enable),
+    .gated_clk(sram_clk)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk(sram_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
