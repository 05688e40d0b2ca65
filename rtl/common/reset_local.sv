// Local reset release

module reset_local #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst,     // raw request, asserts at once
  input  logic rst_in,   // the domain's synchronized reset
  output logic rst
);

  // Keep each unit's copy, so that synthesis does not merge the copies back
  // into one flop with the fan-out of the whole domain. Every copy releases
  // a fixed number of clocks after the domain reset, so units stay in step.
  (* keep *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], rst_in};

  assign rst = chain[STAGES-1];

endmodule
