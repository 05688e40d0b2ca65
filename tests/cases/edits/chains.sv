// Carry chain ends

module chains (
  input  logic [11:0] a,
  input  logic [11:0] b,
  input  logic        control,
  output logic [11:0] sum_plain,
  output logic [11:0] sum_low,
  output logic [12:0] sum_wide,
  output logic [11:0] difference,
  output logic        less
);

  // hand-built chains with a carry slot
  add_sub #(.WIDTH(12)) u_plain (.a(a), .b(b), .subtract(control), .sum(sum_plain));
  add_sub #(.WIDTH(12), .ACTIVE_LOW(1'b1)) u_low (.a(a), .b(b), .subtract(control), .sum(sum_low));

  // inferred chains, one with its carry-out read
  assign sum_wide   = 13'(a) + 13'(b);
  assign difference = a - b;
  assign less       = a < b;

endmodule
