diff -ruN a/rtl/dmr.sv b/rtl/dmr.sv
--- a/rtl/dmr.sv	2026-12-27 07:42:29.445669898 +0000
+++ b/rtl/dmr.sv	2026-12-27 07:43:11.425660543 +0000
@@ -97,6 +97,7 @@
   logic              front_late;
   logic              front_codec;
   logic [7:0]        front_dist1;
+  logic [5:0]        front_lambda;
   logic [16*34-1:0]  active_table;
 
   dmr_command u_command (
@@ -129,6 +130,7 @@
     .front_late            (front_late),
     .front_codec           (front_codec),
     .front_dist1           (front_dist1),
+    .front_lambda          (front_lambda),
     .active_table          (active_table)
   );
 
@@ -270,6 +272,8 @@
   logic        best_valid;
   logic [4:0]  best_index;
   logic [14:0] best_cost;
+  logic [7:0]  best_rate;
+  logic [5:0]  cost_lambda;
 
   dmr_satd u_satd (
     .clk                (clk),
@@ -299,11 +303,13 @@
     .cost_block_first (cost_block_first),
     .cost_candidate   (cost_candidate),
     .cost             (cost),
+    .cost_lambda      (cost_lambda),
     .direct_valid     (direct_valid),
     .direct_cost      (direct_cost),
     .best_valid       (best_valid),
     .best_index       (best_index),
-    .best_cost        (best_cost)
+    .best_cost        (best_cost),
+    .best_rate        (best_rate)
   );
 
   // RESULT STREAM
@@ -321,6 +327,7 @@
     .job_delta2            (job_delta2),
     .job_late              (front_late),
     .job_saturation        (job_saturation),
+    .job_lambda            (front_lambda),
     .job_resources         (front_resources),
     .window_outside        (window_outside),
     .direct_due            (direct_due),
@@ -329,6 +336,8 @@
     .best_valid            (best_valid),
     .best_index            (best_index),
     .best_cost             (best_cost),
+    .best_rate             (best_rate),
+    .cost_lambda           (cost_lambda),
     .fill_credit_return    (fill_credit_return),
     .command_credit_return (command_credit_return),
     .result_valid          (result_valid),
diff -ruN a/rtl/dmr_command.sv b/rtl/dmr_command.sv
--- a/rtl/dmr_command.sv	2026-12-27 07:42:29.445922393 +0000
+++ b/rtl/dmr_command.sv	2026-12-27 07:42:54.117497755 +0000
@@ -34,6 +34,7 @@
   output logic              front_late,
   output logic              front_codec,
   output logic [7:0]        front_dist1,
+  output logic [5:0]        front_lambda,
   output logic [16*34-1:0]  active_table        // per entry: q, direct, tb sign, |tb|, td sign, |td|
 );
 
@@ -42,6 +43,7 @@
   localparam logic [2:0] OPCODE_TABLE = 3'd3;
   localparam logic [2:0] OPCODE_SWAP = 3'd4;
   localparam logic [2:0] OPCODE_JOB = 3'd5;
+  localparam logic [2:0] OPCODE_RATE = 3'd6;
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
   localparam logic [1:0] STATE_ORIGIN0 = 2'd1;
@@ -129,12 +131,14 @@
   logic table_write;
   logic swap;
   logic job_header;
+  logic rate_write;
 
   assign codec_write = pop && head_header && head_opcode == OPCODE_CODEC;
   assign distance_write = pop && head_header && head_opcode == OPCODE_DISTANCE;
   assign table_write = pop && head_header && head_opcode == OPCODE_TABLE;
   assign swap = pop && head_header && head_opcode == OPCODE_SWAP;
   assign job_header = pop && head_header && head_opcode == OPCODE_JOB;
+  assign rate_write = pop && head_header && head_opcode == OPCODE_RATE;
   assign decode_valid = pop && !head_header && parse_state == STATE_ORIGIN1;
   assign decode_epoch = head_epoch;
 
@@ -275,6 +279,26 @@
     end
   end
 
+  // LAMBDA
+  // The lambda registers were added to the frozen layout, so they take plain enables and not
+  // the configuration's clock gates.
+  logic [5:0] shadow_lambda;
+  logic [5:0] active_lambda;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      shadow_lambda <= 6'd0;
+    else if (rate_write)
+      shadow_lambda <= head_word[24:19];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      active_lambda <= 6'd0;
+    else if (swap)
+      active_lambda <= shadow_lambda;
+  end
+
   // ACTIVE CONFIGURATION
   logic active_codec;
   logic [7:0] active_dist1;
@@ -376,6 +400,7 @@
       front_late <= pending_late;
       front_codec <= active_codec;
       front_dist1 <= active_dist1;
+      front_lambda <= active_lambda;
     end
   end
 
diff -ruN a/rtl/dmr_result.sv b/rtl/dmr_result.sv
--- a/rtl/dmr_result.sv	2026-12-27 07:42:29.446252854 +0000
+++ b/rtl/dmr_result.sv	2026-12-27 07:43:11.424941304 +0000
@@ -14,6 +14,7 @@
   input  logic signed [5:0] job_delta2,
   input  logic              job_late,
   input  logic              job_saturation,
+  input  logic [5:0]        job_lambda,
   input  logic [3:0]        job_resources,   // slot, list-1 buffer, list-0 buffer, collocated buffer
   input  logic [1:0]        window_outside,  // list 1, list 0, the cycle after result_reserve
   input  logic              direct_due,
@@ -23,6 +24,8 @@
   input  logic              best_valid,
   input  logic [4:0]        best_index,
   input  logic [14:0]       best_cost,
+  input  logic [7:0]        best_rate,
+  output logic [5:0]        cost_lambda,     // lambda of the block that select is scoring
 
   input  logic              fill_credit_return,
   input  logic              command_credit_return,
@@ -60,6 +63,8 @@
   logic [14:0] context_direct_cost [2];
   logic [4:0]  context_best_index [2];
   logic [14:0] context_best_cost [2];
+  logic [5:0]  context_lambda [2];
+  logic [7:0]  context_best_rate [2];
 
   // one pointer per event, all in job order
   logic       reserve_pointer;
@@ -72,6 +77,10 @@
 
   assign result_room = !(occupied[0] && occupied[1]);
 
+  // Select receives the costs of one block at a time, and best_pointer moves on to the next
+  // block with its best index.
+  assign cost_lambda = context_lambda[best_pointer];
+
   // BEST DELTA
 
   // The index is decoded and the list-1 steps are chosen one cycle ahead of the vector
@@ -197,6 +206,7 @@
       context_delta2[reserve_pointer] <= job_delta2;
       context_flags[reserve_pointer][3:2] <= {job_late, job_saturation};
       context_resources[reserve_pointer] <= job_resources;
+      context_lambda[reserve_pointer] <= job_lambda;
     end
 
     if (window_pending) begin
@@ -210,6 +220,7 @@
     if (best_valid) begin
       context_best_index[best_pointer] <= best_index;
       context_best_cost[best_pointer] <= best_cost;
+      context_best_rate[best_pointer] <= best_rate;
     end
 
     // refined vectors in place
@@ -308,7 +319,7 @@
     end else if (word_direct) begin
       next_word = {2'b01, word_header, 19'd0, head_direct_cost};
     end else if (word_best) begin
-      next_word = {2'b10, word_header, 14'd0, context_best_index[head], context_best_cost[head]};
+      next_word = {2'b10, word_header, 6'd0, context_best_rate[head], context_best_index[head], context_best_cost[head]};
     end else begin
       next_word = {2'b00, pending_fill, pending_command, 54'd0};
     end
diff -ruN a/rtl/dmr_select.sv b/rtl/dmr_select.sv
--- a/rtl/dmr_select.sv	2026-12-27 07:42:29.446347986 +0000
+++ b/rtl/dmr_select.sv	2026-12-27 08:04:56.387506119 +0000
@@ -1,4 +1,4 @@
-// Direct-cost capture and running minimum of the 25 candidate costs.
+// Direct-cost capture and running minimum of the 25 candidate scores.
 module dmr_select (
   input  logic        clk,
   input  logic        reset,
@@ -7,27 +7,61 @@
   input  logic        cost_block_first,
   input  logic [4:0]  cost_candidate,
   input  logic [14:0] cost,
+  input  logic [5:0]  cost_lambda,
 
   output logic        direct_valid,
   output logic [14:0] direct_cost,
   output logic        best_valid,
   output logic [4:0]  best_index,
-  output logic [14:0] best_cost
+  output logic [14:0] best_cost,
+  output logic [7:0]  best_rate
 );
 
+  // RATE TERM
+
+  // The candidate index arrives at the candidate's last beat, cycles ahead of its cost, so
+  // the rate term is registered from it and the minimum's cycle holds only the add and compare.
+  logic [7:0] lambda_triple;
+  logic [7:0] rate_next;
+  logic [7:0] candidate_rate;
+
+  assign lambda_triple = {2'b00, cost_lambda} + {1'b0, cost_lambda, 1'b0};
+
+  // Lambda times |dx| + |dy|, selected by index. A case of constant distances would be
+  // inferred as a ROM, and synthesis would then add a register behind it from cost_candidate.
+  always_comb begin
+    case (cost_candidate)
+      5'd0, 5'd4, 5'd20, 5'd24:                            rate_next = {cost_lambda, 2'b00};
+      5'd1, 5'd3, 5'd5, 5'd9, 5'd15, 5'd19, 5'd21, 5'd23:  rate_next = lambda_triple;
+      5'd2, 5'd6, 5'd8, 5'd10, 5'd14, 5'd16, 5'd18, 5'd22: rate_next = {1'b0, cost_lambda, 1'b0};
+      5'd7, 5'd11, 5'd13, 5'd17:                           rate_next = {2'b00, cost_lambda};
+      default:                                             rate_next = 8'd0;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    candidate_rate <= rate_next;
+  end
+
   // RUNNING MINIMUM
 
-  // Cost and index compare as one 20-bit number, which sends a tie to the lower index.
+  // Score and index compare as one 21-bit number, which sends a tie to the lower index.
   logic [14:0] minimum_cost;
   logic [4:0]  minimum_index;
+  logic [15:0] minimum_score;
+  logic [7:0]  minimum_rate;
+  logic [15:0] score;
   logic        candidate_lower;
 
-  assign candidate_lower = {cost, cost_candidate} < {minimum_cost, minimum_index};
+  assign score = {1'b0, cost} + {8'd0, candidate_rate};
+  assign candidate_lower = {score, cost_candidate} < {minimum_score, minimum_index};
 
   always_ff @(posedge clk) begin
     if (cost_valid && (cost_block_first || candidate_lower)) begin
       minimum_cost <= cost;
       minimum_index <= cost_candidate;
+      minimum_score <= score;
+      minimum_rate <= candidate_rate;
     end
   end
 
@@ -55,9 +89,10 @@
   end
 
   // The first candidate of a block is (0,0), and the minimum holds its cost while
-  // direct_valid is high.
+  // direct_valid is high. (0,0) has no rate term, so its score is its cost.
   assign direct_cost = minimum_cost;
   assign best_index = minimum_index;
   assign best_cost = minimum_cost;
+  assign best_rate = minimum_rate;
 
 endmodule
