diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/cedar_emt_tb.sv
+++ b/tb/cedar_emt_tb.sv
@@ -12,6 +12,7 @@
   localparam int OVERFLOW_BUCKETS = 1 << OVERFLOW_BITS;
   localparam int ROWS = 256;
   localparam int WATCHDOG_EDGES = 40000;
+  localparam int STATUS_WATCHDOG_EDGES = 80000;
   localparam int WAY_EDGE = 5;
   localparam int OVERFLOW_EDGE = 13;
   localparam int WAY_MACROS = 32;
@@ -22,6 +23,8 @@
   localparam logic [3:0] WRITE_KEY = 4'd3;
   localparam logic [3:0] READ = 4'd4;
   localparam logic [3:0] SEED = 4'd5;
+  localparam logic [3:0] STATUS = 4'd6;
+  localparam int COUNT_LIMIT = 65535;
 
   localparam logic [127:0] DEFAULT_SEED [3] = '{
     128'h6d5a56da255b0ec24167253d43a38fb0,
@@ -89,10 +92,16 @@
   int unsigned edge_count = 0;
   bit reset_acted = 1'b0;
 
+  // ECC event counts as the results leave, cleared at every edge with rst_n low
+  int left_corrected = 0;
+  int left_uncorrectable = 0;
+
   always @(posedge clk) begin
     edge_count++;
     if (!rst_n) begin
       reset_acted = 1'b1;
+      left_corrected = 0;
+      left_uncorrectable = 0;
     end
   end
 
@@ -237,6 +246,12 @@
   bit staged = 1'b0;
   logic [127:0] staged_beat = '0;
 
+  // The counts are also kept at capture, which gives the prediction that the test steps and the
+  // vectors check. Results leave in capture order, so both counts agree unless the scoreboard is
+  // wrong.
+  int captured_corrected = 0;
+  int captured_uncorrectable = 0;
+
   function automatic int bucket_of(logic [103:0] key, int select);
     return toeplitz(key, seeds[select], hash_bits(select));
   endfunction
@@ -254,6 +269,8 @@
     end
     staged = 1'b0;
     staged_beat = '0;
+    captured_corrected = 0;
+    captured_uncorrectable = 0;
   endfunction
 
   function automatic logic [3:0] address_error(logic [127:0] beat);
@@ -382,11 +399,24 @@
         end
       end
 
+      STATUS: begin
+        outcome[31:0] = {16'(captured_uncorrectable), 16'(captured_corrected)};
+        captured_corrected = 0;
+        captured_uncorrectable = 0;
+      end
+
       default: begin
         outcome[123] = 1'b1;
         outcome[3:0] = 4'd1;
       end
     endcase
+
+    if (outcome[120] && captured_corrected < COUNT_LIMIT) begin
+      captured_corrected++;
+    end
+    if (outcome[121] && captured_uncorrectable < COUNT_LIMIT) begin
+      captured_uncorrectable++;
+    end
     return outcome;
   endfunction
 
@@ -456,18 +486,41 @@
     end
   endfunction
 
+  // A result counts as it leaves, and a STATUS result takes the counts then.
+  function automatic expected_t leave(expected_t front);
+    expected_t left;
+    left = front;
+    if (front.result[127:124] == STATUS) begin
+      left.result[31:0] = {16'(left_uncorrectable), 16'(left_corrected)};
+      left_corrected = 0;
+      left_uncorrectable = 0;
+      if (left.result !== front.result) begin
+        fail($sformatf("STATUS captured at edge %0d: scoreboard counts %h at capture, %h %s",
+                       front.capture, front.result[31:0], left.result[31:0], "as it leaves"));
+      end
+      return left;
+    end
+    if (front.result[120] && left_corrected < COUNT_LIMIT) begin
+      left_corrected++;
+    end
+    if (front.result[121] && left_uncorrectable < COUNT_LIMIT) begin
+      left_uncorrectable++;
+    end
+    return left;
+  endfunction
+
   // output monitor
   function automatic void check_outputs();
     expected_t front;
     while (expected_queue.size() > 0 && expected_queue[0].capture + LATENCY < edge_count) begin
-      front = expected_queue.pop_front();
+      front = leave(expected_queue.pop_front());
       fail($sformatf("result of request %h captured at edge %0d never appeared", front.request,
                      front.capture));
     end
 
     if (res_valid === 1'b1) begin
       if (expected_queue.size() > 0 && expected_queue[0].capture + LATENCY == edge_count) begin
-        front = expected_queue.pop_front();
+        front = leave(expected_queue.pop_front());
         results_checked++;
         if (res_data !== front.result) begin
           fail($sformatf("request %h captured at edge %0d: expected %h, seen %h", front.request,
@@ -712,6 +765,12 @@
       return {SEED, 2'(select), noise[7:0], seed & used | noise[113:0] & ~used};
     endfunction
 
+    function logic [127:0] status_beat();
+      logic [127:0] noise;
+      noise = random128();
+      return {STATUS, noise[123:0]};
+    endfunction
+
     function logic [127:0] random_read(int table_code);
       int bucket;
       int slot;
@@ -834,6 +893,22 @@
       emt_sram_fault::armed = 1'b0;
     endtask
 
+    task write_faulty(input int table_code, input int bucket, input int slot,
+                      input logic [103:0] key, input logic [127:0] mask);
+      logic [13:0] index;
+      index = 14'(random32());
+      arm_fault(key, mask);
+      write_entry(table_code, bucket, slot, key, index, 1'b1, 1'b0);
+      last_write_edge = driven_edge;
+      disarm_fault();
+    endtask
+
+    // STATUS and the counts that the step means to see
+    task ask_status(input int corrected, input int uncorrectable, input string what);
+      send(status_beat());
+      intend('1, {STATUS, 92'b0, 16'(uncorrectable), 16'(corrected)}, what);
+    endtask
+
     // random traffic of every kind, keeping the seeds at their defaults most of the time
     task random_request();
       int choice;
@@ -893,7 +968,7 @@
       logic [127:0] beat;
       beat = random128();
       case (random_below(6))
-        0: beat[127:124] = chance(20) ? 4'd0 : 4'(6 + random_below(10));
+        0: beat[127:124] = chance(20) ? 4'd0 : 4'(7 + random_below(9));
         1: begin
           beat[127:124] = chance(50) ? WRITE_HEAD : READ;
           beat[123:122] = 2'd3;
@@ -1346,7 +1421,7 @@
 
       // unknown opcodes
       for (int op = 0; op < 16; op++) begin
-        if (op >= 1 && op <= 5) begin
+        if (op >= 1 && op <= 6) begin
           continue;
         end
         for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
@@ -1629,12 +1704,12 @@
         vector_results[entry_index] = '1;
       end
       if (SLOTS == 4) begin
-        $readmemh("tb/vectors/cases_slots4.stim.hex", stimulus);
-        $readmemh("tb/vectors/cases_slots4.expect.hex", vector_results);
+        $readmemh("build/eco/src/tb/vectors/cases_slots4.stim.hex", stimulus);
+        $readmemh("build/eco/src/tb/vectors/cases_slots4.expect.hex", vector_results);
       end
       else begin
-        $readmemh("tb/vectors/cases_slots2.stim.hex", stimulus);
-        $readmemh("tb/vectors/cases_slots2.expect.hex", vector_results);
+        $readmemh("build/eco/src/tb/vectors/cases_slots2.stim.hex", stimulus);
+        $readmemh("build/eco/src/tb/vectors/cases_slots2.expect.hex", vector_results);
       end
       if (stimulus[0][159:152] != VECTOR_CASE || vector_results[0] === '1) begin
         fail("the vector files could not be read");
@@ -1698,6 +1773,28 @@
       finish_run();
     endtask
 
+    // known entries with single and double errors, so that random traffic has ECC events
+    task install_faulty();
+      logic [103:0] key;
+      logic [127:0] mask;
+      int table_code;
+      int slot;
+      for (int entry = 0; entry < 4; entry++) begin
+        key = random_key();
+        table_code = random_below(3);
+        if (table_code == 2) begin
+          place_hint(key, random_below(2));
+        end
+        slot = random_below(SLOTS);
+        mask = 128'b1 << random_below(128);
+        if (entry % 2 == 1) begin
+          mask = 128'b11 << random_below(127);
+        end
+        write_faulty(table_code, bucket_of(key, table_code), slot, key, mask);
+        known_keys.push_back(key);
+      end
+    endtask
+
     // run: random traffic
     task run_random();
       logic [103:0] key;
@@ -1706,17 +1803,198 @@
         key = random_key();
         install(key, random_below(2));
       end
+      install_faulty();
       for (int beat = 0; beat < 3000; beat++) begin
         random_request();
+        if (chance(3)) begin
+          send(status_beat());
+        end
         if (beat % 1000 == 999) begin
           hold_reset(MINIMUM_RESET + random_below(8));
           known_keys.delete();
           send(lookup_beat(random_key()));
+          install_faulty();
         end
       end
       finish_run();
     endtask
 
+    // run: ECC event counts
+    task run_status();
+      logic [103:0] corrected_key;
+      logic [103:0] uncorrectable_key;
+      logic [103:0] both_key;
+      logic [103:0] other;
+      logic [127:0] mask;
+      int corrected_bucket;
+      int uncorrectable_bucket;
+      int both_bucket;
+      int table_code;
+      int events;
+
+      // STATUS in the first cycle after reset
+      hold_reset(MINIMUM_RESET);
+      ask_status(0, 0, "STATUS in the first cycle after reset");
+      for (int entry = 0; entry < 24; entry++) begin
+        install(random_key(), entry % 2);
+      end
+
+      // a corrected entry in way 0, an uncorrectable one in way 1, and a hit with both flags
+      corrected_key = unhinted_key();
+      corrected_bucket = bucket_of(corrected_key, 0);
+      mask = 128'b1 << random_below(128);
+      write_faulty(0, corrected_bucket, 0, corrected_key, mask);
+      uncorrectable_key = unhinted_key();
+      uncorrectable_bucket = bucket_of(uncorrectable_key, 1);
+      mask = 128'b11 << random_below(127);
+      write_faulty(1, uncorrectable_bucket, SLOTS - 1, uncorrectable_key, mask);
+      both_key = unhinted_key();
+      both_bucket = bucket_of(both_key, 0);
+      other = random_key();
+      mask = 128'b101 << random_below(126);
+      write_faulty(1, bucket_of(both_key, 1), 0, other, mask);
+      mask = 128'b1 << random_below(128);
+      write_faulty(0, both_bucket, SLOTS - 1, both_key, mask);
+      idle(LATENCY);
+      ask_status(0, 0, "STATUS after the setup");
+
+      // isolated events, each with an idle gap before STATUS
+      send(read_beat(0, corrected_bucket, 0));
+      intend(CORRECTED_FLAG | UNCORRECTABLE_FLAG, CORRECTED_FLAG, "isolated corrected READ");
+      idle(30 + random_below(10));
+      ask_status(1, 0, "STATUS after an isolated corrected READ");
+      send(read_beat(1, uncorrectable_bucket, SLOTS - 1));
+      intend(CORRECTED_FLAG | UNCORRECTABLE_FLAG, UNCORRECTABLE_FLAG,
+             "isolated uncorrectable READ");
+      idle(30 + random_below(10));
+      ask_status(0, 1, "STATUS after an isolated uncorrectable READ");
+      send(lookup_beat(corrected_key));
+      intend(HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG, HIT_FLAG | CORRECTED_FLAG,
+             "isolated corrected LOOKUP");
+      idle(30 + random_below(10));
+      ask_status(1, 0, "STATUS after an isolated corrected LOOKUP");
+      send(lookup_beat(uncorrectable_key));
+      intend(HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG, UNCORRECTABLE_FLAG,
+             "isolated uncorrectable LOOKUP");
+      idle(30 + random_below(10));
+      ask_status(0, 1, "STATUS after an isolated uncorrectable LOOKUP");
+
+      // a LOOKUP with both flags counts in both
+      for (int lookup = 0; lookup < 3; lookup++) begin
+        send(lookup_beat(both_key));
+        intend(HIT_FLAG | TABLE_FIELD | CORRECTED_FLAG | UNCORRECTABLE_FLAG,
+               HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG, "LOOKUP with both flags");
+      end
+      ask_status(3, 3, "STATUS after LOOKUPs with both flags");
+
+      // two STATUS beats in a row, and STATUS right behind an event and right before one
+      send(read_beat(0, corrected_bucket, 0));
+      send(lookup_beat(uncorrectable_key));
+      send(read_beat(0, both_bucket, SLOTS - 1));
+      ask_status(2, 1, "first of two STATUS beats");
+      ask_status(0, 0, "second of two STATUS beats");
+      send(read_beat(1, uncorrectable_bucket, SLOTS - 1));
+      ask_status(0, 1, "STATUS right behind an uncorrectable READ");
+      send(lookup_beat(both_key));
+      ask_status(1, 1, "STATUS right behind a LOOKUP with both flags");
+      send(lookup_beat(corrected_key));
+      ask_status(1, 0, "STATUS between two events");
+      send(lookup_beat(corrected_key));
+      ask_status(1, 0, "STATUS after the event behind the last one");
+
+      // malformed READs of the faulty slots' rows count nothing
+      send(read_beat(3, corrected_bucket, 0));
+      intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd3, "READ of table 3");
+      send(read_beat(0, corrected_bucket + WAY_BUCKETS, 0));
+      intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd4, "READ past the way 0 buckets");
+      send(read_beat(1, uncorrectable_bucket + WAY_BUCKETS, SLOTS - 1));
+      intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd4, "READ past the way 1 buckets");
+      if (SLOTS == 2) begin
+        send(read_beat(0, corrected_bucket, 2));
+        intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd5, "READ of slot 2");
+        send(read_beat(1, uncorrectable_bucket, 3));
+        intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd5, "READ of slot 3");
+      end
+      for (int beat = 0; beat < 8; beat++) begin
+        send(random_malformed());
+      end
+      idle(LATENCY + 2);
+      ask_status(0, 0, "STATUS after malformed READs");
+
+      // mixed traffic, with STATUS beats among it
+      for (int beat = 0; beat < 400; beat++) begin
+        case (random_below(12))
+          0: send(lookup_beat(corrected_key));
+          1: send(lookup_beat(uncorrectable_key));
+          2: send(lookup_beat(both_key));
+          3: send(read_beat(0, corrected_bucket, 0));
+          4: send(read_beat(1, uncorrectable_bucket, SLOTS - 1));
+          5: send(random_malformed());
+          6: begin
+            table_code = random_below(3);
+            send(random_read(table_code));
+          end
+          7: begin
+            table_code = random_below(2);
+            install(random_key(), table_code);
+          end
+          8: idle(1 + random_below(3));
+          default: lookups(1);
+        endcase
+        if (beat % 100 == 50) begin
+          send(status_beat());
+        end
+      end
+      send(status_beat());
+      if (predicted[15:0] == 0 || predicted[31:16] == 0) begin
+        fail($sformatf("bench step 'STATUS after mixed traffic' saw no events, the model gives %h",
+                       predicted));
+      end
+
+      // reset in mid-traffic, with events and a STATUS in flight
+      for (int beat = 0; beat < 60; beat++) begin
+        if (beat == 20) begin
+          ask_status(20, 20, "STATUS that leaves ahead of the reset");
+        end
+        else if (beat == 50) begin
+          send(status_beat());
+        end
+        else begin
+          send(lookup_beat(both_key));
+        end
+      end
+      hold_reset(MINIMUM_RESET + random_below(20));
+      ask_status(0, 0, "STATUS in the first cycle after a reset in mid-traffic");
+
+      // saturation: the uncorrectable count saturates first, and both hold
+      uncorrectable_key = unhinted_key();
+      mask = 128'b11 << random_below(127);
+      write_faulty(1, bucket_of(uncorrectable_key, 1), 0, uncorrectable_key, mask);
+      both_key = unhinted_key();
+      other = random_key();
+      mask = 128'b1001 << random_below(124);
+      write_faulty(1, bucket_of(both_key, 1), 1, other, mask);
+      mask = 128'b1 << random_below(128);
+      write_faulty(0, bucket_of(both_key, 0), 0, both_key, mask);
+      idle(LATENCY);
+      ask_status(0, 0, "STATUS before saturation");
+      for (int lookup = 0; lookup < 100; lookup++) begin
+        send(lookup_beat(uncorrectable_key));
+      end
+      intend(CORRECTED_FLAG | UNCORRECTABLE_FLAG, UNCORRECTABLE_FLAG, "uncorrectable LOOKUP");
+      events = COUNT_LIMIT + 65;
+      for (int lookup = 0; lookup < events; lookup++) begin
+        send(lookup_beat(both_key));
+      end
+      intend(HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG,
+             HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG, "LOOKUP with both flags");
+      ask_status(COUNT_LIMIT, COUNT_LIMIT, "STATUS of saturated counts");
+      ask_status(0, 0, "STATUS after saturated counts");
+      send(lookup_beat(both_key));
+      ask_status(1, 1, "STATUS after one more event");
+      finish_run();
+    endtask
+
   endclass
 
   // driver
@@ -1762,6 +2040,10 @@
       "groups": sequences.run_groups();
       "vectors": sequences.run_vectors();
       "random": sequences.run_random();
+      "status": begin
+        watchdog_edges = STATUS_WATCHDOG_EDGES;
+        sequences.run_status();
+      end
       default: begin
         fail($sformatf("unknown test '%s'", test));
         sequences.finish_run();
@@ -1770,9 +2052,11 @@
   end
 
   // watchdog
+  int watchdog_edges = WATCHDOG_EDGES;
+
   always @(posedge clk) begin
-    if (edge_count == WATCHDOG_EDGES) begin
-      $display("BENCH FAIL: watchdog, no end after %0d cycles", WATCHDOG_EDGES);
+    if (edge_count == watchdog_edges) begin
+      $display("BENCH FAIL: watchdog, no end after %0d cycles", watchdog_edges);
       $error("watchdog");
       $finish;
     end
