module slb_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
