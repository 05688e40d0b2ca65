// DELAYG model testbench

`timescale 1ns / 1ps

module tb_DELAYG;

  logic a = 1'b0;
  logic z0, z1, z28, z127;
  int   passed = 0, failed = 0;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0))   u_zero (.A(a), .Z(z0));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(1))   u_one  (.A(a), .Z(z1));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(28))  u_lane (.A(a), .Z(z28));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) u_full (.A(a), .Z(z127));

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  // time of the latest edge of each output
  realtime edge_a, edge_0, edge_1, edge_28, edge_127;

  always @(a)    edge_a   = $realtime;
  always @(z0)   edge_0   = $realtime;
  always @(z1)   edge_1   = $realtime;
  always @(z28)  edge_28  = $realtime;
  always @(z127) edge_127 = $realtime;

  function automatic bit near(input realtime value, input realtime target);
    return value > target - 0.002 && value < target + 0.002;
  endfunction

  int pulses;

  always @(posedge z28) pulses++;

  initial begin
    #10;
    a = 1'b1;
    #5;
    check("zero taps pass the edge at once", z0 == 1'b1 && near(edge_0, edge_a));
    check("one tap is 25 ps", z1 == 1'b1 && near(edge_1 - edge_a, 0.025));
    check("28 taps are 0.7 ns", z28 == 1'b1 && near(edge_28 - edge_a, 0.700));
    check("127 taps are 3.175 ns", z127 == 1'b1 && near(edge_127 - edge_a, 3.175));

    // a falling edge takes the same delay
    a = 1'b0;
    #5;
    check("falling edge delayed alike", z28 == 1'b0 && near(edge_28 - edge_a, 0.700));

    // pulses shorter than the delay still pass whole
    pulses = 0;
    repeat (10) begin
      a = 1'b1;
      #0.3;
      a = 1'b0;
      #0.3;
    end
    #5;
    check("short pulses pass", pulses == 10);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
