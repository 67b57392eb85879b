diff -ruN a/tb/dmr_tb.sv b/tb/dmr_tb.sv
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -79,6 +79,7 @@
   );
 
   // CASE FILES
+  string test_list;             // cases still to run, comma separated
   string test_name;
   logic [191:0] stimulus [STIMULUS_DEPTH];
   logic [127:0] expected [EXPECT_DEPTH];
@@ -211,10 +212,6 @@
 
   // LOAD CASE
   initial begin
-    string stimulus_path;
-    string expect_path;
-    int lines;
-
     cycle = 0;
     rst = 1'b1;
     west_fill_valid = 1'b0;
@@ -228,10 +225,61 @@
     scan_enable = 1'b0;
     scan_in = '0;
 
-    if (!$value$plusargs("test=%s", test_name)) begin
+    if (!$value$plusargs("test=%s", test_list)) begin
       test_name = "none";
       fail("no +test=NAME given");
     end
+    load_case();
+
+    // A case that opens with a reset record resets from the random start state, in the
+    // first cycle. Any other case gets a reset from the testbench first.
+    last_issue = RESET_CYCLES;
+    reset_left = RESET_CYCLES - 1;
+
+    // The reset run first drives random traffic with rst low, so that its opening reset of
+    // minimum length starts from a state that the power-up values alone would not give.
+    if (test_name == "reset") begin
+      start_prelude();
+      rst = 1'b0;
+      west_command_valid = 1'b1;
+      west_command_data = {1'b1, OPCODE_ENUMERATE, prelude_id, 25'd0};
+    end else if (stimulus[0][191:184] == KIND_RESET) begin
+      if (int'(stimulus[0][15:0]) < RESET_MINIMUM) begin
+        fail($sformatf("the first record resets for %0d cycles, under the minimum of %0d", stimulus[0][15:0], RESET_MINIMUM));
+      end
+      start_reset(int'(stimulus[0][15:0]));
+      last_issue = int'(stimulus[0][15:0]);
+      reset_left = last_issue - 1;
+      record = 1;
+    end
+  end
+
+  // The next name of a comma-separated +test list
+  function automatic string take_name();
+    string name;
+    int comma;
+    comma = -1;
+    for (int i = 0; i < test_list.len() && comma < 0; i++) begin
+      if (test_list[i] == ",") begin
+        comma = i;
+      end
+    end
+    if (comma < 0) begin
+      name = test_list;
+      test_list = "";
+    end else begin
+      name = test_list.substr(0, comma - 1);
+      test_list = test_list.substr(comma + 1, test_list.len() - 1);
+    end
+    return name;
+  endfunction
+
+  task automatic load_case();
+    string stimulus_path;
+    string expect_path;
+    int lines;
+
+    test_name = take_name();
     scramble_idle = (test_name == "passthrough");
     prelude_left = 0;
     prelude_id = '0;
@@ -253,7 +301,7 @@
     $readmemh(stimulus_path, stimulus);
 
     stimulus_count = -1;
-    cycle_limit = 50000;
+    cycle_limit = cycle + 50000;
     for (int i = 0; i < lines; i++) begin
       if (stimulus_count < 0) begin
         cycle_limit += 8 + int'(stimulus[i][183:168]);
@@ -299,7 +347,7 @@
     packet_words = 0;
     packet_block_x = '0;
     packet_block_y = '0;
-    last_job_cycle = -BLOCK_CYCLES;
+    last_job_cycle = cycle - BLOCK_CYCLES;
     awaiting_grant = 1'b1;
     fill_credits = 0;
     command_credits = 0;
@@ -321,38 +369,34 @@
     finishing = 1'b0;
     quiet_left = QUIET_CYCLES;
     stall = 0;
+  endtask
 
-    // A case that opens with a reset record resets from the random start state, in the
-    // first cycle. Any other case gets a reset from the testbench first.
-    last_issue = RESET_CYCLES;
-    reset_left = RESET_CYCLES - 1;
-
-    // The reset run first drives random traffic with rst low, so that its opening reset of
-    // minimum length starts from a state that the power-up values alone would not give.
+  task automatic start_prelude();
+    prelude_left = $urandom_range(PRELUDE_LONGEST, PRELUDE_SHORTEST);
+    prelude_id = 3'($urandom);
+    cycle_limit += prelude_left;
+    judging = 1'b0;
+    reset_left = 0;
+    last_issue = cycle;
+    if (stimulus[0][191:184] != KIND_RESET) begin
+      fail("the random start needs a case that opens with a reset record");
+    end
+    $display("test %s: random start of %0d cycles as instance %0d", test_name, prelude_left, prelude_id);
+  endtask
+
+  // A later case of the list starts from the state that the one before it left. Its
+  // opening reset record is issued by drive() like any other, one cycle on.
+  task automatic next_case();
+    load_case();
+    last_issue = cycle;
+    reset_left = 0;
     if (test_name == "reset") begin
-      if (stimulus[0][191:184] != KIND_RESET) begin
-        fail("the random start needs a case that opens with a reset record");
-      end
-      prelude_left = $urandom_range(PRELUDE_LONGEST, PRELUDE_SHORTEST);
-      prelude_id = 3'($urandom);
-      cycle_limit += prelude_left;
-      judging = 1'b0;
-      rst = 1'b0;
-      reset_left = 0;
-      last_issue = 0;
-      west_command_valid = 1'b1;
-      west_command_data = {1'b1, OPCODE_ENUMERATE, prelude_id, 25'd0};
-      $display("test %s: random start of %0d cycles as instance %0d", test_name, prelude_left, prelude_id);
-    end else if (stimulus[0][191:184] == KIND_RESET) begin
-      if (int'(stimulus[0][15:0]) < RESET_MINIMUM) begin
-        fail($sformatf("the first record resets for %0d cycles, under the minimum of %0d", stimulus[0][15:0], RESET_MINIMUM));
-      end
-      start_reset(int'(stimulus[0][15:0]));
-      last_issue = int'(stimulus[0][15:0]);
-      reset_left = last_issue - 1;
-      record = 1;
+      start_prelude();
+    end else if (stimulus[0][191:184] != KIND_RESET) begin
+      start_reset(RESET_CYCLES);
+      last_issue = cycle + RESET_CYCLES + 1;
     end
-  end
+  endtask
 
   // RESET OF THE SENDER
   // Expected words up to the next reset marker belong to blocks that the reset may cut.
@@ -885,6 +929,10 @@
     end
 
     $display("test %s: %0d cycles, %0d blocks, %0d result words", test_name, cycle, blocks_done, words_received);
+    if (test_list.len() > 0) begin
+      next_case();
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
diff -ruN a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -184,10 +184,11 @@
         fill(OTHER_ID, 3'd0, 8'(address), random_word());
     end
 
-    // Configuration: H.264, dist1 = 2, entry 0 with tb = 1 and td = 2
+    // Configuration: H.264, dist1 = 2, entry 0 with tb = 1 and td = 2, lambda 45
     command({4'h9, OWN_ID, 25'd0}, 1);
     command({4'ha, OWN_ID, 17'd0, 8'd2}, 1);
     command({4'hb, OWN_ID, 1'b0, 4'd0, 3'd0, 1'b0, 8'd1, 8'd2}, 1);
+    command({4'he, OWN_ID, 6'd45, 19'd0}, 1);
     idle(60);
     command({4'hc, OWN_ID, 25'd0}, 1);
 
