// Edge clock divider

/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $display("CLKDIVF: DIV %s is not modeled, dividing by 2", DIV);
  end

  // Divide by two, low while reset. ALIGNWD holds the output for one input
  // cycle, which moves the divided edge by one edge clock period.
  always @(posedge CLKI or posedge RST)
    if (RST)
      CDIVX <= 1'b0;
    else if (!ALIGNWD)
`ifdef PLANT_CLKDIVF
      CDIVX <= 1'b1;
`else
      CDIVX <= ~CDIVX;
`endif

endmodule
