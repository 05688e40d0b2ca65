// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst,    // asynchronous, active high
  output logic rst
);

  (* keep *) logic [STAGES-1:0] chain;

  // assert at once, release on the clock
  always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
