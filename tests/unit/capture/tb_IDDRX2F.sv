// IDDRX2F model testbench

`timescale 1ns / 1ps

module tb_IDDRX2F;

  logic eclk = 1'b0, sclk = 1'b0, rst = 1'b1, d = 1'b0;
  logic q0, q1, q2, q3;
  int   passed = 0, failed = 0;

  IDDRX2F dut (.D(d), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
               .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  always #3.333 eclk = ~eclk;
  always @(posedge eclk) sclk <= ~sclk;

  // serial pattern, one bit per edge clock edge, centered on the edges
  logic [255:0] pattern;
  int           sent = 0;

  initial begin
    pattern = {8{32'hC4F1_9A3D}} ^ {256{1'b0}};
    #1.667;
    forever begin
      d = pattern[255 - (sent % 256)];
      sent++;
      #3.333;
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  logic [3:0] words [64];
  int         offset;
  bit         ordered, matched;

  initial begin
    // reset holds the outputs low
    #40;
    check("outputs low in reset", {q0, q1, q2, q3} == 4'b0);
    rst = 1'b0;

    // collect words
    repeat (4) @(posedge sclk);
    for (int w = 0; w < 64; w++) begin
      @(posedge sclk);
      #0.5;
      words[w] = {q0, q1, q2, q3};
    end

    // find the one offset that puts Q0 first for every word
    ordered = 1'b0;
    for (offset = 0; offset < 256; offset++) begin
      matched = 1'b1;
      for (int w = 0; w < 64; w++)
        if (words[w] != {pattern[255 - ((offset + 4*w) % 256)], pattern[255 - ((offset + 4*w + 1) % 256)],
                         pattern[255 - ((offset + 4*w + 2) % 256)], pattern[255 - ((offset + 4*w + 3) % 256)]})
          matched = 1'b0;
      if (matched) begin
        ordered = 1'b1;
        break;
      end
    end
    check("Q0 earliest, four bits per SCLK in order", ordered);

    // asynchronous reset clears at once
    #1.2;
    rst = 1'b1;
    #0.1;
    check("asynchronous reset", {q0, q1, q2, q3} == 4'b0);
    #20;
    check("held in reset", {q0, q1, q2, q3} == 4'b0);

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
