module slb_miss #(
  parameter int PHYS_REGS = 160,
  parameter int TAG_WIDTH = 8,
  localparam int LOW_WIDTH = 4,
  localparam int LOW_WORDS = 1 << LOW_WIDTH,
  localparam int HIGH_WORDS = (PHYS_REGS + LOW_WORDS - 1) / LOW_WORDS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              miss_valid,
  input  logic [2*TAG_WIDTH-1:0]  miss_tag,
  input  logic [3:0]              miss_epoch,
  input  logic                    miss_return_valid,
  input  logic [1:0]              miss_return_epoch,
  output logic                    return_valid,
  output logic [1:0]              return_epoch,
  output logic [3:0]              outstanding,
  output logic [3:0]              live_epochs,
  output logic [6*HIGH_WORDS-1:0] set_high,
  output logic [2*LOW_WORDS-1:0]  set_low
);

  localparam int HIGH_WIDTH = TAG_WIDTH - LOW_WIDTH;

  logic [3:0] miss_set;
  logic [3:0] return_clear;

  always_comb begin
    miss_set = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (miss_valid[lane]) begin
        miss_set[miss_epoch[2*lane +: 2]] = 1'b1;
      end
    end
  end

  always_comb begin
    return_clear = '0;
    return_clear[miss_return_epoch] = miss_return_valid;
  end

  // the epoch is marked returned from the pins, a cycle before its poison clear, so a
  // uop drained in the clear cycle already finds it returned. a miss on it still wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      return_valid <= miss_return_valid;
      outstanding <= (outstanding & ~return_clear) | miss_set;
    end
  end

  always_ff @(posedge clk) begin
    return_epoch <= miss_return_epoch;
  end

  // epochs outstanding at the start of the cycle or missed in it, for the drain's late-uop test
  assign live_epochs = outstanding | miss_set;

  // Poison set predecode. Each epoch bit enters its own high half only, so that the pin has
  // ten loads here, and the low half is shared by the three kinds. A miss in the reset is
  // dropped, because the lookups of the next cycle would see its set.
  for (genvar lane = 0; lane < 2; lane++) begin : set_decode
    logic [TAG_WIDTH-1:0] tag;
    logic [2:0]           enable;

    assign tag = miss_tag[lane*TAG_WIDTH +: TAG_WIDTH];
    assign enable[0] = miss_valid[lane] & ~reset;
    assign enable[1] = enable[0] & miss_epoch[2*lane];
    assign enable[2] = enable[0] & miss_epoch[2*lane+1];

    for (genvar k = 0; k < 3; k++) begin : kind
      for (genvar h = 0; h < HIGH_WORDS; h++) begin : high
        assign set_high[(lane*3 + k)*HIGH_WORDS + h] = enable[k] && tag[TAG_WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(h);
      end
    end

    for (genvar l = 0; l < LOW_WORDS; l++) begin : low
      assign set_low[lane*LOW_WORDS + l] = tag[LOW_WIDTH-1:0] == LOW_WIDTH'(l);
    end
  end

endmodule
