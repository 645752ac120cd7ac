`timescale 1ns/1ps

module reset_x_tb;

  localparam int CYCLES = 2000;

  // Reset windows in core_clk and ring_clk cycles, [first, end). They are
  // variables because Icarus 13 takes no unpacked array parameters.
  localparam int CORE_WINDOWS = 4;
  int core_first [CORE_WINDOWS] = '{0, 410, 1190, 1590};
  int core_end [CORE_WINDOWS] = '{4, 413, 1193, 1594};
  localparam int RING_WINDOWS = 3;
  int ring_first [RING_WINDOWS] = '{0, 75, 198};
  int ring_end [RING_WINDOWS] = '{3, 78, 201};

  // core quiet before the idle core_reset, and forced returns before the others
  localparam int QUIET_FIRST = 385;
  int forced_miss [2] = '{1150, 1550};
  int forced_return [2] = '{1180, 1580};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset = 1'b1;
  logic ring_reset = 1'b1;

  logic [3:0]   drain_valid;
  logic [143:0] drain_payload;
  logic [47:0]  drain_age;
  logic [3:0]   drain_branch;
  logic [23:0]  drain_checkpoint;
  logic [7:0]   drain_sq_kind;
  logic [23:0]  drain_sq_index;
  logic [255:0] drain_operand;
  logic [3:0]   drain_dest_valid;
  logic [19:0]  drain_dest_arch;
  logic [31:0]  drain_dest_tag;
  logic [7:0]   drain_src_poisoned;
  logic [39:0]  drain_src_arch;
  logic [63:0]  drain_src_tag;
  logic [15:0]  drain_src_epoch;
  logic         drain_ready;
  logic [63:0]  lookup_tag;
  logic [7:0]   lookup_poisoned;
  logic [15:0]  lookup_epoch;
  logic [3:0]   reinsert_valid;
  logic [143:0] reinsert_payload;
  logic [47:0]  reinsert_age;
  logic [3:0]   reinsert_branch;
  logic [23:0]  reinsert_checkpoint;
  logic [7:0]   reinsert_sq_kind;
  logic [23:0]  reinsert_sq_index;
  logic [255:0] reinsert_operand;
  logic [7:0]   reinsert_src_poisoned;
  logic [63:0]  reinsert_src_tag;
  logic [3:0]   reinsert_dest_valid;
  logic [19:0]  reinsert_dest_arch;
  logic [31:0]  reinsert_old_tag;
  logic [31:0]  reinsert_new_tag;
  logic [2:0]   reinsert_credit;
  logic [3:0]   release_valid;
  logic [31:0]  release_tag;
  logic [3:0]   allocate_valid;
  logic [31:0]  allocate_tag;
  logic [3:0]   free_valid;
  logic [31:0]  free_tag;
  logic [3:0]   free_sq_valid;
  logic [23:0]  free_sq_index;
  logic [3:0]   free_credit;
  logic [3:0]   free_sq_credit;
  logic [1:0]   miss_valid;
  logic [15:0]  miss_tag;
  logic [3:0]   miss_epoch;
  logic         miss_return_valid;
  logic [1:0]   miss_return_epoch;
  logic         mispredict_valid;
  logic [11:0]  mispredict_age;
  logic [5:0]   mispredict_checkpoint;
  logic         mispredict_restore;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [3:0]   ring_in_address;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [3:0]   ring_out_address;
  logic [15:0]  ring_out_data;
  logic         scan_enable;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  slb dut (.*);

  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // results by output
  typedef enum int {
    DRAIN_READY, REINSERT_VALID, RELEASE_VALID, FREE_CREDIT, FREE_SQ_CREDIT,
    REINSERT_SQ_KIND, REINSERT_SQ_INDEX, LOOKUP_POISONED, LOOKUP_EPOCH,
    REINSERT_PAYLOAD, REINSERT_AGE, REINSERT_BRANCH, REINSERT_CHECKPOINT,
    REINSERT_OPERAND, REINSERT_SRC_POISONED, REINSERT_SRC_TAG, REINSERT_DEST_VALID,
    REINSERT_DEST_ARCH, REINSERT_OLD_TAG, REINSERT_NEW_TAG, RELEASE_TAG,
    RING_OUT_VALID, RING_OUT_WRITE, RING_OUT_NODE, RING_OUT_ADDRESS, RING_OUT_DATA,
    OUTPUTS
  } output_t;

  string output_name [OUTPUTS];
  string output_rule [OUTPUTS];
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  string first_unknown [OUTPUTS];
  string phase = "both resets at power-up";

  // Icarus 13 reports $isunknown wrongly on some part-selects of wide vectors,
  // so the test is a reduction instead.
  function automatic bit has_unknown(logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic note(output_t which, bit is_unknown, string where);
    checked[which]++;
    if (is_unknown) begin
      if (unknown[which] == 0) begin
        first_unknown[which] = where;
      end
      unknown[which]++;
    end
  endtask

  initial begin
    output_name[DRAIN_READY] = "drain_ready";
    output_name[REINSERT_VALID] = "reinsert_valid";
    output_name[RELEASE_VALID] = "release_valid";
    output_name[FREE_CREDIT] = "free_credit";
    output_name[FREE_SQ_CREDIT] = "free_sq_credit";
    output_name[REINSERT_SQ_KIND] = "reinsert_sq_kind";
    output_name[REINSERT_SQ_INDEX] = "reinsert_sq_index";
    output_name[LOOKUP_POISONED] = "lookup_poisoned";
    output_name[LOOKUP_EPOCH] = "lookup_epoch";
    output_name[REINSERT_PAYLOAD] = "reinsert_payload";
    output_name[REINSERT_AGE] = "reinsert_age";
    output_name[REINSERT_BRANCH] = "reinsert_branch";
    output_name[REINSERT_CHECKPOINT] = "reinsert_checkpoint";
    output_name[REINSERT_OPERAND] = "reinsert_operand";
    output_name[REINSERT_SRC_POISONED] = "reinsert_src_poisoned";
    output_name[REINSERT_SRC_TAG] = "reinsert_src_tag";
    output_name[REINSERT_DEST_VALID] = "reinsert_dest_valid";
    output_name[REINSERT_DEST_ARCH] = "reinsert_dest_arch";
    output_name[REINSERT_OLD_TAG] = "reinsert_old_tag";
    output_name[REINSERT_NEW_TAG] = "reinsert_new_tag";
    output_name[RELEASE_TAG] = "release_tag";
    output_name[RING_OUT_VALID] = "ring_out_valid";
    output_name[RING_OUT_WRITE] = "ring_out_write";
    output_name[RING_OUT_NODE] = "ring_out_node";
    output_name[RING_OUT_ADDRESS] = "ring_out_address";
    output_name[RING_OUT_DATA] = "ring_out_data";
    for (int i = 0; i < OUTPUTS; i++) begin
      output_rule[i] = "in every cycle";
    end
    for (int i = DRAIN_READY; i <= REINSERT_SQ_INDEX; i++) begin
      output_rule[i] = "from the second cycle of each core_reset";
    end
    output_rule[LOOKUP_POISONED] = "from the third cycle of each core_reset";
    output_rule[LOOKUP_EPOCH] = "from the third cycle of each core_reset";
    for (int i = REINSERT_PAYLOAD; i <= REINSERT_DEST_VALID; i++) begin
      output_rule[i] = "in lanes with reinsert_valid";
    end
    output_rule[REINSERT_SQ_KIND] = "in lanes with reinsert_valid";
    output_rule[REINSERT_SQ_INDEX] = "in lanes with reinsert_valid";
    output_rule[REINSERT_CHECKPOINT] = "in lanes with reinsert_valid and reinsert_branch";
    output_rule[REINSERT_SRC_TAG] = "for sources with reinsert_src_poisoned";
    for (int i = REINSERT_DEST_ARCH; i <= REINSERT_NEW_TAG; i++) begin
      output_rule[i] = "in lanes with reinsert_valid and reinsert_dest_valid";
    end
    output_rule[RELEASE_TAG] = "in lanes with release_valid";
    output_rule[RING_OUT_VALID] = "from the second ring_clk cycle of each ring_reset";
    for (int i = RING_OUT_WRITE; i <= RING_OUT_DATA; i++) begin
      output_rule[i] = "with ring_out_valid";
    end
  end

  int seed = 1;

  function automatic int unsigned pick(int unsigned range);
    return $unsigned($random(seed)) % range;
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // core side

  int  core_cycle = 0;
  int  core_reset_edges = 0;
  bit  core_armed = 0;
  bit  lookup_armed = 0;
  bit  core_inputs_known = 0;
  bit  [3:0] outstanding = '0;
  int  returning_epoch;
  int  free_credits = 16;
  int  reinsert_owed = 0;
  logic [11:0] next_age = '0;
  logic [5:0] next_checkpoint = '0;

  function automatic bit in_core_reset(int cycle);
    for (int w = 0; w < CORE_WINDOWS; w++) begin
      if (cycle >= core_first[w] && cycle < core_end[w]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit first_after_core_reset(int cycle);
    for (int w = 0; w < CORE_WINDOWS; w++) begin
      if (cycle == core_end[w]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string core_window_name(int w);
    case (w)
      0: return "both resets at power-up";
      1: return "core_reset alone, core idle";
      2: return "core_reset in mid-traffic";
      default: return "both resets in mid-traffic";
    endcase
  endfunction

  function automatic string ring_window_name(int w);
    case (w)
      0: return "both resets at power-up";
      1: return "ring_reset alone, in ring and core traffic";
      default: return "both resets in mid-traffic";
    endcase
  endfunction

  task automatic core_inputs_unknown();
    drain_valid = 'x;
    drain_payload = 'x;
    drain_age = 'x;
    drain_branch = 'x;
    drain_checkpoint = 'x;
    drain_sq_kind = 'x;
    drain_sq_index = 'x;
    drain_operand = 'x;
    drain_dest_valid = 'x;
    drain_dest_arch = 'x;
    drain_dest_tag = 'x;
    drain_src_poisoned = 'x;
    drain_src_arch = 'x;
    drain_src_tag = 'x;
    drain_src_epoch = 'x;
    reinsert_credit = 'x;
    allocate_valid = 'x;
    allocate_tag = 'x;
    free_valid = 'x;
    free_tag = 'x;
    free_sq_valid = 'x;
    free_sq_index = 'x;
    miss_valid = 'x;
    miss_tag = 'x;
    miss_epoch = 'x;
    miss_return_valid = 'x;
    miss_return_epoch = 'x;
    mispredict_valid = 'x;
    mispredict_age = 'x;
    mispredict_checkpoint = 'x;
    mispredict_restore = 'x;
  endtask

  // Idle inputs: every valid low, and every field under a low valid unknown.
  task automatic core_inputs_idle();
    core_inputs_unknown();
    drain_valid = '0;
    reinsert_credit = '0;
    allocate_valid = '0;
    free_valid = '0;
    free_sq_valid = '0;
    miss_valid = '0;
    miss_return_valid = 1'b0;
    mispredict_valid = 1'b0;
  endtask

  task automatic random_lookups();
    for (int i = 0; i < 8; i++) begin
      lookup_tag[8*i +: 8] = pick(256);
    end
  endtask

  // no miss on an epoch in the cycle of its return
  task automatic drive_miss();
    int epoch;
    epoch = pick(4);
    if (!outstanding[epoch] && epoch != returning_epoch) begin
      miss_valid[0] = 1'b1;
      miss_tag[7:0] = pick(160);
      miss_epoch[1:0] = epoch;
      outstanding[epoch] = 1'b1;
    end
  endtask

  task automatic drive_return();
    for (int e = 0; e < 4; e++) begin
      if (outstanding[e]) begin
        miss_return_valid = 1'b1;
        miss_return_epoch = e;
        outstanding[e] = 1'b0;
        returning_epoch = e;
        return;
      end
    end
  endtask

  task automatic drive_drain();
    bit branch_taken = 0;
    for (int i = 0; i < 4; i++) begin
      int poisoned_epoch;
      bit first_poisoned;
      bit second_poisoned;
      if (!chance(70)) begin
        continue;
      end
      do begin
        poisoned_epoch = pick(4);
      end while (!outstanding[poisoned_epoch]);
      drain_valid[i] = 1'b1;
      drain_payload[36*i +: 36] = {$random(seed), $random(seed)};
      drain_age[12*i +: 12] = next_age;
      next_age = next_age + 12'd1;
      drain_branch[i] = !branch_taken && chance(10);
      if (drain_branch[i]) begin
        branch_taken = 1;
        drain_checkpoint[6*i +: 6] = next_checkpoint;
        next_checkpoint = next_checkpoint + 6'd1;
      end
      drain_sq_kind[2*i +: 2] = '0;
      drain_sq_index[6*i +: 6] = '0;
      drain_operand[64*i +: 64] = {$random(seed), $random(seed)};
      drain_dest_valid[i] = chance(80);
      if (drain_dest_valid[i]) begin
        drain_dest_arch[5*i +: 5] = pick(32);
        drain_dest_tag[8*i +: 8] = pick(160);
      end
      first_poisoned = chance(60);
      second_poisoned = !first_poisoned || chance(30);
      drain_src_poisoned[2*i] = first_poisoned;
      drain_src_poisoned[2*i+1] = second_poisoned;
      for (int s = 0; s < 2; s++) begin
        if (drain_src_poisoned[2*i+s]) begin
          drain_src_arch[5*(2*i+s) +: 5] = pick(32);
          drain_src_tag[8*(2*i+s) +: 8] = pick(160);
          drain_src_epoch[2*(2*i+s) +: 2] = poisoned_epoch;
        end
      end
    end
  endtask

  task automatic drive_core_traffic(bit first_after_reset, bit forced_miss, bit forced_return);
    int returned;
    int pushes;
    core_inputs_idle();
    random_lookups();

    returning_epoch = -1;
    if (forced_return || chance(3)) begin
      drive_return();
    end
    if (forced_miss || first_after_reset || chance(6)) begin
      drive_miss();
    end

    // rename pushes free tags against its credits, and hands tags out
    pushes = pick(5);
    if (first_after_reset) begin
      pushes = 4;
    end
    for (int k = 0; k < 4 && pushes > 0 && free_credits > 0; k++) begin
      free_valid[k] = 1'b1;
      free_tag[8*k +: 8] = pick(160);
      free_credits--;
      pushes--;
    end
    if (first_after_reset || chance(20)) begin
      allocate_valid[0] = 1'b1;
      allocate_tag[7:0] = pick(160);
    end

    returned = pick(5);
    if (returned > reinsert_owed) begin
      returned = reinsert_owed;
    end
    reinsert_credit = returned;
    reinsert_owed -= returned;

    if (drain_ready === 1'b1 && outstanding != '0 && chance(60)) begin
      drive_drain();
    end
  endtask

  task automatic check_core(string where);
    if (core_armed) begin
      note(DRAIN_READY, has_unknown(drain_ready), where);
      note(REINSERT_VALID, has_unknown(reinsert_valid), where);
      note(RELEASE_VALID, has_unknown(release_valid), where);
      note(FREE_CREDIT, has_unknown(free_credit), where);
      note(FREE_SQ_CREDIT, has_unknown(free_sq_credit), where);
    end
    if (lookup_armed) begin
      note(LOOKUP_POISONED, has_unknown(lookup_poisoned), where);
      note(LOOKUP_EPOCH, has_unknown(lookup_epoch), where);
    end
    for (int i = 0; i < 4; i++) begin
      if (reinsert_valid[i] === 1'b1) begin
        note(REINSERT_PAYLOAD, has_unknown(reinsert_payload[36*i +: 36]), where);
        note(REINSERT_AGE, has_unknown(reinsert_age[12*i +: 12]), where);
        note(REINSERT_BRANCH, has_unknown(reinsert_branch[i]), where);
        note(REINSERT_OPERAND, has_unknown(reinsert_operand[64*i +: 64]), where);
        note(REINSERT_SRC_POISONED, has_unknown(reinsert_src_poisoned[2*i +: 2]), where);
        note(REINSERT_DEST_VALID, has_unknown(reinsert_dest_valid[i]), where);
        // the store-queue fields are defined on valid lanes only (interface
        // document, section Drain and reinsertion)
        note(REINSERT_SQ_KIND, has_unknown(reinsert_sq_kind[2*i +: 2]), where);
        note(REINSERT_SQ_INDEX, has_unknown(reinsert_sq_index[6*i +: 6]), where);
        if (reinsert_branch[i] === 1'b1) begin
          note(REINSERT_CHECKPOINT, has_unknown(reinsert_checkpoint[6*i +: 6]), where);
        end
        for (int s = 0; s < 2; s++) begin
          if (reinsert_src_poisoned[2*i+s] === 1'b1) begin
            note(REINSERT_SRC_TAG, has_unknown(reinsert_src_tag[8*(2*i+s) +: 8]), where);
          end
        end
        if (reinsert_dest_valid[i] === 1'b1) begin
          note(REINSERT_DEST_ARCH, has_unknown(reinsert_dest_arch[5*i +: 5]), where);
          note(REINSERT_OLD_TAG, has_unknown(reinsert_old_tag[8*i +: 8]), where);
          note(REINSERT_NEW_TAG, has_unknown(reinsert_new_tag[8*i +: 8]), where);
        end
      end
      if (release_valid[i] === 1'b1) begin
        note(RELEASE_TAG, has_unknown(release_tag[8*i +: 8]), where);
      end
    end
  endtask

  // Inputs change 0.2 ns after each rising edge, and outputs are sampled
  // 0.05 ns before the next one.
  initial begin
    scan_enable = 1'b0;
    scan_in = 'x;
    core_inputs_unknown();
    random_lookups();
    forever begin
      @(posedge core_clk);
      if (core_reset === 1'b1) begin
        core_reset_edges++;
        core_armed = 1;
        lookup_armed = lookup_armed || core_reset_edges >= 2;
      end else begin
        core_reset_edges = 0;
      end
      core_cycle++;
      if (core_cycle == CYCLES) begin
        break;
      end
      #0.2;

      core_reset = in_core_reset(core_cycle);
      for (int w = 0; w < CORE_WINDOWS; w++) begin
        if (core_cycle == core_first[w]) begin
          phase = core_window_name(w);
        end else if (core_cycle == core_end[w]) begin
          phase = {"after ", core_window_name(w)};
        end
      end

      if (core_reset) begin
        // the block forgets every transfer, so the bench starts over too
        outstanding = '0;
        free_credits = 16;
        reinsert_owed = 0;
        if (core_inputs_known) begin
          core_inputs_idle();
          random_lookups();
        end
      end else if (core_cycle >= QUIET_FIRST && core_cycle < core_first[1]) begin
        core_inputs_idle();
        random_lookups();
      end else begin
        core_inputs_known = 1;
        drive_core_traffic(first_after_core_reset(core_cycle),
                           core_cycle == forced_miss[0] || core_cycle == forced_miss[1],
                           core_cycle == forced_return[0] || core_cycle == forced_return[1]);
      end

      #1.0;
      check_core($sformatf("core_clk cycle %0d (%s)", core_cycle, phase));
      for (int k = 0; k < 4; k++) begin
        free_credits += free_credit[k] === 1'b1;
        reinsert_owed += reinsert_valid[k] === 1'b1;
      end
    end
    finish_run();
  end

  // ring side

  int ring_cycle = 0;
  bit ring_armed = 0;
  bit ring_inputs_known = 0;

  function automatic int ring_window(int cycle);
    for (int w = 0; w < RING_WINDOWS; w++) begin
      if (cycle >= ring_first[w] && cycle < ring_end[w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic ring_inputs_idle();
    ring_in_valid = 1'b0;
    ring_in_write = 'x;
    ring_in_node = 'x;
    ring_in_address = 'x;
    ring_in_data = 'x;
  endtask

  // Packets for this node and others. CONTROL is only ever written with both
  // enables set, so that the core keeps draining and passing.
  task automatic drive_ring_packet(bit forced);
    ring_inputs_idle();
    if (!forced && !chance(50)) begin
      return;
    end
    ring_in_valid = 1'b1;
    ring_in_write = chance(40);
    ring_in_node = chance(60) ? 4'd0 : 4'(1 + pick(15));
    ring_in_address = pick(9);
    ring_in_data = $random(seed);
    if (ring_in_write && ring_in_address == 4'd0) begin
      ring_in_data = 16'h0003;
    end else if (ring_in_write && ring_in_address == 4'd1) begin
      ring_in_data = 16'd4 + pick(60);
    end
  endtask

  initial begin
    ring_reset = 1'b1;
    ring_in_valid = 'x;
    ring_in_write = 'x;
    ring_in_node = 'x;
    ring_in_address = 'x;
    ring_in_data = 'x;
    forever begin
      @(posedge ring_clk);
      if (ring_reset === 1'b1) begin
        ring_armed = 1;
      end
      ring_cycle++;
      #0.2;

      ring_reset = ring_window(ring_cycle) >= 0;
      for (int w = 0; w < RING_WINDOWS; w++) begin
        if (ring_cycle == ring_first[w]) begin
          phase = ring_window_name(w);
        end else if (ring_cycle == ring_end[w]) begin
          phase = {"after ", ring_window_name(w)};
        end
      end

      if (ring_reset && !ring_inputs_known) begin
        ring_inputs_idle();
        ring_in_valid = 'x;
      end else begin
        ring_inputs_known = 1;
        drive_ring_packet(ring_window(ring_cycle - 1) >= 0 && !ring_reset);
      end

      #9.7;
      if (ring_armed) begin
        string where;
        where = $sformatf("ring_clk cycle %0d (%s)", ring_cycle, phase);
        note(RING_OUT_VALID, has_unknown(ring_out_valid), where);
        if (ring_out_valid === 1'b1) begin
          note(RING_OUT_WRITE, has_unknown(ring_out_write), where);
          note(RING_OUT_NODE, has_unknown(ring_out_node), where);
          note(RING_OUT_ADDRESS, has_unknown(ring_out_address), where);
          note(RING_OUT_DATA, has_unknown(ring_out_data), where);
        end
      end
    end
  end

  task automatic finish_run();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked[i] == 0) begin
        $display("RESULT FAIL %s: never checked (%s)", output_name[i], output_rule[i]);
      end else if (unknown[i] > 0) begin
        $display("RESULT FAIL %s: unknown in %0d of %0d samples %s, first in %s",
                 output_name[i], unknown[i], checked[i], output_rule[i], first_unknown[i]);
      end else begin
        $display("RESULT PASS %s: known in %0d samples %s", output_name[i], checked[i], output_rule[i]);
      end
    end
    $display("RESULT END %0d core_clk cycles, %0d ring_clk cycles", core_cycle, ring_cycle);
    $finish;
  endtask

endmodule
