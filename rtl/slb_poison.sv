module slb_poison #(
  parameter int PHYS_REGS = 160,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [3:0]             drain_set_valid,
  input  logic [4*TAG_WIDTH-1:0] drain_set_tag,
  input  logic [7:0]             drain_set_epoch,
  input  logic [1:0]             miss_set_valid,
  input  logic [2*TAG_WIDTH-1:0] miss_set_tag,
  input  logic [3:0]             miss_set_epoch,
  input  logic                   return_valid,
  input  logic [1:0]             return_epoch,
  input  logic [3:0]             allocate_valid,
  input  logic [4*TAG_WIDTH-1:0] allocate_tag,
  input  logic [3:0]             push_valid,
  input  logic [4*TAG_WIDTH-1:0] push_tag,
  input  logic                   restore_valid,
  input  logic [PHYS_REGS-1:0]   restore_vector,
  input  logic [8*TAG_WIDTH-1:0] lookup_tag,
  output logic [7:0]             lookup_poisoned,
  output logic [15:0]            lookup_epoch,
  output logic [PHYS_REGS-1:0]   poison_vector
);

  localparam int LOW_WIDTH = 4;
  localparam int LOW_WORDS = 1 << LOW_WIDTH;
  localparam int HIGH_WIDTH = TAG_WIDTH - LOW_WIDTH;
  localparam int HIGH_WORDS = (PHYS_REGS + LOW_WORDS - 1) / LOW_WORDS;

  // two one-hot groups, ANDed into one select per register
  function automatic logic [PHYS_REGS-1:0] decode(input logic valid, input logic [TAG_WIDTH-1:0] tag);
    logic [LOW_WORDS-1:0] low;
    logic [HIGH_WORDS-1:0] high;
    for (int l = 0; l < LOW_WORDS; l++) begin
      low[l] = tag[LOW_WIDTH-1:0] == LOW_WIDTH'(l);
    end
    for (int h = 0; h < HIGH_WORDS; h++) begin
      high[h] = valid && tag[TAG_WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(h);
    end
    for (int r = 0; r < PHYS_REGS; r++) begin
      decode[r] = high[r / LOW_WORDS] && low[r % LOW_WORDS];
    end
  endfunction

  // epoch is 0 whenever the poison bit is clear, so the lookup trees need no AND with the bit
  logic [PHYS_REGS-1:0] poison;
  logic [1:0][PHYS_REGS-1:0] epoch;
  logic [PHYS_REGS-1:0] kind;

  assign poison_vector = poison;

  // clears
  logic [PHYS_REGS-1:0] restore_clear;
  logic [PHYS_REGS-1:0] return_clear;
  logic [PHYS_REGS-1:0] allocate_clear;
  logic [PHYS_REGS-1:0] clear;

  assign restore_clear = {PHYS_REGS{restore_valid}} & kind & ~restore_vector;

  always_comb begin
    for (int r = 0; r < PHYS_REGS; r++) begin
      return_clear[r] = return_valid && {epoch[1][r], epoch[0][r]} == return_epoch;
    end
  end

  // Tags pushed into the free-tag queue are cleared one cycle after the push. They have no
  // owner until they are taken, and the register keeps rename's west-edge pins off the array.
  logic [3:0]             pushed_valid;
  logic [4*TAG_WIDTH-1:0] pushed_tag;

  always_ff @(posedge clk) begin
    pushed_valid <= push_valid & ~{4{reset}};
    pushed_tag <= push_tag;
  end

  always_comb begin
    allocate_clear = '0;
    for (int lane = 0; lane < 4; lane++) begin
      allocate_clear = allocate_clear | decode(allocate_valid[lane], allocate_tag[lane*TAG_WIDTH +: TAG_WIDTH]);
      allocate_clear = allocate_clear | decode(pushed_valid[lane], pushed_tag[lane*TAG_WIDTH +: TAG_WIDTH]);
    end
  end

  // The array is wiped by the registered reset, as the lowest-priority clear. The reset pin
  // would otherwise reach all 576 flip-flops from a 625 ps input budget, and a set in the
  // first cycle after the reset still wins.
  logic wipe;

  always_ff @(posedge clk) begin
    wipe <= reset;
  end

  assign clear = restore_clear | return_clear | allocate_clear | {PHYS_REGS{wipe}};

  // sets, a miss winning over a drain
  // two sets of one kind on one tag in one cycle merge their epochs. the core never sends them.
  logic [PHYS_REGS-1:0] drain_set;
  logic [1:0][PHYS_REGS-1:0] drain_epoch;
  logic [PHYS_REGS-1:0] miss_set;
  logic [1:0][PHYS_REGS-1:0] miss_epoch;

  always_comb begin
    drain_set = '0;
    drain_epoch = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [PHYS_REGS-1:0] match;
      match = decode(drain_set_valid[lane], drain_set_tag[lane*TAG_WIDTH +: TAG_WIDTH]);
      drain_set = drain_set | match;
      drain_epoch[0] = drain_epoch[0] | (match & {PHYS_REGS{drain_set_epoch[2*lane]}});
      drain_epoch[1] = drain_epoch[1] | (match & {PHYS_REGS{drain_set_epoch[2*lane+1]}});
    end
  end

  always_comb begin
    miss_set = '0;
    miss_epoch = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [PHYS_REGS-1:0] match;
      match = decode(miss_set_valid[lane] & ~reset, miss_set_tag[lane*TAG_WIDTH +: TAG_WIDTH]);
      miss_set = miss_set | match;
      miss_epoch[0] = miss_epoch[0] | (match & {PHYS_REGS{miss_set_epoch[2*lane]}});
      miss_epoch[1] = miss_epoch[1] | (match & {PHYS_REGS{miss_set_epoch[2*lane+1]}});
    end
  end

  logic [PHYS_REGS-1:0] set;
  logic [1:0][PHYS_REGS-1:0] set_epoch;

  assign set = drain_set | miss_set;
  assign set_epoch[0] = miss_epoch[0] | (drain_epoch[0] & ~miss_set);
  assign set_epoch[1] = miss_epoch[1] | (drain_epoch[1] & ~miss_set);

  // array
  always_ff @(posedge clk) begin
    poison <= (poison & ~clear) | set;
    epoch[0] <= (epoch[0] & ~clear & ~set) | set_epoch[0];
    epoch[1] <= (epoch[1] & ~clear & ~set) | set_epoch[1];
  end

  always_ff @(posedge clk) begin
    kind <= (kind & ~set) | (drain_set & ~miss_set);
  end

  // lookup trees
  for (genvar k = 0; k < 8; k++) begin : lookup
    logic [PHYS_REGS-1:0] select;
    logic poisoned;
    logic [1:0] epoch_read;

    assign select = decode(1'b1, lookup_tag[k*TAG_WIDTH +: TAG_WIDTH]);
    assign poisoned = |(select & poison);
    assign epoch_read[0] = |(select & epoch[0]);
    assign epoch_read[1] = |(select & epoch[1]);

    assign lookup_poisoned[k] = poisoned;
    assign lookup_epoch[2*k +: 2] = epoch_read;
  end

endmodule
