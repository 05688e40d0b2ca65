// fft_sdf reset testbench

`timescale 1ns/1ps

module tb_fft_reset;
  import sar_pkg::*;

  parameter int               LOG2N     = 7;
  parameter int               CHANNELS  = 2;
  parameter logic [LOG2N-1:0] FWD_SCALE = '1;
  parameter logic [LOG2N-1:0] INV_SCALE = '1;
  parameter bit               W8_LOGIC  = 1'b1;
  parameter string            DIRECTION = "both";

  localparam int FRAME        = CHANNELS << LOG2N;
  localparam int RESET_CLOCKS = 6;
  localparam int QUIET        = 4 * FRAME + 200;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic             rst, in_valid, in_ready, in_inverse, out_valid, out_ready, out_chan;
  logic             abort = 1'b0;
  logic [1:0]       abort_block = 2'd0;
  cplx18_t          in_data, out_data;
  tag_t             in_tag, out_tag;
  logic [LOG2N-1:0] out_pos;
  logic [7:0]       sat_events;

  // The four-state run uses the netlist that synthesis elaborates, which
  // has its parameters applied already.
`ifdef NETLIST
  fft_sdf dut (.*);
`else
  fft_sdf #(
    .LOG2N(LOG2N), .CHANNELS(CHANNELS), .FWD_SCALE(FWD_SCALE), .INV_SCALE(INV_SCALE),
    .W8_LOGIC(W8_LOGIC), .DIRECTION(DIRECTION)
  ) dut (.*);
`endif

  // stimulus items: kind 0 sample, 2 processing reset, 3 count mark
  int kind [$], re [$], im [$], sol [$], eol [$], sob [$], eob [$], blk [$], line [$], inv [$];
  int in_stall, out_stall, seed, fd, out_fd, n, next, limit;
  int index = 0, quiet = 0, clocks = 0, unknown = 0;
  int reset_left = RESET_CLOCKS;
  logic        rst_seen = 1'b0;
  logic [31:0] sat_total;

  assign rst = reset_left != 0;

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
    limit = 8 * n + 200 * QUIET;
    out_fd = $fopen(out_name, "w");
    $display("tb_fft_reset: %0d items, stalls %0d%% in, %0d%% out", n, in_stall, out_stall);
  end

  // Drive the input. The item index survives a processing reset, which
  // the stimulus places inside a frame.
  always @(posedge clk) begin
    clocks <= clocks + 1;
    if (reset_left != 0) begin
      reset_left <= reset_left - 1;
      in_valid   <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        in_valid <= 1'b0;
        index    <= index + 1;
      end
      if (!in_valid || in_ready) begin
        next = in_valid && in_ready ? index + 1 : index;
        if (next < n && kind[next] == 2) begin
          $display("tb_fft_reset: processing reset at item %0d", next);
          reset_left <= RESET_CLOCKS;
          index      <= next + 1;
        end else if (next < n && kind[next] == 3) begin
          // Record the count once every frame has left and its events are in.
          if (quiet >= QUIET) begin
            $fdisplay(out_fd, "sat %0d", sat_total);
            $display("tb_fft_reset: mark at item %0d, count %0d", next, sat_total);
            index <= next + 1;
          end
        end else if (next < n && $urandom_range(99) >= in_stall) begin
          in_valid     <= 1'b1;
          in_data.re   <= 18'(re[next]);
          in_data.im   <= 18'(im[next]);
          in_tag.sol   <= sol[next] != 0;
          in_tag.eol   <= eol[next] != 0;
          in_tag.sob   <= sob[next] != 0;
          in_tag.eob   <= eob[next] != 0;
          in_tag.block <= 2'(blk[next]);
          in_tag.line  <= LINE_W'(line[next]);
          in_inverse   <= inv[next] != 0;
        end
      end
    end
  end

  // Take the output and sum the events from each reset, as the units do.
  always @(posedge clk) begin
    out_ready <= $urandom_range(99) >= out_stall;
    rst_seen  <= rst;
    if (rst) begin
      if (!rst_seen) $fdisplay(out_fd, "reset");
      sat_total <= '0;
      quiet     <= 0;
    end else begin
      sat_total <= sat_total + 32'(sat_events);
      if ($isunknown(sat_events)) begin
        if (unknown < 4) $display("tb_fft_reset: unknown sat_events %b at %0t", sat_events, $time);
        unknown <= unknown + 1;
      end
      if (out_valid && out_ready) begin
        $fdisplay(out_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_data.re, out_data.im,
                  out_pos, out_chan, out_tag.sol, out_tag.eol, out_tag.sob, out_tag.eob,
                  out_tag.block, out_tag.line);
        quiet <= 0;
      end else begin
        quiet <= quiet + 1;
      end
    end
  end

  // finish after the last item, or stop a stream that never drains
  always @(posedge clk) begin
    if (index >= n && reset_left == 0) begin
      $fdisplay(out_fd, "unknown %0d", unknown);
      $fclose(out_fd);
      $display("tb_fft_reset: done after %0d clocks, %0d clocks with unknown events", clocks, unknown);
      $finish;
    end
    if (clocks > limit) $fatal(1, "tb_fft_reset: no progress at item %0d of %0d", index, n);
  end

endmodule
