module slb_checkpoint #(
  parameter int PHYS_REGS = 160
) (
  input  logic                 clk,
  input  logic                 reset,

  // row write
  input  logic                 branch_valid,
  input  logic [5:0]           branch_checkpoint,
  input  logic [11:0]          branch_age,
  input  logic [10:0]          branch_tail,
  input  logic [PHYS_REGS-1:0] poison_vector,
  input  logic [3:0]           branch_younger,
  input  logic [31:0]          branch_younger_tag,
  input  logic [255:0]         branch_map,
  input  logic [127:0]         branch_masks,

  // mispredict and row release
  input  logic                 mispredict_valid,
  input  logic [11:0]          mispredict_age,
  input  logic [5:0]           mispredict_checkpoint,
  input  logic                 mispredict_restore,
  input  logic [3:0]           reinserted_valid,
  input  logic [3:0]           reinserted_branch,
  input  logic [23:0]          reinserted_checkpoint,
  input  logic                 pass_done,
  input  logic                 pass_busy,

  // recovery
  output logic                 recovery_busy,
  output logic                 recovery_pass,
  output logic                 restore_valid,
  output logic [10:0]          restore_tail,
  output logic [11:0]          restore_age,
  output logic [PHYS_REGS-1:0] restore_vector,
  output logic [(PHYS_REGS+15)/16-1:0] restore_groups,
  output logic [255:0]         restore_map,
  output logic [127:0]         restore_masks
);

  // mispredict pipeline: row read in the first cycle, compare in the second, restore in the third
  logic        read_valid;
  logic        read_restore;
  logic [11:0] read_age;
  logic [5:0]  read_checkpoint;
  logic        compare_valid;
  logic        compare_restore;
  logic [11:0] compare_age;
  logic [5:0]  compare_checkpoint;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= mispredict_valid;
      compare_valid <= read_valid;
    end
  end

  // A restore is taken only when no pass runs or waits in the mispredict's cycle. A running
  // pass may already have read past the branch, and the pass path serves that case exactly.
  logic read_quiet;
  logic compare_quiet;

  always_ff @(posedge clk) begin
    read_quiet <= ~pass_busy;
    compare_quiet <= read_quiet;
  end

  always_ff @(posedge clk) begin
    read_restore <= mispredict_restore;
    read_age <= mispredict_age;
    read_checkpoint <= mispredict_checkpoint;
    compare_restore <= read_restore;
    compare_age <= read_age;
    compare_checkpoint <= read_checkpoint;
  end

  // a group drained with the mispredict is killed, so its branch leaves its row invalid
  logic         write;
  logic         skip;
  logic         read;
  logic         enable;
  logic [5:0]   address;
  logic [63:0]  valid;
  logic [63:0]  branch_select;
  logic [255:0] write_data [3];

  assign write = branch_valid & ~read_valid;
  assign skip = branch_valid & read_valid;
  assign read = read_valid & read_restore;
  assign enable = write | read;
  assign address = read_valid ? read_checkpoint : branch_checkpoint;
  assign branch_select = 64'd1 << branch_checkpoint;

  // the saved vector leaves out the destinations of younger lanes of the branch's group
  logic [PHYS_REGS-1:0] younger_poison;

  always_comb begin
    younger_poison = '0;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < PHYS_REGS; r++) begin
        if (branch_younger[i] && branch_younger_tag[8*i +: 8] == 8'(r)) begin
          younger_poison[r] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    write_data[0] = '0;
    write_data[0][PHYS_REGS-1:0] = poison_vector & ~younger_poison;
    write_data[0][234:224] = branch_tail;
    write_data[0][246:235] = branch_age;
    write_data[1] = branch_map;
    write_data[2] = {64'd0, valid | branch_select, branch_masks};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data [3];
  /* verilator lint_on UNUSEDSIGNAL */

  slb_sram_64x256 u_row0 (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[0]),
    .read_data(read_data[0])
  );

  slb_sram_64x256 u_row1 (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[1]),
    .read_data(read_data[1])
  );

  slb_sram_64x256 u_row2 (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[2]),
    .read_data(read_data[2])
  );

  // restore when the row is valid and was saved for this branch
  // The row is registered before it is applied, because the macros sit on the west edge and the
  // poison array and the store pointers are on the east side.
  logic                 row_match;
  logic                 restore_match;
  logic                 saved_valid;
  logic                 saved_pass;
  logic [10:0]          saved_tail;
  logic [11:0]          saved_age;
  logic [PHYS_REGS-1:0] saved_vector;
  logic [255:0]         saved_map;
  logic [127:0]         saved_masks;
  logic [63:0]          older_rows;

  assign row_match = valid[compare_checkpoint] & read_data[0][246:235] == compare_age;
  assign restore_match = compare_valid & compare_restore & compare_quiet & row_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_valid <= 1'b0;
      saved_pass <= 1'b0;
    end else begin
      saved_valid <= restore_match;
      saved_pass <= compare_valid & ~restore_match;
    end
  end

  always_ff @(posedge clk) begin
    saved_tail <= read_data[0][234:224];
    saved_age <= compare_age;
    saved_map <= read_data[1];
    saved_masks <= read_data[2][127:0];
    saved_vector <= read_data[0][PHYS_REGS-1:0];
    older_rows <= read_data[2][191:128];
  end

  // The restore strobe reaches the poison array as one register for each group of 16 tags,
  // set when the group has a bit to clear. Each drives 16 entries, where one strobe would
  // drive every entry from the west edge, and their inputs differ, so they are not merged.
  // compare_valid is low in the last cycle of a reset, so no group is set when it ends.
  for (genvar g = 0; g < (PHYS_REGS+15)/16; g++) begin : restore_group
    localparam int LAST = g*16 + 15 < PHYS_REGS ? g*16 + 15 : PHYS_REGS - 1;

    always_ff @(posedge clk) begin
      restore_groups[g] <= restore_match & ~&read_data[0][LAST:g*16];
    end
  end

  assign restore_valid = saved_valid;
  assign restore_tail = saved_tail;
  assign restore_age = saved_age;
  assign restore_vector = saved_vector;
  assign restore_map = saved_map;
  assign restore_masks = saved_masks;
  assign recovery_pass = saved_pass;
  assign recovery_busy = read_valid | compare_valid | saved_valid | saved_pass;

  // row valid bits
  logic [63:0] reinserted_rows;

  always_comb begin
    reinserted_rows = '0;
    for (int i = 0; i < 4; i++) begin
      if (reinserted_valid[i] && reinserted_branch[i]) begin
        reinserted_rows[reinserted_checkpoint[6*i +: 6]] = 1'b1;
      end
    end
  end

  // a restore also drops the rows of branches younger than the restored one
  // The pass path drops every row: the pass empties the store, and a row of a killed branch
  // could otherwise match a later branch that takes its index and age.
  always_ff @(posedge clk) begin
    if (reset | pass_done | saved_pass) begin
      valid <= '0;
    end else if (restore_valid) begin
      valid <= valid & ~reinserted_rows & older_rows;
    end else if (write) begin
      valid <= valid & ~reinserted_rows | branch_select;
    end else if (skip) begin
      valid <= valid & ~reinserted_rows & ~branch_select;
    end else begin
      valid <= valid & ~reinserted_rows;
    end
  end

endmodule
