// Pipelined CORDIC rotator

module cordic_rotate
  import sar_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic               clk,

  input  cplx18_t            in_data,
  input  logic [ANGLE_W-1:0] in_angle,
  input  logic [SIDE_W-1:0]  in_side,

  output cplx18_t            out_data,   // eighteen cycles after the input
  output logic               out_sat,
  output logic [SIDE_W-1:0]  out_side
);

  localparam int STEPS = 16;
  localparam int XY_W  = 22;

  typedef logic signed [XY_W-1:0]    xy_t;
  typedef logic signed [ANGLE_W-1:0] z_t;

  // atan(2**-i) in units of 2**-20 cycle
  localparam z_t ATAN [STEPS] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  xy_t                x [STEPS+1];
  xy_t                y [STEPS+1];
  z_t                 z [STEPS+1];
  logic [SIDE_W-1:0]  side[STEPS+2];

  // split off quarter turns
  logic [1:0]         quarter;
  logic signed [18:0] a, b;

  assign quarter = in_angle[ANGLE_W-1 -: 2] + 2'(in_angle[ANGLE_W-3]);
  assign a = 19'(in_data.re);
  assign b = 19'(in_data.im);

  always_ff @(posedge clk) begin
    unique case (quarter)
      2'd0: begin x[0] <= xy_t'(a)  <<< 2; y[0] <= xy_t'(b)  <<< 2; end
      2'd1: begin x[0] <= -xy_t'(b) <<< 2; y[0] <= xy_t'(a)  <<< 2; end
      2'd2: begin x[0] <= -xy_t'(a) <<< 2; y[0] <= -xy_t'(b) <<< 2; end
      2'd3: begin x[0] <= xy_t'(b)  <<< 2; y[0] <= -xy_t'(a) <<< 2; end
    endcase
    z[0]    <= z_t'($signed(in_angle[ANGLE_W-3:0]));
    side[0] <= in_side;
  end

  // rotate toward zero residual angle
  // Each step is one adder with a conditional complement, so that Yosys does
  // not build an adder and a subtractor behind a multiplexer.
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic negative;
    xy_t  x_shift, y_shift, x_term, y_term;
    z_t   z_term;

    // shift on its own, so that the shift stays arithmetic
    assign x_shift  = x[i] >>> i;
    assign y_shift  = y[i] >>> i;
    assign negative = z[i][ANGLE_W-1];
    assign x_term   = y_shift ^ {XY_W{!negative}};
    assign y_term   = x_shift ^ {XY_W{negative}};
    assign z_term   = negative ? ATAN[i] : -ATAN[i];

    always_ff @(posedge clk) begin
      x[i+1]    <= x[i] + x_term + xy_t'(!negative);
      y[i+1]    <= y[i] + y_term + xy_t'(negative);
      z[i+1]    <= z[i] + z_term;
      side[i+1] <= side[i];
    end
  end

  // round and saturate
  localparam int R_W = XY_W - 2;

  function automatic logic signed [R_W-1:0] round3(input xy_t v);
    logic signed [XY_W:0] sum;
    sum = (XY_W+1)'(v) + 4;
    return R_W'(sum >>> 3);
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [R_W-1:0] v);
    if (v > 131071)       return 18'sd131071;
    else if (v < -131072) return -18'sd131072;
    else                  return 18'(v);
  endfunction

  logic signed [R_W-1:0] x_round, y_round;
  assign x_round = round3(x[STEPS]);
  assign y_round = round3(y[STEPS]);

  always_ff @(posedge clk) begin
    out_data.re     <= sat18(x_round);
    out_data.im     <= sat18(y_round);
    out_sat         <= (x_round != R_W'(sat18(x_round))) || (y_round != R_W'(sat18(y_round)));
    side[STEPS+1]   <= side[STEPS];
  end

  assign out_side = side[STEPS+1];

endmodule
