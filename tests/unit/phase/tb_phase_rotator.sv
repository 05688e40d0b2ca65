// Phase rotator testbench

module tb_phase_rotator;
  import sar_pkg::*;

  parameter int CHANNELS = 1;
  localparam int USER_W = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  block_coef_t       block_coef;
  logic              coef_valid = 1'b0, coef_ready;
  line_coef_t        coef_data;
  logic              in_valid = 1'b0, in_ready;
  cplx18_t           in_data;
  tag_t              in_tag;
  logic [USER_W-1:0] in_user;
  logic              out_valid, out_ready = 1'b0;
  cplx18_t           out_data;
  tag_t              out_tag;
  logic [USER_W-1:0] out_user;
  logic              abort = 1'b0;
  logic [1:0]        abort_block = '0;
  logic              sat;

  phase_rotator #(.CHANNELS(CHANNELS), .USER_W(USER_W)) dut (.*);

  // vectors
  typedef struct {
    int         block, tag, line, sob, eob, pairs, abort_after, stale;
    logic [39:0] p0, p1, p2;
  } line_t;

  typedef struct {
    int         seq, block, clamped;
    logic [17:0] re, im;
  } expect_t;

  logic [39:0] blocks [$][5];
  line_t       lines  [$];
  logic [17:0] sample_re [$], sample_im [$];
  expect_t     expects [$];
  int          line_first [$];    // first sample index of each line
  int          sample_line [$];   // line of each sample

  string dir;
  int in_prob, out_prob, coef_prob, seed, timeout, check_bubbles;

  task automatic load_vectors();
    int fd, n, first;
    line_t l;
    logic [39:0] w[5];
    expect_t e;
    logic [17:0] re, im;

    fd = $fopen({dir, "/blocks.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/blocks.txt", dir);
    while ($fscanf(fd, "%h %h %h %h %h", w[0], w[1], w[2], w[3], w[4]) == 5) blocks.push_back(w);
    $fclose(fd);

    fd = $fopen({dir, "/lines.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/lines.txt", dir);
    first = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d %h %h %h %d %d", l.block, l.tag, l.line, l.sob, l.eob,
                   l.pairs, l.p0, l.p1, l.p2, l.abort_after, l.stale) == 11) begin
      lines.push_back(l);
      line_first.push_back(first);
      for (int k = 0; k < l.pairs * CHANNELS; k++) sample_line.push_back(lines.size() - 1);
      first += l.pairs * CHANNELS;
    end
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
    while ($fscanf(fd, "%d %d %h %h %d", e.seq, e.block, e.re, e.im, e.clamped) == 5) expects.push_back(e);
    $fclose(fd);

    n = sample_re.size();
    if (n != first || n != expects.size()) $fatal(1, "vector files disagree (%0d %0d %0d)", n, first, expects.size());
  endtask

  function automatic tag_t make_tag(int s);
    line_t l;
    int pos;
    tag_t t;
    l = lines[sample_line[s]];
    pos = (s - line_first[sample_line[s]]) / CHANNELS;
    t.sob   = l.sob[0];
    t.eob   = l.eob[0];
    t.sol   = (pos == 0);
    t.eol   = (pos == l.pairs - 1);
    t.block = l.tag[1:0];
    t.line  = LINE_W'(l.line);
    return t;
  endfunction

  function automatic block_coef_t block_words(int b);
    block_coef_t c;
    c.b0 = blocks[b][0]; c.b1 = blocks[b][1]; c.b2 = blocks[b][2];
    c.b3 = blocks[b][3]; c.b4 = blocks[b][4];
    return c;
  endfunction

  // handshakes seen at each edge
  logic in_fired, coef_fired;
  always @(posedge clk) begin
    in_fired   <= in_valid && in_ready;
    coef_fired <= coef_valid && coef_ready;
  end

  // drivers
  int  errors = 0, received = 0, next_expect = 0;
  int  abort_cycle [int];
  int  reset_blocks [$];
  int  cycle = 0;
  int  coef_line = 0;
  bit  aborted_block [int];
  int  abort_events = 0;
  bit  driver_done = 0;
  int  bubbles = 0;
  int  cycle_count = 0, reset_at = -1, reset_events = 0;

  function automatic int first_line_after_block(int b);
    foreach (lines[k]) if (lines[k].block > b) return k;
    return lines.size();
  endfunction

  function automatic int first_sample_after_block(int b);
    int l;
    l = first_line_after_block(b);
    return l < lines.size() ? line_first[l] : sample_re.size();
  endfunction

  task automatic present(int s);
    in_data.re  = sample_re[s];
    in_data.im  = sample_im[s];
    in_tag      = make_tag(s);
    in_user     = USER_W'(s);
    block_coef  = block_words(lines[sample_line[s]].block);
  endtask

  // Void the block of line l. The coefficient source restarts at the next
  // block, and the sample source sends a few stale samples first.
  task automatic void_block(int l, ref int s, ref int stale_left);
    int b;
    b = lines[l].block;
    abort       = 1'b1;
    abort_block = lines[l].tag[1:0];
    aborted_block[b] = 1;
    abort_events++;
    coef_line = first_line_after_block(b);
    stale_left = lines[l].stale;
    if (stale_left == 0 || s >= sample_re.size() || lines[sample_line[s]].block != b) begin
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

      // Reset in mid-traffic. Every block so far may lose its tail, and both
      // sources restart at the next block.
      if (cycle_count == reset_at && s < sample_re.size()) begin
        for (int b = 0; b <= lines[sample_line[s]].block; b++) begin
          aborted_block[b] = 1;
          reset_blocks.push_back(b);
        end
        rst = 1'b1;
        in_valid = 1'b0;
        coef_valid = 1'b0;
        coef_line = first_line_after_block(lines[sample_line[s]].block);
        s = first_sample_after_block(lines[sample_line[s]].block);
        stale_left = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        reset_events++;
      end

      // coefficients
      if (coef_fired && !rst) coef_line++;

      // samples
      if (in_fired) begin
        started = 1;
        l = sample_line[s];
        s++;
        if (stale_left > 0) begin
          stale_left--;
          if (stale_left == 0 || s >= sample_re.size() || sample_line[s] != l && lines[sample_line[s]].block != lines[l].block) begin
            stale_left = 0;
            s = first_sample_after_block(lines[l].block);
          end
        end else if (lines[l].abort_after > 0 && s - line_first[l] == lines[l].abort_after) begin
          void_block(l, s, stale_left);
        end
      end else if (in_valid && started && check_bubbles) begin
        bubbles++;
      end
      if (!abort && s < sample_re.size() && stale_left == 0 && lines[sample_line[s]].abort_after == 0 &&
          s == line_first[sample_line[s]] && !aborted_block.exists(lines[sample_line[s]].block))
        void_block(sample_line[s], s, stale_left);

      if (coef_line < lines.size()) begin
        coef_data.p0 = lines[coef_line].p0;
        coef_data.p1 = lines[coef_line].p1;
        coef_data.p2 = lines[coef_line].p2;
        coef_valid   = ($urandom_range(99) < coef_prob);
      end else begin
        coef_valid = 1'b0;
      end
      if (s >= sample_re.size()) begin
        in_valid = 1'b0;
        driver_done = 1;
      end else begin
        present(s);
        in_valid = ($urandom_range(99) < in_prob);
      end
    end
  end

  // output ready
  initial begin
    forever begin
      @(negedge clk);
      out_ready = ($urandom_range(99) < out_prob);
    end
  end

  // output checker
  bit  sat_due = 0;

  // The ports are registered, so they may still be active on the edge that
  // first samples the reset, and must be idle on every later edge of it. A
  // sample that leaves on that first edge counts as delivered before the reset.
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rst_seen <= rst;
    if (rst && rst_seen && (in_ready || coef_ready || out_valid)) begin
      if (errors < 10) $display("  error: port active in reset");
      errors++;
    end
    if (sat !== sat_due) begin
      if (errors < 10) $display("  error: sat %b, expected %b", sat, sat_due);
      errors++;
    end
    sat_due <= 0;
    if (out_valid && out_ready) begin
      expect_t e;
      tag_t t;
      int seq;
      seq = int'(out_user);
      // skip what an abort dropped
      while (next_expect < expects.size() && expects[next_expect].seq != seq &&
             aborted_block.exists(expects[next_expect].block))
        next_expect++;
      if (next_expect >= expects.size()) begin
        if (errors < 10) $display("  error: unexpected output, user %0d", seq);
        errors++;
      end else begin
        e = expects[next_expect];
        t = make_tag(e.seq);
        if (e.seq != seq || out_data.re !== e.re || out_data.im !== e.im || out_tag !== t) begin
          if (errors < 10)
            $display("  error: sample %0d: got user %0d data %h %h tag %h, expected %h %h tag %h",
                     e.seq, seq, out_data.re, out_data.im, out_tag, e.re, e.im, t);
          errors++;
        end
        if (abort_cycle.exists(e.block)) begin
          if (errors < 10) $display("  error: sample %0d of an aborted block left after the abort", e.seq);
          errors++;
        end
        sat_due <= (e.clamped != 0);
        next_expect++;
        received++;
      end
    end

    // record aborts after the check, so a sample leaving at the abort edge counts as before
    if (abort)
      foreach (lines[k])
        if (lines[k].tag[1:0] == abort_block && aborted_block.exists(lines[k].block))
          abort_cycle[lines[k].block] = cycle;
    if (rst && !rst_seen) begin
      foreach (reset_blocks[k]) abort_cycle[reset_blocks[k]] = cycle;
      reset_blocks.delete();
    end
  end

  // Flip a bit of the generator state on request, to see the split check fire.
  initial begin : corrupt
    int at;
    if ($value$plusargs("corrupt=%d", at)) begin
      repeat (at) @(negedge clk);
      dut.u_gen.state_low[1][3] = !dut.u_gen.state_low[1][3];
    end
  end

  // finish
  initial begin : finish
    int expected_total, missing;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("in=%d", in_prob)) in_prob = 100;
    if (!$value$plusargs("out=%d", out_prob)) out_prob = 100;
    if (!$value$plusargs("coef=%d", coef_prob)) coef_prob = 100;
    if (!$value$plusargs("bubbles=%d", check_bubbles)) check_bubbles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    void'($urandom(seed));
    load_vectors();
    timeout = 200 + 40 * sample_re.size() * 100 / (in_prob < out_prob ? in_prob : out_prob);
    wait (driver_done);
    repeat (timeout) begin
      @(posedge clk);
      if (received_all()) break;
    end
    repeat (40) @(posedge clk);

    expected_total = 0;
    foreach (expects[k]) if (!aborted_block.exists(expects[k].block)) expected_total++;
    missing = 0;
    for (int k = next_expect; k < expects.size(); k++)
      if (!aborted_block.exists(expects[k].block)) missing++;
    if (missing > 0) begin
      $display("  error: %0d samples never came out", missing);
      errors++;
    end
    if (check_bubbles && bubbles > 0) begin
      $display("  error: input stalled %0d times with the coefficient stream ahead", bubbles);
      errors++;
    end
    // every credit must come back once the unit is empty
    if (dut.held != 0) begin
      $display("  error: %0d input credits never returned", dut.held);
      errors++;
    end
    $display("  %0d samples out, %0d aborts, %0d resets, %0d stalled cycles, %0d errors",
             received, abort_events, reset_events, bubbles, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  function automatic bit received_all();
    for (int k = next_expect; k < expects.size(); k++)
      if (!aborted_block.exists(expects[k].block)) return 0;
    return 1;
  endfunction

endmodule
