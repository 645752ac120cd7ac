module slb_rename #(
  parameter int FREE_DEPTH = 16,
  parameter int REINSERT_CREDITS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  // west pins
  output logic [3:0]   reinsert_valid,
  output logic [143:0] reinsert_payload,
  output logic [47:0]  reinsert_age,
  output logic [3:0]   reinsert_branch,
  output logic [23:0]  reinsert_checkpoint,
  output logic [255:0] reinsert_operand,
  output logic [7:0]   reinsert_src_poisoned,
  output logic [63:0]  reinsert_src_tag,
  output logic [3:0]   reinsert_dest_valid,
  output logic [19:0]  reinsert_dest_arch,
  output logic [31:0]  reinsert_old_tag,
  output logic [31:0]  reinsert_new_tag,
  input  logic [2:0]   reinsert_credit,
  input  logic [3:0]   free_valid,
  input  logic [31:0]  free_tag,
  output logic [3:0]   free_credit,
  input  logic [3:0]   allocate_valid,
  input  logic [31:0]  allocate_tag,

  // slice map and masks
  input  logic [3:0]   map_update_valid,
  input  logic [19:0]  map_update_arch,
  input  logic [31:0]  map_update_tag,
  input  logic [7:0]   map_update_epoch,
  input  logic [3:0]   map_branch_lanes,
  output logic [255:0] map_tag,
  output logic [31:0]  map_written,
  output logic [255:0] branch_map,
  output logic [127:0] branch_masks,
  input  logic         restore_valid,
  input  logic [255:0] restore_map,
  input  logic [127:0] restore_masks,
  input  logic         pass_started,
  input  logic         pass_done,

  // group from the read rotator
  input  logic         group_valid,
  input  logic [3:0]   group_lanes,
  input  logic [2:0]   group_count,
  input  logic [127:0] group_tag_word,
  input  logic [255:0] group_payload_word,
  input  logic [255:0] group_operand_word,
  output logic         group_ready,
  input  logic         kill_new,
  input  logic [11:0]  kill_age,
  output logic         retire_valid,
  output logic [2:0]   retire_count,

  // counters
  output logic [2:0]   reinserted_count
);

  function automatic logic younger(input logic [11:0] age, input logic [11:0] reference);
    logic [11:0] distance;
    distance = age - reference;
    return distance != '0 && !distance[11];
  endfunction

  localparam int INDEX_BITS = $clog2(FREE_DEPTH);
  localparam int COUNT_BITS = $clog2(FREE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(REINSERT_CREDITS + 1);

  // tags taken from the free-tag queue this cycle
  logic [3:0]  take_valid;
  logic [31:0] take_tag;

  // slice map and written-register masks
  logic [7:0]  slice_map [32];
  logic [31:0] masks [4];
  logic [7:0]  map_after [32];
  logic [31:0] masks_after [4];

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      map_after[r] = slice_map[r];
      branch_map[8*r +: 8] = slice_map[r];
      for (int e = 0; e < 4; e++) begin
        masks_after[e][r] = masks[e][r];
        branch_masks[32*e + r] = masks[e][r];
      end
      for (int i = 0; i < 4; i++) begin
        if (map_update_valid[i] && map_update_arch[5*i +: 5] == 5'(r)) begin
          map_after[r] = map_update_tag[8*i +: 8];
          masks_after[map_update_epoch[2*i +: 2]][r] = 1'b1;
          if (map_branch_lanes[i]) begin
            branch_map[8*r +: 8] = map_update_tag[8*i +: 8];
            branch_masks[32*map_update_epoch[2*i +: 2] + r] = 1'b1;
          end
        end
      end
      map_tag[8*r +: 8] = slice_map[r];
      map_written[r] = masks[0][r] | masks[1][r] | masks[2][r] | masks[3][r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (restore_valid) begin
        slice_map[r] <= restore_map[8*r +: 8];
      end else begin
        slice_map[r] <= map_after[r];
      end
    end
  end

  // A tag handed out again no longer names the drained writer that the map holds for it,
  // so its entry is dropped unless a drain of this cycle writes the register anew. Rename's
  // allocations are registered first, since they arrive late on the west pins. A consumer
  // of the tag's new owner drains many cycles after the allocation, so the cycle is harmless.
  logic [3:0]  allocated_valid;
  logic [31:0] allocated_tag;
  logic [31:0] reused;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated_valid <= '0;
    end else begin
      allocated_valid <= allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    allocated_tag <= allocate_tag;
  end

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      logic written;
      written = 1'b0;
      reused[r] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        written = written | (map_update_valid[i] && map_update_arch[5*i +: 5] == 5'(r));
        reused[r] = reused[r] | (allocated_valid[i] && allocated_tag[8*i +: 8] == slice_map[r]);
        reused[r] = reused[r] | (take_valid[i] && take_tag[8*i +: 8] == slice_map[r]);
      end
      reused[r] = reused[r] & ~written;
    end
  end

  // the store is empty when a pass completes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (reset | pass_done) begin
        masks[e] <= '0;
      end else if (restore_valid) begin
        masks[e] <= restore_masks[32*e +: 32];
      end else begin
        masks[e] <= masks_after[e] & ~reused;
      end
    end
  end

  // free-tag queue, filled from a register on the free_ pins
  logic [3:0]            push_valid;
  logic [31:0]           push_tag;
  logic [7:0]            queue [FREE_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] queued;
  logic [2:0]            push_rank [4];
  logic [2:0]            push_count;
  logic [7:0]            next_tag [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= '0;
    end else begin
      push_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_tag <= free_tag;
  end

  assign push_rank[0] = 3'd0;
  assign push_rank[1] = 3'(push_valid[0]);
  assign push_rank[2] = push_rank[1] + 3'(push_valid[1]);
  assign push_rank[3] = push_rank[2] + 3'(push_valid[2]);
  assign push_count = push_rank[3] + 3'(push_valid[3]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i]) begin
        queue[write_index + INDEX_BITS'(push_rank[i])] <= push_tag[8*i +: 8];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : next
    assign next_tag[k] = queue[read_index + INDEX_BITS'(k)];
  end

  // rename stage register
  logic         full;
  logic [3:0]   lanes;
  logic [2:0]   count;
  logic         load;
  logic         fire;
  logic         stage_clk;
  logic [35:0]  payload [4];
  logic [11:0]  age [4];
  logic [3:0]   branch;
  logic [5:0]   checkpoint [4];
  logic [63:0]  operand [4];
  logic [3:0]   dest_valid;
  logic [4:0]   dest_arch [4];
  logic [7:0]   old_tag [4];
  logic [7:0]   first_tag [4];
  logic [4:0]   first_arch [4];
  logic [3:0]   first_in_store;
  logic [3:0]   first_is_one;
  logic [3:0]   both;

  assign group_ready = ~full | fire;
  assign load = group_valid & group_ready;

  slb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    count <= group_count;
    for (int i = 0; i < 4; i++) begin
      old_tag[i] <= group_tag_word[32*i +: 8];
      dest_arch[i] <= group_tag_word[32*i+8 +: 5];
      dest_valid[i] <= group_tag_word[32*i+13];
      first_tag[i] <= group_tag_word[32*i+14 +: 8];
      first_arch[i] <= group_tag_word[32*i+22 +: 5];
      both[i] <= group_tag_word[32*i+27];
      first_in_store[i] <= group_tag_word[32*i+28];
      first_is_one[i] <= group_tag_word[32*i+29];
      payload[i] <= group_payload_word[64*i +: 36];
      age[i] <= group_payload_word[64*i+36 +: 12];
      branch[i] <= group_payload_word[64*i+48];
      checkpoint[i] <= group_payload_word[64*i+49 +: 6];
      operand[i] <= group_operand_word[64*i +: 64];
    end
  end

  // a held group loses its younger lanes in the cycle after a mispredict, when it does not leave
  logic [3:0] killed;
  logic [3:0] kept;
  logic [3:0] group_dest_valid;

  for (genvar i = 0; i < 4; i++) begin : kill
    assign killed[i] = younger(age[i], kill_age);
    assign group_dest_valid[i] = group_tag_word[32*i+13];
  end

  assign kept = lanes & ~killed;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // The group's uop and destination counts are registered with its lanes. They feed
  // group_ready, which the pass pointer and the bank reads in the store wait for.
  logic [2:0] renamed_count;
  logic [2:0] uop_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      lanes <= '0;
      uop_count <= '0;
      renamed_count <= '0;
    end else begin
      full <= load | full & ~fire;
      if (load) begin
        lanes <= group_lanes;
        uop_count <= ones(group_lanes);
        renamed_count <= ones(group_lanes & group_dest_valid);
      end else if (kill_new) begin
        lanes <= kept;
        uop_count <= ones(kept);
        renamed_count <= ones(kept & dest_valid);
      end
    end
  end

  // a group leaves when the queue holds a tag for each destination and a credit is left for each uop
  logic [3:0]             renamed;
  logic [2:0]             rank [4];
  logic [CREDIT_BITS-1:0] credits;

  assign renamed = lanes & dest_valid;
  assign rank[0] = 3'd0;
  assign rank[1] = 3'(renamed[0]);
  assign rank[2] = rank[1] + 3'(renamed[1]);
  assign rank[3] = rank[2] + 3'(renamed[2]);

  assign fire = full & ~kill_new & queued >= COUNT_BITS'(renamed_count) & credits >= CREDIT_BITS'(uop_count);
  assign retire_valid = fire;
  assign retire_count = count;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(REINSERT_CREDITS);
    end else begin
      credits <= credits - (fire ? CREDIT_BITS'(uop_count) : '0) + CREDIT_BITS'(reinsert_credit);
    end
  end

  logic [2:0] pop_count;

  assign pop_count = fire ? renamed_count : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      queued <= '0;
    end else begin
      read_index <= read_index + INDEX_BITS'(pop_count);
      write_index <= write_index + INDEX_BITS'(push_count);
      queued <= queued + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : take
    assign take_valid[k] = 3'(k) < pop_count;
    assign take_tag[8*k +: 8] = next_tag[k];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_credit <= '0;
    end else begin
      free_credit <= take_valid;
    end
  end

  // group rename: new tags in lane order, sources through the pass map and the earlier lanes
  logic       pass_valid [32];
  logic [7:0] pass_tag [32];
  logic [7:0] new_tag [4];
  logic [7:0] first_renamed [4];
  logic [7:0] second_renamed [4];

  for (genvar i = 0; i < 4; i++) begin : lane_rename
    assign new_tag[i] = next_tag[rank[i][1:0]];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [4:0] second_arch;
      logic [7:0] second_tag;
      logic       second_in_store;

      second_tag = operand[i][7:0];
      second_arch = operand[i][12:8];
      second_in_store = operand[i][13];

      first_renamed[i] = first_tag[i];
      if (first_in_store[i] && pass_valid[first_arch[i]]) begin
        first_renamed[i] = pass_tag[first_arch[i]];
      end
      second_renamed[i] = second_tag;
      if (second_in_store && pass_valid[second_arch]) begin
        second_renamed[i] = pass_tag[second_arch];
      end
      for (int j = 0; j < i; j++) begin
        if (first_in_store[i] && renamed[j] && dest_arch[j] == first_arch[i]) begin
          first_renamed[i] = new_tag[j];
        end
        if (second_in_store && renamed[j] && dest_arch[j] == second_arch) begin
          second_renamed[i] = new_tag[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (pass_started) begin
        pass_valid[r] <= 1'b0;
      end else if (fire) begin
        for (int i = 0; i < 4; i++) begin
          if (renamed[i] && dest_arch[i] == 5'(r)) begin
            pass_valid[r] <= 1'b1;
            pass_tag[r] <= new_tag[i];
          end
        end
      end
    end
  end

  // reinsertion output registers
  logic output_clk;

  slb_clock_gate u_output_gate (
    .clk(clk),
    .enable(fire),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reinsert_valid <= '0;
    end else begin
      reinsert_valid <= lanes & {4{fire}};
    end
  end

  always_ff @(posedge output_clk) begin
    for (int i = 0; i < 4; i++) begin
      reinsert_payload[36*i +: 36] <= payload[i];
      reinsert_age[12*i +: 12] <= age[i];
      reinsert_branch[i] <= branch[i];
      reinsert_checkpoint[6*i +: 6] <= checkpoint[i];
      reinsert_operand[64*i +: 64] <= operand[i] & {64{~both[i]}};
      reinsert_src_poisoned[2*i] <= ~first_is_one[i];
      reinsert_src_poisoned[2*i+1] <= first_is_one[i] | both[i];
      reinsert_src_tag[16*i +: 8] <= first_is_one[i] ? 8'd0 : first_renamed[i];
      reinsert_src_tag[16*i+8 +: 8] <= first_is_one[i] ? first_renamed[i] : second_renamed[i] & {8{both[i]}};
      reinsert_dest_valid[i] <= dest_valid[i];
      reinsert_dest_arch[5*i +: 5] <= dest_arch[i];
      reinsert_old_tag[8*i +: 8] <= old_tag[i];
      reinsert_new_tag[8*i +: 8] <= new_tag[i] & {8{dest_valid[i]}};
    end
  end

  assign reinserted_count = 3'(reinsert_valid[0]) + 3'(reinsert_valid[1]) + 3'(reinsert_valid[2]) + 3'(reinsert_valid[3]);

endmodule
