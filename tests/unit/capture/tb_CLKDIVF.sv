// CLKDIVF model testbench

`timescale 1ns / 1ps

module tb_CLKDIVF;

  logic clki = 1'b0, rst = 1'b1, align = 1'b0;
  logic cdivx;
  int   passed = 0, failed = 0;

  CLKDIVF #(.DIV("2.0")) dut (.CLKI(clki), .RST(rst), .ALIGNWD(align), .CDIVX(cdivx));

  always #3.333 clki = ~clki;

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  realtime rise_a, rise_b, clk_rise;
  bit      on_edge;

  always @(posedge clki) clk_rise = $realtime;

  initial begin
    #30;
    check("low in reset", cdivx == 1'b0);
    rst = 1'b0;

    // period is two input periods, rising with the input
    @(posedge cdivx) rise_a = $realtime;
    on_edge = (rise_a == clk_rise);
    @(posedge cdivx) rise_b = $realtime;
    check("rises on an input rising edge", on_edge);
    check("divides by two", rise_b - rise_a > 13.3 && rise_b - rise_a < 13.34);

    // ALIGNWD moves the output by one input period
    @(negedge clki) align = 1'b1;
    @(negedge clki) align = 1'b0;
    @(posedge cdivx) rise_a = $realtime;
    check("ALIGNWD slips one input period", (rise_a - rise_b) > 19.99 && (rise_a - rise_b) < 20.01);

    // asynchronous reset
    #1;
    rst = 1'b1;
    #0.1;
    check("asynchronous reset", cdivx == 1'b0);
    #50;
    check("held in reset", cdivx == 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hang
  initial begin
    #5000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
