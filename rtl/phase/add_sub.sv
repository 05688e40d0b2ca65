// Carry-chain adder and subtractor

module add_sub #(
  parameter int WIDTH      = 8,
  parameter bit ACTIVE_LOW = 1'b0   // subtract when the control is low
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum
);

  // Each bit adds a to b ^ c with d held high, so that the generate term,
  // read at c = d = 0, is a. The control enters on c and as the carry-in.
  localparam logic [15:0] INIT = ACTIVE_LOW ? 16'h69AA : 16'h96AA;

  carry_chain #(.WIDTH(WIDTH), .INIT(INIT), .CARRY_IN(1'b1), .CARRY_LOW(ACTIVE_LOW)) u_chain (
    .a        (a),
    .b        (b),
    .c        ({WIDTH{subtract}}),
    .d        ({WIDTH{1'b1}}),
    .carry_in (subtract),
    .sum      (sum)
  );

endmodule
