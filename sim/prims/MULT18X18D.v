// ECP5 18x18 multiplier, behavioral
/* verilator lint_off WIDTH */

`timescale 1ns/1ps

module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] sria = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] srib = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  // select a clock, enable or reset by name
  function sel_clk(input [8*4-1:0] name, input c0, input c1, input c2, input c3);
    sel_clk = name == "CLK1" ? c1 : name == "CLK2" ? c2 : name == "CLK3" ? c3 : c0;
  endfunction
  function sel_ce(input [8*3-1:0] name, input c0, input c1, input c2, input c3);
    sel_ce = name == "CE1" ? c1 : name == "CE2" ? c2 : name == "CE3" ? c3 : c0;
  endfunction
  function sel_rst(input [8*4-1:0] name, input r0, input r1, input r2, input r3);
    sel_rst = name == "RST1" ? r1 : name == "RST2" ? r2 : name == "RST3" ? r3 : r0;
  endfunction

  localparam ASYNC = RESETMODE == "ASYNC";

  wire clk_a = sel_clk(REG_INPUTA_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clk_b = sel_clk(REG_INPUTB_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clk_c = sel_clk(REG_INPUTC_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clk_p = sel_clk(REG_PIPELINE_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clk_o = sel_clk(REG_OUTPUT_CLK, CLK0, CLK1, CLK2, CLK3);
  wire ce_a  = sel_ce(REG_INPUTA_CE, CE0, CE1, CE2, CE3);
  wire ce_b  = sel_ce(REG_INPUTB_CE, CE0, CE1, CE2, CE3);
  wire ce_c  = sel_ce(REG_INPUTC_CE, CE0, CE1, CE2, CE3);
  wire ce_p  = sel_ce(REG_PIPELINE_CE, CE0, CE1, CE2, CE3);
  wire ce_o  = sel_ce(REG_OUTPUT_CE, CE0, CE1, CE2, CE3);
  wire rst_a = sel_rst(REG_INPUTA_RST, RST0, RST1, RST2, RST3);
  wire rst_b = sel_rst(REG_INPUTB_RST, RST0, RST1, RST2, RST3);
  wire rst_c = sel_rst(REG_INPUTC_RST, RST0, RST1, RST2, RST3);
  wire rst_p = sel_rst(REG_PIPELINE_RST, RST0, RST1, RST2, RST3);
  wire rst_o = sel_rst(REG_OUTPUT_RST, RST0, RST1, RST2, RST3);

  // refuse options that the model does not cover
  initial begin
    if (MULT_BYPASS != "DISABLED" || SOURCEB_MODE != "B_SHIFT" && SOURCEB_MODE != "B_INPUT")
      begin
        $display("MULT18X18D: unsupported MULT_BYPASS or SOURCEB_MODE");
        $finish;
      end
  end

  // operand source, shift input when SOURCEx is high, open pins read low
  wire [17:0] a_src = SOURCEA === 1'b1 ? sria : a_in;
  wire [17:0] b_src = SOURCEB === 1'b1 ? srib : b_in;

  // input registers, signedness travels with its operand
  reg [18:0] a_reg, b_reg;
  reg [17:0] c_reg;
  initial begin
    a_reg = 0;
    b_reg = 0;
    c_reg = 0;
  end
  generate
    if (ASYNC) begin : g_async_in
      always @(posedge clk_a or posedge rst_a)
        if (rst_a) a_reg <= 0; else if (ce_a) a_reg <= {SIGNEDA, a_src};
      always @(posedge clk_b or posedge rst_b)
        if (rst_b) b_reg <= 0; else if (ce_b) b_reg <= {SIGNEDB, b_src};
      always @(posedge clk_c or posedge rst_c)
        if (rst_c) c_reg <= 0; else if (ce_c) c_reg <= c_in;
    end else begin : g_sync_in
      always @(posedge clk_a)
        if (rst_a) a_reg <= 0; else if (ce_a) a_reg <= {SIGNEDA, a_src};
      always @(posedge clk_b)
        if (rst_b) b_reg <= 0; else if (ce_b) b_reg <= {SIGNEDB, b_src};
      always @(posedge clk_c)
        if (rst_c) c_reg <= 0; else if (ce_c) c_reg <= c_in;
    end
  endgenerate

  wire [18:0] a_op = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_src} : a_reg;
  wire [18:0] b_op = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_src} : b_reg;
  wire [17:0] c_op = REG_INPUTC_CLK == "NONE" ? c_in : c_reg;

  // multiply, each operand extended by its own sign mode
  wire signed [36:0] a_ext = {{19{a_op[18] & a_op[17]}}, a_op[17:0]};
  wire signed [36:0] b_ext = {{19{b_op[18] & b_op[17]}}, b_op[17:0]};
  wire signed [36:0] full  = a_ext * b_ext;
  wire [36:0] product = {a_op[18] | b_op[18], full[35:0]};

  // pipeline and output registers
  reg [36:0] p_reg, o_reg;
  initial begin
    p_reg = 0;
    o_reg = 0;
  end
  wire [36:0] p_op = REG_PIPELINE_CLK == "NONE" ? product : p_reg;
  wire [36:0] o_op = REG_OUTPUT_CLK == "NONE" ? p_op : o_reg;
  generate
    if (ASYNC) begin : g_async_out
      always @(posedge clk_p or posedge rst_p)
        if (rst_p) p_reg <= 0; else if (ce_p) p_reg <= product;
      always @(posedge clk_o or posedge rst_o)
        if (rst_o) o_reg <= 0; else if (ce_o) o_reg <= p_op;
    end else begin : g_sync_out
      always @(posedge clk_p)
        if (rst_p) p_reg <= 0; else if (ce_p) p_reg <= product;
      always @(posedge clk_o)
        if (rst_o) o_reg <= 0; else if (ce_o) o_reg <= p_op;
    end
  endgenerate

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = o_op[35:0];
  assign SIGNEDP = o_op[36];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_op[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_op[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_op;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_op[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_op[17:0];

endmodule
