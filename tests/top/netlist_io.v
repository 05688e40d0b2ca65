// I/O pad for netlist simulation

// The Yosys model tests its enable against Z, which Verilator cannot do, so
// this two-state pad is used in its place and the Yosys one is renamed.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
