// Configuration clock access

`timescale 1ns / 1ps

// Accept every parameter and pin of the primitive, used or not.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // CCLK pin and its enable, read hierarchically by a flash model. CCLK is
  // low while floating because Verilator cannot resolve a tristate net
  // through a hierarchical reference.
  wire CCLK_OE = ~USRMCLKTS;
`ifdef PLANT_USRMCLK
  wire CCLK = ~USRMCLKI & CCLK_OE;
`else
  wire CCLK = USRMCLKI & CCLK_OE;
`endif

endmodule
