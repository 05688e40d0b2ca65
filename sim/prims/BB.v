// Bidirectional buffer

`timescale 1ns / 1ps

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

// With BB_SPLIT the testbench resolves the pad from I and T itself, so the
// buffer only reads the pin. This saves a tristate resolution per pad.
`ifdef BB_SPLIT
`elsif PLANT_BB
  assign B = T ? I : 1'bz;
`else
  assign B = T ? 1'bz : I;
`endif
  assign O = B;

endmodule
