// Edge clock bridge

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // pass the selected clock with no delay
`ifdef PLANT_ECLKBRIDGECS
  assign ECSOUT = SEL ? CLK0 : CLK1;
`else
  assign ECSOUT = SEL ? CLK1 : CLK0;
`endif

endmodule
