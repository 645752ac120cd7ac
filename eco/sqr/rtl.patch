--- a/rtl/slb.sv
+++ b/rtl/slb.sv
@@ -12,6 +12,7 @@
   parameter int REINSERT_CREDITS = 16,
   parameter int PAYLOAD_WIDTH = 36,
   parameter int SQ_WIDTH = 6,
+  parameter int SQ_FREE_DEPTH = 16,
   parameter int RING_NODE = 0
 ) (
   // north edge, issue queue
@@ -20,10 +21,8 @@
   input  logic [LANES*AGE_WIDTH-1:0]             drain_age,
   input  logic [LANES-1:0]                       drain_branch,
   input  logic [LANES*$clog2(CHECKPOINTS)-1:0]   drain_checkpoint,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [LANES*2-1:0]                     drain_sq_kind,
   input  logic [LANES*SQ_WIDTH-1:0]              drain_sq_index,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [LANES*64-1:0]                    drain_operand,
   input  logic [LANES-1:0]                       drain_dest_valid,
   input  logic [LANES*$clog2(ARCH_REGS)-1:0]     drain_dest_arch,
@@ -59,10 +58,8 @@
   input  logic [LANES*TAG_WIDTH-1:0]             allocate_tag,
   input  logic [LANES-1:0]                       free_valid,
   input  logic [LANES*TAG_WIDTH-1:0]             free_tag,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [LANES-1:0]                       free_sq_valid,
   input  logic [LANES*SQ_WIDTH-1:0]              free_sq_index,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [LANES-1:0]                       free_credit,
   output logic [LANES-1:0]                       free_sq_credit,
 
@@ -99,10 +96,7 @@
   output logic [16:0]                            scan_out
 );
 
-  // the base revision carries no store-queue fields, and scan is stitched in the layout
-  assign reinsert_sq_kind = '0;
-  assign reinsert_sq_index = '0;
-  assign free_sq_credit = '0;
+  // scan is stitched in the layout
   assign scan_out = '0;
 
   // ring settings and status
@@ -202,6 +196,8 @@
     .drain_age(drain_age),
     .drain_branch(drain_branch),
     .drain_checkpoint(drain_checkpoint),
+    .drain_sq_kind(drain_sq_kind),
+    .drain_sq_index(drain_sq_index),
     .drain_operand(drain_operand),
     .drain_dest_valid(drain_dest_valid),
     .drain_dest_arch(drain_dest_arch),
@@ -406,7 +402,8 @@
 
   slb_rename #(
     .FREE_DEPTH(FREE_DEPTH),
-    .REINSERT_CREDITS(REINSERT_CREDITS)
+    .REINSERT_CREDITS(REINSERT_CREDITS),
+    .SQ_FREE_DEPTH(SQ_FREE_DEPTH)
   ) u_rename (
     .clk(core_clk),
     .reset(core_reset),
@@ -416,6 +413,8 @@
     .reinsert_age(reinsert_age),
     .reinsert_branch(reinsert_branch),
     .reinsert_checkpoint(reinsert_checkpoint),
+    .reinsert_sq_kind(reinsert_sq_kind),
+    .reinsert_sq_index(reinsert_sq_index),
     .reinsert_operand(reinsert_operand),
     .reinsert_src_poisoned(reinsert_src_poisoned),
     .reinsert_src_tag(reinsert_src_tag),
@@ -427,6 +426,9 @@
     .free_valid(free_valid),
     .free_tag(free_tag),
     .free_credit(free_credit),
+    .free_sq_valid(free_sq_valid),
+    .free_sq_index(free_sq_index),
+    .free_sq_credit(free_sq_credit),
     .allocate_valid(allocate_valid),
     .allocate_tag(allocate_tag),
     .map_update_valid(map_update_valid),
--- a/rtl/slb_drain.sv
+++ b/rtl/slb_drain.sv
@@ -13,6 +13,8 @@
   input  logic [47:0]  drain_age,
   input  logic [3:0]   drain_branch,
   input  logic [23:0]  drain_checkpoint,
+  input  logic [7:0]   drain_sq_kind,
+  input  logic [23:0]  drain_sq_index,
   input  logic [255:0] drain_operand,
   input  logic [3:0]   drain_dest_valid,
   input  logic [19:0]  drain_dest_arch,
@@ -151,6 +153,8 @@
   logic [47:0]  age;
   logic [3:0]   branch;
   logic [23:0]  checkpoint;
+  logic [7:0]   sq_kind;
+  logic [23:0]  sq_index;
   logic [255:0] operand;
   logic [3:0]   dest_valid;
   logic [19:0]  dest_arch;
@@ -196,6 +200,8 @@
     age <= drain_age;
     branch <= drain_branch;
     checkpoint <= drain_checkpoint;
+    sq_kind <= drain_sq_kind;
+    sq_index <= drain_sq_index;
     operand <= drain_operand;
     dest_valid <= drain_dest_valid;
     dest_arch <= drain_dest_arch;
@@ -290,7 +296,7 @@
     assign both = src_poisoned[2*i] & src_poisoned[2*i+1];
 
     assign tag_word[i] = {epoch[2*i +: 2], ~first, in_store[2*i], both, src_arch[10*i +: 5], src_tag[16*i +: 8], dest_valid[i], dest_arch[5*i +: 5], dest_tag[8*i +: 8]};
-    assign payload_word[i] = {9'd0, checkpoint[6*i +: 6], branch[i], age[12*i +: 12], payload[36*i +: 36]};
+    assign payload_word[i] = {1'b0, sq_index[6*i +: 6], sq_kind[2*i +: 2], checkpoint[6*i +: 6], branch[i], age[12*i +: 12], payload[36*i +: 36]};
     assign operand_word[i] = both ? {50'd0, in_store[2*i+1], src_arch[10*i+5 +: 5], src_tag[16*i+8 +: 8]} : operand[64*i +: 64];
   end
 
@@ -318,19 +324,33 @@
     end
   end
 
-  // slice map update, and the lanes up to a drained branch for its checkpoint row
+  // lanes up to a drained branch for its checkpoint row
+  // They are registered from the drain pins rather than from the lane registers, since
+  // they cross the block to rename's checkpoint map and the checkpoint rows.
   logic [3:0] branch_lane;
+  logic [3:0] pin_branch_lane;
+  logic [3:0] pin_branch_lanes;
 
-  assign branch_lane = valid & branch;
+  assign pin_branch_lane = taken & drain_branch;
+  assign pin_branch_lanes = {pin_branch_lane[3], |pin_branch_lane[3:2], |pin_branch_lane[3:1], |pin_branch_lane};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      branch_lane <= '0;
+      map_branch_lanes <= '0;
+      branch_younger <= '0;
+    end else begin
+      branch_lane <= pin_branch_lane;
+      map_branch_lanes <= pin_branch_lanes;
+      branch_younger <= taken & drain_dest_valid & ~pin_branch_lanes;
+    end
+  end
+
+  // slice map update
   assign map_update_valid = valid & dest_valid & {4{write_valid}};
   assign map_update_arch = dest_arch;
   assign map_update_tag = dest_tag;
   assign map_update_epoch = epoch;
-  assign map_branch_lanes[0] = |branch_lane;
-  assign map_branch_lanes[1] = |branch_lane[3:1];
-  assign map_branch_lanes[2] = |branch_lane[3:2];
-  assign map_branch_lanes[3] = branch_lane[3];
-  assign branch_younger = valid & dest_valid & ~map_branch_lanes;
 
   always_comb begin
     branch_checkpoint = '0;
@@ -433,6 +453,9 @@
       assert (&in_order);
       assert (&has_poison);
       assert ((branch_lane & (branch_lane - 4'd1)) == 4'd0);
+      for (int i = 0; i < 4; i++) begin
+        assert (!valid[i] || sq_kind[2*i +: 2] != 2'd3);
+      end
     end
   end
 
--- a/rtl/slb_rename.sv
+++ b/rtl/slb_rename.sv
@@ -1,6 +1,7 @@
 module slb_rename #(
   parameter int FREE_DEPTH = 16,
-  parameter int REINSERT_CREDITS = 16
+  parameter int REINSERT_CREDITS = 16,
+  parameter int SQ_FREE_DEPTH = 16
 ) (
   input  logic         clk,
   input  logic         reset,
@@ -12,6 +13,8 @@
   output logic [47:0]  reinsert_age,
   output logic [3:0]   reinsert_branch,
   output logic [23:0]  reinsert_checkpoint,
+  output logic [7:0]   reinsert_sq_kind,
+  output logic [23:0]  reinsert_sq_index,
   output logic [255:0] reinsert_operand,
   output logic [7:0]   reinsert_src_poisoned,
   output logic [63:0]  reinsert_src_tag,
@@ -23,6 +26,9 @@
   input  logic [3:0]   free_valid,
   input  logic [31:0]  free_tag,
   output logic [3:0]   free_credit,
+  input  logic [3:0]   free_sq_valid,
+  input  logic [23:0]  free_sq_index,
+  output logic [3:0]   free_sq_credit,
   input  logic [3:0]   allocate_valid,
   input  logic [31:0]  allocate_tag,
 
@@ -68,6 +74,8 @@
   localparam int INDEX_BITS = $clog2(FREE_DEPTH);
   localparam int COUNT_BITS = $clog2(FREE_DEPTH + 1);
   localparam int CREDIT_BITS = $clog2(REINSERT_CREDITS + 1);
+  localparam int SQ_INDEX_BITS = $clog2(SQ_FREE_DEPTH);
+  localparam int SQ_COUNT_BITS = $clog2(SQ_FREE_DEPTH + 1);
 
   // tags taken from the free-tag queue this cycle
   logic [3:0]  take_valid;
@@ -200,6 +208,47 @@
     assign next_tag[k] = queue[read_index + INDEX_BITS'(k)];
   end
 
+  // store-queue position queue, filled from a register on the free_sq_ pins
+  logic [3:0]               position_push_valid;
+  logic [23:0]              position_push_index;
+  logic [5:0]               position_queue [SQ_FREE_DEPTH];
+  logic [SQ_INDEX_BITS-1:0] position_read_index;
+  logic [SQ_INDEX_BITS-1:0] position_write_index;
+  logic [SQ_COUNT_BITS-1:0] positions_queued;
+  logic [2:0]               position_push_rank [4];
+  logic [2:0]               position_push_count;
+  logic [5:0]               next_position [4];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      position_push_valid <= '0;
+    end else begin
+      position_push_valid <= free_sq_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    position_push_index <= free_sq_index;
+  end
+
+  assign position_push_rank[0] = 3'd0;
+  assign position_push_rank[1] = 3'(position_push_valid[0]);
+  assign position_push_rank[2] = position_push_rank[1] + 3'(position_push_valid[1]);
+  assign position_push_rank[3] = position_push_rank[2] + 3'(position_push_valid[2]);
+  assign position_push_count = position_push_rank[3] + 3'(position_push_valid[3]);
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 4; i++) begin
+      if (position_push_valid[i]) begin
+        position_queue[position_write_index + SQ_INDEX_BITS'(position_push_rank[i])] <= position_push_index[6*i +: 6];
+      end
+    end
+  end
+
+  for (genvar k = 0; k < 4; k++) begin : next_store
+    assign next_position[k] = position_queue[position_read_index + SQ_INDEX_BITS'(k)];
+  end
+
   // rename stage register
   logic         full;
   logic [3:0]   lanes;
@@ -220,6 +269,8 @@
   logic [3:0]   first_in_store;
   logic [3:0]   first_is_one;
   logic [3:0]   both;
+  logic [1:0]   sq_kind [4];
+  logic [5:0]   sq_index [4];
 
   assign group_ready = ~full | fire;
   assign load = group_valid & group_ready;
@@ -246,6 +297,8 @@
       age[i] <= group_payload_word[64*i+36 +: 12];
       branch[i] <= group_payload_word[64*i+48];
       checkpoint[i] <= group_payload_word[64*i+49 +: 6];
+      sq_kind[i] <= group_payload_word[64*i+55 +: 2];
+      sq_index[i] <= group_payload_word[64*i+57 +: 6];
       operand[i] <= group_operand_word[64*i +: 64];
     end
   end
@@ -254,10 +307,16 @@
   logic [3:0] killed;
   logic [3:0] kept;
   logic [3:0] group_dest_valid;
+  logic [3:0] group_store;
+  logic [3:0] store_kind;
+  logic [3:0] load_kind;
 
   for (genvar i = 0; i < 4; i++) begin : kill
     assign killed[i] = younger(age[i], kill_age);
     assign group_dest_valid[i] = group_tag_word[32*i+13];
+    assign group_store[i] = group_payload_word[64*i+55 +: 2] == 2'd1;
+    assign store_kind[i] = sq_kind[i] == 2'd1;
+    assign load_kind[i] = sq_kind[i] == 2'd2;
   end
 
   assign kept = lanes & ~killed;
@@ -266,10 +325,11 @@
     return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
   endfunction
 
-  // The group's uop and destination counts are registered with its lanes. They feed
+  // The group's uop, destination and store counts are registered with its lanes. They feed
   // group_ready, which the pass pointer and the bank reads in the store wait for.
   logic [2:0] renamed_count;
   logic [2:0] uop_count;
+  logic [2:0] store_count;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -277,21 +337,25 @@
       lanes <= '0;
       uop_count <= '0;
       renamed_count <= '0;
+      store_count <= '0;
     end else begin
       full <= load | full & ~fire;
       if (load) begin
         lanes <= group_lanes;
         uop_count <= ones(group_lanes);
         renamed_count <= ones(group_lanes & group_dest_valid);
+        store_count <= ones(group_lanes & group_store);
       end else if (kill_new) begin
         lanes <= kept;
         uop_count <= ones(kept);
         renamed_count <= ones(kept & dest_valid);
+        store_count <= ones(kept & store_kind);
       end
     end
   end
 
-  // a group leaves when the queue holds a tag for each destination and a credit is left for each uop
+  // a group leaves when the queues hold a tag for each destination and a position for each
+  // store, and a credit is left for each uop
   logic [3:0]             renamed;
   logic [2:0]             rank [4];
   logic [CREDIT_BITS-1:0] credits;
@@ -302,7 +366,7 @@
   assign rank[2] = rank[1] + 3'(renamed[1]);
   assign rank[3] = rank[2] + 3'(renamed[2]);
 
-  assign fire = full & ~kill_new & queued >= COUNT_BITS'(renamed_count) & credits >= CREDIT_BITS'(uop_count);
+  assign fire = full & ~kill_new & queued >= COUNT_BITS'(renamed_count) & credits >= CREDIT_BITS'(uop_count) & positions_queued >= SQ_COUNT_BITS'(store_count);
   assign retire_valid = fire;
   assign retire_count = count;
 
@@ -343,6 +407,45 @@
     end
   end
 
+  // positions taken by the group's stores in lane order
+  logic [3:0] storing;
+  logic [2:0] store_rank [4];
+  logic [2:0] position_pop_count;
+  logic [3:0] position_take;
+  logic [5:0] new_position [4];
+
+  assign storing = lanes & store_kind;
+  assign store_rank[0] = 3'd0;
+  assign store_rank[1] = 3'(storing[0]);
+  assign store_rank[2] = store_rank[1] + 3'(storing[1]);
+  assign store_rank[3] = store_rank[2] + 3'(storing[2]);
+  assign position_pop_count = fire ? store_count : 3'd0;
+
+  for (genvar i = 0; i < 4; i++) begin : lane_position
+    assign new_position[i] = next_position[store_rank[i][1:0]];
+    assign position_take[i] = 3'(i) < position_pop_count;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      position_read_index <= '0;
+      position_write_index <= '0;
+      positions_queued <= '0;
+    end else begin
+      position_read_index <= position_read_index + SQ_INDEX_BITS'(position_pop_count);
+      position_write_index <= position_write_index + SQ_INDEX_BITS'(position_push_count);
+      positions_queued <= positions_queued + SQ_COUNT_BITS'(position_push_count) - SQ_COUNT_BITS'(position_pop_count);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      free_sq_credit <= '0;
+    end else begin
+      free_sq_credit <= position_take;
+    end
+  end
+
   // group rename: new tags in lane order, sources through the pass map and the earlier lanes
   logic       pass_valid [32];
   logic [7:0] pass_tag [32];
@@ -398,6 +501,74 @@
     end
   end
 
+  // old-to-new table, indexed by the position that a store drained with
+  logic [63:0] old_to_new_valid;
+  logic [5:0]  old_to_new [64];
+  logic [63:0] old_to_new_select;
+  logic [63:0] old_to_new_write;
+  logic [5:0]  old_to_new_data [64];
+
+  always_comb begin
+    for (int p = 0; p < 64; p++) begin
+      old_to_new_select[p] = 1'b0;
+      old_to_new_data[p] = new_position[0];
+      for (int i = 0; i < 4; i++) begin
+        if (storing[i] && sq_index[i] == 6'(p)) begin
+          old_to_new_select[p] = 1'b1;
+          old_to_new_data[p] = new_position[i];
+        end
+      end
+    end
+  end
+
+  // The write selects come from the stage register alone, and the leave signal joins each
+  // entry's select in one gate, so that it does not fan out to every table flip-flop.
+  assign old_to_new_write = old_to_new_select & {64{fire}};
+
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < 64; p++) begin
+      if (reset | pass_started) begin
+        old_to_new_valid[p] <= 1'b0;
+      end else if (old_to_new_write[p]) begin
+        old_to_new_valid[p] <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < 64; p++) begin
+      if (old_to_new_write[p]) begin
+        old_to_new[p] <= old_to_new_data[p];
+      end
+    end
+  end
+
+  // load rewrite through the earlier lanes and the table
+  logic [5:0] sq_index_next [4];
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      logic [5:0] rewritten;
+
+      rewritten = sq_index[i];
+      if (old_to_new_valid[sq_index[i]]) begin
+        rewritten = old_to_new[sq_index[i]];
+      end
+      for (int j = 0; j < i; j++) begin
+        if (storing[j] && sq_index[j] == sq_index[i]) begin
+          rewritten = new_position[j];
+        end
+      end
+
+      sq_index_next[i] = sq_index[i];
+      if (store_kind[i]) begin
+        sq_index_next[i] = new_position[i];
+      end else if (load_kind[i]) begin
+        sq_index_next[i] = rewritten;
+      end
+    end
+  end
+
   // reinsertion output registers
   logic output_clk;
 
@@ -422,6 +593,8 @@
       reinsert_age[12*i +: 12] <= age[i];
       reinsert_branch[i] <= branch[i];
       reinsert_checkpoint[6*i +: 6] <= checkpoint[i];
+      reinsert_sq_kind[2*i +: 2] <= sq_kind[i];
+      reinsert_sq_index[6*i +: 6] <= sq_index_next[i];
       reinsert_operand[64*i +: 64] <= operand[i] & {64{~both[i]}};
       reinsert_src_poisoned[2*i] <= ~first_is_one[i];
       reinsert_src_poisoned[2*i+1] <= first_is_one[i] | both[i];
@@ -436,4 +609,18 @@
 
   assign reinserted_count = 3'(reinsert_valid[0]) + 3'(reinsert_valid[1]) + 3'(reinsert_valid[2]) + 3'(reinsert_valid[3]);
 
+  // a position belongs to one store
+  always_ff @(posedge clk) begin
+    if (!reset && fire) begin
+      for (int i = 0; i < 4; i++) begin
+        for (int j = i + 1; j < 4; j++) begin
+          assert (!(storing[i] && storing[j] && sq_index[i] == sq_index[j]));
+        end
+      end
+    end
+  end
+
+  // the reset clear wins over a group that leaves in the same cycle
+  assert property (@(posedge clk) reset |=> old_to_new_valid == '0 && positions_queued == '0);
+
 endmodule
