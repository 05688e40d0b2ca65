// Flop with loads in two units

module units (
  input  logic       clk,
  input  logic       load,
  input  logic [7:0] a,
  output logic [7:0] left,
  output logic [7:0] right
);

  logic select;

  always_ff @(posedge clk) select <= load;

  // two consumers of the one flop
  left_unit  u_left  (.clk, .select, .a, .y(left));
  right_unit u_right (.clk, .select, .a, .y(right));

endmodule

module left_unit (
  input  logic       clk,
  input  logic       select,
  input  logic [7:0] a,
  output logic [7:0] y
);

  always_ff @(posedge clk) y <= select ? a : ~a;

endmodule

module right_unit (
  input  logic       clk,
  input  logic       select,
  input  logic [7:0] a,
  output logic [7:0] y
);

  always_ff @(posedge clk) y <= select ? {a[3:0], a[7:4]} : a ^ 8'h5a;

endmodule
