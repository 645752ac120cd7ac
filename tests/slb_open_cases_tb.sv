module slb_open_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import slb_model_pkg::*;
  import slb_bench_pkg::*;

  real period_ns = 1.25;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_reset = 1;
  logic         ring_reset = 1;
  logic [3:0]   drain_valid;
  logic [143:0] drain_payload;
  logic [47:0]  drain_age;
  logic [3:0]   drain_branch;
  logic [23:0]  drain_checkpoint;
  logic [7:0]   drain_sq_kind;
  logic [23:0]  drain_sq_index;
  logic [255:0] drain_operand;
  logic [3:0]   drain_dest_valid;
  logic [19:0]  drain_dest_arch;
  logic [31:0]  drain_dest_tag;
  logic [7:0]   drain_src_poisoned;
  logic [39:0]  drain_src_arch;
  logic [63:0]  drain_src_tag;
  logic [15:0]  drain_src_epoch;
  logic         drain_ready;
  logic [63:0]  lookup_tag;
  logic [7:0]   lookup_poisoned;
  logic [15:0]  lookup_epoch;
  logic [3:0]   reinsert_valid;
  logic [143:0] reinsert_payload;
  logic [47:0]  reinsert_age;
  logic [3:0]   reinsert_branch;
  logic [23:0]  reinsert_checkpoint;
  logic [7:0]   reinsert_sq_kind;
  logic [23:0]  reinsert_sq_index;
  logic [255:0] reinsert_operand;
  logic [7:0]   reinsert_src_poisoned;
  logic [63:0]  reinsert_src_tag;
  logic [3:0]   reinsert_dest_valid;
  logic [19:0]  reinsert_dest_arch;
  logic [31:0]  reinsert_old_tag;
  logic [31:0]  reinsert_new_tag;
  logic [2:0]   reinsert_credit;
  logic [3:0]   release_valid;
  logic [31:0]  release_tag;
  logic [3:0]   allocate_valid;
  logic [31:0]  allocate_tag;
  logic [3:0]   free_valid;
  logic [31:0]  free_tag;
  logic [3:0]   free_sq_valid;
  logic [23:0]  free_sq_index;
  logic [3:0]   free_credit;
  logic [3:0]   free_sq_credit;
  logic [1:0]   miss_valid;
  logic [15:0]  miss_tag;
  logic [3:0]   miss_epoch;
  logic         miss_return_valid;
  logic [1:0]   miss_return_epoch;
  logic         mispredict_valid;
  logic [11:0]  mispredict_age;
  logic [5:0]   mispredict_checkpoint;
  logic         mispredict_restore;
  logic         ring_in_valid = 0;
  logic         ring_in_write = 0;
  logic [3:0]   ring_in_node = 0;
  logic [3:0]   ring_in_address = 0;
  logic [15:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [3:0]   ring_out_address;
  logic [15:0]  ring_out_data;
  logic         scan_enable = 0;
  logic [16:0]  scan_in = 0;
  logic [16:0]  scan_out;

  slb dut (.*);

  slb_model model;
  slb_core  core;
  longint   cycle = 0;
  event     cycle_done;
  int       reset_cycles_left = 4;
  int       errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  initial begin
    repeat (3) @(posedge ring_clk);
    #1 ring_reset = 0;
  end

  task automatic drive_inputs(core_inputs_t in);
    drain_valid = in.drain_valid;
    drain_payload = in.drain_payload;
    drain_age = in.drain_age;
    drain_branch = in.drain_branch;
    drain_checkpoint = in.drain_checkpoint;
    drain_sq_kind = in.drain_sq_kind;
    drain_sq_index = in.drain_sq_index;
    drain_operand = in.drain_operand;
    drain_dest_valid = in.drain_dest_valid;
    drain_dest_arch = in.drain_dest_arch;
    drain_dest_tag = in.drain_dest_tag;
    drain_src_poisoned = in.drain_src_poisoned;
    drain_src_arch = in.drain_src_arch;
    drain_src_tag = in.drain_src_tag;
    drain_src_epoch = in.drain_src_epoch;
    lookup_tag = in.lookup_tag;
    reinsert_credit = in.reinsert_credit;
    allocate_valid = in.allocate_valid;
    allocate_tag = in.allocate_tag;
    free_valid = in.free_valid;
    free_tag = in.free_tag;
    free_sq_valid = in.free_sq_valid;
    free_sq_index = in.free_sq_index;
    miss_valid = in.miss_valid;
    miss_tag = in.miss_tag;
    miss_epoch = in.miss_epoch;
    miss_return_valid = in.miss_return_valid;
    miss_return_epoch = in.miss_return_epoch;
    mispredict_valid = in.mispredict_valid;
    mispredict_age = in.mispredict_age;
    mispredict_checkpoint = in.mispredict_checkpoint;
    mispredict_restore = in.mispredict_restore;
  endtask

  function slb_sample_t sample_ports();
    slb_sample_t s;
    s = '{default: 0};
    s.core_reset = core_reset;
    s.drain_valid = drain_valid;
    s.drain_payload = drain_payload;
    s.drain_age = drain_age;
    s.drain_branch = drain_branch;
    s.drain_checkpoint = drain_checkpoint;
    s.drain_sq_kind = drain_sq_kind;
    s.drain_sq_index = drain_sq_index;
    s.drain_operand = drain_operand;
    s.drain_dest_valid = drain_dest_valid;
    s.drain_dest_arch = drain_dest_arch;
    s.drain_dest_tag = drain_dest_tag;
    s.drain_src_poisoned = drain_src_poisoned;
    s.drain_src_arch = drain_src_arch;
    s.drain_src_tag = drain_src_tag;
    s.drain_src_epoch = drain_src_epoch;
    s.drain_ready = drain_ready;
    s.lookup_tag = lookup_tag;
    s.lookup_poisoned = lookup_poisoned;
    s.lookup_epoch = lookup_epoch;
    s.reinsert_valid = reinsert_valid;
    s.reinsert_payload = reinsert_payload;
    s.reinsert_age = reinsert_age;
    s.reinsert_branch = reinsert_branch;
    s.reinsert_checkpoint = reinsert_checkpoint;
    s.reinsert_sq_kind = reinsert_sq_kind;
    s.reinsert_sq_index = reinsert_sq_index;
    s.reinsert_operand = reinsert_operand;
    s.reinsert_src_poisoned = reinsert_src_poisoned;
    s.reinsert_src_tag = reinsert_src_tag;
    s.reinsert_dest_valid = reinsert_dest_valid;
    s.reinsert_dest_arch = reinsert_dest_arch;
    s.reinsert_old_tag = reinsert_old_tag;
    s.reinsert_new_tag = reinsert_new_tag;
    s.reinsert_credit = reinsert_credit;
    s.release_valid = release_valid;
    s.release_tag = release_tag;
    s.allocate_valid = allocate_valid;
    s.allocate_tag = allocate_tag;
    s.free_valid = free_valid;
    s.free_tag = free_tag;
    s.free_credit = free_credit;
    s.free_sq_credit = free_sq_credit;
    s.miss_valid = miss_valid;
    s.miss_tag = miss_tag;
    s.miss_epoch = miss_epoch;
    s.miss_return_valid = miss_return_valid;
    s.miss_return_epoch = miss_return_epoch;
    s.mispredict_valid = mispredict_valid;
    s.mispredict_age = mispredict_age;
    s.mispredict_checkpoint = mispredict_checkpoint;
    s.mispredict_restore = mispredict_restore;
    return s;
  endfunction

  initial begin : engine
    core_inputs_t in;
    core_view_t view;
    wait (core != null);
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.05);
      core_reset = reset_cycles_left > 0;
      if (reset_cycles_left > 0) reset_cycles_left--;
      core.now = cycle;
      view.drain_ready = drain_ready;
      view.reinsert_valid = reinsert_valid;
      view.reinsert_payload = reinsert_payload;
      view.reinsert_age = reinsert_age;
      view.reinsert_branch = reinsert_branch;
      view.reinsert_checkpoint = reinsert_checkpoint;
      view.reinsert_src_poisoned = reinsert_src_poisoned;
      view.reinsert_src_tag = reinsert_src_tag;
      view.reinsert_dest_valid = reinsert_dest_valid;
      view.reinsert_dest_arch = reinsert_dest_arch;
      view.reinsert_old_tag = reinsert_old_tag;
      view.reinsert_new_tag = reinsert_new_tag;
      view.release_valid = release_valid;
      view.release_tag = release_tag;
      view.free_credit = free_credit;
      in = '{default: 0};
      if (core_reset) core.reset_state();
      else core.phase_a(view, in);
      drive_inputs(in);
      #(period_ns * 0.30);
      if (!core_reset) begin
        core.phase_b(drain_ready, lookup_poisoned, lookup_epoch, in);
        drive_inputs(in);
      end
      #(period_ns * 0.45);
      model.cycle(sample_ports());
      if (!core_reset) core.phase_c(model.drain_accepted_now);
      cycle++;
      if (cycle > 20000) begin
        $display("ERROR cycle %0d: watchdog", cycle);
        errors++;
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic finish_run();
    model.report_counts();
    if (errors + model.errors + core.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    core_uop last;
    longint return_cycle;
    int waited;
    model = new();
    core = new(model, 64'd5);
    model.case_name = "open.epoch1_ahead_of_epoch0";
    core.case_name = model.case_name;
    core.random_program = 0;
    core.auto_return = 0;
    core.compare_new_epoch = 0;
    core.credit_on_leave = 1;
    core.drain_enable = 0;
    wait (core_reset === 1'b0);
    repeat (2) @(cycle_done);
    if (core.pool.size() + model.free_queue.size() != PHYS_REGS - 32) begin
      $display("ERROR: rename holds %0d free tags, not %0d", core.pool.size() + model.free_queue.size(), PHYS_REGS - 32);
      errors++;
    end

    core.plan.push_back(load(1, 0, 1));
    core.plan.push_back(load(2, 0, 0));
    for (int i = 0; i < 600; i++) core.plan.push_back(i % 6 == 2 ? alu(3 + i % 8, 1) : store(1, 0));
    for (int i = 0; i < 4; i++) core.plan.push_back(store(2, 0, $sformatf("epoch0_%0d", i)));
    while (core.misses < 2) @(cycle_done);
    repeat (2) @(cycle_done);
    core.drain_enable = 1;
    waited = 0;
    while (model.occupancy() < 604 && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    if (model.occupancy() != 604) begin
      $display("ERROR cycle %0d: the store holds %0d entries, not 604", cycle, model.occupancy());
      errors++;
    end

    // The pass may stall behind the epoch-1 uops that fill the issue queue's reinsertion entries,
    // which the specification allows until epoch 1 returns, so this check fails while the case is open.
    core.forced_return = 0;
    @(cycle_done);
    return_cycle = cycle - 1;
    last = core.find("epoch0_3");
    waited = 0;
    while (last.reinsertions == 0 && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (last.reinsertions == 0) begin
      $display("ERROR cycle %0d: the uops of epoch 0 were not reinserted within 2,000 cycles of its return in cycle %0d; %0d of 604 entries are out, %0d credits and %0d free tags left",
               cycle, return_cycle, model.reinserted, model.credits, core.pool.size());
      errors++;
    end else begin
      $display("the uops of epoch 0 were reinserted %0d cycles after the return", waited);
    end
    finish_run();
  end

endmodule
