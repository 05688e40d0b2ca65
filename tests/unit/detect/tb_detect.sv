// Detection testbench

module tb_detect;
  import sar_pkg::*;

  parameter int AZ_LOG2    = 6;
  parameter int RANGE_LOG2 = 7;
  localparam int N_AZ = 2**AZ_LOG2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [9:0] log_offset;
  logic [7:0] log_gain;
  logic       in_valid = 1'b0, in_ready;
  cplx18_t    in_data;
  tag_t       in_tag;
  logic       out_valid, out_ready = 1'b0;
  logic [7:0] out_pixel;
  tag_t       out_tag;
  logic       abort = 1'b0;
  logic [1:0] abort_block = '0;

  detect #(.RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2)) dut (.*);

  // vectors
  typedef struct {
    int block, tag, line, sob, eob, abort_after, stale;
  } line_t;

  typedef struct {
    int         block;
    logic [16:0] tag;
    logic [7:0] pixel;
  } expect_t;

  line_t       lines [$];
  logic [17:0] sample_re [$], sample_im [$];
  expect_t     expects [$];

  string dir;
  int in_prob, out_prob, seed, check_bubbles, offset_value, gain_value;

  task automatic load_vectors();
    int fd;
    line_t l;
    expect_t e;
    logic [17:0] re, im;

    fd = $fopen({dir, "/lines.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/lines.txt", dir);
    while ($fscanf(fd, "%d %d %d %d %d %d %d", l.block, l.tag, l.line, l.sob, l.eob,
                   l.abort_after, l.stale) == 7) lines.push_back(l);
    $fclose(fd);

    fd = $fopen({dir, "/samples.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/samples.txt", dir);
    while ($fscanf(fd, "%h %h", re, im) == 2) begin
      sample_re.push_back(re);
      sample_im.push_back(im);
    end
    $fclose(fd);

    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/expect.txt", dir);
    while ($fscanf(fd, "%d %h %h", e.block, e.tag, e.pixel) == 3) expects.push_back(e);
    $fclose(fd);

    if (sample_re.size() != lines.size() * N_AZ || expects.size() == 0)
      $fatal(1, "vector files disagree (%0d samples, %0d lines)", sample_re.size(), lines.size());
  endtask

  function automatic tag_t make_tag(int s);
    line_t l;
    int q;
    tag_t t;
    l = lines[s / N_AZ];
    q = s % N_AZ;
    t.sob   = l.sob[0];
    t.eob   = l.eob[0];
    t.sol   = (q == 0);
    t.eol   = (q == N_AZ - 1);
    t.block = l.tag[1:0];
    t.line  = LINE_W'(l.line);
    return t;
  endfunction

  function automatic int first_sample_after_block(int b);
    foreach (lines[k]) if (lines[k].block > b) return k * N_AZ;
    return sample_re.size();
  endfunction

  logic in_fired;
  always @(posedge clk) in_fired <= in_valid && in_ready;

  // driver
  bit aborted_block [int];
  int abort_events = 0, bubbles = 0;
  int cycle_count = 0, reset_at = -1, reset_events = 0;
  int errors = 0, received = 0, next_expect = 0;
  int abort_cycle [int];
  bit driver_done = 0;

  task automatic void_block(int l, ref int s, ref int stale_left);
    int b;
    b = lines[l].block;
    abort       = 1'b1;
    abort_block = lines[l].tag[1:0];
    aborted_block[b] = 1;
    abort_events++;
    stale_left = lines[l].stale;
    if (stale_left == 0 || s >= sample_re.size() || lines[s / N_AZ].block != b) begin
      stale_left = 0;
      s = first_sample_after_block(b);
    end
  endtask

  initial begin : driver
    int s, l, stale_left;
    bit started;
    s = 0;
    stale_left = 0;
    started = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      abort = 1'b0;
      cycle_count++;

      // Reset in mid-traffic. Every block so far may lose its tail, and the
      // source restarts at the next block.
      if (cycle_count == reset_at && s < sample_re.size()) begin
        for (int b = 0; b <= lines[s / N_AZ].block; b++) begin
          aborted_block[b] = 1;
          abort_cycle[b] = 1;
        end
        rst = 1'b1;
        in_valid = 1'b0;
        s = first_sample_after_block(lines[s / N_AZ].block);
        stale_left = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        reset_events++;
      end
      if (in_fired) begin
        started = 1;
        l = s / N_AZ;
        s++;
        if (stale_left > 0) begin
          stale_left--;
          if (stale_left == 0 || s >= sample_re.size() || lines[s / N_AZ].block != lines[l].block) begin
            stale_left = 0;
            s = first_sample_after_block(lines[l].block);
          end
        end else if (lines[l].abort_after > 0 && s - l * N_AZ == lines[l].abort_after) begin
          void_block(l, s, stale_left);
        end
      end else if (in_valid && started && check_bubbles) begin
        bubbles++;
      end
      if (!abort && s < sample_re.size() && stale_left == 0 && lines[s / N_AZ].abort_after == 0 &&
          s % N_AZ == 0 && !aborted_block.exists(lines[s / N_AZ].block))
        void_block(s / N_AZ, s, stale_left);

      if (s >= sample_re.size()) begin
        in_valid = 1'b0;
        driver_done = 1;
      end else begin
        in_data.re = sample_re[s];
        in_data.im = sample_im[s];
        in_tag     = make_tag(s);
        in_valid   = ($urandom_range(99) < in_prob);
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      out_ready = ($urandom_range(99) < out_prob);
    end
  end

  // checker
  always @(posedge clk) begin
    if (rst && (in_ready || out_valid)) begin
      if (errors < 10) $display("  error: port active in reset");
      errors++;
    end
    if (out_valid && out_ready) begin
      expect_t e;
      // skip what an abort dropped
      while (next_expect < expects.size() && aborted_block.exists(expects[next_expect].block) &&
             expects[next_expect].tag[12:11] != out_tag.block)
        next_expect++;
      if (next_expect >= expects.size()) begin
        if (errors < 10) $display("  error: unexpected pixel %h tag %h", out_pixel, out_tag);
        errors++;
      end else begin
        e = expects[next_expect];
        if (out_pixel !== e.pixel || out_tag !== e.tag) begin
          if (errors < 10)
            $display("  error: pixel %0d: got %h tag %h, expected %h tag %h",
                     next_expect, out_pixel, out_tag, e.pixel, e.tag);
          errors++;
        end
        if (abort_cycle.exists(e.block)) begin
          if (errors < 10) $display("  error: pixel %0d of an aborted block left after the abort", next_expect);
          errors++;
        end
        next_expect++;
        received++;
      end
    end
    if (abort)
      foreach (lines[k])
        if (lines[k].tag[1:0] == abort_block && aborted_block.exists(lines[k].block))
          abort_cycle[lines[k].block] = 1;
  end

  function automatic bit received_all();
    for (int k = next_expect; k < expects.size(); k++)
      if (!aborted_block.exists(expects[k].block)) return 0;
    return 1;
  endfunction

  // Swap the address map on request, to see the hazard checks fire.
  initial begin : corrupt
    int at;
    if ($value$plusargs("corrupt=%d", at)) begin
      repeat (at) @(negedge clk);
      dut.write_map = !dut.write_map;
    end
  end

  // Start a readout at the last look of a pair on request, to see the
  // pending-write check fire.
  initial begin : early_read
    if ($test$plusargs("early_read")) begin
      do @(negedge clk); while (!dut.pair_end);
      @(negedge clk);
      dut.reader_count = (AZ_LOG2)'(N_AZ / 2 - 1);
    end
  end

  // finish
  initial begin : finish
    int missing, timeout, limit, slowest;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("in=%d", in_prob)) in_prob = 100;
    if (!$value$plusargs("out=%d", out_prob)) out_prob = 100;
    if (!$value$plusargs("bubbles=%d", check_bubbles)) check_bubbles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("offset=%d", offset_value)) offset_value = 0;
    if (!$value$plusargs("gain=%d", gain_value)) gain_value = 16;
    log_offset = 10'(offset_value);
    log_gain   = 8'(gain_value);
    void'($urandom(seed));
    load_vectors();
    slowest = in_prob < out_prob ? in_prob : out_prob;
    timeout = 1000 + 20 * sample_re.size() * 100 / slowest;

    // Bound the whole run by its input, so that a stalled output ends the
    // test as a failure instead of hanging until the stage's time-out.
    limit = 2000 + 40 * sample_re.size() * 100 / slowest;
    fork
      begin
        wait (driver_done);
        repeat (timeout) begin
          @(posedge clk);
          if (received_all()) break;
        end
      end
      begin
        wait (cycle_count >= limit);
        $display("  error: cycle limit of %0d reached with %0d pixels out, input %s", limit, received,
                 driver_done ? "done" : "not done");
        errors++;
      end
    join_any
    disable fork;
    repeat (40) @(posedge clk);

    missing = 0;
    for (int k = next_expect; k < expects.size(); k++)
      if (!aborted_block.exists(expects[k].block)) missing++;
    if (missing > 0) begin
      $display("  error: %0d pixels never came out", missing);
      errors++;
    end
    if (check_bubbles && bubbles > 0) begin
      $display("  error: input stalled %0d times with the output ready", bubbles);
      errors++;
    end
    // every credit must come back once the unit is empty
    if (dut.mag_held != 0 || dut.out_held != 0) begin
      $display("  error: credits not returned, %0d magnitude and %0d pixel", dut.mag_held, dut.out_held);
      errors++;
    end
    $display("  %0d pixels out, %0d aborts, %0d resets, %0d stalled cycles, %0d errors",
             received, abort_events, reset_events, bubbles, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
