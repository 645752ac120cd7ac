module slb_miss (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] miss_valid,
  input  logic [3:0] miss_epoch,
  input  logic       miss_return_valid,
  input  logic [1:0] miss_return_epoch,
  output logic       return_valid,
  output logic [1:0] return_epoch,
  output logic [3:0] outstanding
);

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

endmodule
