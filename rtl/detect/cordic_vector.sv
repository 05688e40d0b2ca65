// Pipelined CORDIC magnitude

module cordic_vector
  import sar_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic              clk,

  input  cplx18_t           in_data,
  input  logic [SIDE_W-1:0] in_side,

  output logic [18:0]       out_magnitude,   // fourteen cycles after the input
  output logic [SIDE_W-1:0] out_side
);

  localparam int STEPS = 12;
  localparam int XY_W  = 22;

  typedef logic signed [XY_W-1:0] xy_t;

  xy_t               x   [STEPS+1];
  xy_t               y   [STEPS+1];
  logic [SIDE_W-1:0] side[STEPS+2];

  // fold into the right half plane
  xy_t a, b;
  assign a = xy_t'(in_data.re);
  assign b = xy_t'(in_data.im);

  always_ff @(posedge clk) begin
    x[0]    <= (a[XY_W-1] ? -a : a) <<< 2;
    y[0]    <= (a[XY_W-1] ? -b : b) <<< 2;
    side[0] <= in_side;
  end

  // rotate onto the x axis
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic negative;
    xy_t  x_shift, y_shift, x_term, y_term;

    // shift on its own, so that the shift stays arithmetic
    assign x_shift  = x[i] >>> i;
    assign y_shift  = y[i] >>> i;
    assign negative = y[i][XY_W-1];
    assign x_term   = y_shift ^ {XY_W{negative}};
    assign y_term   = x_shift ^ {XY_W{!negative}};

    always_ff @(posedge clk) begin
      x[i+1]    <= x[i] + x_term + xy_t'(negative);
      y[i+1]    <= y[i] + y_term + xy_t'(!negative);
      side[i+1] <= side[i];
    end
  end

  // round, x stays below 2**21
  xy_t rounded;
  assign rounded = (x[STEPS] + 2) >>> 2;

  always_ff @(posedge clk) begin
    out_magnitude  <= rounded[18:0];
    side[STEPS+1]  <= side[STEPS];
  end

  assign out_side = side[STEPS+1];

endmodule
