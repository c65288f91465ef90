--- /dev/null
+++ b/tb/pce_sram_read_check.sv
@@ -0,0 +1,163 @@
+// SRAM read check
+
+package pce_sram_read_check_pkg;
+
+  int srams = 0;
+  int srams_read = 0;
+  longint reads_checked = 0;
+  longint row_reads_checked = 0;
+  longint reads_failed = 0;
+  bit reporter_taken = 0;
+
+endpackage
+
+module pce_sram_read_check #(
+  parameter int WIDTH = 8
+) (
+  input logic             clk,
+  input logic             reset_n,
+  input logic             load_clk,
+  input logic             row_load,
+  input logic             sram_clk,
+  input logic             ce,
+  input logic             we,
+  input logic [WIDTH-1:0] sram_address,
+  input logic [WIDTH-1:0] address
+);
+
+  import pce_sram_read_check_pkg::*;
+
+  bit reporter = 1'b0;
+  bit armed = 1'b0;
+  bit judged = 1'b0;
+  longint checked = 0;
+
+  bit clocked = 1'b0;
+  logic clocked_ce;
+  logic clocked_we;
+  logic [WIDTH-1:0] clocked_address;
+  logic [WIDTH-1:0] presented;
+
+  bit loaded = 1'b0;
+  logic loaded_row;
+  string reason;
+
+  bit previous_clocked = 1'b0;
+  logic previous_ce;
+  logic previous_we;
+  logic [WIDTH-1:0] previous_address;
+  logic [WIDTH-1:0] previous_presented;
+
+  // count this SRAM, and let the first one report
+  initial begin
+    srams++;
+    if (!reporter_taken) begin
+      reporter_taken = 1'b1;
+      reporter = 1'b1;
+    end
+  end
+
+  // Sample the address presented at each edge. Loads are judged from the edge after one that finds the
+  // engine's reset asserted, since a random start state can load at any edge before it.
+  always @(posedge clk) begin
+    presented = address;
+    loaded_row = row_load;
+    judged = armed;
+    if (reset_n === 1'b0)
+      armed = 1'b1;
+  end
+
+  // record the macro's clock edge and its pins
+  always @(posedge sram_clk)
+    if (sram_clk === 1'b1) begin
+      clocked = 1'b1;
+      clocked_ce = ce;
+      clocked_we = we;
+      clocked_address = sram_address;
+    end
+
+  always @(posedge load_clk)
+    if (load_clk === 1'b1)
+      loaded = 1'b1;
+
+  // judge a load in the low half of its cycle, when every gated clock of the edge has risen
+  always @(negedge clk) begin
+    if (loaded && judged) begin
+      checked++;
+      reads_checked++;
+      if (loaded_row === 1'b1)
+        row_reads_checked++;
+      if (checked == 1)
+        srams_read++;
+      reason = "";
+      if (!previous_clocked)
+        reason = "the SRAM clock did not rise in the cycle before";
+      else if (previous_ce !== 1'b1 || previous_we !== 1'b0)
+        reason = $sformatf("the SRAM was clocked with ce_in %b and we_in %b", previous_ce, previous_we);
+      else if (^previous_address === 1'bx || previous_address !== previous_presented)
+        reason = $sformatf("the SRAM was clocked at address %0d and the read was presented at %0d",
+                           previous_address, previous_presented);
+      if (reason != "") begin
+        reads_failed++;
+        $error("%m: %s read register loaded, but %s", loaded_row === 1'b1 ? "row" : "key", reason);
+      end
+    end
+
+    // keep this cycle's SRAM edge for the next load
+    previous_clocked = clocked;
+    previous_ce = clocked_ce;
+    previous_we = clocked_we;
+    previous_address = clocked_address;
+    previous_presented = presented;
+    clocked = 1'b0;
+    loaded = 1'b0;
+  end
+
+  final
+    if (reporter)
+      $display("SRAM read check: %0d reads checked (%0d row reads) at %0d SRAMs, %0d of them read, %0d failed",
+               reads_checked, row_reads_checked, srams, srams_read, reads_failed);
+
+endmodule
+
+bind pce_engine_node_level pce_sram_read_check #(
+  .WIDTH(6)
+) u_sram_read_check (
+  .clk(clk),
+  .reset_n(pce_engine.reset_n),
+  .load_clk(node_clk),
+  .row_load(row_load),
+  .sram_clk(u_sram.u_macro.clk),
+  .ce(u_sram.u_macro.ce_in),
+  .we(u_sram.u_macro.we_in),
+  .sram_address(u_sram.u_macro.addr_in),
+  .address(6'(address))
+);
+
+bind pce_engine_rule_bank pce_sram_read_check #(
+  .WIDTH(8)
+) u_low_read_check (
+  .clk(clk),
+  .reset_n(pce_engine.reset_n),
+  .load_clk(rule_clk),
+  .row_load(row_load),
+  .sram_clk(u_sram_low.u_macro.clk),
+  .ce(u_sram_low.u_macro.ce_in),
+  .we(u_sram_low.u_macro.we_in),
+  .sram_address(u_sram_low.u_macro.addr_in),
+  .address(address)
+);
+
+bind pce_engine_rule_bank pce_sram_read_check #(
+  .WIDTH(8)
+) u_high_read_check (
+  .clk(clk),
+  .reset_n(pce_engine.reset_n),
+  .load_clk(rule_clk),
+  .row_load(row_load),
+  .sram_clk(u_sram_high.u_macro.clk),
+  .ce(u_sram_high.u_macro.ce_in),
+  .we(u_sram_high.u_macro.we_in),
+  .sram_address(u_sram_high.u_macro.addr_in),
+  .address(address)
+);
