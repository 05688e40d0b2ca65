// RVP rotator with motion sums

module tb_generator_sums;
  import sar_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  block_coef_t block_coef;
  logic        in_valid = 1'b0, in_ready;
  cplx18_t     in_data;
  tag_t        in_tag;
  logic        out_valid, out_ready = 1'b0;
  cplx18_t     out_data;
  tag_t        out_tag;
  logic        sat;

  // Tie the line words and the user field as the range unit does, so that
  // only the block word input carries the sums.
`ifdef NETLIST
  phase_rotator dut (
`else
  phase_rotator #(.CHANNELS(2), .USER_W(1)) dut (
`endif
    .clk(clk), .rst(rst),
    .block_coef(block_coef), .coef_valid(1'b1), .coef_ready(), .coef_data('0),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_tag(in_tag),
    .in_user(1'b0),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_tag(out_tag),
    .out_user(),
    .abort(1'b0), .abort_block(2'b00), .sat(sat)
  );

  // vectors
  typedef struct {
    int          block, tag, sweep, sob, eob, pairs;
    logic [39:0] words[5];
  } line_t;

  line_t       lines [$];
  int          sample_line [$];
  int          line_first [$];
  logic [17:0] sample_re [$], sample_im [$];
  logic [19:0] angles [$];
  logic [17:0] expect_re [$], expect_im [$];
  bit          expect_sat [$];

  string dir;
  int in_prob, out_prob, seed;

  task automatic load_vectors();
    int fd, first, clamped;
    line_t l;
    logic [17:0] re, im;
    logic [19:0] angle;

    fd = $fopen({dir, "/lines.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/lines.txt", dir);
    first = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d %h %h %h %h %h", l.block, l.tag, l.sweep, l.sob, l.eob, l.pairs,
                   l.words[0], l.words[1], l.words[2], l.words[3], l.words[4]) == 11) begin
      lines.push_back(l);
      line_first.push_back(first);
      for (int k = 0; k < 2 * l.pairs; k++) sample_line.push_back(lines.size() - 1);
      first += 2 * l.pairs;
    end
    $fclose(fd);

    fd = $fopen({dir, "/samples.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/samples.txt", dir);
    while ($fscanf(fd, "%h %h", re, im) == 2) begin
      sample_re.push_back(re);
      sample_im.push_back(im);
    end
    $fclose(fd);

    fd = $fopen({dir, "/angles.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/angles.txt", dir);
    while ($fscanf(fd, "%h", angle) == 1) angles.push_back(angle);
    $fclose(fd);

    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/expect.txt", dir);
    while ($fscanf(fd, "%h %h %d", re, im, clamped) == 3) begin
      expect_re.push_back(re);
      expect_im.push_back(im);
      expect_sat.push_back(clamped != 0);
    end
    $fclose(fd);

    if (sample_re.size() != first || expect_re.size() != first || 2 * angles.size() != first)
      $fatal(1, "vector files disagree (%0d %0d %0d %0d)", first, sample_re.size(), expect_re.size(), angles.size());
  endtask

  function automatic tag_t make_tag(int s);
    line_t l;
    int pos;
    tag_t t;
    l = lines[sample_line[s]];
    pos = (s - line_first[sample_line[s]]) / 2;
    t.sob   = l.sob[0];
    t.eob   = l.eob[0];
    t.sol   = (pos == 0);
    t.eol   = (pos == l.pairs - 1);
    t.block = l.tag[1:0];
    t.line  = LINE_W'(l.sweep);
    return t;
  endfunction

  function automatic int pair_of(int s);
    return (line_first[sample_line[s]] / 2) + (s - line_first[sample_line[s]]) / 2;
  endfunction

  // samples with the words of their line, changed at every line as the
  // range unit's word select changes them
  logic in_fired;
  always @(posedge clk) in_fired <= in_valid && in_ready;

  int  next_sample = 0;
  bit  driver_done = 0;

  initial begin : driver
    repeat (5) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      if (in_fired) next_sample++;
      if (next_sample >= sample_re.size()) begin
        in_valid = 1'b0;
        driver_done = 1;
      end else begin
        line_t l;
        l = lines[sample_line[next_sample]];
        in_data.re = sample_re[next_sample];
        in_data.im = sample_im[next_sample];
        in_tag     = make_tag(next_sample);
        block_coef.b0 = l.words[0];
        block_coef.b1 = l.words[1];
        block_coef.b2 = l.words[2];
        block_coef.b3 = l.words[3];
        block_coef.b4 = l.words[4];
        in_valid = ($urandom_range(99) < in_prob);
      end
    end
  end

  initial forever begin
    @(negedge clk);
    out_ready = ($urandom_range(99) < out_prob);
  end

  // Compare the generator's angle with every sample as it enters the CORDIC.
  int errors = 0, angle_count = 0, received = 0;
  bit sat_due = 0;

  always @(posedge clk) begin
`ifndef NETLIST
    if (!rst && dut.flow_valid[2]) begin
      tag_t t;
      logic [19:0] want;
      t = dut.gen_side[2][1 +: $bits(tag_t)];
      if (angle_count >= sample_re.size()) begin
        if (errors < 10) $display("  error: angle for a sample that was never sent");
        errors++;
      end else begin
        want = angles[pair_of(angle_count)];
        if (dut.angle !== want || t !== make_tag(angle_count)) begin
          if (errors < 10)
            $display("  error: block %0d sweep %0d pair %0d: angle %h, expected %h (tag %h, expected %h)",
                     lines[sample_line[angle_count]].block, lines[sample_line[angle_count]].sweep,
                     (angle_count - line_first[sample_line[angle_count]]) / 2, dut.angle, want,
                     t, make_tag(angle_count));
          errors++;
        end
      end
      angle_count++;
    end
`endif

    // rotated samples in order
    if (sat !== sat_due) begin
      if (errors < 10) $display("  error: sat %b, expected %b", sat, sat_due);
      errors++;
    end
    sat_due <= 0;
    if (out_valid && out_ready) begin
      if (received >= expect_re.size()) begin
        if (errors < 10) $display("  error: unexpected output");
        errors++;
      end else begin
        if (out_data.re !== expect_re[received] || out_data.im !== expect_im[received] || out_tag !== make_tag(received)) begin
          if (errors < 10)
            $display("  error: sample %0d: %h %h tag %h, expected %h %h tag %h", received,
                     out_data.re, out_data.im, out_tag, expect_re[received], expect_im[received], make_tag(received));
          errors++;
        end
        sat_due <= expect_sat[received];
      end
      received++;
    end
  end

  initial begin : finish
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("in=%d", in_prob)) in_prob = 100;
    if (!$value$plusargs("out=%d", out_prob)) out_prob = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_vectors();
    wait (driver_done);
    repeat (200 + 40 * sample_re.size() / out_prob) begin
      @(posedge clk);
      if (received >= expect_re.size()) break;
    end
    repeat (40) @(posedge clk);

`ifndef NETLIST
    if (angle_count != sample_re.size()) begin
      $display("  error: %0d angles seen for %0d samples", angle_count, sample_re.size());
      errors++;
    end
`endif
    if (received != expect_re.size()) begin
      $display("  error: %0d samples out of %0d", received, expect_re.size());
      errors++;
    end
    $display("  %0d lines, %0d angles compared, %0d samples out, %0d errors",
             lines.size(), angle_count, received, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
