// Bidirectional buffer

`timescale 1ns / 1ps

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

`ifdef PLANT_BB
  assign B = T ? I : 1'bz;
`else
  assign B = T ? 1'bz : I;
`endif
  assign O = B;

endmodule
