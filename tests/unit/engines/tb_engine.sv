// Engine testbench, one of range_unit, doppler_chain or azimuth_engine

module tb_engine;
  import sar_pkg::*;

  parameter int ENGINE     = 0;     // 0 range, 1 Doppler, 2 azimuth
  parameter int LOG2N      = 7;
  parameter int FWD_SCALE  = 127;
  parameter int INV_SCALE  = 127;
  parameter int LOAD_SHIFT = 2;
  parameter int STORE_SHIFT = 2;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  logic        in_valid, in_ready, out_valid, out_ready, abort, compress;
  cplx16_t     in_h, in_v, out_h, out_v;
  cplx18_t     out_image;
  tag_t        in_tag, out_tag;
  logic [1:0]  abort_block;
  logic [15:0] sat_count;
  block_coef_t words [3];
  line_coef_t [1:0]        sum_words;
  logic [1:0][1:0]         sum_block;
  logic [1:0][9:0]         sum_line;
  logic [1:0]              sum_valid;
  logic [1:0]  coef_valid, coef_ready;
  line_coef_t  coef_data [2];

  // stimulus, coefficient words and options
  int kind [$], hre [$], him [$], vre [$], vim [$], sol [$], eol [$], sob [$], eob [$], blk [$], line [$];
  line_coef_t coefs [2][$];
  int in_stall, out_stall, coef_stall, seed, out_fd, n, index, outputs, idle, endless;
  int coef_index [2];
  int sum_late;

  initial begin
    string name, out_name, coef_name;
    int fd, k, a, b, c, d, e, f, g, h, i, j, l;
    logic [39:0] w0, w1, w2;
    if (!$value$plusargs("in=%s", name)) $fatal(1, "no +in file");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out file");
    if (!$value$plusargs("in_stall=%d", in_stall)) in_stall = 0;
    if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 0;
    if (!$value$plusargs("coef_stall=%d", coef_stall)) coef_stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("compress=%d", k)) k = 0;
    if (!$value$plusargs("endless=%d", endless)) endless = 0;
    compress = k[0];
    void'($urandom(seed));
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", k, a, b, c, d, e, f, g, h, i, j) == 11) begin
      kind.push_back(k); hre.push_back(a); him.push_back(b); vre.push_back(c); vim.push_back(d);
      sol.push_back(e); eol.push_back(f); sob.push_back(g); eob.push_back(h); blk.push_back(i);
      line.push_back(j);
    end
    $fclose(fd);
    n = kind.size();

    // block words, three sets of five
    for (int s = 0; s < 3; s++)
      for (int w = 0; w < 5; w++) begin
        string key;
        logic [39:0] value;
        key = $sformatf("word%0d_%0d=%%h", s, w);
        if (!$value$plusargs(key, value)) value = '0;
        case (w)
          0: words[s].b0 = value;
          1: words[s].b1 = value;
          2: words[s].b2 = value;
          3: words[s].b3 = value;
          default: words[s].b4 = value;
        endcase
      end

    // motion sum entries of the range unit, b0 to b2 each
    for (int e = 0; e < 2; e++) begin
      string key;
      logic [39:0] value;
      int number;
      for (int w = 0; w < 3; w++) begin
        key = $sformatf("sum%0d_%0d=%%h", e, w);
        if (!$value$plusargs(key, value)) value = '0;
        case (w)
          0: sum_words[e].p0 = value;
          1: sum_words[e].p1 = value;
          default: sum_words[e].p2 = value;
        endcase
      end
      key = $sformatf("sum%0d_block=%%d", e);
      if (!$value$plusargs(key, number)) number = 0;
      sum_block[e] = 2'(number);
      key = $sformatf("sum%0d_line=%%d", e);
      sum_valid[e] = $value$plusargs(key, number);
      sum_line[e]  = 10'(number);
    end
    if (!$value$plusargs("sum_late=%d", sum_late)) sum_late = -1;
    if (sum_late >= 0) sum_valid[0] = 1'b0;

    // per-line words of streams A and B
    for (int s = 0; s < 2; s++) begin
      coef_name = "";
      if ($value$plusargs(s == 0 ? "coef_a=%s" : "coef_b=%s", coef_name)) begin
        fd = $fopen(coef_name, "r");
        while ($fscanf(fd, "%h %h %h", w0, w1, w2) == 3) coefs[s].push_back('{p2: w2, p1: w1, p0: w0});
        $fclose(fd);
      end
    end
    out_fd = $fopen(out_name, "w");
    $display("tb_engine: engine %0d, %0d items, stalls %0d%% in, %0d%% out", ENGINE, n, in_stall,
             out_stall);
  end

  // device under test
  if (ENGINE == 0) begin : g_range
    range_unit #(
      .RANGE_LOG2(LOG2N), .FWD_SCALE(LOG2N'(FWD_SCALE)), .INV_SCALE(LOG2N'(INV_SCALE)),
      .STORE_SHIFT(STORE_SHIFT)
    ) dut (
      .clk, .rst, .in_valid, .in_ready, .in_h, .in_v, .in_tag,
      .rvp_coef({words[1], words[0]}), .rvp_block({2'd2, 2'd1}), .rvp_valid(2'b11),
      .sum_words, .sum_block, .sum_line, .sum_valid,
      .out_valid, .out_ready, .out_h, .out_v, .out_tag, .abort, .abort_block, .sat_count
    );
    assign coef_ready = '0;
    assign out_image  = '0;
  end else if (ENGINE == 1) begin : g_doppler
    doppler_chain #(
      .RANGE_LOG2(LOG2N), .SCALE(LOG2N'(FWD_SCALE)), .LOAD_SHIFT(LOAD_SHIFT),
      .STORE_SHIFT(STORE_SHIFT)
    ) dut (
      .clk, .rst, .block_a(words[0]), .block_b(words[1]),
      .coef_a_valid(coef_valid[0]), .coef_a_ready(coef_ready[0]), .coef_a_data(coef_data[0]),
      .coef_b_valid(coef_valid[1]), .coef_b_ready(coef_ready[1]), .coef_b_data(coef_data[1]),
      .in_valid, .in_ready, .in_data(in_h), .in_tag, .out_valid, .out_ready, .out_data(out_h),
      .out_tag, .abort, .abort_block, .sat_count
    );
    assign out_v     = '0;
    assign out_image = '0;
  end else begin : g_azimuth
    azimuth_engine #(
      .AZ_LOG2(LOG2N), .FWD_SCALE(LOG2N'(FWD_SCALE)), .INV_SCALE(LOG2N'(INV_SCALE)),
      .LOAD_SHIFT(LOAD_SHIFT), .STORE_SHIFT(STORE_SHIFT)
    ) dut (
      .clk, .rst, .compress, .block_c(words[2]),
      .coef_valid(coef_valid[0]), .coef_ready(coef_ready[0]), .coef_data(coef_data[0]),
      .in_valid, .in_ready, .in_data(in_h), .in_tag, .out_valid, .out_ready, .out_store(out_h),
      .out_image, .out_tag, .abort, .abort_block, .sat_count
    );
    assign out_v         = '0;
    assign coef_ready[1] = 1'b0;
  end

  // Validate entry 0 only as the first sample of line sum_late enters the
  // range unit's rotator slice, which the unit's word choice check must catch.
  if (ENGINE == 0) begin : g_sum_late
    always @(posedge clk)
      if (sum_late >= 0 && g_range.dut.ctr_valid && g_range.dut.ctr_ready && g_range.dut.ctr_tag.sol
          && int'(g_range.dut.ctr_tag.line) == sum_late)
        sum_valid[0] <= 1'b1;
  end

  // coefficient streams, endless zeros when asked
  for (genvar s = 0; s < 2; s++) begin : g_coef
    always_ff @(posedge clk) begin
      if (rst) begin
        coef_valid[s] <= 1'b0;
        coef_index[s] <= 0;
      end else begin
        if (coef_valid[s] && coef_ready[s]) begin
          coef_valid[s] <= 1'b0;
          coef_index[s] <= coef_index[s] + 1;
        end
        if (!coef_valid[s] || coef_ready[s]) begin
          automatic int next = coef_valid[s] && coef_ready[s] ? coef_index[s] + 1 : coef_index[s];
          if ((endless != 0 || next < coefs[s].size()) && $urandom_range(99) >= coef_stall) begin
            coef_valid[s] <= 1'b1;
            coef_data[s]  <= endless != 0 ? '0 : coefs[s][next];
          end
        end
      end
    end
  end

  // drive the input
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      abort    <= 1'b0;
      index    <= 0;
    end else begin
      abort <= 1'b0;
      if (in_valid && in_ready) begin
        in_valid <= 1'b0;
        index    <= index + 1;
      end
      if ((!in_valid || in_ready) && !abort) begin
        automatic int next = in_valid && in_ready ? index + 1 : index;
        if (next < n && kind[next] == 1) begin
          abort       <= 1'b1;
          abort_block <= 2'(blk[next]);
          in_valid    <= 1'b0;
          index       <= next + 1;
        end else if (next < n && $urandom_range(99) >= in_stall) begin
          in_valid     <= 1'b1;
          in_h.re      <= 16'(hre[next]);
          in_h.im      <= 16'(him[next]);
          in_v.re      <= 16'(vre[next]);
          in_v.im      <= 16'(vim[next]);
          in_tag.sol   <= sol[next][0];
          in_tag.eol   <= eol[next][0];
          in_tag.sob   <= sob[next][0];
          in_tag.eob   <= eob[next][0];
          in_tag.block <= 2'(blk[next]);
          in_tag.line  <= LINE_W'(line[next]);
        end
      end
    end
  end

  // take the output
  always_ff @(posedge clk) begin
    out_ready <= $urandom_range(99) >= out_stall;
    if (rst) begin
      outputs <= 0;
    end else if (out_valid && out_ready) begin
      $fdisplay(out_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_h.re, out_h.im,
                out_v.re, out_v.im, out_image.re, out_image.im, out_tag.sol, out_tag.eol,
                out_tag.sob, out_tag.eob, out_tag.block, out_tag.line);
      outputs <= outputs + 1;
    end
  end

  // finish once the output has been quiet for a while
  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    idle = 0;
    while (idle < (16 << LOG2N) + 1000) begin
      @(posedge clk);
      idle = (out_valid && out_ready) || index < n ? 0 : idle + 1;
    end
    $fdisplay(out_fd, "sat %0d", sat_count);
    $fclose(out_fd);
    $display("tb_engine: %0d outputs", outputs);
    $finish;
  end

endmodule
