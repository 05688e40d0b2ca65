// Output register with asynchronous preset

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output reg Q
);

  // power up preset, like the global set and reset
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
`ifdef PLANT_OFS1P3BX
    else         Q <= D;
`else
    else if (SP) Q <= D;
`endif

endmodule
