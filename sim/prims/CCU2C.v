// ECP5 carry cell

// The inject settings are strings of two or three characters.
// verilator lint_off WIDTHEXPAND

module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  // propagate from the whole table, generate from its A-B corner
  wire propagate0 = INIT0[{D0, C0, B0, A0}];
  wire propagate1 = INIT1[{D1, C1, B1, A1}];
  wire generate0  = INIT0[{2'b00, B0, A0}];
  wire generate1  = INIT1[{2'b00, B1, A1}];

  // An injecting half ignores its carry-in in the sum and never generates.
  wire inject0 = INJECT1_0 == "YES";
`ifdef PLANT_CCU2C
  wire inject1 = INJECT1_0 == "YES";
`else
  wire inject1 = INJECT1_1 == "YES";
`endif

  wire carry0 = propagate0 ? CIN : (!inject0 && generate0);

  assign S0   = propagate0 ^ (!inject0 && CIN);
  assign S1   = propagate1 ^ (!inject1 && carry0);
  assign COUT = propagate1 ? carry0 : (!inject1 && generate1);

endmodule

// verilator lint_on WIDTHEXPAND
