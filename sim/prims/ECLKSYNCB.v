// Edge clock stop

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // Sample STOP while the clock is low, so the gate never cuts a high phase.
  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

`ifdef PLANT_ECLKSYNCB
  assign ECLKO = ECLKI;
`else
  assign ECLKO = ECLKI & ~stopped;
`endif

endmodule
