`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 17;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so the chains must shift whatever the
  // logic around them holds.
  slb dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int seed;
  int trace;
  string trace_name;

  // both clocks shift at 100 MHz, and scan_out is sampled just before each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "usage: +cycles=N +trace=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed);
      end
      #4;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #1;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(trace);
    $display("flush done after %0d cycles", cycles);
    $finish;
  end

endmodule
