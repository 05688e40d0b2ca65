// Input DDR register

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rise_bit;
  reg fall_bit;

  // sample on both edges
  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  // present the pair on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
`ifdef PLANT_IDDRX1F
      Q0 <= fall_bit;
      Q1 <= rise_bit;
`else
      Q0 <= rise_bit;
      Q1 <= fall_bit;
`endif
    end

endmodule
