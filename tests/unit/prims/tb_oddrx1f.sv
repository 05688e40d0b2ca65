// ODDRX1F testbench

`timescale 1ns / 1ps

module tb_oddrx1f;

  logic sclk;
  logic rst;
  logic d0;
  logic d1;
  wire  q;
  int   errors = 0;
  int   checks = 0;

  ODDRX1F dut (.SCLK(sclk), .RST(rst), .D0(d0), .D1(d1), .Q(q));

  initial begin
    sclk = 1'b0;
    rst = 1'b1;
    d0 = 1'b0;
    d1 = 1'b0;
  end

  always #4 sclk = ~sclk;

  // check one half cycle
  task automatic expect_q(input logic value, input string what);
    checks++;
    if (q !== value) begin
      errors++;
      if (errors < 5) $display("  %t: %s Q=%b, expected %b", $realtime, what, q, value);
    end
  endtask

  logic exp0, exp1;

  initial begin
    $display("ODDRX1F: reset, 200 random cycles, asynchronous reset");
    repeat (2) @(posedge sclk);
    #1 expect_q(1'b0, "in reset");
    rst = 1'b0;

    // drive a new pair after each rising edge
    repeat (200) begin
      @(posedge sclk);
      exp0 = d0;
      exp1 = d1;
      #1;
      d0 = 1'($urandom_range(1));
      d1 = 1'($urandom_range(1));
      #1 expect_q(exp0, "rising half");
      @(negedge sclk);
      #2 expect_q(exp1, "falling half");
    end

    // assert reset in a high half
    @(posedge sclk);
    d0 = 1'b1;
    d1 = 1'b1;
    @(posedge sclk);
    #1 rst = 1'b1;
    #0.1 expect_q(1'b0, "after reset");
    @(negedge sclk);
    #1 expect_q(1'b0, "held in reset");

    $display("ODDRX1F: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
