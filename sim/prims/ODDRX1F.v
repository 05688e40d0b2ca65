// Output DDR register

`timescale 1ns / 1ps

// Accept every parameter and pin of the primitive, used or not.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg rise_bit;
  reg fall_bit;
  reg fall_hold;

  // start cleared, as after the global set and reset
  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
    fall_hold = 1'b0;
  end

  // capture both halves on the rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      fall_bit <= 1'b0;
    end else begin
`ifdef PLANT_ODDRX1F
      rise_bit <= D1;
      fall_bit <= D0;
`else
      rise_bit <= D0;
      fall_bit <= D1;
`endif
    end

  // hold the second half until the falling edge so that Q never glitches
  always @(negedge SCLK or posedge RST)
    if (RST) fall_hold <= 1'b0;
    else fall_hold <= fall_bit;

  assign Q = SCLK ? rise_bit : fall_hold;

endmodule
