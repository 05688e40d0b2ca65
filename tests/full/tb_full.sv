// Full-length run at full size

`timescale 1ns / 1ps

module tb_full
  import sar_pkg::*;
  import focuser_config_pkg::*;
#(
  parameter int RANGE_LOG2      = FULL_RANGE_LOG2,
  parameter int AZ_LOG2         = FULL_AZ_LOG2,
  parameter int SWEEP_SAMPLES   = FULL_SWEEP_SAMPLES,
  parameter int RANGE_FWD_SCALE = FULL_RANGE_FWD_SCALE,
  parameter int RANGE_INV_SCALE = FULL_RANGE_INV_SCALE,
  parameter int DOPPLER_SCALE   = FULL_DOPPLER_SCALE,
  parameter int AZ_FWD_SCALE    = FULL_AZ_FWD_SCALE,
  parameter int AZ_INV_SCALE    = FULL_AZ_INV_SCALE,
  parameter int STORE_SHIFT     = FULL_STORE_SHIFT,
  parameter int LOAD_SHIFT      = FULL_LOAD_SHIFT
);

  localparam int    N_R      = 1 << RANGE_LOG2;
  localparam int    N_A      = 1 << AZ_LOG2;
  localparam real   SWEEP_NS = 20.0 * 2 * SWEEP_SAMPLES;
  localparam real   BLOCK_NS = SWEEP_NS * N_A;
  localparam longint PASS_ACCESSES = 2 * longint'(N_A) * N_R;
  localparam int    SWEEP_WORDS = 2 * SWEEP_SAMPLES;

  // Hold the first trigger back by eight sweeps and 40 us. The sequencer
  // arms nothing until N_A + 4 slots after reset, and the block grid counts
  // from the first trigger, so its first arm point then comes just after
  // the warm-up instead of almost a block later.
  localparam int    FIRST_RISE = 8 * SWEEP_WORDS + 2000;

  tb_top #(
    .RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES),
    .RANGE_FWD_SCALE(RANGE_FWD_SCALE), .RANGE_INV_SCALE(RANGE_INV_SCALE),
    .DOPPLER_SCALE(DOPPLER_SCALE), .AZ_FWD_SCALE(AZ_FWD_SCALE), .AZ_INV_SCALE(AZ_INV_SCALE),
    .STORE_SHIFT(STORE_SHIFT), .LOAD_SHIFT(LOAD_SHIFT), .FIRST_RISE(FIRST_RISE), .LONG_RUN(1'b1)
  ) tb ();

  // targets, which a plant moves out of reach to show that its check can fail
  real   process_limit = 0.9;
  real   efficiency_target = 0.85;
  real   arm_tolerance = SWEEP_NS / 4.0;
  string plant = "";

  initial begin
    void'($value$plusargs("full_plant=%s", plant));
    if (plant == "process") process_limit = 0.1;
    if (plant == "efficiency") efficiency_target = 1.0;
    if (plant == "arm") arm_tolerance = 0.0;
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("[%0t] %s %s: %s", $time, ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // Start the images at block 0. A whole table set loads in about 21 ms at
  // full size, well inside the warm-up, so the voided blocks that the
  // reduced size needs (+first_image=4) would only cost simulation time.
  int first_image = 0;
  int last_image;

  initial begin
    void'($value$plusargs("first_image=%d", first_image));
    tb.first_image = first_image;
  end

  // Predict the first arm point, the first grid point after the warm-up,
  // and check it against the boundary that the sequencer takes. Block 0's
  // sweeps are planned from the prediction when it has an image.
  real predicted_arm = -1.0;
  real first_arm = -1.0;

  initial begin
    int j;
    wait (tb.dut.u_ctrl.u_seq.warm_done);
    j = 1;
    while (tb.trigger_time(j * N_A) - SWEEP_NS / 2.0 < $realtime) j++;
    predicted_arm = tb.trigger_time(j * N_A) - SWEEP_NS / 2.0;
    $display("[%0t] warm-up done, first arm point expected at %0.3f us", $time, predicted_arm / 1000.0);
    tb.predicted_arm = predicted_arm;
  end

  always @(posedge tb.dut.clk_proc)
    if (first_arm < 0.0 && predicted_arm >= 0.0 && tb.dut.boundary) first_arm = $realtime;

  // sweeps at the capture output

  real    sweep_start [$];
  real    worst_jitter = 0.0;
  int     sweep_samples = 0;
  int     short_sweeps = 0;
  int     capture_faults = 0;

  always @(posedge tb.dut.clk_proc) if (!tb.dut.rst_proc) begin
    if (tb.dut.cap_out_valid && tb.dut.cap_out_ready) begin
      if (tb.dut.cap_out_tag.sol) begin
        if (sweep_start.size() != 0) begin
          real jitter;
          if (sweep_samples != N_R) short_sweeps++;
          jitter = $realtime - sweep_start[$] - SWEEP_NS;
          if (jitter < 0.0) jitter = -jitter;
          if (jitter > worst_jitter) worst_jitter = jitter;
        end
        sweep_start.push_back($realtime);
        sweep_samples = 0;
      end
      sweep_samples++;
    end
    if (tb.dut.capture_fault) capture_faults++;
  end

  // passes, block processing time and bus efficiency of the processed bank

  real    pass_begin [3];
  real    block_begin;
  real    process_ns [$];
  real    pass_ns [3][$];
  bit     pass_active = 0;
  int     pass_number = 0;
  logic   active_bank = 0;
  int     passes_aborted = 0;
  longint cycle [2];
  longint bank_first [2];
  longint bank_last [2];
  longint bank_accesses [2];
  real    efficiency [2][$];
  longint accesses [2][$];

  always @(posedge tb.dut.clk_proc) if (!tb.dut.rst_proc) begin
    if (tb.dut.pass_start) begin
      pass_number = int'(tb.dut.pass_num);
      active_bank = tb.dut.pass_bank;
      pass_active = 1;
      pass_begin[pass_number - 1] = $realtime;
      if (pass_number == 1) block_begin = $realtime;
      bank_first[active_bank] = -1;
      bank_accesses[active_bank] = 0;
    end
    if (tb.dut.pass_abort) passes_aborted++;
    if (tb.dut.pass_done && pass_active) begin
      pass_active = 0;
      pass_ns[pass_number - 1].push_back($realtime - pass_begin[pass_number - 1]);
      if (pass_number <= 2) begin
        efficiency[pass_number - 1].push_back(real'(bank_accesses[active_bank]) /
                                              real'(bank_last[active_bank] - bank_first[active_bank] + 1));
        accesses[pass_number - 1].push_back(bank_accesses[active_bank]);
      end
      if (pass_number == 3) begin
        process_ns.push_back($realtime - block_begin);
        $display("[%0t] block processed in %0.3f ms (passes %0.3f, %0.3f, %0.3f ms)", $time,
                 ($realtime - block_begin) / 1.0e6, pass_ns[0][$] / 1.0e6, pass_ns[1][$] / 1.0e6,
                 pass_ns[2][$] / 1.0e6);
        $fflush();
      end
    end
  end

  // count accesses from the first to the last of a pass
  task automatic count_access(input int bank, input logic ce_n);
    cycle[bank]++;
    if (pass_active && active_bank == bank && !ce_n) begin
      if (bank_first[bank] < 0) bank_first[bank] = cycle[bank];
      bank_last[bank] = cycle[bank];
      bank_accesses[bank]++;
    end
  endtask

  always @(posedge tb.sa_clk_board[0]) count_access(0, tb.sa_ce_n);
  always @(posedge tb.sb_clk_board[0]) count_access(1, tb.sb_ce_n);

  // Report every stream stall longer than 2 us with +full_diag, so that an
  // overflow can be traced to the port that held the stream.
  localparam int STALL_PORTS = 6;
  bit  diag = 0;
  real stall_begin [STALL_PORTS];
  real stall_worst [STALL_PORTS];
  bit  stall_on [STALL_PORTS];
  string stall_name [STALL_PORTS] = '{"capture output", "range input", "range output", "bank write port",
                                      "bank A write queue", "bank B write queue"};

  initial diag = $test$plusargs("full_diag");

  always @(posedge tb.dut.clk_proc) if (diag && !tb.dut.rst_proc) begin
    logic [STALL_PORTS-1:0] stalled;
    stalled = {tb.dut.u_sram.wcmd_valid[1] & ~tb.dut.u_sram.wcmd_ready[1],
               tb.dut.u_sram.wcmd_valid[0] & ~tb.dut.u_sram.wcmd_ready[0],
               tb.dut.bank_valid & ~tb.dut.bank_ready, tb.dut.range_valid & ~tb.dut.range_ready,
               tb.dut.cap_in_valid & ~tb.dut.cap_in_ready, tb.dut.cap_out_valid & ~tb.dut.cap_out_ready};
    for (int i = 0; i < STALL_PORTS; i++) begin
      if (stalled[i] && !stall_on[i]) stall_begin[i] = $realtime;
      if (!stalled[i] && stall_on[i]) begin
        if ($realtime - stall_begin[i] > stall_worst[i]) stall_worst[i] = $realtime - stall_begin[i];
        if ($realtime - stall_begin[i] > 2000.0)
          $display("[%0t] stall: %s held %0.3f us from %0.3f us", $time, stall_name[i],
                   ($realtime - stall_begin[i]) / 1000.0, stall_begin[i] / 1000.0);
      end
      stall_on[i] = stalled[i];
    end
    if (tb.dut.pass_start)
      $display("[%0t] diag: pass %0d start on bank %0d", $time, tb.dut.pass_num, tb.dut.pass_bank);
    if (tb.dut.capture_fault)
      $display("[%0t] diag: capture fault cause %0d block %0d, stalled ports %b", $time, tb.dut.fault_cause,
               tb.dut.fault_block, stalled);
  end

  final if (diag)
    for (int i = 0; i < STALL_PORTS; i++)
      $display("diag: longest stall of %s %0.3f us", stall_name[i], stall_worst[i] / 1000.0);

  // progress and end of run

  initial begin
    forever begin
      #(SWEEP_NS * 10);
      $display("[%0t] progress: %0d sweeps captured, %0d blocks processed", $time, sweep_start.size(),
               process_ns.size());
      $fflush();
    end
  end

  initial begin
    int blocks;
    blocks = 3;
    void'($value$plusargs("blocks=%d", blocks));
    last_image = first_image + blocks - 1;

    // Wait for the last block's pass 3 and its last line, at most a quarter
    // block more, then end the run through the testbench, which makes its
    // own image checks.
    while (process_ns.size() < blocks) #(SWEEP_NS);
    tb.wait_image(last_image, ($realtime + BLOCK_NS / 4.0) / 1000.0);
    #(2 * SWEEP_NS);
    tb.finish_run();
  end

  final begin
    real   interval, worst_process;
    int    sweeps;
    string list;

    $display("full-length figures");
    check("first arm point as predicted", first_arm >= 0.0 && first_arm - predicted_arm < arm_tolerance
          && predicted_arm - first_arm < arm_tolerance,
          $sformatf("predicted %0.3f us, taken %0.3f us, tolerance %0.3f us", predicted_arm / 1000.0,
                    first_arm / 1000.0, arm_tolerance / 1000.0));
    sweeps = sweep_start.size();
    interval = sweeps > 1 ? (sweep_start[sweeps - 1] - sweep_start[0]) / real'(sweeps - 1) : 0.0;
    // The output of the capture unit lags the pins by a few cycles more or
    // less, so single intervals are only held to a tenth of a sweep.
    check($sformatf("sweeps every %0.1f us", SWEEP_NS / 1000.0),
          sweeps == (last_image - first_image + 1) * N_A && interval > 0.999 * SWEEP_NS && interval < 1.001 * SWEEP_NS
          && worst_jitter < 0.1 * SWEEP_NS,
          $sformatf("%0d sweeps, mean interval %0.4f us, worst single interval off by %0.3f us", sweeps,
                    interval / 1000.0, worst_jitter / 1000.0));
    check("no capture overrun", short_sweeps == 0 && sweep_samples == N_R && capture_faults == 0 && passes_aborted == 0,
          $sformatf("%0d short sweeps, %0d capture faults, %0d passes aborted", short_sweeps, capture_faults,
                    passes_aborted));

    worst_process = 0.0;
    list = "";
    foreach (process_ns[i]) begin
      if (process_ns[i] > worst_process) worst_process = process_ns[i];
      list = {list, $sformatf(" %0.3f", process_ns[i] / 1.0e6)};
    end
    check($sformatf("block processing within %0.0f%% of the block period", 100.0 * process_limit),
          process_ns.size() == last_image - first_image + 1 && worst_process <= process_limit * BLOCK_NS,
          $sformatf("%0d blocks, ms:%s, limit %0.3f ms", process_ns.size(), list, process_limit * BLOCK_NS / 1.0e6));

    for (int p = 0; p < 2; p++) begin
      real worst;
      bit  complete;
      worst = 1.0;
      complete = efficiency[p].size() == last_image - first_image + 1;
      list = "";
      foreach (efficiency[p][i]) begin
        if (efficiency[p][i] < worst) worst = efficiency[p][i];
        if (accesses[p][i] != PASS_ACCESSES) complete = 0;
        list = {list, $sformatf(" %0.2f%% (%0d accesses)", 100.0 * efficiency[p][i], accesses[p][i])};
      end
      check($sformatf("bank efficiency of pass %0d", p + 1), complete && worst >= efficiency_target,
            $sformatf("%s, target %0.0f%%", list, 100.0 * efficiency_target));
    end

    $display("%0d passed, %0d failed", tb.passed + passed, tb.failed + failed);
  end

endmodule
