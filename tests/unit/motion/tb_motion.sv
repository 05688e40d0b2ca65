// Motion compensation unit testbench

`timescale 1ns/1ps

module tb_motion;
  import sar_pkg::*;

  parameter int AZ_LOG2      = 7;
  parameter int SWEEP_CLOCKS = 1000;
  parameter int SCK_CLOCKS   = 4;      // 25 MHz SCK

  // run options: +tests=<case,...> +plant=<fault> +delay=<clocks> +sums=<file>
  string TESTS = "all";
  string PLANT = "none";
  string SUM_LOG = "";
  int DEADLINE_DELAY = 1017;   // clocks from a sweep's trigger to its deadline
  bit late_plant = 1'b0;

  localparam int N_A           = 1 << AZ_LOG2;
  localparam int QUEUE         = 64;
  localparam int SUM_CLOCKS    = 64;
  localparam int RETIRE_CLOCKS = 8;
  localparam int HEADER_BITS   = 24;
  localparam int MISS_DELAY    = 3;

  logic clk = 1'b0;
  always #5 clk = ~clk;
  logic rst = 1'b1;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT ports
  logic                    record_valid = 1'b0;
  logic [2:0]              record_index = '0;
  logic [31:0]             record_data = '0;
  logic                    frame_start = 1'b0, frame_end = 1'b0;
  logic [2:0]              read_select = '0;
  logic [31:0]             read_value;
  logic [4:0]              counter_clear = '0;
  logic                    frame_over = 1'b0;
  logic [15:0]             frame_address = '0;
  logic                    refuse_valid;
  logic                    refuse_ready = 1'b1;
  logic [31:0]             refuse_data;
  logic                    dropped;
  logic                    slot = 1'b0;
  logic [15:0]             slot_number = '0;
  logic                    slot_armed = 1'b0, slot_compensated = 1'b0;
  logic                    void_valid = 1'b0;
  logic [15:0]             void_number = '0;
  logic                    miss;
  logic                    miss_ready = 1'b0;
  logic [15:0]             miss_number;
  logic [AZ_LOG2-1:0]      miss_sweep;
  logic                    miss_range;
  logic                    sweep_end = 1'b0;
  tag_t                    sweep_end_tag = '0;
  block_coef_t [1:0]       rvp_coef = '0;
  logic [1:0][1:0]         rvp_block = '0;
  logic [1:0]              rvp_valid = '0;
  line_coef_t [1:0]        dut_sum_words;
  logic [1:0][1:0]         dut_sum_block;
  logic [1:0][AZ_LOG2-1:0] dut_sum_line;
  logic [1:0]              dut_sum_valid;
  logic                    abort = 1'b0;
  logic [1:0]              abort_block = '0;

  motion_comp #(.AZ_LOG2(AZ_LOG2)) dut (
    .clk, .rst,
    .record_valid, .record_index, .record_data, .frame_start, .frame_end,
    .read_select, .read_value, .counter_clear, .frame_over, .frame_address,
    .refuse_valid, .refuse_ready, .refuse_data, .dropped,
    .slot, .slot_number, .slot_armed, .slot_compensated, .void_valid, .void_number,
    .miss, .miss_ready, .miss_number, .miss_sweep, .miss_range,
    .sweep_end, .sweep_end_tag, .rvp_coef, .rvp_block, .rvp_valid,
    .sum_words(dut_sum_words), .sum_block(dut_sum_block), .sum_line(dut_sum_line),
    .sum_valid(dut_sum_valid), .abort, .abort_block
  );

  // planted late sums: the range unit sees every sum 64 clocks late
  line_coef_t [1:0]        sum_words;
  logic [1:0][1:0]         sum_block;
  logic [1:0][AZ_LOG2-1:0] sum_line;
  logic [1:0]              sum_valid;
  typedef struct packed {
    line_coef_t [1:0]        words;
    logic [1:0][1:0]         block;
    logic [1:0][AZ_LOG2-1:0] line;
    logic [1:0]              valid;
  } sum_bus_t;
  sum_bus_t sum_delay [SUM_CLOCKS];
  always @(posedge clk) begin
    sum_delay[0] <= '{dut_sum_words, dut_sum_block, dut_sum_line, dut_sum_valid};
    for (int i = 1; i < SUM_CLOCKS; i++) sum_delay[i] <= sum_delay[i - 1];
  end
  always_comb begin
    if (late_plant)
      {sum_words, sum_block, sum_line, sum_valid} = sum_delay[SUM_CLOCKS - 1];
    else
      {sum_words, sum_block, sum_line, sum_valid} = {dut_sum_words, dut_sum_block, dut_sum_line, dut_sum_valid};
  end

  // results
  int passed = 0, failed = 0, errors = 0;
  int reset_errors = 0;
  int sums_checked = 0, no_sums_checked = 0;
  int sum_file = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("    error: %s (cycle %0d)", what, cycle);
    end
  endtask

  // outputs in and just after every reset, reported once at the end
  task automatic reset_check(input bit ok, input string what);
    if (!ok) begin
      reset_errors++;
      if (reset_errors <= 10) $display("    error: %s (cycle %0d)", what, cycle);
    end
  endtask

  task automatic finish_test(input string name);
    $fflush();
    if (errors == 0) begin
      passed++;
      $display("  PASS %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
    $fflush();
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) @(negedge clk);
  endtask

  // block and sweep arithmetic
  function automatic bit newer(input logic [15:0] b, input logic [15:0] than);
    logic [15:0] d;
    d = b - than;
    return d != 0 && d < 16'h8000;
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [39:0] word40(input logic [63:0] seed);
    logic [63:0] x;
    x = mix(seed);
    return x[39:0];
  endfunction

  function automatic logic [39:0] sext_bits(input logic [63:0] x, input int bits);
    logic signed [63:0] s;
    s = $signed(x << (64 - bits)) >>> (64 - bits);
    return s[39:0];
  endfunction

  // reference model

  typedef struct packed {
    logic [15:0] block;
    logic [15:0] sweep;
    logic [39:0] r0;
    logic [39:0] r1;
    logic [39:0] r2;
    logic [15:0] junk;   // word 0 bits above the sweep index, ignored
  } record_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] number;
    logic        armed;
    logic        comp;
    logic        voided;
    logic        missed;
    logic [15:0] next;
    block_coef_t rvp;
  } held_t;

  typedef struct packed {
    logic [15:0] number;
    logic [15:0] sweep;
    logic        range;
    logic        optional;
    longint      due;
  } miss_t;

  typedef struct packed {
    longint due;
    int     total;
  } due_t;

  record_t model_queue [$];
  held_t held [2];
  miss_t expect_miss [$];
  due_t drop_due [$];
  logic [31:0] expect_refuse [$];
  logic [31:0] refuse_mask [$];
  logic [31:0] got_refuse [$];

  int exp_used, exp_voids, exp_range, exp_full, exp_cut, exp_stale, exp_dup;
  int exp_unused_void, exp_unused_off, exp_frames, exp_drops;
  logic [31:0] exp_last;

  logic exp_sum_valid [2];
  logic [1:0] exp_sum_block [2];
  logic [15:0] exp_sum_line [2];
  line_coef_t exp_sum_words [2];
  logic exp_sum_any [2];

  bit aborted [logic [15:0]];
  longint sum_open_until = 0;
  longint slot_clear_until = 0;
  logic [1:0] slot_clear_tag;
  int drop_count = 0;
  longint drop_times [$];
  bit miss_auto = 1'b1;
  bit bench_fault = 1'b0;

  task automatic model_clear();
    model_queue.delete();
    held[0] = '0;
    held[1] = '0;
    expect_miss.delete();
    drop_due.delete();
    expect_refuse.delete();
    refuse_mask.delete();
    got_refuse.delete();
    {exp_used, exp_voids, exp_range, exp_full, exp_cut, exp_stale, exp_dup} = '0;
    {exp_unused_void, exp_unused_off, exp_frames, exp_drops} = '0;
    exp_last = '0;
    for (int e = 0; e < 2; e++) begin
      exp_sum_valid[e] = 1'b0;
      exp_sum_block[e] = '0;
      exp_sum_line[e] = '0;
      exp_sum_words[e] = '0;
      exp_sum_any[e] = 1'b0;
    end
    aborted.delete();
    drop_count = 0;
    drop_times.delete();
  endtask

  function automatic int find_held(input logic [15:0] number);
    for (int h = 0; h < 2; h++) if (held[h].valid && held[h].number == number) return h;
    return -1;
  endfunction

  function automatic int find_tag(input logic [1:0] tag);
    for (int h = 0; h < 2; h++) if (held[h].valid && held[h].number[1:0] == tag) return h;
    return -1;
  endfunction

  // retire the head as far as the table allows, at once
  task automatic model_retire(input longint start);
    int count = 0;
    while (model_queue.size() > 0) begin
      record_t head = model_queue[0];
      int h = find_held(head.block);
      int kind = 0;   // 0 kept, 1 stale, 2 duplicate, 3 voided block, 4 not compensated
      if (h >= 0) begin
        if (!held[h].armed || held[h].voided) kind = 3;
        else if (!held[h].comp) kind = 4;
        else if (held[h].missed) kind = 0;
        else if (head.sweep == held[h].next) kind = 0;
        else if (head.sweep + 1 == held[h].next) kind = 2;
        else if (head.sweep + 1 < held[h].next) kind = 1;
        else kind = 0;
      end else if (held[1].valid && (!held[0].valid || newer(held[0].number, head.block))
                   && newer(held[1].number, head.block)) begin
        kind = 1;
      end else if (!held[1].valid || newer(head.block, held[1].number)) begin
        kind = 0;
      end else begin
        $display("    bench error: record of block %0d between the held blocks", head.block);
        bench_fault = 1'b1;
        kind = 0;
      end
      if (kind == 0) break;
      case (kind)
        1: exp_stale++;
        2: if (PLANT == "dup_as_stale") exp_stale++; else exp_dup++;
        3: exp_unused_void++;
        4: exp_unused_off++;
      endcase
      void'(model_queue.pop_front());
      count++;
      exp_drops++;
      drop_due.push_back('{start + RETIRE_CLOCKS * count, exp_drops});
    end
  endtask

  function automatic logic [31:0] last_word(input logic range, input logic [15:0] sweep, input logic [15:0] number);
    logic [31:0] w;
    w = {range, 15'b0, number};
    w[16 +: AZ_LOG2] = sweep[AZ_LOG2-1:0];
    return w;
  endfunction

  // expected sums of a record against its block's RVP words
  function automatic bit sums_of(input block_coef_t b, input record_t r, output line_coef_t s);
    logic signed [40:0] s2;
    s.p0 = b.b0 + r.r0;
    s.p1 = b.b1 + r.r1;
    s2 = 41'($signed(b.b2)) + 41'($signed(r.r2));
    s.p2 = s2[39:0];
    if (PLANT == "s2_wrap") return 1'b1;
    return s2 >= -(41'sd1 <<< 39) && s2 < (41'sd1 <<< 39);
  endfunction

  function automatic int entry_of(input int m);
    return PLANT == "entry" ? (m + 1) % 2 : m % 2;
  endfunction

  // monitors
  logic [1:0] prev_valid = '0;
  line_coef_t [1:0] prev_words;
  logic [1:0][1:0] prev_block;
  logic [1:0][AZ_LOG2-1:0] prev_line;
  logic prev_refuse_hold = 1'b0;
  logic [31:0] prev_refuse_data;
  logic prev_rst = 1'b1;

  // Scan the register read port one register a clock into a copy of all
  // seven, which lags the unit by at most eight clocks.
  logic [6:0][31:0] registers = '0;
  logic [2:0]       read_shown = '0;

  always @(negedge clk) begin
    registers[read_select] = read_value;
    read_shown = read_select;
    read_select = read_select == 3'd6 ? 3'd0 : read_select + 3'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      // every output low in reset
      if (read_value != '0 || refuse_valid || refuse_data != '0 || dropped || miss || miss_number != '0
          || miss_sweep != '0 || miss_range || dut_sum_words != '0 || dut_sum_block != '0
          || dut_sum_line != '0 || dut_sum_valid != '0)
        reset_check(1'b0, $sformatf("outputs not low in reset: register %03xh %h, refuse %0d, dropped %0d, miss %0d, sums %0d",
              12'h040 + read_shown, read_value, refuse_valid || refuse_data != '0, dropped,
              miss || miss_number != '0 || miss_sweep != '0 || miss_range,
              dut_sum_words != '0 || dut_sum_block != '0 || dut_sum_line != '0 || dut_sum_valid != '0));
    end else begin
      if (prev_rst) begin
        reset_check(sum_valid == '0, "sum_valid low in the first cycle after reset");
        reset_check(!miss, "miss low in the first cycle after reset");
        reset_check(read_value == '0, "registers read 0 in the first cycle after reset");
      end

      // dropped records and their deadlines
      if (dropped) begin
        drop_count++;
        drop_times.push_back(cycle);
      end
      for (int i = 0; i < drop_due.size(); i++)
        if (drop_due[i].due == cycle && drop_count < drop_due[i].total)
          check(1'b0, $sformatf("record %0d not retired by its bound (%0d dropped)", drop_due[i].total, drop_count));
      while (drop_due.size() > 0 && drop_due[0].due < cycle - 5000) void'(drop_due.pop_front());

      // refuse words, held until taken
      if (prev_refuse_hold)
        check(refuse_valid && refuse_data == prev_refuse_data, "refuse word held until taken");
      if (refuse_valid && refuse_ready) got_refuse.push_back(refuse_data);
      prev_refuse_hold = refuse_valid && !refuse_ready;
      prev_refuse_data = refuse_data;

      // sum entries change only when written or aborted
      if (cycle > sum_open_until && !prev_rst)
        for (int e = 0; e < 2; e++)
          if (sum_valid[e] != prev_valid[e] || (sum_valid[e] && (sum_words[e] != prev_words[e]
              || sum_block[e] != prev_block[e] || sum_line[e] != prev_line[e])))
            if (!(cycle <= slot_clear_until && !sum_valid[e] && prev_block[e] == slot_clear_tag))
              check(1'b0, $sformatf("sum entry %0d changed outside a write", e));
    end
    prev_rst <= rst;
    prev_valid <= sum_valid;
    prev_words <= sum_words;
    prev_block <= sum_block;
    prev_line <= sum_line;
  end

  // stimulus

  task automatic pulse_slot(input logic [15:0] number, input bit armed, input bit comp, input block_coef_t coef,
                            input int index = -1);
    int i;
    i = index < 0 ? number % 2 : index;
    @(negedge clk);
    slot = 1'b1;
    slot_number = number;
    slot_armed = armed;
    slot_compensated = comp;
    rvp_coef[i] = coef;
    rvp_block[i] = number[1:0];
    rvp_valid[i] = armed;
    held[0] = held[1];
    held[1] = '{1'b1, number, armed, comp, !armed, 1'b0, 16'd0, coef};
    model_retire(cycle);

    // an entry left by the block four back may be cleared or kept
    slot_clear_tag = number[1:0];
    slot_clear_until = cycle + 4;
    for (int e = 0; e < 2; e++) if (exp_sum_block[e] == number[1:0]) exp_sum_any[e] = 1'b1;
    @(negedge clk);
    slot = 1'b0;
  endtask

  task automatic clear_sum_tag(input logic [1:0] tag);
    for (int e = 0; e < 2; e++) if (exp_sum_block[e] == tag) exp_sum_valid[e] = 1'b0;
  endtask

  task automatic pulse_void(input logic [15:0] number, input bit with_abort);
    int h;
    @(negedge clk);
    void_valid = 1'b1;
    void_number = number;
    abort = with_abort;
    abort_block = number[1:0];
    aborted[number] = 1'b1;
    h = find_held(number);
    if (h >= 0) held[h].voided = 1'b1;
    if (with_abort) begin
      clear_sum_tag(number[1:0]);
      sum_open_until = cycle + 3;
    end
    model_retire(cycle);
    @(negedge clk);
    void_valid = 1'b0;
    abort = 1'b0;
    if (with_abort) begin
      @(negedge clk);
      for (int e = 0; e < 2; e++)
        check(!(sum_valid[e] && sum_block[e] == number[1:0]),
              $sformatf("abort of block %0d clears sum entry %0d", number, e));
    end
  endtask

  task automatic check_sums(input longint due, input string what);
    wait_until(due);
    sums_checked++;
    for (int e = 0; e < 2; e++) begin
      if (!(exp_sum_any[e] && !sum_valid[e]))
        check(sum_valid[e] == exp_sum_valid[e], $sformatf("%s: entry %0d valid %0d, expected %0d", what, e,
              sum_valid[e], exp_sum_valid[e]));
      if (exp_sum_valid[e] && sum_valid[e]) begin
        check(sum_block[e] == exp_sum_block[e] && sum_line[e] == exp_sum_line[e][AZ_LOG2-1:0],
              $sformatf("%s: entry %0d tag %0d line %0d, expected %0d and %0d", what, e, sum_block[e],
              sum_line[e], exp_sum_block[e], exp_sum_line[e]));
        check(sum_words[e] == exp_sum_words[e], $sformatf("%s: entry %0d sums %h, expected %h", what, e,
              sum_words[e], exp_sum_words[e]));
      end
    end
  endtask

  task automatic check_no_sum(input logic [1:0] tag, input logic [15:0] m, input longint due, input string what);
    wait_until(due);
    no_sums_checked++;
    for (int e = 0; e < 2; e++)
      check(!(sum_valid[e] && sum_block[e] == tag && sum_line[e] == m[AZ_LOG2-1:0]),
            $sformatf("%s: entry %0d offers a sum to tag %0d sweep %0d", what, e, tag, m));
  endtask

  // a deadline in the model, order_free leaves the outcome to the unit
  task automatic model_deadline(input int h, input logic [15:0] m, input longint t);
    logic [15:0] number;
    line_coef_t s;
    bit fits;
    int e;
    number = held[h].number;
    if (model_queue.size() > 0 && model_queue[0].block == number && model_queue[0].sweep == m
        && !held[h].missed) begin
      fits = sums_of(held[h].rvp, model_queue[0], s);
      if (sum_file != 0)
        $fdisplay(sum_file, "%h %h %h %h %h %h %h %h %h %s", held[h].rvp.b0, held[h].rvp.b1, held[h].rvp.b2,
                  held[h].rvp.b3, held[h].rvp.b4, model_queue[0].r0, model_queue[0].r1, model_queue[0].r2,
                  s, fits ? "used" : "range");
      if (fits) begin
        void'(model_queue.pop_front());
        exp_used++;
        held[h].next = m + 1;
        e = entry_of(m);
        exp_sum_valid[e] = 1'b1;
        exp_sum_any[e] = 1'b0;
        exp_sum_block[e] = number[1:0];
        exp_sum_line[e] = m;
        exp_sum_words[e] = s;
        fork
          check_sums(t + SUM_CLOCKS, $sformatf("block %0d sweep %0d", number, m));
        join_none
        model_retire(t + SUM_CLOCKS);
        return;
      end
      // reported by MOTION_VOIDS alone, as the fault table gives it
      void'(model_queue.pop_front());
      expect_miss.push_back('{number, m, 1'b1, 1'b0, t + SUM_CLOCKS});
      exp_range++;
      exp_last = last_word(1'b1, m, number);
    end else begin
      expect_miss.push_back('{number, m, 1'b0, 1'b0, t + SUM_CLOCKS});
      exp_last = last_word(1'b0, m, number);
    end
    exp_voids++;
    held[h].missed = 1'b1;
  endtask

  task automatic pulse_deadline(input logic [15:0] number, input logic [15:0] m, input bit order_free = 1'b0,
                                input bit after_void = 1'b0);
    int h;
    longint t;
    @(negedge clk);
    if (after_void) #1;
    t = cycle;
    sweep_end = 1'b1;
    sweep_end_tag = '0;
    sweep_end_tag.eol = 1'b1;
    sweep_end_tag.sob = m == 0;
    sweep_end_tag.eob = m == N_A - 1;
    sweep_end_tag.block = number[1:0];
    sweep_end_tag.line = LINE_W'(m);
    h = find_tag(number[1:0]);
    if (h >= 0 && held[h].number == number && held[h].armed && !held[h].voided && held[h].comp) begin
      sum_open_until = cycle + SUM_CLOCKS + 2;
      if (!order_free) begin
        model_deadline(h, m, t);
      end else begin
        fork
          order_free_deadline(h, number, m, t);
        join_none
      end
    end else begin
      fork
        check_no_sum(number[1:0], m, t + SUM_CLOCKS, $sformatf("uncompensated block %0d sweep %0d", number, m));
      join_none
    end
    @(negedge clk);
    sweep_end = 1'b0;
  endtask

  // the record came within the order-free window, follow what the unit chose
  task automatic order_free_deadline(input int h, input logic [15:0] number, input logic [15:0] m, input longint t);
    bit missed = 1'b0;
    expect_miss.push_back('{number, m, 1'b0, 1'b1, t + SUM_CLOCKS});
    while (cycle < t + SUM_CLOCKS) begin
      @(negedge clk);
      if (miss) missed = 1'b1;
    end
    $display("    order-free deadline of block %0d sweep %0d: %s", number, m, missed ? "voided" : "used");
    if (missed) begin
      exp_last = last_word(1'b0, m, number);
      exp_voids++;
      held[h].missed = 1'b1;
    end else begin
      check(model_queue.size() > 0 && model_queue[0].block == number && model_queue[0].sweep == m,
            "bench: order-free record at the head");
      model_deadline(h, m, t);
      check_sums(cycle, $sformatf("order-free block %0d sweep %0d", number, m));
    end
  endtask

  // sequencer side of a miss
  initial begin
    forever begin
      @(negedge clk);
      if (rst) continue;
      if (!miss) begin
        if (expect_miss.size() > 0 && cycle > expect_miss[0].due) begin
          if (!expect_miss[0].optional)
            check(1'b0, $sformatf("no miss for block %0d sweep %0d", expect_miss[0].number, expect_miss[0].sweep));
          void'(expect_miss.pop_front());
        end
        continue;
      end
      if (expect_miss.size() == 0) begin
        check(1'b0, $sformatf("unexpected miss, block %0d sweep %0d range %0d", miss_number, miss_sweep, miss_range));
      end else begin
        check(miss_number == expect_miss[0].number && miss_sweep == expect_miss[0].sweep[AZ_LOG2-1:0]
              && miss_range == expect_miss[0].range,
              $sformatf("miss block %0d sweep %0d range %0d, expected %0d, %0d and %0d", miss_number,
              miss_sweep, miss_range, expect_miss[0].number, expect_miss[0].sweep, expect_miss[0].range));
        void'(expect_miss.pop_front());
      end
      if (!miss_auto) begin
        wait (rst);
        continue;
      end
      begin
        logic [15:0] number;
        logic [AZ_LOG2-1:0] sweep;
        number = miss_number;
        sweep = miss_sweep;
        repeat (MISS_DELAY) begin
          @(negedge clk);
          check(rst || (miss && miss_number == number && miss_sweep == sweep), "miss held until taken");
        end
        if (rst) continue;
        miss_ready = 1'b1;
        @(negedge clk);
        miss_ready = 1'b0;
        check(!miss, "miss falls once taken");
        pulse_void(number, 1'b1);
      end
    end
  end

  // record window, one frame of words first to last
  bit port_busy = 1'b0;
  longint word_edge [5];

  task automatic send_record(input record_t r, input int first = 0, input int last = 4, input bit with_end = 1'b1);
    bit full = 1'b0, word0 = 1'b0, committed = 1'b0;
    logic [31:0] words [5];
    wait (!port_busy);
    port_busy = 1'b1;
    words[0] = {r.junk[15:10], 10'b0, r.block};
    words[0][16 +: AZ_LOG2] = r.sweep[AZ_LOG2-1:0];
    for (int i = AZ_LOG2; i < 10; i++) words[0][16 + i] = r.junk[i];
    words[1] = r.r0[31:0];
    words[2] = r.r1[31:0];
    words[3] = r.r2[31:0];
    words[4] = {8'h00, r.r2[39:32], r.r1[39:32], r.r0[39:32]};
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    idle(HEADER_BITS * SCK_CLOCKS - 1);
    for (int k = first; k <= last; k++) begin
      idle(32 * SCK_CLOCKS - 1);
      record_valid = 1'b1;
      record_index = k;
      record_data = words[k];
      word_edge[k] = cycle;
      #1;
      if (rst) begin
        word0 = 1'b0;
      end else if (k == 0) begin
        word0 = 1'b1;
        full = model_queue.size() >= QUEUE;
      end else if (k == 4 && word0) begin
        committed = 1'b1;
        if (full) begin
          exp_full++;
          expect_refuse.push_back({4'd9, 4'd1, 7'd0, 1'b1, r.block});
          refuse_mask.push_back(32'hfffd_ffff);
        end else begin
          model_queue.push_back(r);
          model_retire(cycle);
        end
      end
      @(negedge clk);
      record_valid = 1'b0;
    end
    if (with_end) begin
      idle(2 * SCK_CLOCKS);
      frame_end = 1'b1;
      #1;
      if (!committed && !rst) begin
        exp_cut++;
        expect_refuse.push_back(word0 ? {4'd9, 4'd2, 7'd0, 1'b1, r.block} : {4'd9, 4'd2, 7'd0, 1'b0, 16'd0});
        refuse_mask.push_back(word0 ? 32'hfffd_ffff : 32'hfffd_0000);
      end
      @(negedge clk);
      frame_end = 1'b0;
      idle(SCK_CLOCKS);
    end
    port_busy = 1'b0;
  endtask

  // a record whose word 4 is taken at a given clock
  task automatic send_record_at(input record_t r, input longint word4);
    wait_until(word4 - (HEADER_BITS + 5 * 32) * SCK_CLOCKS);
    send_record(r);
    check(word_edge[4] == word4, $sformatf("bench: word 4 at %0d, wanted %0d", word_edge[4], word4));
  endtask

  task automatic pulse_frame_over(input logic [15:0] address);
    wait (!port_busy);
    port_busy = 1'b1;
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    idle(200);
    frame_over = 1'b1;
    frame_address = address;
    exp_frames++;
    expect_refuse.push_back({4'd9, 4'd3, 8'd0, address});
    refuse_mask.push_back(32'hfffd_ffff);
    @(negedge clk);
    frame_over = 1'b0;
    idle(200);
    frame_end = 1'b1;
    @(negedge clk);
    frame_end = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic pulse_clear(input int index);
    @(negedge clk);
    counter_clear[index] = 1'b1;
    case (index)
      0: begin exp_voids = 0; exp_range = 0; end
      1: begin exp_full = 0; exp_cut = 0; end
      2: begin exp_stale = 0; exp_dup = 0; end
      3: begin exp_unused_void = 0; exp_unused_off = 0; end
      4: exp_frames = 0;
    endcase
    @(negedge clk);
    counter_clear = '0;
  endtask

  // coefficient and record contents
  function automatic block_coef_t rvp_of(input logic [15:0] number);
    block_coef_t b;
    b.b0 = word40({16'h0b00, number, 32'd0});
    b.b1 = word40({16'h0b01, number, 32'd0});
    b.b2 = sext_bits(mix({16'h0b02, number, 32'd0}), 36);
    b.b3 = word40({16'h0b03, number, 32'd0});
    b.b4 = word40({16'h0b04, number, 32'd0});
    return b;
  endfunction

  function automatic record_t record_of(input logic [15:0] number, input logic [15:0] m);
    record_t r;
    r.block = number;
    r.sweep = m;
    r.r0 = word40({16'h0c00, number, m, 16'd0});
    r.r1 = word40({16'h0c01, number, m, 16'd0});
    r.r2 = sext_bits(mix({16'h0c02, number, m, 16'd0}), 37);
    r.junk = 16'(word40({16'h0c03, number, m, 16'd0}));
    return r;
  endfunction

  // registers against the model, once every retire has settled
  task automatic check_state(input string what, input int settle = 1200);
    logic [31:0] want [7];
    idle(settle);
    want[0] = {exp_used[15:0], 9'd0, 7'(model_queue.size())};
    want[1] = {exp_range[15:0], exp_voids[15:0]};
    want[2] = {exp_cut[15:0], exp_full[15:0]};
    want[3] = {exp_dup[15:0], exp_stale[15:0]};
    want[4] = {exp_unused_off[15:0], exp_unused_void[15:0]};
    want[5] = {16'd0, exp_frames[15:0]};
    want[6] = exp_last;
    for (int i = 0; i < 7; i++)
      check(registers[i] == want[i], $sformatf("%s: register %03xh reads %h, expected %h", what, 12'h040 + i,
            registers[i], want[i]));
    check(drop_count == exp_drops, $sformatf("%s: %0d dropped pulses, expected %0d", what, drop_count, exp_drops));
    check(expect_miss.size() == 0, $sformatf("%s: %0d misses not raised", what, expect_miss.size()));
    check(got_refuse.size() == expect_refuse.size(), $sformatf("%s: %0d refuse words, expected %0d", what,
          got_refuse.size(), expect_refuse.size()));
    for (int i = 0; i < got_refuse.size() && i < expect_refuse.size(); i++)
      check((got_refuse[i] & refuse_mask[i]) == (expect_refuse[i] & refuse_mask[i]),
            $sformatf("%s: refuse word %0d is %h, expected %h", what, i, got_refuse[i], expect_refuse[i]));
    check(!bench_fault, "bench stayed inside the table");
  endtask

  task automatic reset_unit(input int clocks = 20);
    @(negedge clk);
    rst = 1'b1;
    {record_valid, frame_start, frame_end, frame_over, slot, void_valid, sweep_end, abort, miss_ready} = '0;
    counter_clear = '0;
    refuse_ready = 1'b1;
    rvp_valid = '0;
    port_busy = 1'b0;
    miss_auto = 1'b1;
    bench_fault = 1'b0;
    sums_checked = 0;
    no_sums_checked = 0;
    model_clear();
    idle(clocks);
    rst = 1'b0;
  endtask

  // the grid: blocks on the counted sweep grid with records fed ahead
  bit grid_comp [];
  int grid_fault [];
  longint grid_start;
  int grid_sweep;
  longint void_edge;

  task automatic grid_slots(input logic [15:0] first, input int count);
    for (int j = 0; j < count; j++) begin
      wait_until(grid_start + longint'(j) * N_A * SWEEP_CLOCKS);
      pulse_slot(first + j, 1'b1, grid_comp[j], rvp_of(first + j));
    end
  endtask

  task automatic grid_triggers(input int count);
    for (int g = 0; g < count * N_A; g++) begin
      wait_until(grid_start + longint'(g) * SWEEP_CLOCKS);
      grid_sweep = g;
    end
  endtask

  task automatic grid_deadlines(input logic [15:0] first, input int count);
    for (int g = 0; g < count * N_A; g++) begin
      int j = g / N_A, m = g % N_A;
      logic [15:0] number = first + j;
      if (grid_fault[j] == m) begin
        wait_until(grid_start + longint'(g) * SWEEP_CLOCKS + SWEEP_CLOCKS * 8 / 10);
        void_edge = cycle + 1;
        pulse_void(number, 1'b1);
      end
      wait_until(grid_start + longint'(g) * SWEEP_CLOCKS + DEADLINE_DELAY);
      if (!aborted.exists(number)) pulse_deadline(number, m);
    end
  endtask

  // the record of sweep g goes out once the deadline of sweep g - ahead has passed
  int fed;

  task automatic grid_feeder(input logic [15:0] first, input int count, input int ahead);
    for (int g = 0; g < count * N_A; g++) begin
      wait (grid_sweep >= g - ahead + 1);
      send_record(record_of(first + g / N_A, g % N_A));
      fed = g + 1;
    end
  endtask

  task automatic run_grid(input logic [15:0] first, input int count, input int ahead);
    grid_sweep = -1;
    fed = 0;
    fork
      grid_feeder(first, count, ahead);
      begin
        wait (fed >= ahead - 1);
        grid_start = cycle + 10;
        fork
          grid_triggers(count);
          grid_slots(first, count);
          grid_deadlines(first, count);
        join
      end
    join
  endtask

  // record window: whole and cut frames, starts inside the window, reports
  task automatic test_record_window();
    record_t r;
    reset_unit();
    pulse_slot(3, 1'b1, 1'b1, rvp_of(3));
    send_record(record_of(3, 0));
    for (int last = 0; last < 4; last++) send_record(record_of(3, 1), 0, last);
    for (int first = 1; first <= 4; first++) send_record(record_of(3, 1), first, 4);
    check_state("cut frames");
    send_record(record_of(3, 1));
    check_state("whole records");
    pulse_deadline(3, 0);
    idle(2000);
    pulse_deadline(3, 1);
    check_state("records used");

    // a limited frame over its length
    pulse_frame_over(16'h4123);
    check_state("frame over the limit");

    // a refuse word waits for the event queue
    refuse_ready = 1'b0;
    send_record(record_of(3, 2), 0, 2);
    idle(300);
    check(got_refuse.size() == expect_refuse.size() - 1, "refuse word waits while not taken");
    refuse_ready = 1'b1;
    check_state("refuse word taken late");

    // counter clears, one register each
    pulse_clear(1);
    check_state("MOTION_REFUSED cleared", 10);
    pulse_clear(4);
    check_state("MOTION_FRAMES cleared", 10);
    finish_test("record_window");
  endtask

  // 64 records held, the 65th refused, judged at word 0
  task automatic test_queue_full();
    reset_unit();
    for (int m = 0; m < QUEUE; m++) send_record(record_of(5, m));
    check_state("64 records held");
    send_record(record_of(5, 64 % N_A));
    check_state("65th record refused");
    send_record(record_of(5, 64 % N_A), 0, 2);
    check_state("65th record cut short");

    // the head leaves between word 0 and word 4
    pulse_slot(5, 1'b1, 1'b1, rvp_of(5));
    fork
      send_record(record_of(5, 64 % N_A));
      begin
        wait (record_valid && record_index == 0);
        idle(10);
        pulse_deadline(5, 0);
      end
    join
    check_state("record refused when full at its word 0");
    send_record(record_of(5, 64 % N_A));
    check_state("record taken after the head left");
    finish_test("queue_full");
  endtask

  // every row of the head table
  task automatic test_retire();
    reset_unit();
    send_record(record_of(100, 0));
    send_record(record_of(100, 1));
    check_state("records of a block before its arm point kept");
    pulse_slot(100, 1'b1, 1'b1, rvp_of(100));
    pulse_deadline(100, 0);
    idle(2000);
    check_state("used");
    send_record(record_of(100, 0));
    check_state("record behind a waiting head kept");
    pulse_deadline(100, 1);
    check_state("used, then stale behind it");
    send_record(record_of(100, 1));
    check_state("duplicate");
    send_record(record_of(100, 4));
    check_state("later sweep kept");
    idle(2000);
    pulse_deadline(100, 2);
    check_state("later sweep at the head voids the block");
    send_record(record_of(100, 5));
    check_state("voided block");

    // a block armed without compensation
    pulse_slot(101, 1'b1, 1'b0, rvp_of(101));
    send_record(record_of(101, 0));
    send_record(record_of(101, 1));
    pulse_deadline(101, 0);
    idle(1000);
    pulse_deadline(101, 1);
    check_state("not compensated");
    send_record(record_of(99, 3));
    check_state("older than both held blocks");
    send_record(record_of(100, 7));
    check_state("held voided block");

    // voided at its arm point
    pulse_slot(102, 1'b0, 1'b1, rvp_of(102));
    send_record(record_of(102, 0));
    check_state("voided at the arm point");
    send_record(record_of(100, 9));
    check_state("no longer held, stale");

    // a later block at the head holds back the rest
    send_record(record_of(104, 0));
    send_record(record_of(103, 0));
    check_state("newer than the last arm point kept");
    pulse_slot(103, 1'b1, 1'b1, rvp_of(103));
    idle(2000);
    check_state("later block still waits");
    pulse_deadline(103, 0);
    check_state("record held back, block voided");
    pulse_slot(104, 1'b1, 1'b1, rvp_of(104), 1);
    idle(2000);
    pulse_deadline(104, 0);
    check_state("later block used, then the voided block's record dropped");
    finish_test("retire");

    // block numbers across the wrap
    reset_unit();
    pulse_slot(16'hfffe, 1'b1, 1'b1, rvp_of(16'hfffe));
    pulse_slot(16'hffff, 1'b1, 1'b1, rvp_of(16'hffff));
    send_record(record_of(16'hffff, 0));
    send_record(record_of(16'hfffd, 0));
    send_record(record_of(16'h0000, 0));
    idle(2000);
    pulse_deadline(16'hffff, 0);
    check_state("wrap: used, older block stale, newer kept");
    pulse_slot(16'h0000, 1'b1, 1'b1, rvp_of(16'h0000));
    send_record(record_of(16'hfffe, 0));
    send_record(record_of(16'h8005, 0));
    send_record(record_of(16'h0001, 0));
    idle(2000);
    pulse_deadline(16'h0000, 0);
    check_state("wrap: held block used across the wrap, far block stale");
    pulse_slot(16'h0001, 1'b1, 1'b1, rvp_of(16'h0001));
    idle(2000);
    pulse_deadline(16'h0001, 0);
    check_state("wrap: newer block used");
    finish_test("retire_wrap");
  endtask

  // records taken 1,024, one and zero clocks before their deadline, and late
  task automatic deadline_case(input int offset, input bit order_free, input string name);
    longint d;
    reset_unit();
    pulse_slot(10, 1'b1, 1'b1, rvp_of(10));
    d = cycle + 2000;
    fork
      send_record_at(record_of(10, 0), d + offset);
      begin
        wait_until(d - 1);
        pulse_deadline(10, 0, order_free);
      end
    join
    idle(SUM_CLOCKS + 10);
    check_state(name);
    finish_test(name);
  endtask

  task automatic test_deadline();
    deadline_case(-1024, 1'b0, "deadline_on_time");
    deadline_case(-1, 1'b1, "deadline_order_free");
    deadline_case(0, 1'b0, "deadline_at");
    deadline_case(1, 1'b0, "deadline_late_1");
    deadline_case(16, 1'b0, "deadline_late_16");
  endtask

  // s0 and s1 wrap at 40 bits, s2 fits in 40 bits or voids
  task automatic sum_block_edge(input logic [15:0] number, input logic signed [39:0] b2,
                                input logic signed [39:0] r2_fit, input logic signed [39:0] r2_out);
    block_coef_t b;
    record_t r;
    b = rvp_of(number);
    b.b0 = 40'h7f_ffff_fff0;
    b.b1 = 40'h80_0000_0004;
    b.b2 = b2;
    pulse_slot(number, 1'b1, 1'b1, b);
    r = record_of(number, 0);
    r.r0 = 40'h00_0000_0100;
    r.r1 = 40'hff_ffff_fff0;
    r.r2 = r2_fit;
    send_record(r);
    r = record_of(number, 1);
    r.r0 = 40'h7f_ffff_ffff;
    r.r1 = 40'h80_0000_0000;
    r.r2 = r2_out;
    send_record(r);
    idle(1200);
    pulse_deadline(number, 0);
    idle(2000);
    pulse_deadline(number, 1);
    check_state($sformatf("sum edges of block %0d", number));
  endtask

  task automatic test_sum_carry();
    localparam logic signed [39:0] MAX = 40'sh7f_ffff_ffff, MIN = -40'sh80_0000_0000;
    reset_unit();
    sum_block_edge(20, MAX - 99, 99, 100);
    sum_block_edge(21, MIN + 50, -50, -51);
    sum_block_edge(22, MAX, 0, MAX);
    sum_block_edge(23, MIN, 0, MIN);
    sum_block_edge(24, 1, MAX - 1, MAX);
    sum_block_edge(25, -1, MIN + 1, MIN);

    // full-range words at random
    pulse_slot(26, 1'b1, 1'b1, rvp_of(26));
    for (int m = 0; m < 40 && m < N_A; m++) begin
      record_t r;
      r = record_of(26, m);
      r.r2 = sext_bits(mix({16'h0d02, 16'd26, 16'(m), 16'd0}), 38);
      send_record(r);
      idle(400);
      if (m >= 1) pulse_deadline(26, m - 1);
    end
    idle(1200);
    pulse_deadline(26, 39);
    check_state("random sums");
    finish_test("sum_carry");
  endtask

  // no record for a late sweep of the block
  task automatic test_missing();
    int gap;
    gap = N_A - 3;
    reset_unit();
    pulse_slot(30, 1'b1, 1'b1, rvp_of(30));
    for (int m = 0; m <= gap; m++) begin
      if (m < gap) send_record(record_of(30, m));
      else idle(800);
      idle(400);
      if (m >= 1) pulse_deadline(30, m - 1);
    end
    idle(1200);
    pulse_deadline(30, gap);
    check_state("missing record voids the block with its sweep");
    check(exp_voids == 1 && exp_last[16 +: AZ_LOG2] == gap, "bench: one miss at the gap");
    finish_test("missing");
  endtask

  // a capture void meets a deadline or a commit of its block
  task automatic test_fault_first();
    longint d;
    reset_unit();
    pulse_slot(50, 1'b1, 1'b1, rvp_of(50));
    send_record(record_of(50, 0));
    idle(1200);
    pulse_deadline(50, 0);
    idle(200);

    // the void and the deadline of the missing sweep 1 in one cycle
    fork
      pulse_void(50, 1'b1);
      pulse_deadline(50, 1, 1'b0, 1'b1);
    join
    idle(200);
    check_state("void first, no miss");

    // the void in the cycle of word 4 of a record of the block
    pulse_slot(51, 1'b1, 1'b1, rvp_of(51));
    d = cycle + 2000;
    fork
      send_record_at(record_of(51, 0), d);
      begin
        wait_until(d - 1);
        pulse_void(51, 1'b1);
      end
    join
    check_state("record committed with the void of its block dropped as voided");
    finish_test("fault_first");
  endtask

  // a counter clear in the cycle of the count, or before it, leaves the count
  task automatic test_clear_meets_count();
    reset_unit();
    for (int offset = -2; offset <= 2; offset++) begin
      longint target;
      fork
        send_record(record_of(60, 0), 0, 1);
        begin
          wait (record_valid && record_index == 1);
          target = cycle + 2 * SCK_CLOCKS + 1 + offset;
          wait_until(target - 1);
          pulse_clear(1);
        end
      join
      idle(50);
      $display("    clear %0d clocks from the frame end: cut short count %0d", offset, registers[2][31:16]);
      if (offset <= 0) begin
        check(registers[2][31:16] == 1, $sformatf("clear %0d clocks from the frame end: cut short count %0d, expected 1",
              offset, registers[2][31:16]));
      end else begin
        check(registers[2][31:16] <= 1, $sformatf("clear %0d clocks after the frame end: cut short count %0d",
              offset, registers[2][31:16]));
        exp_cut = registers[2][31:16];
      end
    end
    check_state("clears against counts");
    finish_test("clear_meets_count");
  endtask

  // counters stop at FFFFh
  task automatic test_saturate();
    reset_unit();
    for (int i = 0; i < 65537; i++) begin
      record_t r;
      r = record_of(1, 0);
      send_record(r, 4, 4);
      if (got_refuse.size() > 0) begin
        check((got_refuse[0] & refuse_mask[0]) == (expect_refuse[0] & refuse_mask[0]),
              $sformatf("refuse word %h, expected %h", got_refuse[0], expect_refuse[0]));
        void'(got_refuse.pop_front());
        void'(expect_refuse.pop_front());
        void'(refuse_mask.pop_front());
      end
    end
    exp_cut = 16'hffff;
    check_state("cut short count saturated");
    finish_test("saturate");
  endtask

  // MC1: a trigger fault with 64 records of the block queued
  task automatic test_void_drain();
    int first, n;
    reset_unit();
    grid_comp = new[2];
    grid_fault = new[2];
    grid_comp = '{1'b1, 1'b1};
    grid_fault = '{20, -1};
    void_edge = 0;
    fork
      run_grid(40, 2, QUEUE);
      begin
        wait (void_edge != 0);
        wait_until(void_edge);
        #2;
        check(model_queue.size() == 0 && exp_unused_void == QUEUE,
              $sformatf("bench: %0d records of the voided block queued", exp_unused_void));
        idle(QUEUE * RETIRE_CLOCKS + 10);
        first = 0;
        while (first < drop_times.size() && drop_times[first] < void_edge) first++;
        n = drop_times.size() - first;
        check(n >= QUEUE, $sformatf("%0d records of the voided block dropped within 512 clocks", n));
        for (int i = 0; i < QUEUE && first + i < drop_times.size(); i++) begin
          longint gap = drop_times[first + i] - (i == 0 ? void_edge : drop_times[first + i - 1]);
          if (i > 0) check(gap <= RETIRE_CLOCKS, $sformatf("drop %0d came %0d clocks after the one before", i, gap));
          check(drop_times[first + i] - void_edge <= QUEUE * RETIRE_CLOCKS,
                $sformatf("drop %0d came %0d clocks after the void", i, drop_times[first + i] - void_edge));
        end
        check(registers[0][6:0] == 0, $sformatf("queue empty 512 clocks after the void (%0d held)", registers[0][6:0]));
      end
    join
    check_state("block after the voided one used in every sweep");
    $display("    %0d sums checked, first of the voided block's records dropped %0d clocks after the void, last %0d",
             sums_checked, drop_times[first] - void_edge, drop_times[first + QUEUE - 1] - void_edge);
    check(exp_used == 20 + N_A && exp_voids == 0, $sformatf("bench: %0d used", exp_used));
    finish_test("void_drain");
  endtask

  // MC4: compensation switched between blocks
  task automatic test_enable();
    reset_unit();
    grid_comp = new[8];
    grid_fault = new[8];
    grid_comp = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    grid_fault = '{-1, -1, -1, -1, -1, -1, -1, -1};
    sums_checked = 0;
    no_sums_checked = 0;
    run_grid(200, 8, QUEUE);
    check_state("every block compensated in every sweep or in none");
    $display("    %0d sums checked, %0d sweeps of uncompensated blocks checked without a sum", sums_checked,
             no_sums_checked);
    check(exp_used == 3 * N_A && exp_unused_off == 5 * N_A && exp_voids == 0,
          $sformatf("bench: %0d used, %0d not compensated", exp_used, exp_unused_off));
    finish_test("enable");
  endtask

  // processing reset with records queued, in a frame and with a miss held
  task automatic test_reset();
    reset_unit();
    pulse_slot(7, 1'b1, 1'b1, rvp_of(7));
    for (int m = 0; m < 10; m++) send_record(record_of(8, m));
    miss_auto = 1'b0;
    pulse_deadline(7, 0);
    idle(SUM_CLOCKS + 5);
    check(miss, "miss held while not taken");
    fork
      send_record(record_of(8, 10), 0, 4, 1'b0);
      begin
        wait (record_valid && record_index == 1);
        idle(20);
        @(negedge clk);
        rst = 1'b1;
        model_clear();
      end
    join
    idle(30);
    @(negedge clk);
    pulse_deadline(7, 1);
    slot = 1'b1;
    @(negedge clk);
    slot = 1'b0;
    idle(10);

    // first cycle after the reset
    rst = 1'b0;
    miss_auto = 1'b1;
    model_clear();
    frame_start = 1'b1;
    sweep_end = 1'b1;
    sweep_end_tag = '0;
    sweep_end_tag.eol = 1'b1;
    sweep_end_tag.block = 2'd3;
    sweep_end_tag.line = LINE_W'(2);
    @(negedge clk);
    frame_start = 1'b0;
    sweep_end = 1'b0;
    frame_end = 1'b0;
    fork
      check_no_sum(2'd3, 2, cycle + SUM_CLOCKS, "deadline of a forgotten block");
    join_none
    begin
      record_t r;
      logic [31:0] words [5];
      r = record_of(0, 0);
      words[0] = {16'd0, r.block};
      words[1] = r.r0[31:0];
      words[2] = r.r1[31:0];
      words[3] = r.r2[31:0];
      words[4] = {8'h00, r.r2[39:32], r.r1[39:32], r.r0[39:32]};
      idle(HEADER_BITS * SCK_CLOCKS - 1);
      for (int k = 0; k < 5; k++) begin
        idle(32 * SCK_CLOCKS - 1);
        record_valid = 1'b1;
        record_index = k;
        record_data = words[k];
        @(negedge clk);
        record_valid = 1'b0;
      end
      model_queue.push_back(r);
      idle(8);
      frame_end = 1'b1;
      @(negedge clk);
      frame_end = 1'b0;
    end
    check_state("record whose frame starts in the first cycle after the reset taken into the empty queue");
    pulse_slot(0, 1'b1, 1'b1, rvp_of(0));
    idle(1200);
    pulse_deadline(0, 0);
    check_state("first block after the reset compensated");
    finish_test("reset");
  endtask

  // watchdog
  initial begin
    #(64'd4_000_000_000);
    $display("  FAIL watchdog, test stuck");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // TESTS is "all" or a comma-separated list of cases
  function automatic bit want(input string name);
    string list, key;
    if (TESTS == "all") return 1'b1;
    list = {",", TESTS, ","};
    key = {",", name, ","};
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("tests=%s", TESTS));
    void'($value$plusargs("plant=%s", PLANT));
    void'($value$plusargs("delay=%d", DEADLINE_DELAY));
    void'($value$plusargs("sums=%s", SUM_LOG));
    late_plant = PLANT == "late_sums";
    if (SUM_LOG != "") sum_file = $fopen(SUM_LOG, "w");
    $display("motion_comp testbench, N_A %0d, sweep %0d clocks, deadline %0d clocks after the trigger, plant %s",
             N_A, SWEEP_CLOCKS, DEADLINE_DELAY, PLANT);
    reset_unit();
    if (want("record_window")) test_record_window();
    if (want("queue_full")) test_queue_full();
    if (want("retire")) test_retire();
    if (want("deadline")) test_deadline();
    if (want("sum_carry")) test_sum_carry();
    if (want("reset")) test_reset();
    if (want("missing")) test_missing();
    if (want("fault_first")) test_fault_first();
    if (want("clear_meets_count")) test_clear_meets_count();
    if (TESTS != "all" && want("saturate")) test_saturate();
    if (want("void_drain")) test_void_drain();
    if (want("enable")) test_enable();
    errors = reset_errors;
    finish_test("outputs_in_reset");
    if (sum_file != 0) $fclose(sum_file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
