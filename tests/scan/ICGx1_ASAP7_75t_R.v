// The Liberty view describes this cell with a statetable, which Yosys read_liberty
// leaves out, so its model is written here. The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
