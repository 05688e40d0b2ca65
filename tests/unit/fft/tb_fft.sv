// fft_sdf testbench

module tb_fft;
  import sar_pkg::*;

  parameter int               LOG2N     = 6;
  parameter int               CHANNELS  = 1;
  parameter logic [LOG2N-1:0] FWD_SCALE = '1;
  parameter logic [LOG2N-1:0] INV_SCALE = '1;
  parameter bit               W8_LOGIC  = 1'b1;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  logic             in_valid, in_ready, in_inverse, out_valid, out_ready, out_chan, abort;
  cplx18_t          in_data, out_data;
  tag_t             in_tag, out_tag;
  logic [LOG2N-1:0] out_pos;
  logic [1:0]       abort_block;
  logic [7:0]       sat_events;

  fft_sdf #(
    .LOG2N(LOG2N), .CHANNELS(CHANNELS), .FWD_SCALE(FWD_SCALE), .INV_SCALE(INV_SCALE),
    .W8_LOGIC(W8_LOGIC)
  ) dut (.*);

  // stimulus items: kind 0 sample, 1 abort
  int kind [$], re [$], im [$], sol [$], eol [$], sob [$], eob [$], blk [$], line [$], inv [$];
  int in_stall, out_stall, seed, fd, out_fd, n, index, outputs, idle;
  longint sat_total;

  initial begin
    string in_name, out_name;
    int k, a, b, c, d, e, f, g, h, i;
    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "no +in file");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out file");
    if (!$value$plusargs("in_stall=%d", in_stall)) in_stall = 0;
    if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fd = $fopen(in_name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", in_name);
    while ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", k, a, b, c, d, e, f, g, h, i) == 10) begin
      kind.push_back(k); re.push_back(a); im.push_back(b); sol.push_back(c); eol.push_back(d);
      sob.push_back(e); eob.push_back(f); blk.push_back(g); line.push_back(h); inv.push_back(i);
    end
    $fclose(fd);
    n = kind.size();
    out_fd = $fopen(out_name, "w");
    $display("tb_fft: %0d items, stalls %0d%% in, %0d%% out", n, in_stall, out_stall);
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
          in_valid        <= 1'b1;
          in_data.re      <= 18'(re[next]);
          in_data.im      <= 18'(im[next]);
          in_tag.sol      <= sol[next][0];
          in_tag.eol      <= eol[next][0];
          in_tag.sob      <= sob[next][0];
          in_tag.eob      <= eob[next][0];
          in_tag.block    <= 2'(blk[next]);
          in_tag.line     <= LINE_W'(line[next]);
          in_inverse      <= inv[next][0];
        end
      end
    end
  end

  // take the output
  always_ff @(posedge clk) begin
    out_ready <= $urandom_range(99) >= out_stall;
    if (rst) begin
      outputs   <= 0;
      sat_total <= 0;
    end else begin
      sat_total <= sat_total + longint'(sat_events);
      if (out_valid && out_ready) begin
        $fdisplay(out_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_data.re, out_data.im,
                  out_pos, out_chan, out_tag.sol, out_tag.eol, out_tag.sob, out_tag.eob,
                  out_tag.block, out_tag.line);
        outputs <= outputs + 1;
      end
    end
  end

  // finish once the output has been quiet for a while
  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    idle = 0;
    while (idle < 8 * (CHANNELS << LOG2N) + 500) begin
      @(posedge clk);
      idle = (out_valid && out_ready) || index < n ? 0 : idle + 1;
    end
    $fdisplay(out_fd, "sat %0d", sat_total);
    $fclose(out_fd);
    $display("tb_fft: %0d outputs", outputs);
    $finish;
  end

endmodule
