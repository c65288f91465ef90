--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -15,6 +15,11 @@
   localparam int RESET_ANSWER_CYCLES = 4;
   localparam int CLEAR_CYCLES = 256;
   localparam int CLEAR_MARGIN = 16;
+  // Line rate of one 400 Gb/s pipe: 595 Mpps of minimum frames at 1.0 GHz, offered as 119 keys in every 200 cycles.
+  // The measured rate is held to the pipe's figure, not to the spacing constants, so a wrong spacing can't pass.
+  localparam int LINE_RATE_KEYS = 119;
+  localparam int LINE_RATE_CYCLES = 200;
+  localparam real LINE_RATE_KEYS_PER_CYCLE = 0.595;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [32:0] ERROR_RESULT = {1'b1, 16'hFFFF, 16'hFFFF};
@@ -162,6 +167,9 @@
       $display("BENCH PASS");
     else
       $display("BENCH FAIL");
+    // End a failed line-rate run with an error as well, so that its exit status is not 0.
+    if (errors != 0 && test_name == "linerate")
+      $error("%s: %0d mismatches", test_name, errors);
     $finish;
   endtask
 
@@ -292,6 +300,12 @@
   int min_latency = 1000;
   longint parity_errors = 0;
 
+  // spread stream at the line rate, with its slots counted from its first slot
+  bit stream_spread = 0;
+  longint spread_first_edge = -1;
+  longint spread_accepted = 0;
+  bit line_rate_window = 0;
+
   function automatic logic [15:0] tag_of(longint number);
     return 16'(number * 40503 + 4660);
   endfunction
@@ -301,6 +315,11 @@
     return (gap_lfsr % 100) < stream_gap_percent;
   endfunction
 
+  // A key in slot t when the integer part of LINE_RATE_KEYS * t / LINE_RATE_CYCLES steps up at t + 1.
+  function automatic bit spread_slot(longint slot);
+    return (LINE_RATE_KEYS * (slot + 1)) / LINE_RATE_CYCLES > (LINE_RATE_KEYS * slot) / LINE_RATE_CYCLES;
+  endfunction
+
   always @(posedge clk) begin : scoreboard
     logic ready;
     logic valid;
@@ -414,6 +433,15 @@
         if (first_accept < 0)
           first_accept = cycle;
         last_accept = cycle;
+
+        // each key of a spread stream in its own slot, none early, late or left out
+        if (stream_spread) begin
+          spread_accepted++;
+          if (!spread_slot(cycle - spread_first_edge)
+              || (LINE_RATE_KEYS * (cycle - spread_first_edge + 1)) / LINE_RATE_CYCLES != spread_accepted)
+            fail($sformatf("key %0d of the line-rate stream accepted in slot %0d, off the spacing of %0d in %0d",
+                           spread_accepted, cycle - spread_first_edge, LINE_RATE_KEYS, LINE_RATE_CYCLES));
+        end
       end else
         keys_lost++;
       stream_index = (stream_index + 1) % key_count;
@@ -424,7 +452,10 @@
 
     // next key
     #(drive_delay);
-    if (stream_on && stream_remaining != 0 && (valid && ready !== 1'b1 || !gap_now())) begin
+    if (stream_spread && stream_on && spread_first_edge < 0)
+      spread_first_edge = cycle;
+    if (stream_on && stream_remaining != 0
+        && (valid && ready !== 1'b1 || (stream_spread ? spread_slot(cycle - spread_first_edge) : !gap_now()))) begin
       key_valid = 1'b1;
       key_data = keys_file[1 + stream_index];
       key_tag = tag_of(stream_sequence);
@@ -1082,6 +1113,14 @@
     stream_on = 1;
   endtask
 
+  // A stream of the given length at the line rate, without gaps of its own.
+  task automatic start_spread_stream(int count);
+    spread_first_edge = -1;
+    spread_accepted = 0;
+    stream_spread = 1;
+    start_stream(count, 0);
+  endtask
+
   task automatic stop_stream();
     stream_on = 0;
     stream_remaining = 0;
@@ -1150,6 +1189,51 @@
       fail($sformatf("latency %0d over the limit of %0d", max_latency, LATENCY_LIMIT));
   endtask
 
+  // Line-rate stream: the workload's rules and keys at 119 keys in every 200 cycles. The stream holds the workload's
+  // 4096 keys rather than its 4096 cycles, so every key is looked up as often as there and only the spacing differs.
+  localparam int LINE_RATE_STREAM_KEYS = 4096;
+
+  task automatic test_linerate();
+    longint window_cycles;
+    real rate;
+    load_case("workload");
+    start_up();
+    load_rows(0);
+    read_loaded(16);
+    read_register(ADDRESS_STATUS, status_word(1), "status");
+    wait_clks(4);
+
+    // stream, with the bus and the command slots watched from its first slot to its last result
+    slots_seen = 0;
+    first_accept = -1;
+    $display("cycle %0d: line-rate stream of %0d keys starts, %0d in every %0d cycles", cycle, LINE_RATE_STREAM_KEYS,
+             LINE_RATE_KEYS, LINE_RATE_CYCLES);
+    line_rate_window = 1;
+    start_spread_stream(LINE_RATE_STREAM_KEYS);
+    drain();
+    line_rate_window = 0;
+    stream_spread = 0;
+
+    // figures in the workload's form
+    window_cycles = last_accept - first_accept + 1;
+    rate = real'(spread_accepted) / real'(window_cycles);
+    if (slots_seen != 0)
+      fail("command slot inside the stream window");
+    $display("stream: %0d keys accepted in %0d cycles from slot %0d, latency %0d to %0d cycles", spread_accepted,
+             window_cycles, first_accept - spread_first_edge, min_latency, max_latency);
+    $display("FIGURE keys_per_cycle %0.3f", rate);
+    $display("FIGURE max_latency_cycles %0d", max_latency);
+    $display("FIGURE stream_start_ns %0.1f", (real'(first_accept) + 0.5) * period_ns);
+    $display("FIGURE stream_end_ns %0.1f", (real'(last_accept + LATENCY + 1) + 0.5) * period_ns);
+    if (spread_accepted != LINE_RATE_STREAM_KEYS || keys_checked != LINE_RATE_STREAM_KEYS || keys_lost != 0)
+      fail($sformatf("%0d keys accepted, %0d checked and %0d lost, expected %0d checked", spread_accepted,
+                     keys_checked, keys_lost, LINE_RATE_STREAM_KEYS));
+    if (rate < LINE_RATE_KEYS_PER_CYCLE - 0.0005 || rate >= LINE_RATE_KEYS_PER_CYCLE + 0.0005)
+      fail($sformatf("%0.4f keys per cycle, expected %0.3f", rate, LINE_RATE_KEYS_PER_CYCLE));
+    if (max_latency > LATENCY_LIMIT)
+      fail($sformatf("latency %0d over the limit of %0d", max_latency, LATENCY_LIMIT));
+  endtask
+
   // Ties, misses, empty buckets and node corners, with gaps in the key stream.
   task automatic test_priority();
     load_case("priority");
@@ -1810,6 +1894,7 @@
       "parity": watchdog_cycles = 800000;
       "parity_walk": watchdog_cycles = 750000;
       "reserved": watchdog_cycles = 200000;
+      "linerate": watchdog_cycles = 100000;
       default: ;
     endcase
     case (test_name)
@@ -1826,12 +1911,27 @@
       "parity": test_parity();
       "parity_walk": test_parity_walk();
       "reserved": test_reserved();
+      "linerate": test_linerate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
   end
 
   // ---------------------------------------------------------------------------
+  // Line-rate window
+
+  // No row command takes a slot and no AXI4-Lite request is offered while the line-rate stream runs, so its power
+  // window holds lookups alone.
+  always @(posedge clk) begin : line_rate_window_check
+    if (line_rate_window) begin
+      if (key_ready !== 1'b1)
+        fail("key_ready low inside the line-rate window, so a row command took a slot");
+      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0)
+        fail("AXI4-Lite request offered inside the line-rate window");
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // AXI4-Lite two-cycle paths
 
   // The hand-off times every AXI4-Lite port as a two-cycle path of clk, which holds only while axi_clk rises on
