// USRMCLK testbench

`timescale 1ns / 1ps

module tb_usrmclk;

  logic clock_in;
  logic tristate;
  int   errors = 0;

  USRMCLK dut (.USRMCLKI(clock_in), .USRMCLKTS(tristate));

  initial begin
    clock_in = 1'b0;
    tristate = 1'b0;
    $display("USRMCLK: CCLK follows USRMCLKI and is released when USRMCLKTS is high");
    repeat (20) begin
      #5 clock_in = ~clock_in;
      #1 if (dut.CCLK !== clock_in || dut.CCLK_OE !== 1'b1) errors++;
    end
    tristate = 1'b1;
    #1 if (dut.CCLK_OE !== 1'b0 || dut.CCLK !== 1'b0) errors++;
    tristate = 1'b0;
    #1 if (dut.CCLK !== clock_in) errors++;
    $display("USRMCLK: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
