// SRAM subsystem testbench

`timescale 1ns / 1ps

module tb_sram;
  import sar_pkg::*;

  parameter int RANGE_LOG2 = 7;
  parameter int AZ_LOG2    = 6;
  parameter int RUN_LEN    = 16;
  parameter bit TURN_IDLE  = 1'b1;
  parameter real CHIP_HOLD = 1.0;

  localparam int N_R   = 2**RANGE_LOG2;
  localparam int N_A   = 2**AZ_LOG2;
  localparam int WORDS = N_R * N_A;

  // clocks and resets
  logic clk_proc = 1'b0, clk_sram = 1'b0;
  logic rst_proc = 1'b1, rst_sram = 1'b1;

  always #5.0   clk_proc = ~clk_proc;
  always #3.125 clk_sram = ~clk_sram;

  // DUT ports
  logic             cap_valid = 1'b0, cap_ready;
  cplx16_t          cap_h = '0, cap_v = '0;
  tag_t             cap_tag = '0;
  logic [3:0]       cap_bank = '0, cap_accept = '0;
  logic             cap_done;
  logic [1:0]       cap_done_block;
  logic             pass_start = 1'b0, pass_abort = 1'b0;
  logic [1:0]       pass_num = '0, pass_block = '0;
  logic             pass_bank = 1'b0;
  logic [AZ_LOG2-1:0] wrap_line = '0;
  logic             pass_done, sram_ready;
  logic             rd_valid, rd_ready = 1'b0;
  cplx16_t          rd_h, rd_v;
  tag_t             rd_tag;
  logic             wr_valid = 1'b0, wr_ready;
  cplx16_t          wr_h = '0, wr_v = '0;
  tag_t             wr_tag = '0;
  logic [3:0][15:0] parity_errors;
  logic [1:0][15:0] bank_busy_cycles;
  logic [20:0]      sa_a, sb_a;
  wire  [71:0]      sa_dq, sb_dq;
  logic [1:0]       sa_clk, sb_clk;
  logic             sa_ce_n, sa_we_n, sa_adv, sb_ce_n, sb_we_n, sb_adv;

  // eye training results, SRAM and processing domain
  logic [1:0][7:0]      lane_edge, lane_late, lane_failed;
  logic [1:0][7:0][6:0] lane_delay;
  logic [1:0][7:0][7:0] lane_width;
  logic [1:0][7:0][3:0] lane_latency;
  logic [1:0]           train_done, train_failed;
  logic [1:0][7:0]      lane_edge_proc, lane_late_proc, lane_failed_proc, lane_valid_proc;
  logic [1:0][7:0][6:0] lane_delay_proc;
  logic [1:0][7:0][7:0] lane_width_proc;
  logic [1:0][7:0][3:0] lane_latency_proc;
  logic [1:0]           train_done_proc, train_failed_proc;

  // planted faults, each must make a check fail
  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  // a late reset at the DUT, for the planted reset fault
  logic [19:0] rst_late = '1;
  logic        rst_sram_dut;
  always @(posedge clk_sram) rst_late <= {rst_late[18:0], rst_sram};
  assign rst_sram_dut = (plant == "reset") ? rst_late[19] : rst_sram;

  sram_subsys #(
    .RANGE_LOG2 (RANGE_LOG2),
    .AZ_LOG2    (AZ_LOG2),
    .RUN_LEN    (RUN_LEN),
    .TURN_IDLE  (TURN_IDLE)
  ) dut (.*, .rst_sram(rst_sram_dut), .arst_sram(rst_sram_dut));

  // Delay the forwarded clocks by the board traces, so that a chip never
  // samples its inputs in the same time step as they change.
  wire [1:0] sa_clk_board, sb_clk_board;
  wire       sa_clk_back, sb_clk_back;
  assign #0.5 sa_clk_board = sa_clk;
  assign #0.5 sb_clk_board = sb_clk;

  // The returned clocks pass the FPGA clock network from pad to capture
  // flop (+return_insertion_ns=), and their high time is set apart from the
  // forwarded clock's (+return_duty= in percent).
  real  return_insertion, return_duty, return_high;
  logic sa_clk_ret = 1'b0, sb_clk_ret = 1'b0;

  initial begin
    if (!$value$plusargs("return_insertion_ns=%f", return_insertion)) return_insertion = 2.0;
    if (!$value$plusargs("return_duty=%f", return_duty)) return_duty = 50.0;
    return_high = 6.25 * return_duty / 100.0;
  end

  always @(posedge sa_clk_back)
    fork
      begin #(return_insertion) sa_clk_ret = 1'b1; end
      begin #(return_insertion + return_high) sa_clk_ret = 1'b0; end
    join_none
  always @(posedge sb_clk_back)
    fork
      begin #(return_insertion) sb_clk_ret = 1'b1; end
      begin #(return_insertion + return_high) sb_clk_ret = 1'b0; end
    join_none

  // Two chips on each bank. The read data also takes the slowest routed
  // delay from a pad of its chip to the capture flop (read budget).
  localparam real CHIP0_ROUTE = 0.747, CHIP1_ROUTE = 0.722;
  logic [3:0] chip_driving;
  int         chip_writes [4], chip_reads [4], chip_errors [4];

  sram_model #(.DEPTH(WORDS), .T_DOH(CHIP_HOLD), .CHIP(0), .CAPTURE_ROUTE(CHIP0_ROUTE)) u_a0 (.clk(sa_clk_board[0]), .clk_ret(sa_clk_back), .ce_n(sa_ce_n), .we_n(sa_we_n), .adv(sa_adv), .a(sa_a),
    .dq(sa_dq[35:0]),  .driving(chip_driving[0]), .writes(chip_writes[0]), .reads(chip_reads[0]), .errors(chip_errors[0]));
  sram_model #(.DEPTH(WORDS), .T_DOH(CHIP_HOLD), .CHIP(1), .CAPTURE_ROUTE(CHIP1_ROUTE)) u_a1 (.clk(sa_clk_board[1]), .clk_ret(), .ce_n(sa_ce_n), .we_n(sa_we_n), .adv(sa_adv), .a(sa_a),
    .dq(sa_dq[71:36]), .driving(chip_driving[1]), .writes(chip_writes[1]), .reads(chip_reads[1]), .errors(chip_errors[1]));
  sram_model #(.DEPTH(WORDS), .T_DOH(CHIP_HOLD), .CHIP(0), .CAPTURE_ROUTE(CHIP0_ROUTE)) u_b0 (.clk(sb_clk_board[0]), .clk_ret(sb_clk_back), .ce_n(sb_ce_n), .we_n(sb_we_n), .adv(sb_adv), .a(sb_a),
    .dq(sb_dq[35:0]),  .driving(chip_driving[2]), .writes(chip_writes[2]), .reads(chip_reads[2]), .errors(chip_errors[2]));
  sram_model #(.DEPTH(WORDS), .T_DOH(CHIP_HOLD), .CHIP(1), .CAPTURE_ROUTE(CHIP1_ROUTE)) u_b1 (.clk(sb_clk_board[1]), .clk_ret(), .ce_n(sb_ce_n), .we_n(sb_we_n), .adv(sb_adv), .a(sb_a),
    .dq(sb_dq[71:36]), .driving(chip_driving[3]), .writes(chip_writes[3]), .reads(chip_reads[3]), .errors(chip_errors[3]));


  // results
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  bit engine_stop = 0;

  // stall settings in percent
  int cap_stall = 20, rd_stall = 20, wr_stall = 20;

  // reference contents of both banks, {v, h}
  logic [63:0] gold [2][WORDS];

  function automatic int rev(input int x, input int bits);
    rev = 0;
    for (int k = 0; k < bits; k++) if (x[k]) rev[bits-1-k] = 1'b1;
  endfunction

  // Backdoor access goes through the model arrays.
  function automatic logic [71:0] peek(input int bank, input int addr);
    if (bank == 0) peek = {u_a1.mem[addr], u_a0.mem[addr]};
    else           peek = {u_b1.mem[addr], u_b0.mem[addr]};
  endfunction

  task automatic flip_bit(input int bank, input int addr, input int bit_index);
    if (bank == 0) u_a1.mem[addr][bit_index] = ~u_a1.mem[addr][bit_index];
    else           u_b1.mem[addr][bit_index] = ~u_b1.mem[addr][bit_index];
  endtask

  function automatic int compare_bank(input int bank);
    logic [71:0] word;
    compare_bank = 0;
    for (int i = 0; i < WORDS; i++) begin
      word = peek(bank, i);
      if (word[31:0] != gold[bank][i][31:0] || word[67:36] != gold[bank][i][63:32] ||
          word[35:32] != byte_parity(word[31:0]) || word[71:68] != byte_parity(word[67:36])) begin
        if (compare_bank < 4) $display("  bank %0d word %0d: %h, expected %h", bank, i, word, gold[bank][i]);
        compare_bank++;
      end
    end
  endfunction

  task automatic resync_gold(input int bank);
    logic [71:0] word;
    for (int i = 0; i < WORDS; i++) begin
      word = peek(bank, i);
      gold[bank][i] = {word[67:36], word[31:0]};
    end
  endtask

  // bus checks at the pins
  int contention = 0, bad_turns = 0;
  int accesses [2], first_access [2], last_access [2], sram_cycle = 0;
  logic [1:0] last_kind [2];   // 0 idle, 1 read, 2 write

  always @(chip_driving or dut.g_bank[0].g_pins_a.u_pins.g_dq[0].tristate_bit or dut.g_bank[1].g_pins_b.u_pins.g_dq[71].tristate_bit)
    if ((!dut.g_bank[0].g_pins_a.u_pins.g_dq[0].tristate_bit && chip_driving[0]) ||
        (!dut.g_bank[1].g_pins_b.u_pins.g_dq[71].tristate_bit && chip_driving[3])) contention++;

  always @(posedge sa_clk_board[0]) sample_bus(0, sa_ce_n, sa_we_n);
  always @(posedge sb_clk_board[0]) sample_bus(1, sb_ce_n, sb_we_n);

  initial begin
    for (int b = 0; b < 2; b++) begin
      accesses[b] = 0; first_access[b] = -1; last_access[b] = 0; last_kind[b] = 0;
    end
  end

  always @(posedge clk_sram) sram_cycle++;

  task automatic sample_bus(input int b, input logic ce_n, input logic we_n);
    logic [1:0] kind;
    kind = ce_n ? 2'd0 : (we_n ? 2'd1 : 2'd2);
    if (kind != 0 && last_kind[b] != 0 && kind != last_kind[b]) bad_turns++;
    if (kind != 0) begin
      accesses[b]++;
      if (first_access[b] < 0) first_access[b] = sram_cycle;
      last_access[b] = sram_cycle;
    end
    last_kind[b] = kind;
  endtask

  task automatic clear_bus_counts(input int b);
    accesses[b] = 0; first_access[b] = -1; last_access[b] = 0;
  endtask

  // Count the accesses to address 0 of each bank, where the read delay
  // training writes and reads its pattern.
  int address0_writes [2] = '{0, 0}, address0_reads [2] = '{0, 0};

  task automatic count_address0(input int b, input logic ce_n, input logic we_n, input logic [20:0] a);
    if (!ce_n && a == '0) begin
      if (we_n) address0_reads[b]++;
      else      address0_writes[b]++;
    end
  endtask

  always @(posedge sa_clk_board[0]) count_address0(0, sa_ce_n, sa_we_n, sa_a);
  always @(posedge sb_clk_board[0]) count_address0(1, sb_ce_n, sb_we_n, sb_a);

  // no transfer while either domain is held
  int reset_transfers = 0, reset_accesses = 0;

  always @(posedge clk_proc)
    if ((rst_sram || rst_proc) && ((cap_valid && cap_ready) || (wr_valid && wr_ready) || (rd_valid && rd_ready)))
      reset_transfers++;

  // The two accesses already in the output stages may still reach the
  // pins in the first two cycles of a reset.
  logic [1:0] rst_sram_seen = '0;
  always @(posedge clk_sram) begin
    if (rst_sram && (&rst_sram_seen) && (!sa_ce_n || !sb_ce_n)) reset_accesses++;
    rst_sram_seen <= {rst_sram_seen[0], rst_sram};
  end

  // Count the idle bus cycles before the first access after an SRAM reset,
  // from the last access before it, because a chip still drives its
  // pending reads for two cycles.
  int idle_run [2], reset_gap [2], reset_age [2], min_reset_gap = 1000;
  bit reset_armed [2];

  task automatic watch_reset_gap(input int b, input logic ce_n);
    reset_age[b]++;
    if (rst_sram) begin
      if (!reset_armed[b]) reset_age[b] = 0;
      reset_armed[b] = 1;
    end
    if (!ce_n) begin
      if (reset_armed[b] && !rst_sram && reset_age[b] > 2) begin
        reset_gap[b] = idle_run[b];
        if (idle_run[b] < min_reset_gap) min_reset_gap = idle_run[b];
        reset_armed[b] = 0;
      end
      idle_run[b] = 0;
    end else begin
      idle_run[b]++;
    end
  endtask

  always @(posedge sa_clk_board[0]) watch_reset_gap(0, sa_ce_n);
  always @(posedge sb_clk_board[0]) watch_reset_gap(1, sb_ce_n);

  // trained read delays, for the checks
  int delay_a, delay_b;

  task automatic read_delays(output int a, output int b);
    a = int'(dut.g_bank[0].read_delay);
    b = int'(dut.g_bank[1].read_delay);
  endtask

  task automatic set_late_resolution(input bit late);
    dut.g_bank[0].u_read_fifo.late_resolution = late;
    dut.g_bank[1].u_read_fifo.late_resolution = late;
  endtask

  // capture one block into a bank
  // Every driver samples at the clock edge and drives 1 ns later, so the
  // DUT never sees a new input on the edge that samples the old one.
  task automatic capture_block(input int bank, input int block, input bit accept, input int first_line, input int lines);
    int line, q;
    bit taken;
    #1;
    cap_bank[block]   = bank[0];
    cap_accept[block] = accept;

    // let the scheduler's copies of the flags load
    @(posedge clk_proc);
    #1;
    line = first_line;
    q = 0;
    cap_valid = 1'b0;
    while (line < first_line + lines && !engine_stop) begin
      if (!cap_valid && $urandom_range(99) >= cap_stall) begin
        cap_valid     = 1'b1;
        cap_h         = $urandom;
        cap_v         = $urandom;
        cap_tag       = '0;
        cap_tag.sol   = (q == 0);
        cap_tag.eol   = (q == N_R - 1);
        cap_tag.sob   = (line == 0);
        cap_tag.eob   = (line == N_A - 1);
        cap_tag.block = block[1:0];
        cap_tag.line  = LINE_W'(line);
      end
      @(posedge clk_proc);
      taken = cap_valid && cap_ready;
      #1;
      if (taken) begin
        if (accept) gold[bank][line * N_R + rev(q, RANGE_LOG2)] = {cap_v, cap_h};
        cap_valid = 1'b0;
        if (q == N_R - 1) begin q = 0; line++; end else q++;
      end
    end
    cap_valid = 1'b0;
  endtask

  // address of the k-th read of a pass
  function automatic int read_addr(input int pass, input int k, input int wrap);
    if (pass == 2) return k;
    if (pass == 1) return (k % N_A) * N_R + k / N_A;
    return ((wrap + k % N_A) % N_A) * N_R + k / N_A;
  endfunction

  function automatic logic [63:0] engine_out(input int pass, input logic [63:0] x);
    return {x[31:0] ^ 32'h0F0F_0F0F, x[63:32] + 32'(pass)};
  endfunction

  // engine model: reads lines, writes each line reversed after it is complete
  int  read_count, write_count, tag_errors, data_errors;
  logic [63:0] line_fifo [$];
  int  lines_waiting;
  bit  slow_writes = 0;

  task automatic engine_reader(input int pass, input int bank, input int wrap, input int block);
    int inner_len, outer_len, inner, outer, addr;
    bit taken;
    logic [63:0] word;
    tag_t tag;
    logic [63:0] line_buf [];
    inner_len = (pass == 2) ? N_R : N_A;
    outer_len = (pass == 2) ? N_A : N_R;
    line_buf  = new[inner_len];
    read_count = 0;
    #1;
    while (read_count < WORDS && !engine_stop) begin
      rd_ready = (lines_waiting < 2) && ($urandom_range(99) >= rd_stall);
      @(posedge clk_proc);
      taken = rd_valid && rd_ready;
      word  = {rd_v, rd_h};
      tag   = rd_tag;
      #1;
      if (taken) begin
        inner = read_count % inner_len;
        outer = read_count / inner_len;
        addr  = read_addr(pass, read_count, wrap + ((plant == "wrap") ? 1 : 0));
        if (word != gold[bank][addr]) begin
          if (data_errors < 4) $display("  read %0d addr %0d: %h, expected %h", read_count, addr, word, gold[bank][addr]);
          data_errors++;
        end
        if (tag.sol != (inner == 0) || tag.eol != (inner == inner_len - 1) ||
            tag.sob != (outer == 0) || tag.eob != (outer == outer_len - 1) ||
            tag.line != LINE_W'(outer) || tag.block != (block[1:0] ^ {1'b0, plant == "block"}))
          tag_errors++;
        line_buf[inner_len - 1 - inner] = word;
        read_count++;
        if (inner == inner_len - 1 && pass != 3) begin
          for (int i = 0; i < inner_len; i++) line_fifo.push_back(engine_out(pass, line_buf[i]));
          lines_waiting++;
        end
      end
    end
    rd_ready = 1'b0;
  endtask

  int early_bad;

  task automatic engine_writer(input int pass, input int bank);
    int inner_len, inner, outer, addr;
    bit taken;
    inner_len = (pass == 2) ? N_R : N_A;
    write_count = 0;
    #1;
    wr_valid = 1'b0;
    while (write_count < WORDS && !engine_stop) begin
      if (!wr_valid && line_fifo.size() > 0 && $urandom_range(99) >= (slow_writes ? 90 : wr_stall)) begin
        wr_valid = 1'b1;
        {wr_v, wr_h} = line_fifo[0];
      end
      @(posedge clk_proc);
      taken = wr_valid && wr_ready;
      #1;
      if (taken) begin
        inner = write_count % inner_len;
        outer = write_count / inner_len;
        addr  = (pass == 2) ? outer * N_R + inner : rev(inner, AZ_LOG2) * N_R + outer;
        gold[bank][addr] = {wr_v, wr_h};
        void'(line_fifo.pop_front());
        if (inner == inner_len - 1) lines_waiting--;
        write_count++;
        wr_valid = 1'b0;
        if (write_count == WORDS && plant == "early") begin
          repeat (2) @(posedge clk_proc);
          early_bad = compare_bank(bank);
        end
      end
    end
    wr_valid = 1'b0;
  endtask

  task automatic pulse_pass(input int pass, input int bank, input int block, input int wrap);
    #1;
    pass_num   = pass[1:0];
    pass_bank  = bank[0];
    pass_block = block[1:0];
    wrap_line  = AZ_LOG2'(wrap);
    pass_start = 1'b1;
    @(posedge clk_proc);
    #1;
    pass_start = 1'b0;
  endtask

  // A pass that does not end in time stops the engine models, so that the
  // run goes on to its checks instead of waiting for reads forever.
  task automatic wait_done(output bit ok, input int limit);
    int n = 0;
    ok = 0;
    while (n < limit) begin
      @(posedge clk_proc);
      if (pass_done) begin ok = 1; break; end
      n++;
    end
    if (!ok) engine_stop = 1;
  endtask

  // run a whole pass with the engine model and check it
  task automatic run_pass(input int pass, input int bank, input int block, input int wrap, input string name);
    bit ok;
    int bad;
    real efficiency;
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    @(posedge clk_proc);
    clear_bus_counts(bank);
    pulse_pass(pass, bank, block, wrap);
    fork
      engine_reader(pass, bank, wrap, block);
      if (pass != 3) engine_writer(pass, bank);
      wait_done(ok, 40 * WORDS + 10000);
    join
    engine_stop = 0;
    check(ok, {name, ": pass_done"});
    check(data_errors == 0, $sformatf("%s: read data, %0d errors", name, data_errors));
    check(tag_errors == 0, $sformatf("%s: tags, %0d errors", name, tag_errors));
    if (pass != 3) begin
      bad = (plant == "early") ? early_bad : compare_bank(bank);
      check(bad == 0, $sformatf("%s: bank contents at pass_done, %0d words wrong", name, bad));
      efficiency = real'(accesses[bank]) / real'(last_access[bank] - first_access[bank] + 1);
      $display("  %s: %0d accesses in %0d cycles, bus efficiency %.1f%%", name, accesses[bank],
               last_access[bank] - first_access[bank] + 1, 100.0 * efficiency);
      // The eye grid runs report their efficiency only. Their passes of 16
      // lines are short enough that the stalls drawn for one point can take
      // a pass below the full-size target.
      if (!slow_writes && !$test$plusargs("eye") && !$test$plusargs("sram_keeper"))
        check(efficiency >= 0.85, $sformatf("%s: bus efficiency at least 85%%", name));
    end
  endtask

  task automatic wait_cap_done(input int block, input string name);
    int n = 0;
    while (!cap_done && n < 10000) begin @(posedge clk_proc); n++; end
    check(cap_done && cap_done_block == (block[1:0] ^ {1'b0, plant == "capblock"}), {name, ": cap_done with its block"});
    @(posedge clk_proc);
  endtask

  // progress report
  int proc_cycles = 0;
  always @(posedge clk_proc) begin
    proc_cycles++;
    if (proc_cycles % 200000 == 0) begin
      $display("  at %0d us", proc_cycles / 100);
      $fflush;
    end
  end

  int plant_parity;
  int seed;
  int ready_limit_us, ready_after_ns;

  initial begin
    bit ok;
    int bad, addr, errors_before, n;
    logic [71:0] word;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    plant_parity = (plant == "parity") ? 0 : 1;
    $display("SRAM subsystem, %0d lines of %0d samples, seed %0d", N_A, N_R, seed);
    $fflush;

    repeat (4) @(posedge clk_proc);
    #1 rst_proc = 1'b0;
    @(posedge clk_sram);
    #1 rst_sram = 1'b0;

    // A bank that finds no eye never reports ready, so the wait is bounded.
    // The bus keeper run times the training itself.
    if (!$value$plusargs("ready_limit_us=%d", ready_limit_us)) ready_limit_us = 2000;
    n = 0;
    while (!$test$plusargs("eye_none") && !$test$plusargs("sram_keeper") && !sram_ready && n < 100 * ready_limit_us) begin
      @(posedge clk_proc);
      n++;
    end
    ready_after_ns = 10 * n;

    if ($test$plusargs("eye_none")) begin
      eye_none_run();
    end else if ($test$plusargs("sram_keeper")) begin
      keeper_run();
    end else if (!sram_ready) begin
      check(0, $sformatf("sram_ready within %0d us of the SRAM reset release", ready_limit_us));
      $display("  bank A ready %0d, bank B ready %0d", dut.g_bank[0].u_bank.ready, dut.g_bank[1].u_bank.ready);
      if ($test$plusargs("eye")) begin
        eye_report();
        eye_summary("not ready");
      end

    // At full size, capture the first and last lines and read the first
    // columns from the wrap line, which reaches every address bit.
    end else if ($test$plusargs("smoke")) begin
      for (int i = 0; i < WORDS; i++) begin
        u_b0.mem[i] = {4'hF, 32'h0};
        u_b1.mem[i] = {4'hF, 32'h0};
        gold[1][i]  = '0;
      end
      $display("capture lines 0, 1, %0d and %0d into bank B", N_A - 2, N_A - 1);
      capture_block(1, 2, 1'b1, 0, 2);
      capture_block(1, 2, 1'b1, N_A - 2, 2);
      wait_cap_done(2, "capture B");
      repeat (50) @(posedge clk_proc);
      bad = compare_bank(1);
      check(bad == 0, $sformatf("capture B: contents, %0d words wrong", bad));
      $display("pass 3 on bank B from line %0d, aborted after 3 columns", N_A - 3);
      tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
      pulse_pass(3, 1, 2, N_A - 3);
      fork
        engine_reader(3, 1, N_A - 3, 2);
        begin
          while (read_count < 3 * N_A) @(posedge clk_proc);
          #1;
          pass_abort  = 1'b1;
          engine_stop = 1;
          @(posedge clk_proc);
          #1 pass_abort = 1'b0;
        end
      join
      engine_stop = 0;
      #1 rd_ready = 1'b1;
      wait_done(ok, 20000);
      check(ok, "pass 3: pass_done after the abort");
      check(data_errors == 0 && tag_errors == 0, $sformatf("pass 3: %0d reads at full address width", read_count));
      check(contention == 0 && bad_turns == 0, "bus: no contention, idle cycle at every turn");
    end else if ($test$plusargs("retrain")) begin
      retrain_run();
    end else if ($test$plusargs("eye_reset_sram")) begin
      eye_reset_sram_run();
    end else if ($test$plusargs("eye_reset_proc")) begin
      eye_reset_proc_run();
    end else if ($test$plusargs("eye")) begin
      eye_run();
    end else begin
      run_all();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Reset the processing domain for 40 ns just after a read command is
  // issued in pass 1, then read the bank in pass 3. No word of the stopped
  // pass may lead the new one.
  int pass_done_count = 0;
  always @(posedge clk_proc) if (pass_done) pass_done_count++;

  task automatic processing_reset_scenario();
    bit ok;
    int n, done_before;
    $display("processing reset right after a read batch is issued");
    resync_gold(0);
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    if (plant == "flush") begin
      force dut.g_bank[0].u_bank.flush = 1'b0;
      force dut.g_bank[1].u_bank.flush = 1'b0;
    end
    pulse_pass(1, 0, 0, 0);
    fork
      engine_reader(1, 0, 0, 0);
      engine_writer(1, 0);
      begin
        repeat (WORDS / 5) @(posedge clk_proc);
        while (!dut.u_sched.read_fire) @(posedge clk_proc);
        #1;
        rst_proc    = 1'b1;
        engine_stop = 1;
        repeat (4) @(posedge clk_proc);
        #1 rst_proc = 1'b0;
      end
    join
    engine_stop = 0;

    // start pass 3 in the first cycle the subsystem is ready again
    #1;
    rd_ready = 1'b0;
    wr_valid = 1'b0;
    pass_num = 2'd3; pass_bank = 1'b0; pass_block = 2'd0; wrap_line = '0;
    pass_start = 1'b1;
    n = 0;
    while (!sram_ready && n < 2000) begin @(posedge clk_proc); n++; end
    check(sram_ready, "processing reset: sram_ready again");
    #1 pass_start = 1'b0;
    resync_gold(0);
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    fork
      engine_reader(3, 0, 0, 0);
      wait_done(ok, 40 * WORDS + 10000);
    join
    engine_stop = 0;
    check(ok, "processing reset: pass started in the first ready cycle ends");
    check(data_errors == 0 && tag_errors == 0,
          $sformatf("processing reset: no stale read data (%0d data, %0d tag errors)", data_errors, tag_errors));
    check(reset_transfers == 0, $sformatf("processing reset: no transfer in reset (%0d)", reset_transfers));

    // Reset again while the marked last write of pass 2 is in the bank's
    // pipeline. Its done must not end the pass that follows.
    $display("processing reset with the last write of pass 2 in flight");
    repeat (2) @(posedge clk_proc);
    done_before = pass_done_count;
    resync_gold(0);
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    pulse_pass(2, 0, 0, 0);
    fork
      engine_reader(2, 0, 0, 0);
      engine_writer(2, 0);
      begin
        n = 0;
        while (dut.g_bank[0].u_bank.cmd_mark[1] !== 1'b1 && n < 40 * WORDS) begin @(posedge clk_sram); n++; end
        check(n < 40 * WORDS, "processing reset: marked write seen in the bank");
        #1;
        rst_proc    = 1'b1;
        engine_stop = 1;
        repeat (4) @(posedge clk_proc);
        #1 rst_proc = 1'b0;
      end
    join
    engine_stop = 0;
    n = 0;
    while (!sram_ready && n < 20000) begin @(posedge clk_proc); n++; end
    repeat (20) @(posedge clk_proc);
    check(pass_done_count == done_before, "processing reset: no pass_done from the stopped pass");
    resync_gold(0);
    run_pass(2, 0, 0, 0, "pass 2 after a reset with its mark in flight");
    if (plant == "flush") begin
      release dut.g_bank[0].u_bank.flush;
      release dut.g_bank[1].u_bank.flush;
    end
  endtask

  // Reset the SRAM domain for one SRAM cycle while bank A has a read on the
  // bus, then write a capture sample in the first cycle after the reset.
  task automatic short_reset_scenario();
    bit ok;
    int a, b;
    logic [71:0] word;
    $display("one-cycle SRAM reset with reads pending, capture write in the first cycle after");
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    pulse_pass(3, 0, 0, 0);
    fork
      engine_reader(3, 0, 0, 0);
      begin
        repeat (WORDS / 4) @(posedge clk_proc);
        while (!(!sa_ce_n && sa_we_n)) @(posedge clk_sram);
        #1;
        rst_sram    = 1'b1;
        engine_stop = 1;
        @(posedge clk_sram);
        #1 rst_sram = 1'b0;
      end
    join
    engine_stop = 0;
    check(data_errors == 0, "short reset: read data before the reset");

    cap_bank[3]   = 1'b0;
    cap_accept[3] = 1'b1;
    #1;
    cap_valid     = 1'b1;
    cap_h         = 32'h0BAD_F00D;
    cap_v         = 32'h7E57_CA5E;
    cap_tag       = '0;
    cap_tag.sol   = 1'b1;
    cap_tag.block = 2'd3;
    rd_ready      = 1'b0;
    for (int n = 0; !sram_ready && n < 20000; n++) @(posedge clk_proc);
    check(cap_ready, "short reset: capture accepted in the first cycle after reset");
    #1 cap_valid = 1'b0;
    repeat (100) @(posedge clk_proc);
    word = peek(0, 0);
    check({word[67:36], word[31:0]} == 64'h7E57_CA5E_0BAD_F00D, "short reset: first write after reset is in the bank");
    $display("  idle bus cycles around the reset: %0d, trained read delays: A %0d, B %0d", reset_gap[0],
             int'(dut.g_bank[0].read_delay), int'(dut.g_bank[1].read_delay));
    check(reset_gap[0] >= 3, $sformatf("short reset: idle cycles from the last read to the first access (%0d)", reset_gap[0]));
    read_delays(a, b);
    check(a == delay_a && b == delay_b, "short reset: read delays back to the power-up figures");
    resync_gold(0);
    run_pass(3, 0, 0, 0, "pass 3 after the short reset");
  endtask

  // SRAM cycle at which each bank reports ready
  int bank_ready_at [2] = '{-1, -1};

  always @(posedge clk_sram) begin
    if (rst_sram) bank_ready_at = '{-1, -1};
    if (bank_ready_at[0] < 0 && dut.g_bank[0].u_bank.ready) bank_ready_at[0] = sram_cycle;
    if (bank_ready_at[1] < 0 && dut.g_bank[1].u_bank.ready) bank_ready_at[1] = sram_cycle;
  end

  // Reset the SRAM domain and turn one data bit of the training pattern in
  // bank A after the training write has stored it. Bank A must write and
  // read the pattern again, and sram_ready must wait for that second read.
  task automatic retrain_run();
    int bad, n, early, reset_cycle, a, b;
    logic [71:0] word;
    int writes_before [4], reads_before [4], writes_done [4], reads_done [4];
    int pattern_writes_before [2], pattern_reads_before [2], pattern_writes [2], pattern_reads [2];
    string note;

    // capture a block to read back after the retraining
    $display("capture into bank A");
    capture_block(0, 0, 1'b1, 0, N_A);
    wait_cap_done(0, "capture A");
    repeat (50) @(posedge clk_proc);
    read_delays(delay_a, delay_b);
    $display("  trained read delays after power-up: A %0d, B %0d", delay_a, delay_b);

    // reset with the bus idle
    $display("SRAM domain reset, then a bad training read on bank A");
    @(posedge clk_sram);
    #1 rst_sram = 1'b1;
    repeat (8) @(posedge clk_sram);
    for (int c = 0; c < 4; c++) begin
      writes_before[c] = chip_writes[c];
      reads_before[c]  = chip_reads[c];
    end
    reset_cycle = sram_cycle;
    #1 rst_sram = 1'b0;

    // hold a capture sample into the first ready cycle
    cap_bank[3]   = 1'b0;
    cap_accept[3] = 1'b1;
    cap_valid     = 1'b1;
    cap_h         = 32'h5EED_0001;
    cap_v         = 32'hC0DE_0002;
    cap_tag       = '0;
    cap_tag.sol   = 1'b1;
    cap_tag.block = 2'd3;

    // Turn one bit of the stored read delay pattern, wait for ready. The
    // pattern is written after the eye training, so the counts start there.
    fork
      begin
        n = 0;
        while (train_done != 2'b11 && n < 20000) begin @(posedge clk_sram); n++; end
        check(n < 20000, "retrain: eye training of both banks after the reset");
        for (int c = 0; c < 4; c++) begin
          writes_before[c] = chip_writes[c];
          reads_before[c]  = chip_reads[c];
        end
        pattern_writes_before = address0_writes;
        pattern_reads_before  = address0_reads;
        n = 0;
        while (chip_writes[1] == writes_before[1] && n < 2000) begin @(posedge clk_sram); n++; end
        check(n < 2000, "retrain: training write of bank A after the reset");
        #1;
        note = "";
        if (plant != "retrain") begin
          flip_bit(0, 0, 9);
          note = ", data bit 9 of chip 1 turned";
        end
        $display("  training pattern stored in bank A after %0d SRAM cycles%s", sram_cycle - reset_cycle, note);
      end
      begin
        n = 0;
        early = 0;
        while (!sram_ready && n < 20000) begin
          @(posedge clk_proc);
          if (!sram_ready && cap_ready) early++;
          n++;
        end
      end
    join
    for (int c = 0; c < 4; c++) begin
      writes_done[c] = chip_writes[c] - writes_before[c];
      reads_done[c]  = chip_reads[c] - reads_before[c];
    end
    for (int b = 0; b < 2; b++) begin
      pattern_writes[b] = address0_writes[b] - pattern_writes_before[b];
      pattern_reads[b]  = address0_reads[b] - pattern_reads_before[b];
    end

    // check the retraining and the held sample
    check(sram_ready, "retrain: sram_ready after the retraining");
    check(early == 0, $sformatf("retrain: no capture taken before sram_ready (%0d)", early));
    check(cap_ready, "retrain: capture accepted in the first ready cycle");
    $display("  bank A ready after %0d SRAM cycles with %0d writes and %0d reads, bank B after %0d with %0d and %0d",
             bank_ready_at[0] - reset_cycle, writes_done[0], reads_done[0],
             bank_ready_at[1] - reset_cycle, writes_done[2], reads_done[2]);
    $display("  at address 0, bank A %0d writes and %0d reads, bank B %0d and %0d",
             pattern_writes[0], pattern_reads[0], pattern_writes[1], pattern_reads[1]);

    // Count the pattern at address 0 only, because the training may write
    // other words beside it.
    check(pattern_writes[0] == 2 && pattern_reads[0] == 2 && reads_done[0] == 2 && reads_done[1] == 2,
          "retrain: bank A wrote and read its pattern twice before sram_ready");
    check(pattern_writes[1] == 1 && pattern_reads[1] == 1 && reads_done[2] == 1 && reads_done[3] == 1,
          "retrain: bank B wrote and read its pattern once before sram_ready");
    read_delays(a, b);
    $display("  trained read delays after the retraining: A %0d, B %0d", a, b);
    check(a == delay_a && b == delay_b, "retrain: read delays equal the power-up figures");
    #1 cap_valid = 1'b0;

    // Words 1 to 3 of bank A must hold the eye training burst, with its
    // parity inverted, and the rest the captured block.
    repeat (100) @(posedge clk_proc);
    check(peek(0, 1) == 72'hE4_3526_D5C7_21F8_5E68 && peek(0, 2) == 72'h1F_C2D9_3A8B_FE81_3DD6 &&
          peek(0, 3) == 72'hE1_991A_4D74_0A5E_C327, "retrain: words 1 to 3 of bank A hold the training burst");
    gold[0][0] = 64'hC0DE_0002_5EED_0001;
    for (int i = 1; i < 4; i++) begin
      word = peek(0, i);
      gold[0][i] = {word[67:36], word[31:0]};
      u_a0.mem[i][35:32] = byte_parity(word[31:0]);
      u_a1.mem[i][35:32] = byte_parity(word[67:36]);
    end
    bad = compare_bank(0);
    check(bad == 0, $sformatf("retrain: bank A holds the capture and the new sample, %0d words wrong", bad));

    // read and write at the retrained delay
    $display("pass 2 on bank A after the retraining");
    run_pass(2, 0, 0, 0, "pass 2 after the retraining");
    $display("pass 3 on bank A after the retraining");
    run_pass(3, 0, 0, 0, "pass 3 after the retraining");

    check(reset_transfers == 0, $sformatf("retrain: no transfer in reset (%0d)", reset_transfers));
    check(min_reset_gap >= 3, $sformatf("bus: at least 3 idle cycles around the SRAM reset (%0d)", min_reset_gap));
    check(contention == 0 && bad_turns == 0, "bus: no contention, idle cycle at every turn");
    check(chip_errors[0] + chip_errors[1] + chip_errors[2] + chip_errors[3] == 0, "bus: no bad command at a chip");
  endtask

  // every scenario at a reduced size
  task automatic run_all();
    bit ok;
    int bad, addr, errors_before, n;
    logic [71:0] word;

    // capture, with a rejected block tag sent first
    $display("capture into bank A, block 1 rejected");
    capture_block(1, 1, 1'b0, N_A - 2, 2);
    capture_block(0, 0, 1'b1, 0, N_A);
    wait_cap_done(0, "capture A");
    check(!cap_done, "capture A: one cap_done only");
    repeat (50) @(posedge clk_proc);
    bad = compare_bank(0);
    check(bad == 0, $sformatf("capture A: contents, %0d words wrong", bad));

    // pass 1 on bank A while bank B captures the next block
    $display("pass 1 on bank A, capture into bank B");
    fork
      run_pass(1, 0, 0, 0, "pass 1");
      begin
        capture_block(1, 1, 1'b1, 0, N_A);
        wait_cap_done(1, "capture B");
      end
    join

    $display("pass 2 on bank A");
    run_pass(2, 0, 0, 0, "pass 2");

    // one planted parity error on chip 1, passed on with the data
    $display("pass 3 on bank A with one parity error");
    addr = $urandom_range(WORDS - 1);
    errors_before = parity_errors[1];
    if (plant_parity != 0) begin
      flip_bit(0, addr, 5);
      gold[0][addr][37] = ~gold[0][addr][37];
    end
    run_pass(3, 0, 0, N_A / 2 + 1, "pass 3");
    check(parity_errors[1] == 16'(errors_before + 1), $sformatf("pass 3: parity error counted on chip A1 (%0d)", parity_errors[1]));
    check(parity_errors[0] == 0 && parity_errors[2] == 0 && parity_errors[3] == 0, "pass 3: no other parity error");

    if ($test$plusargs("block")) return;

    // slow writes leave short runs at the end of every line
    $display("pass 2 on bank B with slow writes");
    slow_writes = 1;
    run_pass(2, 1, 1, 0, "pass 2 slow");
    slow_writes = 0;

    // abort in mid-pass, with the next pass started during the drain
    $display("pass 1 on bank B, aborted, then pass 2 on bank A");
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    pulse_pass(1, 1, 1, 0);
    fork
      engine_reader(1, 1, 0, 1);
      engine_writer(1, 1);
      begin
        repeat (WORDS / 3) @(posedge clk_proc);
        #1;
        pass_abort  = 1'b1;
        engine_stop = 1;
        @(posedge clk_proc);
        #1;
        pass_abort = 1'b0;
      end
    join
    engine_stop = 0;
    check(data_errors == 0, "abort: read data before the abort");
    check(dut.u_sched.state == 2, "abort: next pass_start arrives during the drain");
    n = 0;
    fork
      run_pass(2, 0, 0, 0, "pass 2 after abort");
      begin
        @(posedge clk_proc);
        while (!pass_done) begin @(posedge clk_proc); n++; end
      end
    join
    check(n > 0, "abort: no pass_done for the aborted pass");
    repeat (500) @(posedge clk_proc);
    resync_gold(1);
    run_pass(1, 1, 1, 0, "pass 1 on bank B");

    // Reset the SRAM domain alone in mid-pass, with a capture running. The
    // read capture start resolves a cycle late this time, so both banks
    // must train one cycle more.
    $display("SRAM domain reset in mid-pass, capture start a cycle late");
    read_delays(delay_a, delay_b);
    $display("  trained read delays after power-up: A %0d, B %0d", delay_a, delay_b);
    set_late_resolution(1);
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    clear_bus_counts(0);
    pulse_pass(2, 1, 1, 0);
    fork
      engine_reader(2, 1, 0, 1);
      engine_writer(2, 1);
      capture_block(0, 2, 1'b1, 0, N_A);
      begin
        repeat (WORDS / 4) @(posedge clk_proc);
        @(posedge clk_sram);
        #1;
        rst_sram    = 1'b1;
        engine_stop = 1;
        repeat (40) @(posedge clk_sram);
        #1 rst_sram = 1'b0;
      end
    join
    engine_stop = 0;
    check(!sram_ready, "reset: sram_ready low while the reset settles");
    check(reset_transfers == 0, $sformatf("reset: no transfer in reset (%0d)", reset_transfers));
    check(reset_accesses == 0, $sformatf("reset: no bus access in reset (%0d)", reset_accesses));

    // hold a capture sample and a pass start into the first cycle after reset
    cap_bank[3]   = 1'b0;
    cap_accept[3] = 1'b1;
    #1;
    cap_valid     = 1'b1;
    cap_h         = 32'h1234_5678;
    cap_v         = 32'h9abc_def0;
    cap_tag       = '0;
    cap_tag.sol   = 1'b1;
    cap_tag.block = 2'd3;
    rd_ready      = 1'b0;
    wr_valid      = 1'b0;
    pass_num = 2'd3; pass_bank = 1'b1; pass_block = 2'd1; wrap_line = '0;
    pass_start = 1'b1;
    ok = 0;
    n = 0;
    while (!sram_ready && n < 20000) begin
      @(posedge clk_proc);
      if (pass_done) ok = 1;
      n++;
    end
    check(!ok, "reset: no pass_done for the stopped pass");
    check(cap_ready, "reset: capture accepted in the first cycle after reset");
    begin
      int a, b;
      read_delays(a, b);
      $display("  trained read delays after the late start: A %0d, B %0d", a, b);
      check(a == delay_a + 1 && b == delay_b + 1, "reset: read delays trained one cycle longer after a late start");
      // keep the delay of the first start, as a controller without training would
      if (plant == "latency") force dut.g_bank[1].u_bank.read_delay = 4'(delay_b);
    end
    #1;
    pass_start = 1'b0;
    cap_valid  = 1'b0;
    gold[0][0] = 64'h9abc_def0_1234_5678;
    resync_gold(1);
    tag_errors = 0; data_errors = 0; lines_waiting = 0; line_fifo.delete();
    fork
      engine_reader(3, 1, 0, 1);
      wait_done(ok, 40 * WORDS + 10000);
    join
    engine_stop = 0;
    check(ok, "reset: pass started in the first cycle after reset ends");
    check(data_errors == 0 && tag_errors == 0, "reset: that pass reads the bank intact");
    repeat (100) @(posedge clk_proc);
    word = peek(0, 0);
    check({word[67:36], word[31:0]} == gold[0][0], "reset: first capture write after reset is in the bank");

    // bus rules over the whole run
    if (plant == "latency") release dut.g_bank[1].u_bank.read_delay;
    set_late_resolution(0);

    processing_reset_scenario();
    short_reset_scenario();

    check(min_reset_gap >= 3, $sformatf("bus: at least 3 idle cycles around every SRAM reset (%0d)", min_reset_gap));
    check(contention == 0, $sformatf("bus: no contention (%0d)", contention));
    check(bad_turns == 0, $sformatf("bus: idle cycle at every turn (%0d)", bad_turns));
    check(chip_errors[0] + chip_errors[1] + chip_errors[2] + chip_errors[3] == 0, "bus: no bad command at a chip");
    $display("bank busy counts: A %0d, B %0d", bank_busy_cycles[0], bank_busy_cycles[1]);

  endtask

  // DELAYF setting of pin i of a bank
  logic [31:0] delay_setting [2][72];
`ifdef LANE_TRAINING
  for (genvar k = 0; k < 72; k++) begin : g_setting
    assign delay_setting[0][k] = dut.g_bank[0].g_pins_a.u_pins.g_dq[k].u_delay.setting;
    assign delay_setting[1][k] = dut.g_bank[1].g_pins_b.u_pins.g_dq[k].u_delay.setting;
  end

  // planted fault: bank A lane 4 moved 60 taps off its trained delay
  for (genvar k = 36; k < 45; k++) begin : g_plant_delay
    always @(posedge sram_ready)
      if (plant == "eye_delay")
        dut.g_bank[0].g_pins_a.u_pins.g_dq[k].u_delay.setting = (dut.g_bank[0].g_pins_a.u_pins.g_dq[k].u_delay.setting + 60) % 128;
  end
`else
  initial for (int k = 0; k < 72; k++) begin delay_setting[0][k] = 0; delay_setting[1][k] = 0; end
`endif

  function automatic int pin_delay(input int bank, input int i);
    return int'(delay_setting[bank][i]);
  endfunction

  // Each lane's capture setting. The capture of release 1.1 samples every
  // lane on the falling edge with no delay.
  function automatic void lane_setting(input int bank, input int lane, output int falling, output int delay);
`ifdef LANE_TRAINING
    falling = int'(!lane_edge[bank][lane]);
    delay   = pin_delay(bank, 9 * lane);
`else
    falling = 1;
    delay   = 0;
`endif
  endfunction

  // Margins of a lane's sampling instant against its chip's window, in ns,
  // negative outside it. The instant is taken back to the flop's data input
  // ahead of the DELAYF, in time after the returned clock edge at the pin.
  int tap_ps;
  real least_margin;
  int  least_lane;

  task automatic lane_margins(input int bank, input int lane, output real instant, output real to_open, output real to_close);
    int falling, delay;
    real open, close, phase, width;
    lane_setting(bank, lane, falling, delay);
    if (lane < 4) begin
      open  = (bank == 0) ? u_a0.window_open()  : u_b0.window_open();
      close = (bank == 0) ? u_a0.window_close() : u_b0.window_close();
    end else begin
      open  = (bank == 0) ? u_a1.window_open()  : u_b1.window_open();
      close = (bank == 0) ? u_a1.window_close() : u_b1.window_close();
    end
    instant = return_insertion + (falling ? return_high : 0.0) - delay * tap_ps / 1000.0;
    width = close - open;
    phase = instant - open;
    while (phase < 0.0) phase += 6.25;
    while (phase >= 6.25) phase -= 6.25;
    if (phase <= width) begin
      to_open  = phase;
      to_close = width - phase;
    end else begin
      to_open  = phase - 6.25;
      to_close = width - phase;
    end
  endtask

  // Print every lane, then judge the results against the training's own
  // guarantees: the sample instant lies at least (ceil(w / 2) - 1) taps
  // inside the window, w smallest taps fit in it, and w is at least 60.
  real least_slack;
  int  lane_faults, width_faults, delay_faults, copy_faults;

  task automatic eye_report();
    real instant, to_open, to_close, margin, bound, window_width;
    int falling, delay, width;
    least_margin = 100.0;
    least_slack  = 100.0;
    least_lane   = -1;
    lane_faults = 0; width_faults = 0; delay_faults = 0; copy_faults = 0;
    for (int b = 0; b < 2; b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_setting(b, lane, falling, delay);
        lane_margins(b, lane, instant, to_open, to_close);
        if (to_open >= 0.0) margin = (to_open < to_close) ? to_open : to_close;
        else                margin = (to_open > to_close) ? to_open : to_close;
        if (margin < least_margin) begin least_margin = margin; least_lane = 8 * b + lane; end
`ifdef LANE_TRAINING
        width = int'(lane_width[b][lane]);
        window_width = (lane < 4) ? u_a0.window_close() - u_a0.window_open() : u_a1.window_close() - u_a1.window_open();
        bound = ((width + 1) / 2 - 1) * tap_ps / 1000.0;
        if (margin - bound < least_slack) least_slack = margin - bound;
        if (lane_failed[b][lane]) lane_faults++;
        if (width < 60 || width * 0.020 > window_width + 0.001) width_faults++;
        for (int k = 9 * lane; k < 9 * lane + 9; k++) if (pin_delay(b, k) != int'(lane_delay[b][lane])) delay_faults++;
        if (lane_edge_proc[b][lane] != lane_edge[b][lane] || lane_delay_proc[b][lane] != lane_delay[b][lane] ||
            lane_width_proc[b][lane] != lane_width[b][lane] || lane_latency_proc[b][lane] != lane_latency[b][lane] ||
            lane_late_proc[b][lane] != lane_late[b][lane] || lane_failed_proc[b][lane] != lane_failed[b][lane])
          copy_faults++;
        $display("  lane %s%0d: chip %0d, %s edge, delay %0d, run width %0d, latency %0d, %s, instant %.3f ns, %.3f ns after open, %.3f ns before close, bound %.3f ns",
                 b ? "B" : "A", lane, lane / 4, falling ? "falling" : "rising", delay, width,
                 int'(lane_latency[b][lane]), lane_late[b][lane] ? "late" : "not late", instant, to_open, to_close, bound);
`else
        $display("  lane %s%0d: chip %0d, %s edge, delay %0d, instant %.3f ns, %.3f ns after open, %.3f ns before close",
                 b ? "B" : "A", lane, lane / 4, falling ? "falling" : "rising", delay, instant, to_open, to_close);
`endif
      end
    end
    $display("  least margin %.3f ns, lane %s%0d", least_margin, least_lane >= 8 ? "B" : "A", least_lane % 8);
  endtask

  // one line per run for the grid table, bank A's lanes 0 and 4 for each chip
  task automatic eye_summary(input string result);
    int falling0, delay0, falling4, delay4;
    lane_setting(0, 0, falling0, delay0);
    lane_setting(0, 4, falling4, delay4);
    $display("eye summary: insertion %.2f skew %.2f tap %0d duty %.0f result %s chip0 %s%0d w%0d L%0d chip1 %s%0d w%0d L%0d%0s margin %.3f slack %.3f ready %0d",
             return_insertion, u_a1.skew, tap_ps, return_duty, result,
             falling0 ? "F" : "R", delay0, int'(lane_width[0][0]), int'(lane_latency[0][0]),
             falling4 ? "F" : "R", delay4, int'(lane_width[0][4]), int'(lane_latency[0][4]),
             lane_late[0][4] ? " late1" : (lane_late[0][0] ? " late0" : " -"), least_margin, least_slack, ready_after_ns);
  endtask

  // Judge the trained lanes, then move a block through both banks and
  // every pass.
  task automatic eye_judge(input string after = "sram_ready");
    int n = 0;
`ifdef LANE_TRAINING
    while (lane_valid_proc != '1 && n < 200) begin @(posedge clk_proc); n++; end
    $display("  every lane's processing copy valid %0d processing cycles after %s", n, after);
`endif
    eye_report();
    check(least_margin >= 0.0, $sformatf("eye: every lane samples inside its window (least %.3f ns)", least_margin));
`ifdef LANE_TRAINING
    check(train_done == 2'b11 && train_failed == 2'b00, "eye: both banks trained with every lane passing");
    check(lane_faults == 0, $sformatf("eye: no lane failed (%0d)", lane_faults));
    check(least_slack >= -0.002, $sformatf("eye: every instant at least (ceil(w/2) - 1) taps inside the window (least slack %.3f ns)", least_slack));
    check(width_faults == 0, $sformatf("eye: every width at least 60 taps and within the window at 20 ps (%0d)", width_faults));
    check(delay_faults == 0, $sformatf("eye: all nine DELAYF of each lane at the lane's delay (%0d)", delay_faults));
    check(copy_faults == 0, $sformatf("eye: processing copies equal the results (%0d)", copy_faults));
    begin
      int latest, wrong_late;
      wrong_late = 0;
      for (int b = 0; b < 2; b++) begin
        latest = 0;
        for (int l = 0; l < 8; l++) if (int'(lane_latency[b][l]) > latest) latest = int'(lane_latency[b][l]);
        for (int l = 0; l < 8; l++)
          if (lane_late[b][l] != (int'(lane_latency[b][l]) + 1 == latest) || int'(lane_latency[b][l]) + 1 < latest ||
              lane_latency[b][l] < 6 || lane_latency[b][l] > 13)
            wrong_late++;
      end
      check(wrong_late == 0, $sformatf("eye: lanes one below the bank's latest latency marked late, latencies 6 to 13 (%0d)", wrong_late));
    end
    check(train_done_proc == 2'b11 && train_failed_proc == 2'b00 && lane_valid_proc == '1,
          "eye: processing copies of the bank flags, every lane valid");
`endif
  endtask

  task automatic eye_move(input string name);
    int failed_before;
    failed_before = failed;
    $display("capture into bank A");
    capture_block(0, 0, 1'b1, 0, N_A);
    wait_cap_done(0, {name, " capture A"});
    $display("pass 1 on bank A, capture into bank B");
    fork
      run_pass(1, 0, 0, 0, {name, " pass 1 A"});
      begin
        capture_block(1, 1, 1'b1, 0, N_A);
        wait_cap_done(1, {name, " capture B"});
      end
    join
    $display("pass 2 on bank A");
    run_pass(2, 0, 0, 0, {name, " pass 2 A"});
    $display("pass 3 on bank A");
    run_pass(3, 0, 0, N_A / 2 + 1, {name, " pass 3 A"});
    $display("pass 1 on bank B");
    run_pass(1, 1, 1, 0, {name, " pass 1 B"});
    check(parity_errors == '0, {name, ": no parity error"});
    check(contention == 0 && bad_turns == 0, "bus: no contention, idle cycle at every turn");
    check(chip_errors[0] + chip_errors[1] + chip_errors[2] + chip_errors[3] == 0, "bus: no bad command at a chip");
    data_failed = failed > failed_before;
  endtask

  bit data_failed;

  task automatic eye_run();
    $display("eye point: insertion %.2f ns, duty %.0f%%, chip 1 skew %.2f ns, tap %0d ps",
             return_insertion, return_duty, u_a1.skew, tap_ps);
    $display("  window at the flop, chip 0 %.3f to %.3f ns, chip 1 %.3f to %.3f ns, ready after %0d ns",
             u_a0.window_open(), u_a0.window_close(), u_a1.window_open(), u_a1.window_close(), ready_after_ns);
    eye_judge();
    eye_move("eye");
    eye_summary(failed == 0 ? "pass" : (data_failed ? "data" : "train"));
  endtask

  // SRAM cycle of each release of the SRAM reset and of the rise of both
  // banks' train_done after it
  int release_cycle = 0, trained_cycle = -1;

  always @(posedge clk_sram) begin
    if (rst_sram) begin
      release_cycle = sram_cycle + 1;
      trained_cycle = -1;
    end else if (trained_cycle < 0 && train_done == 2'b11) begin
      trained_cycle = sram_cycle;
    end
  end

  // every result and flag at its reset value, every DELAYF at 0
  task automatic check_cleared(input string name);
    int settings = 0;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 72; k++) settings += pin_delay(b, k);
    check(settings == 0, $sformatf("%s: every DELAYF at 0 (sum of settings %0d)", name, settings));
    check(lane_edge == '0 && lane_late == '0, {name, ": every lane on the falling edge and not late"});
    check(lane_delay == '0 && lane_width == '0 && lane_latency == '0 && lane_failed == '0 &&
          train_done == '0 && train_failed == '0, {name, ": every result and flag cleared"});
  endtask

  // Hold a capture sample from the first processing cycle on and count the
  // cycles that take it before sram_ready.
  int early_takes;

  task automatic hold_sample_until_ready(input logic [31:0] h, input logic [31:0] v, input int limit, output bit taken);
    int n = 0;
    cap_bank[3]   = 1'b0;
    cap_accept[3] = 1'b1;
    cap_valid     = 1'b1;
    cap_h         = h;
    cap_v         = v;
    cap_tag       = '0;
    cap_tag.sol   = 1'b1;
    cap_tag.block = 2'd3;
    early_takes   = 0;
    taken         = 0;
    while (n < limit) begin
      @(posedge clk_proc);
      if (cap_ready && !sram_ready) early_takes++;
      if (cap_ready && sram_ready) begin taken = 1; break; end
      n++;
    end
    #1 cap_valid = 1'b0;
    ready_after_ns = 10 * n;
  endtask

  // An SRAM reset 10 us into a training stops it, and the training starts
  // again from its beginning when the reset ends.
  task automatic eye_reset_sram_run();
    int reference_cycles, cycles, settings_before [2][8], edges_before [2][8], same;
    bit taken;
    logic [71:0] word;
    eye_judge();
    reference_cycles = trained_cycle - release_cycle;
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < 8; l++) begin
        settings_before[b][l] = lane_delay[b][l];
        edges_before[b][l]    = lane_edge[b][l];
      end
    $display("SRAM reset, then a second one 10 us into the training");
    @(posedge clk_sram);
    #1 rst_sram = 1'b1;
    repeat (8) @(posedge clk_sram);
    #1 rst_sram = 1'b0;
    repeat (1600) @(posedge clk_sram);
    check(!sram_ready && train_done == '0 && train_failed == '0, "SRAM reset: training in progress after 10 us");
    #1 rst_sram = 1'b1;
    repeat (6) @(posedge clk_sram);
    check_cleared("SRAM reset in training");
    repeat (154) @(posedge clk_sram);
    check_cleared("SRAM reset in training, 1 us");
    check(!sram_ready, "SRAM reset: sram_ready low in the reset");
    @(posedge clk_proc);
    #1 rst_sram = 1'b0;

    // request in the first cycle after the reset
    hold_sample_until_ready(32'h0E7E_0001, 32'h0E7E_0002, 100000, taken);
    cycles = trained_cycle - release_cycle;
    $display("  trained %0d SRAM cycles after the release, %0d after power-up, ready %0d ns after the release",
             cycles, reference_cycles, ready_after_ns);
    check(taken, "SRAM reset: sample held from the first cycle after the reset taken once ready");
    check(early_takes == 0, $sformatf("SRAM reset: sample refused until sram_ready (%0d)", early_takes));
    check(cycles >= reference_cycles - 2 && cycles <= reference_cycles + 2,
          "SRAM reset: training took the power-up time again, so it started from its beginning");
    same = 1;
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < 8; l++)
        if (settings_before[b][l] != lane_delay[b][l] || edges_before[b][l] != lane_edge[b][l]) same = 0;
    check(same, "SRAM reset: every lane trained to its power-up setting");
    check(reset_accesses == 0, $sformatf("SRAM reset: no bus access in reset (%0d)", reset_accesses));
    repeat (100) @(posedge clk_proc);
    word = peek(0, 0);
    check({word[67:36], word[31:0]} == 64'h0E7E_0002_0E7E_0001, "SRAM reset: held sample in the bank");
    eye_judge();
    eye_move("after SRAM reset");
    eye_summary(failed == 0 ? "pass" : "fail");
  endtask

  // A processing reset 10 us into a training leaves the training running.
  // The processing copies read 0 until the bank has finished.
  task automatic eye_reset_proc_run();
    int reference_cycles, cycles, copies;
    bit taken;
    logic [71:0] word;
    eye_judge();
    reference_cycles = trained_cycle - release_cycle;
    $display("SRAM reset, then a processing reset 10 us into the training");
    @(posedge clk_sram);
    #1 rst_sram = 1'b1;
    repeat (8) @(posedge clk_sram);
    #1 rst_sram = 1'b0;
    repeat (1600) @(posedge clk_sram);
    check(!sram_ready && train_done == '0, "processing reset: training in progress after 10 us");
    @(posedge clk_proc);
    #1 rst_proc = 1'b1;
    repeat (100) @(posedge clk_proc);
    copies = (lane_edge_proc != '0) + (lane_delay_proc != '0) + (lane_width_proc != '0) +
             (lane_latency_proc != '0) + (lane_late_proc != '0) + (lane_failed_proc != '0) +
             (lane_valid_proc != '0) + (train_done_proc != '0) + (train_failed_proc != '0);
    check(copies == 0, "processing reset: processing copies read 0 in the reset");
    #1 rst_proc = 1'b0;

    // request in the first cycle after the reset
    copies = 0;
    fork
      hold_sample_until_ready(32'h0E7E_0003, 32'h0E7E_0004, 100000, taken);
      for (int n = 0; !sram_ready && n < 100000; n++) begin
        @(posedge clk_proc);
        if (train_done != 2'b11 && (lane_width_proc != '0 || lane_valid_proc != '0 || train_done_proc != '0)) copies++;
      end
    join
    cycles = trained_cycle - release_cycle;
    $display("  trained %0d SRAM cycles after the release, %0d after power-up", cycles, reference_cycles);
    check(copies == 0, $sformatf("processing reset: copies stay 0 until the bank has trained (%0d cycles)", copies));
    check(taken, "processing reset: sample held from the first cycle after the reset taken once ready");
    check(early_takes == 0, $sformatf("processing reset: sample refused until sram_ready (%0d)", early_takes));
    check(cycles >= reference_cycles - 2 && cycles <= reference_cycles + 2,
          "processing reset: the training ran on at its power-up time");
    repeat (100) @(posedge clk_proc);
    word = peek(0, 0);
    check({word[67:36], word[31:0]} == 64'h0E7E_0004_0E7E_0003, "processing reset: held sample in the bank");
    eye_judge();
    eye_move("after processing reset");
    eye_summary(failed == 0 ? "pass" : "fail");
  endtask

  // A training that finds no eye fails, and the bank stays not ready, makes
  // no access and refuses every request.
  task automatic eye_none_run();
    int n, accesses_after, failed_lanes;
    bit taken;
    $display("eye training with no eye: window %.3f ns, read data %s", u_a0.window_close() - u_a0.window_open(),
             u_a0.always_unknown ? "always unknown" : "valid inside it");
    n = 0;
    while (n < 20000 && train_failed != 2'b11) begin @(posedge clk_proc); n++; end
    check(train_failed == 2'b11, $sformatf("no eye: both banks report a failed training (%b)", train_failed));
    check(train_done == 2'b00, "no eye: no bank reports a good training");
    failed_lanes = 0;
    for (int b = 0; b < 2; b++) for (int l = 0; l < 8; l++) failed_lanes += lane_failed[b][l];
    check(failed_lanes == 16, $sformatf("no eye: every lane failed (%0d of 16)", failed_lanes));
    eye_report();
    clear_bus_counts(0);
    clear_bus_counts(1);
    hold_sample_until_ready(32'h0BAD_0001, 32'h0BAD_0002, 5000, taken);
    accesses_after = accesses[0] + accesses[1];
    check(!taken && !sram_ready, "no eye: sram_ready low and the request refused 50 us after the failure");
    check(early_takes == 0, $sformatf("no eye: no transfer while not ready (%0d)", early_takes));
    check(accesses_after == 0, $sformatf("no eye: CE# high after the failure (%0d accesses)", accesses_after));
    check(train_failed_proc == 2'b11, "no eye: failure shown in the processing domain");
    $display("no eye: SRAM reset clears the failure");
    @(posedge clk_sram);
    #1 rst_sram = 1'b1;
    repeat (6) @(posedge clk_sram);
    check_cleared("no eye, SRAM reset");
    #1 rst_sram = 1'b0;
    n = 0;
    while (n < 20000 && train_failed != 2'b11) begin @(posedge clk_proc); n++; end
    check(train_failed == 2'b11 && !sram_ready, "no eye: failed again after the reset");
  endtask

  // Train from an SRAM reset release with every released DQ line held at
  // its last driven level, judge the eye training when it ends, then wait
  // for sram_ready. The 30 us bound is the start-up time of about 4,550
  // SRAM cycles (28.4 us) with room for one more read delay measurement
  // and the crossing of sram_ready into the processing domain.
  localparam realtime KEEPER_READY_NS = 30000.0;
  localparam realtime KEEPER_WAIT_NS  = 100000.0;

  task automatic keeper_training(input string name, input bit eye_only);
    realtime start, trained_at;
    int writes_before [4], reads_before [4];
    string state;
    start = $realtime;

    // wait for the eye training of both banks
    while (train_done != 2'b11 && train_failed == 2'b00 && $realtime - start < KEEPER_WAIT_NS) @(posedge clk_sram);
    trained_at = $realtime;
    $display("  %s: eye training ended %.0f ns after the release, done %b, failed %b", name, trained_at - start,
             train_done, train_failed);
    for (int c = 0; c < 4; c++) begin
      writes_before[c] = chip_writes[c];
      reads_before[c]  = chip_reads[c];
    end
    eye_judge("the end of the eye training");
    if (eye_only) return;

    // wait for sram_ready past the bound, to show a training that goes on
    while (!sram_ready && $realtime - start < KEEPER_WAIT_NS) @(posedge clk_proc);
    ready_after_ns = int'($realtime - start);
    state = sram_ready ? "sram_ready" : "sram_ready still low";
    $display("  %s: %s %0d ns after the release, chip A0 made %0d writes and %0d reads after the eye training",
             name, state, ready_after_ns, chip_writes[0] - writes_before[0], chip_reads[0] - reads_before[0]);
    for (int c = 1; c < 4; c++)
      $display("    chip %0s%0d: %0d writes, %0d reads", (c < 2) ? "A" : "B", c % 2,
               chip_writes[c] - writes_before[c], chip_reads[c] - reads_before[c]);
    check(sram_ready && ready_after_ns <= int'(KEEPER_READY_NS),
          $sformatf("%s: sram_ready within %.0f ns of the SRAM reset release on a held bus (%0d ns)", name,
                    KEEPER_READY_NS, sram_ready ? ready_after_ns : -1));
    check(train_done == 2'b11 && train_failed == 2'b00 && lane_valid_proc == '1 && train_done_proc == 2'b11,
          $sformatf("%s: eye results still valid at the end of the wait", name));
  endtask

  // After power-up, and again after an SRAM reset with the bus holding the
  // last pass's level. With +eye the run covers the eye training alone.
  task automatic keeper_run();
    $display("bus keeper: every released DQ line holds its last driven level");
    check(u_a0.keeper && u_a1.keeper && u_b0.keeper && u_b1.keeper, "keeper: every chip model holds its lines");
    keeper_training("keeper", $test$plusargs("eye"));
    if ($test$plusargs("eye") || !sram_ready) return;
    eye_move("keeper");

    $display("SRAM reset with the held bus");
    @(posedge clk_sram);
    #1 rst_sram = 1'b1;
    repeat (8) @(posedge clk_sram);
    #1 rst_sram = 1'b0;
    keeper_training("keeper after SRAM reset", 1'b0);
    if (!sram_ready) return;
    eye_move("keeper after SRAM reset");
  endtask

  initial if (!$value$plusargs("delayf_tap_ps=%d", tap_ps)) tap_ps = 25;

endmodule
