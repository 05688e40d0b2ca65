// ECLKBRIDGECS model testbench

`timescale 1ns / 1ps

module tb_ECLKBRIDGECS;

  logic clk0 = 1'b0, clk1 = 1'b0, sel = 1'b0;
  logic ecsout;
  int   passed = 0, failed = 0;

  ECLKBRIDGECS dut (.CLK0(clk0), .CLK1(clk1), .SEL(sel), .ECSOUT(ecsout));

  always #3.333 clk0 = ~clk0;
  always #5.0   clk1 = ~clk1;

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  int wrong0 = 0, wrong1 = 0, edges = 0;

  // compare the output with one input at many points of both clocks
  initial begin
    #1.1;
    for (int i = 0; i < 200; i++) begin
      #0.77;
      wrong0 += int'(ecsout !== clk0);
    end
    check("SEL low passes CLK0", wrong0 == 0);

    sel = 1'b1;
    for (int i = 0; i < 200; i++) begin
      #0.77;
      wrong1 += int'(ecsout !== clk1);
    end
    check("SEL high passes CLK1", wrong1 == 0);

    // an output edge must come in the same time step as the input edge
    sel = 1'b0;
    repeat (20) begin
      @(posedge clk0);
      #0;
      if (ecsout === 1'b1) edges++;
    end
    check("no delay from CLK0", edges == 20);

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
