module slb_ring #(
  parameter logic [3:0] RING_NODE = 4'd0
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [3:0]  ring_in_address,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [3:0]  ring_out_address,
  output logic [15:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        drain_enable,
  output logic        pass_enable,
  output logic [10:0] watermark,
  input  logic [2:0]  drained_count,
  input  logic [2:0]  reinserted_count,
  input  logic        pass_started,
  input  logic [10:0] occupancy,
  input  logic        pass_running,
  input  logic [3:0]  outstanding
);

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] WATERMARK = 4'd1;
  localparam logic [3:0] SAMPLE = 4'd2;
  localparam logic [3:0] DRAINED = 4'd3;
  localparam logic [3:0] REINSERTED = 4'd4;
  localparam logic [3:0] PASSES = 4'd5;
  localparam logic [3:0] OCCUPANCY = 4'd6;
  localparam logic [3:0] STATUS = 4'd7;

  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [10:0] WATERMARK_RESET = 11'd4;
  localparam logic [10:0] WATERMARK_MIN = 11'd4;
  localparam logic [10:0] WATERMARK_MAX = 11'd1024;

  // ring_clk side

  logic served;
  logic ring_write;
  logic [15:0] read_data;

  assign served = ring_in_valid && ring_in_node == RING_NODE;
  assign ring_write = served && ring_in_write;

  logic [1:0] control;
  logic [10:0] watermark_setting;
  logic settings_toggle;
  logic sample_request;
  logic sample_done;
  logic sample_done_ring;
  logic sample_pending;
  logic snapshot_requested;
  logic snapshot_readable;

  assign sample_pending = sample_request ^ sample_done_ring;
  assign snapshot_readable = snapshot_requested && !sample_pending;

  // a write to SAMPLE while one is pending joins it, because a second toggle would cancel the first
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= CONTROL_RESET;
      watermark_setting <= WATERMARK_RESET;
      settings_toggle <= 1'b0;
      sample_request <= 1'b0;
      snapshot_requested <= 1'b0;
    end else begin
      if (ring_write && ring_in_address == CONTROL) begin
        control <= ring_in_data[1:0];
      end
      if (ring_write && ring_in_address == WATERMARK) begin
        watermark_setting <= ring_in_data > 16'(WATERMARK_MAX) ? WATERMARK_MAX : ring_in_data[10:0];
      end
      if (ring_write && (ring_in_address == CONTROL || ring_in_address == WATERMARK)) begin
        settings_toggle <= !settings_toggle;
      end
      if (ring_write && ring_in_address == SAMPLE && !sample_pending) begin
        sample_request <= !sample_request;
        snapshot_requested <= 1'b1;
      end
    end
  end

  // snapshot registers
  logic [15:0] snapshot_drained;
  logic [15:0] snapshot_reinserted;
  logic [15:0] snapshot_passes;
  logic [10:0] snapshot_occupancy;
  logic [4:0] snapshot_status;

  // the core_clk snapshot is read only while no request is pending, so it cannot change under the read
  always_comb begin
    case (ring_in_address)
      CONTROL: read_data = {14'd0, control};
      WATERMARK: read_data = {5'd0, watermark_setting};
      SAMPLE: read_data = {15'd0, sample_pending};
      DRAINED: read_data = snapshot_readable ? snapshot_drained : '0;
      REINSERTED: read_data = snapshot_readable ? snapshot_reinserted : '0;
      PASSES: read_data = snapshot_readable ? snapshot_passes : '0;
      OCCUPANCY: read_data = snapshot_readable ? {5'd0, snapshot_occupancy} : '0;
      STATUS: read_data = snapshot_readable ? {11'd0, snapshot_status} : '0;
      default: read_data = '0;
    endcase
  end

  // packet stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node <= ring_in_node;
    ring_out_address <= ring_in_address;
    ring_out_data <= (served && !ring_in_write) ? read_data : ring_in_data;
  end

  slb_sync sample_done_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(sample_done),
    .q(sample_done_ring)
  );

  // core_clk side

  logic ring_reset_core;
  logic settings_toggle_core;
  logic sample_request_core;

  slb_sync ring_reset_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(ring_reset),
    .q(ring_reset_core)
  );

  slb_sync settings_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(settings_toggle),
    .q(settings_toggle_core)
  );

  slb_sync sample_request_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(sample_request),
    .q(sample_request_core)
  );

  // settings copies
  // the ring registers serve as the held data: the copies load them two to three core
  // cycles after the toggle, well inside the 10 ns before the next ring write can land.
  // a core reset leaves the copies alone, so they need not be sent again.
  logic settings_seen;
  logic settings_update;
  logic [1:0] control_core;
  logic [10:0] watermark_core;

  assign settings_update = settings_toggle_core ^ settings_seen;

  always_ff @(posedge core_clk) begin
    if (ring_reset_core) begin
      settings_seen <= 1'b0;
      control_core <= CONTROL_RESET;
      watermark_core <= WATERMARK_RESET;
    end else begin
      settings_seen <= settings_toggle_core;
      if (settings_update) begin
        control_core <= control;
        watermark_core <= watermark_setting;
      end
    end
  end

  assign drain_enable = control_core[0];
  assign pass_enable = control_core[1];

  always_comb begin
    if (watermark_core < WATERMARK_MIN) begin
      watermark = WATERMARK_MIN;
    end else if (watermark_core > WATERMARK_MAX) begin
      watermark = WATERMARK_MAX;
    end else begin
      watermark = watermark_core;
    end
  end

  // counters
  logic [15:0] drained;
  logic [15:0] reinserted;
  logic [15:0] passes;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drained <= '0;
      reinserted <= '0;
      passes <= '0;
    end else begin
      drained <= drained + 16'(drained_count);
      reinserted <= reinserted + 16'(reinserted_count);
      passes <= passes + 16'(pass_started);
    end
  end

  // snapshot handshake
  // a request waits out a core reset and is then served with the cleared counters.
  // the acknowledge ignores core_reset, to avoid reopening a finished request.
  logic sample_take;

  assign sample_take = (sample_request_core ^ sample_done) && !core_reset;

  always_ff @(posedge core_clk) begin
    if (ring_reset_core) begin
      sample_done <= 1'b0;
    end else if (sample_take) begin
      sample_done <= sample_request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample_take) begin
      snapshot_drained <= drained;
      snapshot_reinserted <= reinserted;
      snapshot_passes <= passes;
      snapshot_occupancy <= occupancy;
      snapshot_status <= {outstanding, pass_running};
    end
  end

endmodule
