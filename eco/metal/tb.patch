--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -1178,8 +1178,8 @@
   endtask
 
   // One row of every engine read back to back, without and between lookups.
-  task automatic test_reads();
-    load_case("reads");
+  task automatic test_reads(string name);
+    load_case(name);
     start_up();
     load_rows(0);
     $display("cycle %0d: reads without lookups", cycle);
@@ -1342,6 +1342,72 @@
     $display("cycle %0d: %0d failing rows read back", cycle, failing);
   endtask
 
+  // Reserved rule values against a key stream. The case refuses every reserved kind in every bank of every engine,
+  // and accepts each single-bit step below the reserved value and the same bits in the node tables.
+  task automatic test_reserved();
+    load_case("reserved");
+    start_up();
+    load_rows(0);
+    start_stream(-1, 10);
+    play_reserved_script();
+    stop_stream();
+    drain();
+    check_slots_settled();
+    if (table_state != state_count - 1)
+      fail($sformatf("ended in table state %0d, expected %0d", table_state, state_count - 1));
+  endtask
+
+  // Play the script one access at a time. Every key is looked up after each command, so after a refusal the keys see
+  // the old rows and after an accepted row they see the new one. A refusal is answered at once, which is checked
+  // against the last STAGE write's response time.
+  task automatic play_reserved_script();
+    access_t access;
+    outcome_t outcome;
+    longint stage_cycles;
+    longint command_cycles;
+    int refused;
+    int accepted;
+    bit command_next;
+    stage_cycles = -1;
+    refused = 0;
+    accepted = 0;
+    for (int entry = 1; entry <= access_count; entry++) begin
+      access = script_access(access_file[entry]);
+      if (access_file[entry][124] || access_file[entry][19:8] != 12'b0) begin
+        fail($sformatf("bench: reserved script entry %0d is paired or repeated", entry));
+        return;
+      end
+      if (access.slot && access.write)
+        access.next_state = ++script_state;
+      run_access(access, outcome, $sformatf("script %0d", entry));
+      if (access.write && access.address < ADDRESS_COMMAND)
+        stage_cycles = outcome.answered - outcome.accepted;
+
+      // refused or accepted command, then a pass of the keys unless a command follows at once
+      if (access.write && access.address == ADDRESS_COMMAND) begin
+        command_cycles = outcome.answered - outcome.accepted;
+        if (access.response == SLVERR) begin
+          refused++;
+          if (stage_cycles < 0 || command_cycles > stage_cycles)
+            fail($sformatf("script %0d: refused command answered after %0d cycles, a STAGE write after %0d", entry,
+                           command_cycles, stage_cycles));
+        end else
+          accepted++;
+        command_next = entry < access_count && access_file[entry + 1][127]
+                       && access_file[entry + 1][107:88] == ADDRESS_COMMAND;
+        if (!command_next)
+          wait_keys(key_count);
+      end
+      if (entry % 500 == 0)
+        $display("cycle %0d: %0d of %0d script entries done, %0d commands refused, %0d accepted", cycle, entry,
+                 access_count, refused, accepted);
+    end
+    $display("cycle %0d: reserved script done, %0d commands refused, %0d accepted, table state %0d", cycle, refused,
+             accepted, table_state);
+    if (refused == 0 || accepted == 0)
+      fail("no command refused or none accepted");
+  endtask
+
   // Offer a row access, and assert rst_n the given number of edges after it is accepted. A second access,
   // if given, is offered as soon as the first is accepted and waits through the reset.
   task automatic access_under_core_reset(access_t access, output outcome_t outcome, input int offset,
@@ -1736,12 +1802,14 @@
       "update": watchdog_cycles = 10000;
       "nodes": watchdog_cycles = 40000;
       "reads": watchdog_cycles = 70000;
+      "reads_metal": watchdog_cycles = 70000;
       "errors": watchdog_cycles = 120000;
       "core_reset": watchdog_cycles = 90000;
       "axi_reset": watchdog_cycles = 50000;
       "both_resets": watchdog_cycles = 90000;
       "parity": watchdog_cycles = 800000;
       "parity_walk": watchdog_cycles = 750000;
+      "reserved": watchdog_cycles = 200000;
       default: ;
     endcase
     case (test_name)
@@ -1749,13 +1817,15 @@
       "priority": test_priority();
       "update": test_rewrites("update", 0);
       "nodes": test_rewrites("nodes", 10);
-      "reads": test_reads();
+      "reads": test_reads("reads");
+      "reads_metal": test_reads("reads_metal");
       "errors": test_errors();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
       "both_resets": test_both_resets();
       "parity": test_parity();
       "parity_walk": test_parity_walk();
+      "reserved": test_reserved();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
