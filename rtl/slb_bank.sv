module slb_bank (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic        read,
  input  logic [31:0] write_tag_word,
  input  logic [63:0] write_payload_word,
  input  logic [63:0] write_operand_word,
  input  logic        read_capture,
  input  logic        read_park,
  input  logic        read_advance,
  output logic [31:0] read_tag_word,
  output logic [63:0] read_payload_word,
  output logic [63:0] read_operand_word
);

  logic        enable;
  logic        read_last;
  logic [31:0] macro_tag_word;
  logic [63:0] macro_payload_word;
  logic [63:0] macro_operand_word;

  assign enable = read | write;

  slb_sram_256x64 u_payload (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_payload_word),
    .read_data(macro_payload_word)
  );

  slb_sram_256x64 u_operand (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_operand_word),
    .read_data(macro_operand_word)
  );

  slb_sram_256x32 u_tags (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_tag_word),
    .read_data(macro_tag_word)
  );

  // read staging: a head register and one skid register
  always_ff @(posedge clk) begin
    read_last <= read;
  end

  logic        head_enable;
  logic        skid_enable;
  logic        head_clk;
  logic        skid_clk;
  logic [31:0] skid_tag_word;
  logic [63:0] skid_payload_word;
  logic [63:0] skid_operand_word;

  assign head_enable = read_capture & read_last | read_advance;
  assign skid_enable = read_park & read_last;

  slb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_enable),
    .gated_clk(head_clk)
  );

  slb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag_word <= macro_tag_word;
    skid_payload_word <= macro_payload_word;
    skid_operand_word <= macro_operand_word;
  end

  always_ff @(posedge head_clk) begin
    if (read_advance) begin
      read_tag_word <= skid_tag_word;
      read_payload_word <= skid_payload_word;
      read_operand_word <= skid_operand_word;
    end else begin
      read_tag_word <= macro_tag_word;
      read_payload_word <= macro_payload_word;
      read_operand_word <= macro_operand_word;
    end
  end

endmodule
