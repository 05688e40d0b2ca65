// W_8 element testbench

`timescale 1ns/1ps

module tb_w8;
  import sar_pkg::*;

  logic       clk = 1'b0, rst = 1'b1, step = 1'b0;
  logic [3:0] rec_inverse = 4'b1010, rec_real = 4'b1111;
  cplx18_t    x, y;
  logic       sat;

  always #5 clk = !clk;

  // LAG 0 with three position bits makes the frame 8 samples, so the
  // exponent follows the sample index and frames 1 and 3 are inverse.
  fft_w8 #(.LOG2N(3), .CHANNELS(1), .LAG(0)) dut (
    .clk, .rst, .step, .rec_inverse, .rec_real, .x, .y, .sat
  );

  int in_fd, out_fd, taken, stall = 30;
  int re [$], im [$];
  string in_name, out_name;

  initial begin
    int a, b;
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) $fatal(1, "tb_w8: +in and +out needed");
    in_fd = $fopen(in_name, "r");
    if (in_fd == 0) $fatal(1, "tb_w8: cannot open %s", in_name);
    while ($fscanf(in_fd, "%d %d", a, b) == 2) begin
      re.push_back(a);
      im.push_back(b);
    end
    $fclose(in_fd);
    out_fd = $fopen(out_name, "w");
    void'($value$plusargs("stall=%d", stall));
    $display("tb_w8: %0d samples, stalls %0d%%", re.size(), stall);
  end

  // Feed one sample per step and read each result seven steps later. The
  // saturation flag is valid for the clock after its step only, so keep it.
  logic stepped, sat_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken   <= 0;
      step    <= 1'b0;
      stepped <= 1'b0;
    end else begin
      stepped <= step;
      if (stepped) sat_hold <= sat;
      if (step) taken <= taken + 1;
      step <= taken + int'(step) < re.size() + 7 && $urandom_range(99) >= stall;
      if (step && taken >= 7) $fdisplay(out_fd, "%0d %0d %0d", y.re, y.im, stepped ? sat : sat_hold);
      if (taken >= re.size() + 7) begin
        $fclose(out_fd);
        $finish;
      end
    end
  end

  always_comb begin
    automatic int index = step ? taken : 0;
    x.re = index < re.size() ? 18'(re[index]) : '0;
    x.im = index < re.size() ? 18'(im[index]) : '0;
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  end

endmodule
