module slb_poison #(
  parameter int PHYS_REGS = 160,
  parameter int TAG_WIDTH = 8,
  localparam int LOW_WIDTH = 4,
  localparam int LOW_WORDS = 1 << LOW_WIDTH,
  localparam int HIGH_WORDS = (PHYS_REGS + LOW_WORDS - 1) / LOW_WORDS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [12*HIGH_WORDS-1:0] drain_set_high,
  input  logic [4*LOW_WORDS-1:0]  drain_set_low,
  input  logic [6*HIGH_WORDS-1:0] miss_set_high,
  input  logic [2*LOW_WORDS-1:0]  miss_set_low,
  input  logic                    return_valid,
  input  logic [1:0]              return_epoch,
  input  logic [3:0]              allocate_valid,
  input  logic [4*TAG_WIDTH-1:0]  allocate_tag,
  input  logic [3:0]              push_valid,
  input  logic [4*TAG_WIDTH-1:0]  push_tag,
  input  logic [HIGH_WORDS-1:0]   restore_groups,
  input  logic [PHYS_REGS-1:0]    restore_vector,
  input  logic [8*TAG_WIDTH-1:0]  lookup_tag,
  output logic [7:0]              lookup_poisoned,
  output logic [15:0]             lookup_epoch,
  output logic [PHYS_REGS-1:0]    poison_vector
);

  localparam int HIGH_WIDTH = TAG_WIDTH - LOW_WIDTH;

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

  // clears from registers
  logic [PHYS_REGS-1:0] restore_drop;
  logic [PHYS_REGS-1:0] return_clear;
  logic [PHYS_REGS-1:0] pushed_clear;
  logic [PHYS_REGS-1:0] early_clear;

  always_comb begin
    for (int r = 0; r < PHYS_REGS; r++) begin
      restore_drop[r] = restore_groups[r / LOW_WORDS] & kind[r] & ~restore_vector[r];
    end
  end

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
    pushed_clear = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pushed_clear = pushed_clear | decode(pushed_valid[lane], pushed_tag[lane*TAG_WIDTH +: TAG_WIDTH]);
    end
  end

  // The array is wiped by the registered reset, as the lowest-priority clear. The reset pin
  // would otherwise reach the whole array from a 625 ps input budget, and a set in the
  // first cycle after the reset still wins.
  logic wipe;

  always_ff @(posedge clk) begin
    wipe <= reset;
  end

  assign early_clear = restore_drop | return_clear | pushed_clear | {PHYS_REGS{wipe}};

  // Sets and allocation clears arrive late from three edges. The drain and miss units send each
  // set tag as one-hot halves, a high half for the poison bit and one for each epoch bit, and a
  // shared low half. Their unit boundary keeps synthesis from folding a late epoch pin into every
  // register, which gave that pin about a hundred loads.
  localparam int KINDS = 3;

  logic [4*HIGH_WORDS-1:0] allocate_high;
  logic [4*LOW_WORDS-1:0]  allocate_low;

  for (genvar lane = 0; lane < 4; lane++) begin : allocate_decode
    for (genvar h = 0; h < HIGH_WORDS; h++) begin : high
      assign allocate_high[lane*HIGH_WORDS + h] = allocate_valid[lane] && allocate_tag[lane*TAG_WIDTH + LOW_WIDTH +: HIGH_WIDTH] == HIGH_WIDTH'(h);
    end
    for (genvar l = 0; l < LOW_WORDS; l++) begin : low
      assign allocate_low[lane*LOW_WORDS + l] = allocate_tag[lane*TAG_WIDTH +: LOW_WIDTH] == LOW_WIDTH'(l);
    end
  end

  // two sets of one kind on one tag in one cycle merge their epochs. the core never sends them.
  logic [PHYS_REGS-1:0]      drain_set;
  logic [1:0][PHYS_REGS-1:0] drain_epoch;
  logic [PHYS_REGS-1:0]      miss_set;
  logic [1:0][PHYS_REGS-1:0] miss_epoch;
  logic [PHYS_REGS-1:0]      allocate_clear;

  for (genvar r = 0; r < PHYS_REGS; r++) begin : entry
    localparam int HIGH = r / LOW_WORDS;
    localparam int LOW = r % LOW_WORDS;

    logic [KINDS-1:0] drain_hit;
    logic [KINDS-1:0] miss_hit;
    logic             allocate_hit;

    always_comb begin
      drain_hit = '0;
      miss_hit = '0;
      allocate_hit = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < KINDS; k++) begin
          drain_hit[k] |= drain_set_high[(lane*KINDS + k)*HIGH_WORDS + HIGH] & drain_set_low[lane*LOW_WORDS + LOW];
        end
        allocate_hit |= allocate_high[lane*HIGH_WORDS + HIGH] & allocate_low[lane*LOW_WORDS + LOW];
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < KINDS; k++) begin
          miss_hit[k] |= miss_set_high[(lane*KINDS + k)*HIGH_WORDS + HIGH] & miss_set_low[lane*LOW_WORDS + LOW];
        end
      end
    end

    assign drain_set[r] = drain_hit[0];
    assign drain_epoch[0][r] = drain_hit[1];
    assign drain_epoch[1][r] = drain_hit[2];
    assign miss_set[r] = miss_hit[0];
    assign miss_epoch[0][r] = miss_hit[1];
    assign miss_epoch[1][r] = miss_hit[2];
    assign allocate_clear[r] = allocate_hit;
  end

  // array: a miss set over a drain set over the clears
  logic [PHYS_REGS-1:0] keep;

  assign keep = ~early_clear & ~allocate_clear;

  always_ff @(posedge clk) begin
    poison <= miss_set | drain_set | poison & keep;
    epoch[0] <= miss_epoch[0] | ~miss_set & (drain_epoch[0] | ~drain_set & epoch[0] & keep);
    epoch[1] <= miss_epoch[1] | ~miss_set & (drain_epoch[1] | ~drain_set & epoch[1] & keep);
  end

  always_ff @(posedge clk) begin
    kind <= (kind & ~miss_set & ~drain_set) | (drain_set & ~miss_set);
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
