// ECLKSYNCB model testbench

`timescale 1ns / 1ps

module tb_ECLKSYNCB;

  logic eclki = 1'b0, stop = 1'b0;
  logic eclko;
  int   passed = 0, failed = 0, runts = 0, highs = 0, leaks = 0;
  realtime rose;

  ECLKSYNCB dut (.ECLKI(eclki), .STOP(stop), .ECLKO(eclko));

  always #3.333 eclki = ~eclki;

  // every high pulse must be a whole input high phase
  always @(posedge eclko) rose = $realtime;
  always @(negedge eclko) begin
    highs++;
    if ($realtime - rose < 3.33) runts++;
  end

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  int count;

  initial begin
    #50;
    check("passes the clock", highs >= 6);

    // stop at random phases and check no pulse is cut
    for (int i = 0; i < 20; i++) begin
      #(1.0 + 0.37 * i);
      stop = 1'b1;
      #40;
      count = highs;
      #40;
      if (highs != count) leaks++;
      #(0.7 * i);
      stop = 1'b0;
      #30;
    end
    check("stopped output stays low", leaks == 0);
    check("no runt pulse", runts == 0 && highs > 100);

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
