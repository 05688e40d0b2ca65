// MULT18X18D model testbench

`timescale 1ns/1ps

module tb_mult;
  parameter int PLANT = 0;

  reg clk0 = 0, clk1 = 0;
  always #5 clk0 = !clk0;
  always #7 clk1 = !clk1;

  reg [17:0] a = 0, b = 0;
  reg sa = 1, sb = 1, ce0 = 1, ce1 = 1, rst0 = 0, rst_async = 0;
  wire [35:0] p_comb, p_reg, p_async, p_in1;
  wire p_comb_signed, p_reg_signed, p_async_signed, p_in1_signed;
  integer errors = 0;

  MULT18X18D #(.GSR("DISABLED")) comb (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
    .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
    .A16(a[16]), .A17(a[17]), .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
    .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]),
    .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0),
    .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), .SRIA0(1'b0), .SRIA1(1'b0),
    .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0),
    .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0),
    .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0),
    .SRIB16(1'b0), .SRIB17(1'b0), .P0(p_comb[0]), .P1(p_comb[1]), .P2(p_comb[2]), .P3(p_comb[3]), .P4(p_comb[4]), .P5(p_comb[5]),
    .P6(p_comb[6]), .P7(p_comb[7]), .P8(p_comb[8]), .P9(p_comb[9]), .P10(p_comb[10]), .P11(p_comb[11]), .P12(p_comb[12]), .P13(p_comb[13]),
    .P14(p_comb[14]), .P15(p_comb[15]), .P16(p_comb[16]), .P17(p_comb[17]), .P18(p_comb[18]), .P19(p_comb[19]), .P20(p_comb[20]), .P21(p_comb[21]),
    .P22(p_comb[22]), .P23(p_comb[23]), .P24(p_comb[24]), .P25(p_comb[25]), .P26(p_comb[26]), .P27(p_comb[27]), .P28(p_comb[28]), .P29(p_comb[29]),
    .P30(p_comb[30]), .P31(p_comb[31]), .P32(p_comb[32]), .P33(p_comb[33]), .P34(p_comb[34]), .P35(p_comb[35]), .SIGNEDA(sa), .SIGNEDB(sb),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk0), .CLK1(clk1), .CLK2(1'b0), .CLK3(1'b0), .CE0(ce0), .CE1(ce1),
    .CE2(1'b1), .CE3(1'b1), .RST0(rst0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), .SIGNEDP(p_comb_signed)
  );
  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_PIPELINE_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"), .RESETMODE("SYNC")) registered (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
    .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
    .A16(a[16]), .A17(a[17]), .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
    .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]),
    .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0),
    .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), .SRIA0(1'b0), .SRIA1(1'b0),
    .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0),
    .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0),
    .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0),
    .SRIB16(1'b0), .SRIB17(1'b0), .P0(p_reg[0]), .P1(p_reg[1]), .P2(p_reg[2]), .P3(p_reg[3]), .P4(p_reg[4]), .P5(p_reg[5]),
    .P6(p_reg[6]), .P7(p_reg[7]), .P8(p_reg[8]), .P9(p_reg[9]), .P10(p_reg[10]), .P11(p_reg[11]), .P12(p_reg[12]), .P13(p_reg[13]),
    .P14(p_reg[14]), .P15(p_reg[15]), .P16(p_reg[16]), .P17(p_reg[17]), .P18(p_reg[18]), .P19(p_reg[19]), .P20(p_reg[20]), .P21(p_reg[21]),
    .P22(p_reg[22]), .P23(p_reg[23]), .P24(p_reg[24]), .P25(p_reg[25]), .P26(p_reg[26]), .P27(p_reg[27]), .P28(p_reg[28]), .P29(p_reg[29]),
    .P30(p_reg[30]), .P31(p_reg[31]), .P32(p_reg[32]), .P33(p_reg[33]), .P34(p_reg[34]), .P35(p_reg[35]), .SIGNEDA(sa), .SIGNEDB(sb),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk0), .CLK1(clk1), .CLK2(1'b0), .CLK3(1'b0), .CE0(ce0), .CE1(ce1),
    .CE2(1'b1), .CE3(1'b1), .RST0(rst0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), .SIGNEDP(p_reg_signed)
  );
  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_PIPELINE_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"), .RESETMODE("ASYNC")) async_reset (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
    .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
    .A16(a[16]), .A17(a[17]), .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
    .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]),
    .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0),
    .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), .SRIA0(1'b0), .SRIA1(1'b0),
    .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0),
    .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0),
    .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0),
    .SRIB16(1'b0), .SRIB17(1'b0), .P0(p_async[0]), .P1(p_async[1]), .P2(p_async[2]), .P3(p_async[3]), .P4(p_async[4]), .P5(p_async[5]),
    .P6(p_async[6]), .P7(p_async[7]), .P8(p_async[8]), .P9(p_async[9]), .P10(p_async[10]), .P11(p_async[11]), .P12(p_async[12]), .P13(p_async[13]),
    .P14(p_async[14]), .P15(p_async[15]), .P16(p_async[16]), .P17(p_async[17]), .P18(p_async[18]), .P19(p_async[19]), .P20(p_async[20]), .P21(p_async[21]),
    .P22(p_async[22]), .P23(p_async[23]), .P24(p_async[24]), .P25(p_async[25]), .P26(p_async[26]), .P27(p_async[27]), .P28(p_async[28]), .P29(p_async[29]),
    .P30(p_async[30]), .P31(p_async[31]), .P32(p_async[32]), .P33(p_async[33]), .P34(p_async[34]), .P35(p_async[35]), .SIGNEDA(sa), .SIGNEDB(sb),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk0), .CLK1(clk1), .CLK2(1'b0), .CLK3(1'b0), .CE0(ce0), .CE1(ce1),
    .CE2(1'b1), .CE3(1'b1), .RST0(rst_async), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), .SIGNEDP(p_async_signed)
  );
  MULT18X18D #(.REG_INPUTA_CLK("CLK1"), .REG_INPUTA_CE("CE1"), .REG_INPUTB_CLK("CLK1"), .REG_INPUTB_CE("CE1")) input_clk1 (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
    .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
    .A16(a[16]), .A17(a[17]), .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
    .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]),
    .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0),
    .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), .SRIA0(1'b0), .SRIA1(1'b0),
    .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0),
    .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0),
    .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0),
    .SRIB16(1'b0), .SRIB17(1'b0), .P0(p_in1[0]), .P1(p_in1[1]), .P2(p_in1[2]), .P3(p_in1[3]), .P4(p_in1[4]), .P5(p_in1[5]),
    .P6(p_in1[6]), .P7(p_in1[7]), .P8(p_in1[8]), .P9(p_in1[9]), .P10(p_in1[10]), .P11(p_in1[11]), .P12(p_in1[12]), .P13(p_in1[13]),
    .P14(p_in1[14]), .P15(p_in1[15]), .P16(p_in1[16]), .P17(p_in1[17]), .P18(p_in1[18]), .P19(p_in1[19]), .P20(p_in1[20]), .P21(p_in1[21]),
    .P22(p_in1[22]), .P23(p_in1[23]), .P24(p_in1[24]), .P25(p_in1[25]), .P26(p_in1[26]), .P27(p_in1[27]), .P28(p_in1[28]), .P29(p_in1[29]),
    .P30(p_in1[30]), .P31(p_in1[31]), .P32(p_in1[32]), .P33(p_in1[33]), .P34(p_in1[34]), .P35(p_in1[35]), .SIGNEDA(sa), .SIGNEDB(sb),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk0), .CLK1(clk1), .CLK2(1'b0), .CLK3(1'b0), .CE0(ce0), .CE1(ce1),
    .CE2(1'b1), .CE3(1'b1), .RST0(rst0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), .SIGNEDP(p_in1_signed)
  );

  // product under the sign modes
  function [35:0] product(input [17:0] x, input [17:0] y, input sx, input sy);
    reg signed [36:0] xe, ye, full;
    begin
      xe = sx ? {{19{x[17]}}, x} : {19'd0, x};
      ye = sy ? {{19{y[17]}}, y} : {19'd0, y};
      full = xe * ye;
      product = full[35:0];
    end
  endfunction

  // enabled operand history of the registered instance
  reg [35:0] history [0:7];
  reg [35:0] free_history [0:7];
  integer k, cycle, enabled;
  reg [17:0] a_in1, b_in1;
  reg sa_in1, sb_in1;

  initial begin
    enabled = 0;
    for (k = 0; k < 8; k = k + 1) begin
      history[k] = 0;
      free_history[k] = 0;
    end
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(negedge clk0);

      // combinational path
      if (p_comb !== product(a, b, sa, sb) || p_comb_signed !== (sa | sb)) begin
        errors = errors + 1;
        if (errors < 5) $display("comb: %h x %h (%b%b) gave %h", a, b, sa, sb, p_comb);
      end

      // registered path, three enabled edges with reset clearing every stage
      if (cycle > 10 && enabled >= 3 && p_reg !== history[PLANT == 1 ? 1 : 2]) begin
        errors = errors + 1;
        if (errors < 5) $display("registered: cycle %0d gave %h, expected %h", cycle, p_reg, history[2]);
      end
      if (p_async !== free_history[2] && cycle > 10) begin
        errors = errors + 1;
        if (errors < 5) $display("async: cycle %0d gave %h", cycle, p_async);
      end

      // next operands
      a = $random; b = $random; sa = $random; sb = $random;
      ce0 = ($random & 3) != 0;
      rst0 = ($random & 63) == 0 && cycle > 100;
      @(posedge clk0);
      if (rst0) begin
        for (k = 0; k < 8; k = k + 1) history[k] = 0;
        enabled = 3;
      end
      if (ce0) begin
        for (k = 7; k > 0; k = k - 1) free_history[k] = free_history[k-1];
        free_history[0] = product(a, b, sa, sb);
      end
      if (ce0 && !rst0) begin
        for (k = 7; k > 0; k = k - 1) history[k] = history[k-1];
        history[0] = product(a, b, sa, sb);
        enabled = enabled + 1;
      end
      #1;
      if (rst0 && p_reg !== 0) begin
        errors = errors + 1;
        $display("sync reset did not clear the output");
      end
    end

    // asynchronous reset clears without a clock edge
    @(negedge clk0);
    rst_async = 1;
    #1;
    if (p_async !== 0) begin
      errors = errors + 1;
      $display("async reset did not clear the output");
    end
    rst_async = 0;

    // input registers on CLK1 with CE1
    ce0 = 1;
    ce1 = 0;
    @(negedge clk1);
    a_in1 = 18'h12345; b_in1 = 18'h2abcd; sa_in1 = 1; sb_in1 = 0;
    a = a_in1; b = b_in1; sa = sa_in1; sb = sb_in1;
    ce1 = 1;
    @(posedge clk1);
    #1;
    ce1 = 0;
    a = 0; b = 0;
    #1;
    if (p_in1 !== product(a_in1, b_in1, sa_in1, sb_in1)) begin
      errors = errors + 1;
      $display("clk1 input register: %h", p_in1);
    end
    @(posedge clk1);
    #1;
    if (p_in1 !== product(a_in1, b_in1, sa_in1, sb_in1)) begin
      errors = errors + 1;
      $display("CE1 low did not hold the input register");
    end

    $display("tb_mult: %0d errors", errors);
    $finish;
  end

endmodule
