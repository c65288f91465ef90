diff --git a/tb/pce_tb.sv b/tb/pce_tb.sv
index b51f307..85c86a2 100644
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -14,6 +14,7 @@ module pce_tb;
   localparam int CLEAR_MARGIN = 16;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [32:0] ERROR_RESULT = {1'b1, 16'hFFFF, 16'hFFFF};
 
   // Register map
   localparam logic [19:0] ADDRESS_STAGE = 20'h00000;
@@ -205,10 +206,11 @@ module pce_tb;
   int state_count = 0;
   int access_count = 0;
   int cleared_state = NO_STATE;
+  string case_folder = "tests/cases";
 
   task automatic load_case(string name);
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {case_folder, "/", name};
     $readmemh({prefix, "_rows.hex"}, rows_file);
     $readmemh({prefix, "_keys.hex"}, keys_file);
     $readmemh({prefix, "_expect.hex"}, expect_file);
@@ -285,6 +287,7 @@ module pce_tb;
   longint last_accept = -1;
   int max_latency = 0;
   int min_latency = 1000;
+  longint parity_errors = 0;
 
   function automatic logic [15:0] tag_of(longint number);
     return 16'(number * 40503 + 4660);
@@ -345,6 +348,8 @@ module pce_tb;
           max_latency = latency;
         if (latency < min_latency)
           min_latency = latency;
+        if (seen === ERROR_RESULT)
+          parity_errors++;
         keys_checked++;
       end
     end
@@ -1094,6 +1099,14 @@ module pce_tb;
       fail($sformatf("%0d commands never took a slot", slot_queue.size()));
   endtask
 
+  // Wait until the given number of keys more have been accepted.
+  task automatic wait_keys(int count);
+    longint target;
+    target = keys_accepted + count;
+    while (keys_accepted < target)
+      @(posedge clk);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Runs
 
@@ -1183,6 +1196,144 @@ module pce_tb;
     check_slots_settled();
   endtask
 
+  // Parity errors against a key stream. The case loads failing rows in every bank and half, and each named row
+  // rewrites one of them. Each table state gets a full pass of the keys, and each rewrite lands in mid-stream.
+  // The walking error follows on cleared tables.
+  task automatic test_parity();
+    outcome_t outcome;
+    load_case("parity");
+    start_up();
+    load_rows(0);
+    read_failing_rows();
+    start_stream(-1, 15);
+    for (int phase = 1; phase < state_count; phase++) begin
+      wait_keys(key_count);
+      write_named(phase, outcome);
+      $display("cycle %0d: rewrite %0d in table state %0d, %0d error results so far", cycle, phase, table_state,
+               parity_errors);
+    end
+    read_failing_rows();
+    wait_keys(key_count);
+    stop_stream();
+    drain();
+    check_slots_settled();
+    if (table_state != state_count - 1)
+      fail($sformatf("ended in table state %0d, expected %0d", table_state, state_count - 1));
+    $display("cycle %0d: %0d error results before the walk", cycle, parity_errors);
+
+    // walk a single error through every bit on freshly cleared tables
+    pulse_core_reset(RESET_CYCLES);
+    load_case("parity_walk");
+    wait_ready();
+    load_rows(0);
+    walk_parity_error();
+    report_parity_errors();
+  endtask
+
+  task automatic test_parity_walk();
+    load_case("parity_walk");
+    start_up();
+    load_rows(0);
+    walk_parity_error();
+    report_parity_errors();
+  endtask
+
+  task automatic report_parity_errors();
+    $display("parity: %0d error results among %0d keys checked", parity_errors, keys_checked);
+    $display("FIGURE parity_errors %0d", parity_errors);
+    if (parity_errors == 0)
+      fail("no error result seen");
+  endtask
+
+  // Walking parity error. Each named row of the case is the only row that its lane's keys meet once one of its bits
+  // flips. For every bit, all named rows are written with that bit flipped, which leads to table state 1, and the
+  // keys run once. They are then written back as named, which leads to state 0, and the keys run again. The model
+  // gives the same results of state 1 for every bit, so the case holds one flipped state.
+  localparam int MAX_WALK_ROWS = 32;
+  localparam int WALK_REPORT_LIMIT = 8;
+
+  task automatic walk_parity_error();
+    int engines [MAX_WALK_ROWS];
+    int tables [MAX_WALK_ROWS];
+    int rows [MAX_WALK_ROWS];
+    logic [255:0] values [MAX_WALK_ROWS];
+    int next_state;
+    int lanes;
+    int errors_before;
+    int flipped_mismatches;
+    int rewrite_mismatches;
+    int reported;
+    outcome_t outcome;
+    lanes = 0;
+    for (int entry = 1; entry <= row_count; entry++)
+      if (rows_file[entry][287:280] != 8'd0)
+        lanes++;
+    if (lanes == 0 || lanes > MAX_WALK_ROWS || state_count != 2) begin
+      fail($sformatf("parity walk case has %0d named rows and %0d states", lanes, state_count));
+      return;
+    end
+    for (int lane = 0; lane < lanes; lane++)
+      named_row(1 + lane, engines[lane], tables[lane], rows[lane], values[lane], next_state);
+    $display("cycle %0d: parity walk over %0d rows, 256 bits each", cycle, lanes);
+
+    reported = 0;
+    for (int position = 0; position < 256; position++) begin
+      // flip the bit in every row, then look up every key
+      errors_before = errors;
+      for (int lane = 0; lane < lanes; lane++)
+        write_row(engines[lane], tables[lane], rows[lane], values[lane] ^ (256'b1 << position),
+                  lane == lanes - 1 ? 1 : NO_STATE, outcome);
+      look_up_all_keys();
+      flipped_mismatches = errors - errors_before;
+
+      // write the rows back with good parity, then look up every key again
+      errors_before = errors;
+      for (int lane = 0; lane < lanes; lane++)
+        write_row(engines[lane], tables[lane], rows[lane], values[lane], lane == lanes - 1 ? 0 : NO_STATE,
+                  outcome);
+      look_up_all_keys();
+      rewrite_mismatches = errors - errors_before;
+
+      if ((flipped_mismatches != 0 || rewrite_mismatches != 0) && reported < WALK_REPORT_LIMIT) begin
+        $display("parity walk: bit %0d, %0d mismatches with the bit flipped, %0d after the rewrite", position,
+                 flipped_mismatches, rewrite_mismatches);
+        reported++;
+      end
+      if (position % 32 == 31)
+        $display("cycle %0d: parity walk through bit %0d, %0d error results so far", cycle, position,
+                 parity_errors);
+    end
+    check_slots_settled();
+    if (table_state != 0)
+      fail($sformatf("parity walk ended in table state %0d, expected 0", table_state));
+  endtask
+
+  task automatic look_up_all_keys();
+    start_stream(key_count, 0);
+    drain();
+  endtask
+
+  // Read back every rule row that fails its parity, which row reads return as written.
+  task automatic read_failing_rows();
+    logic [255:0] value;
+    int engine;
+    int table_code;
+    int row;
+    int failing;
+    failing = 0;
+    for (int entry = 1; entry <= row_count; entry++) begin
+      engine = int'(rows_file[entry][271:268]);
+      table_code = int'(rows_file[entry][267:264]);
+      row = int'(rows_file[entry][263:256]);
+      value = shadow_row(engine, table_code, row);
+      if (rows_file[entry][287:280] == 8'd0 && table_code >= 8 && (^value[127:0] | ^value[255:128])) begin
+        read_row_back(engine, table_code, row, "failing row");
+        failing++;
+      end
+    end
+    $display("cycle %0d: %0d failing rows read back", cycle, failing);
+  endtask
+
   // Offer a row access, and assert rst_n the given number of edges after it is accepted. A second access,
   // if given, is offered as soon as the first is accepted and waits through the reset.
   task automatic access_under_core_reset(access_t access, output outcome_t outcome, input int offset,
@@ -1568,6 +1719,8 @@ module pce_tb;
     clear_shadow();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     $display("test %s, clk period %0.3f ns, NUM_RULE_BANKS %0d", test_name, period_ns, NUM_RULE_BANKS);
     case (test_name)
       "workload": watchdog_cycles = 100000;
@@ -1579,6 +1732,8 @@ module pce_tb;
       "core_reset": watchdog_cycles = 90000;
       "axi_reset": watchdog_cycles = 50000;
       "both_resets": watchdog_cycles = 90000;
+      "parity": watchdog_cycles = 800000;
+      "parity_walk": watchdog_cycles = 750000;
       default: ;
     endcase
     case (test_name)
@@ -1591,6 +1746,8 @@ module pce_tb;
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
       "both_resets": test_both_resets();
+      "parity": test_parity();
+      "parity_walk": test_parity_walk();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
