// Input gearbox, 1:4

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  // Q0 holds the earliest of the four bits and Q3 the latest.
  reg rise_bit;
  reg [3:0] shift, hold;

  initial begin
    {Q0, Q1, Q2, Q3} = 4'b0;
    shift = 4'b0;
    hold  = 4'b0;
  end

  // capture both edges of the edge clock
  always @(posedge ECLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge ECLK or posedge RST)
    if (RST) begin
      shift    <= 4'b0;
      hold     <= 4'b0;
    end else begin
      shift    <= {shift[1:0], rise_bit, D};
      hold     <= {shift[1:0], rise_bit, D};
    end

  // Transfer on the divided clock. The hold register was written half an edge
  // clock earlier, so the transfer never races the edge clock process.
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q0, Q1, Q2, Q3} <= 4'b0;
    else
`ifdef PLANT_IDDRX2F
      {Q3, Q2, Q1, Q0} <= hold;
`else
      {Q0, Q1, Q2, Q3} <= hold;
`endif

  always @(posedge SCLK)
    if (ALIGNWD === 1'b1) $display("IDDRX2F: ALIGNWD is not modeled");

endmodule
