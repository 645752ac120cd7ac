--- a/rtl/slb_rename.sv
+++ b/rtl/slb_rename.sv
@@ -207,6 +207,9 @@
   logic [2:0]   count;
   logic         load;
   logic         fire;
+  logic [3:0]   leaving;
+  logic [3:0]   held;
+  logic         leave;
   logic         stage_clk;
   logic [35:0]  payload [4];
   logic [11:0]  age [4];
@@ -288,13 +291,20 @@
         lanes <= kept;
         uop_count <= ones(kept);
         renamed_count <= ones(kept & dest_valid);
+      end else if (leave) begin
+        lanes <= held;
+        uop_count <= ones(held);
+        renamed_count <= ones(held & dest_valid);
       end
     end
   end
 
-  // a group leaves when the queue holds a tag for each destination and a credit is left for each uop
+  // A group short of tags or credits sends its oldest lanes, each lane leaving once the queue
+  // and the credits cover it and every held lane before it. The rest keep their lane numbers
+  // and leave in later cycles.
   logic [3:0]             renamed;
   logic [2:0]             rank [4];
+  logic [2:0]             uop_rank [4];
   logic [CREDIT_BITS-1:0] credits;
 
   assign renamed = lanes & dest_valid;
@@ -302,7 +312,21 @@
   assign rank[1] = 3'(renamed[0]);
   assign rank[2] = rank[1] + 3'(renamed[1]);
   assign rank[3] = rank[2] + 3'(renamed[2]);
+  assign uop_rank[0] = 3'd0;
+  assign uop_rank[1] = 3'(lanes[0]);
+  assign uop_rank[2] = uop_rank[1] + 3'(lanes[1]);
+  assign uop_rank[3] = uop_rank[2] + 3'(lanes[2]);
 
+  for (genvar i = 0; i < 4; i++) begin : lane_leave
+    assign leaving[i] = full & ~kill_new & lanes[i] &
+                        queued >= COUNT_BITS'(rank[i]) + COUNT_BITS'(dest_valid[i]) &
+                        credits > CREDIT_BITS'(uop_rank[i]);
+  end
+
+  assign held = lanes & ~leaving;
+  assign leave = |leaving;
+
+  // the last lane leaves, by the same compare over the whole group
   assign fire = full & ~kill_new & queued >= COUNT_BITS'(renamed_count) & credits >= CREDIT_BITS'(uop_count);
   assign retire_valid = fire;
   assign retire_count = count;
@@ -311,13 +335,13 @@
     if (reset) begin
       credits <= CREDIT_BITS'(REINSERT_CREDITS);
     end else begin
-      credits <= credits - (fire ? CREDIT_BITS'(uop_count) : '0) + CREDIT_BITS'(reinsert_credit);
+      credits <= credits - CREDIT_BITS'(ones(leaving)) + CREDIT_BITS'(reinsert_credit);
     end
   end
 
   logic [2:0] pop_count;
 
-  assign pop_count = fire ? renamed_count : 3'd0;
+  assign pop_count = ones(leaving & dest_valid);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -388,9 +412,9 @@
     for (int r = 0; r < 32; r++) begin
       if (pass_started) begin
         pass_valid[r] <= 1'b0;
-      end else if (fire) begin
+      end else if (leave) begin
         for (int i = 0; i < 4; i++) begin
-          if (renamed[i] && dest_arch[i] == 5'(r)) begin
+          if (leaving[i] && dest_valid[i] && dest_arch[i] == 5'(r)) begin
             pass_valid[r] <= 1'b1;
             pass_tag[r] <= new_tag[i];
           end
@@ -399,10 +423,10 @@
     end
   end
 
-  // Tags taken from the queue in this pass, by an earlier group or by any lane of this one. A
-  // stored writer whose old tag was taken had no reader left when rename pushed the tag, so its
-  // pair is sent with the new tag as the old one and rewrites nothing, rather than the consumers
-  // of the tag's new owner.
+  // Tags taken from the queue in this pass, in an earlier cycle or by another lane that leaves
+  // in this one. A stored writer whose old tag was taken had no reader left when rename pushed
+  // the tag, so its pair is sent with the new tag as the old one and rewrites nothing, rather
+  // than the consumers of the tag's new owner.
   function automatic logic [PHYS_REGS-1:0] decode(input logic valid, input logic [7:0] tag);
     logic [15:0] low;
     logic [15:0] high;
@@ -437,12 +461,14 @@
 
   assign taken_lookup = 256'(taken);
 
+  // A held lane reads the queue slot of its rank whether or not that slot holds a tag, so only
+  // the lanes that leave take part in the same-cycle compare.
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       reclaimed[i] = taken_lookup[old_tag[i]];
       for (int j = 0; j < 4; j++) begin
         if (j != i) begin
-          reclaimed[i] = reclaimed[i] | (renamed[j] && new_tag[j] == old_tag[i]);
+          reclaimed[i] = reclaimed[i] | (leaving[j] && dest_valid[j] && new_tag[j] == old_tag[i]);
         end
       end
     end
@@ -453,7 +479,7 @@
 
   slb_clock_gate u_output_gate (
     .clk(clk),
-    .enable(fire),
+    .enable(leave),
     .test_enable(scan_enable),
     .gated_clk(output_clk)
   );
@@ -462,7 +488,7 @@
     if (reset) begin
       reinsert_valid <= '0;
     end else begin
-      reinsert_valid <= lanes & {4{fire}};
+      reinsert_valid <= leaving;
     end
   end
 
