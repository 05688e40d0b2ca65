// Level synchronizer

module sync_bit #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] chain [STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < STAGES; i++) chain[i] <= RESET_VALUE;
    end else begin
      chain[0] <= in;
      for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
    end

  assign out = chain[STAGES-1];

endmodule
