module slb_checkpoint_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         branch_valid,
  input  logic [5:0]   branch_checkpoint,
  input  logic [11:0]  branch_age,
  input  logic [10:0]  branch_tail,
  input  logic [159:0] poison_vector,
  input  logic [3:0]   branch_younger,
  input  logic [31:0]  branch_younger_tag,
  input  logic [255:0] branch_map,
  input  logic [127:0] branch_masks,
  input  logic         mispredict_valid,
  input  logic [11:0]  mispredict_age,
  input  logic [5:0]   mispredict_checkpoint,
  input  logic         mispredict_restore,
  input  logic [3:0]   reinserted_valid,
  input  logic [3:0]   reinserted_branch,
  input  logic [23:0]  reinserted_checkpoint,
  input  logic         pass_done,
  input  logic         pass_busy,
  input  logic [255:0] row0_read_data,
  input  logic [255:0] row1_read_data,
  input  logic [255:0] row2_read_data
);

  // the three macros' read words, shared by both versions
  logic [255:0] read_data [3];

  assign read_data[0] = row0_read_data;
  assign read_data[1] = row1_read_data;
  assign read_data[2] = row2_read_data;

  // outputs of both versions, concatenated in port order
  localparam int WIDTH = 1 + 1 + 1 + 11 + 12 + 160 + 10 + 256 + 128;

  logic [WIDTH-1:0] original_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  slb_checkpoint original (
    .clk(clk),
    .reset(reset),
    .branch_valid(branch_valid),
    .branch_checkpoint(branch_checkpoint),
    .branch_age(branch_age),
    .branch_tail(branch_tail),
    .poison_vector(poison_vector),
    .branch_younger(branch_younger),
    .branch_younger_tag(branch_younger_tag),
    .branch_map(branch_map),
    .branch_masks(branch_masks),
    .mispredict_valid(mispredict_valid),
    .mispredict_age(mispredict_age),
    .mispredict_checkpoint(mispredict_checkpoint),
    .mispredict_restore(mispredict_restore),
    .reinserted_valid(reinserted_valid),
    .reinserted_branch(reinserted_branch),
    .reinserted_checkpoint(reinserted_checkpoint),
    .pass_done(pass_done),
    .pass_busy(pass_busy),
    .recovery_busy(original_outputs[0]),
    .recovery_pass(original_outputs[1]),
    .restore_valid(original_outputs[2]),
    .restore_tail(original_outputs[3 +: 11]),
    .restore_age(original_outputs[14 +: 12]),
    .restore_vector(original_outputs[26 +: 160]),
    .restore_groups(original_outputs[186 +: 10]),
    .restore_map(original_outputs[196 +: 256]),
    .restore_masks(original_outputs[452 +: 128]),
    .read_data(read_data)
  );

  slb_checkpoint_mutant mutant (
    .clk(clk),
    .reset(reset),
    .branch_valid(branch_valid),
    .branch_checkpoint(branch_checkpoint),
    .branch_age(branch_age),
    .branch_tail(branch_tail),
    .poison_vector(poison_vector),
    .branch_younger(branch_younger),
    .branch_younger_tag(branch_younger_tag),
    .branch_map(branch_map),
    .branch_masks(branch_masks),
    .mispredict_valid(mispredict_valid),
    .mispredict_age(mispredict_age),
    .mispredict_checkpoint(mispredict_checkpoint),
    .mispredict_restore(mispredict_restore),
    .reinserted_valid(reinserted_valid),
    .reinserted_branch(reinserted_branch),
    .reinserted_checkpoint(reinserted_checkpoint),
    .pass_done(pass_done),
    .pass_busy(pass_busy),
    .recovery_busy(mutant_outputs[0]),
    .recovery_pass(mutant_outputs[1]),
    .restore_valid(mutant_outputs[2]),
    .restore_tail(mutant_outputs[3 +: 11]),
    .restore_age(mutant_outputs[14 +: 12]),
    .restore_vector(mutant_outputs[26 +: 160]),
    .restore_groups(mutant_outputs[186 +: 10]),
    .restore_map(mutant_outputs[196 +: 256]),
    .restore_masks(mutant_outputs[452 +: 128]),
    .read_data(read_data)
  );

  // The macro model drives an unknown word in the cycle after one without enable. Such a word
  // is taken as any word whose saved age differs from the age that the unit compares it with.
  logic enabled = 1'b0;

  always_ff @(posedge clk) begin
    enabled <= original.enable;
  end

  always_comb begin
    if (!enabled) assume (read_data[0][246:235] != original.compare_age);
  end

  // the original compares only words that the macro has read
  always_comb begin
    if (!enabled) assert (!(original.compare_valid && original.compare_restore));
  end

  // the macros' pins, so that sharing their read words is sound
  always_comb begin
    assert (original.enable == mutant.enable);
    assert (original.write == mutant.write);
    assert (original.address == mutant.address);
    for (int i = 0; i < 3; i++) begin
      assert (original.write_data[i] == mutant.write_data[i]);
    end
  end

  always_comb begin
    outputs: assert (original_outputs == mutant_outputs);
  end

endmodule
