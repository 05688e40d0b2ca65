// I/O primitive model testbench

`timescale 1ns / 1ps

module tb_prims;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic d = 1'b0, rst = 1'b0, pd = 1'b0, sp = 1'b1, t_d = 1'b0;
  logic q0, q1, t_q;

  IDDRX1F  u_iddr (.D(d), .SCLK(clk), .RST(rst), .Q0(q0), .Q1(q1));

  // buffer with a pull-down on the pad, so a released pad reads 0
  logic bb_i = 1'b0, bb_t = 1'b1, bb_o;
  wire  bb_pad;
  BB u_bb (.I(bb_i), .T(bb_t), .O(bb_o), .B(bb_pad));
  assign (weak0, weak1) bb_pad = 1'b0;
  OFS1P3BX u_ofs  (.D(t_d), .SP(sp), .SCLK(clk), .PD(pd), .Q(t_q));

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  logic [7:0] rise_bits, fall_bits;

  initial begin
    // preset before the first edge
    #1;
    check(t_q === 1'b1, "OFS1P3BX: powers up preset");

    // feed a different bit in each half cycle
    $display("IDDRX1F: rising bit on Q0, falling bit on Q1, one cycle later");
    rise_bits = 8'b1011_0010;
    fall_bits = 8'b0110_1100;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk); #2 d = rise_bits[i];
      @(posedge clk); #2 d = fall_bits[i];
      @(posedge clk); #1;
      check(q0 === rise_bits[i] && q1 === fall_bits[i], $sformatf("IDDRX1F: pair %0d", i));
    end

    $display("OFS1P3BX: register, clock enable and preset");
    @(negedge clk) t_d = 1'b0;
    @(posedge clk) #1;
    check(t_q === 1'b0, "OFS1P3BX: loads D");
    @(negedge clk) begin t_d = 1'b1; sp = 1'b0; end
    @(posedge clk) #1;
    check(t_q === 1'b0, "OFS1P3BX: holds without SP");
    @(negedge clk) begin t_d = 1'b0; sp = 1'b1; pd = 1'b1; end
    #1;
    check(t_q === 1'b1, "OFS1P3BX: PD presets at once");
    @(posedge clk) #1;
    check(t_q === 1'b1, "OFS1P3BX: PD wins over D");
    @(negedge clk) pd = 1'b0;
    @(posedge clk) #1;
    check(t_q === 1'b0, "OFS1P3BX: loads again after PD");

    $display("BB: drive, release and read back");
    bb_i = 1'b1; bb_t = 1'b0;
    #1;
    check(bb_pad === 1'b1 && bb_o === 1'b1, "BB: drives I when T is low");
    bb_t = 1'b1;
    #1;
    check(bb_pad === 1'b0 && bb_o === 1'b0, "BB: releases the pad when T is high");

    $display("IDDRX1F: reset");
    @(negedge clk) rst = 1'b1;
    #1;
    check(q0 === 1'b0 && q1 === 1'b0, "IDDRX1F: RST clears both outputs");
    rst = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
