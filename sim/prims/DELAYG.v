// Fixed input delay

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  output reg Z
);

  // The tap delay is assumed to be 25 ps, with no insertion delay at zero
  // taps. Replace it with the device's figure when one is available.
  localparam real TAP_NS = 0.025;

`ifdef PLANT_DELAYG
  localparam real DELAY_NS = TAP_NS * (DEL_VALUE / 2);
`else
  localparam real DELAY_NS = TAP_NS * DEL_VALUE;
`endif

  initial begin
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED") $display("DELAYG: only DEL_MODE USER_DEFINED is modeled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $display("DELAYG: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
  end

  // delay every edge, however short the pulse
  always @(A) Z <= #(DELAY_NS) A;

endmodule
