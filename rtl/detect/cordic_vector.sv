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
  xy_t               y   [STEPS];
  logic [SIDE_W-1:0] side[STEPS+2];

  // fold into the right half plane
  logic [18:0] a, b, a_folded, b_folded;
  logic        flip;

  assign a    = 19'(in_data.re);
  assign b    = 19'(in_data.im);
  assign flip = in_data.re[17];

  add_sub #(.WIDTH(19)) u_fold_x (.a('0), .b(a), .subtract(flip), .sum(a_folded));
  add_sub #(.WIDTH(19)) u_fold_y (.a('0), .b(b), .subtract(flip), .sum(b_folded));

  always_ff @(posedge clk) begin
    x[0]    <= xy_t'($signed(a_folded)) <<< 2;
    y[0]    <= xy_t'($signed(b_folded)) <<< 2;
    side[0] <= in_side;
  end

  // Low bits that stay zero, two from the shift by 2, fewer as the shifts move in
  function automatic int low_zeros(input int step);
    int zeros = 2;
    for (int k = 0; k < step; k++)
      zeros = zeros > k ? zeros - k : 0;
    return zeros;
  endfunction

  // rotate onto the x axis
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    localparam int LOW = low_zeros(i + 1);

    logic negative;
    xy_t  x_shift, y_shift, x_next;

    // shift on its own, so that the shift stays arithmetic
    assign x_shift  = x[i] >>> i;
    assign y_shift  = y[i] >>> i;
    assign negative = y[i][XY_W-1];

    add_sub #(.WIDTH(XY_W - LOW)) u_x (
      .a        (x[i][XY_W-1:LOW]),
      .b        (y_shift[XY_W-1:LOW]),
      .subtract (negative),
      .sum      (x_next[XY_W-1:LOW])
    );

    if (LOW > 0) begin : g_low
      assign x_next[LOW-1:0] = '0;
    end

    always_ff @(posedge clk) begin
      x[i+1]    <= x_next;
      side[i+1] <= side[i];
    end

    // the last y is not used
    if (i < STEPS - 1) begin : g_y
      xy_t y_next;

      add_sub #(.WIDTH(XY_W - LOW), .ACTIVE_LOW(1'b1)) u_y (
        .a        (y[i][XY_W-1:LOW]),
        .b        (x_shift[XY_W-1:LOW]),
        .subtract (negative),
        .sum      (y_next[XY_W-1:LOW])
      );

      if (LOW > 0) begin : g_low
        assign y_next[LOW-1:0] = '0;
      end

      always_ff @(posedge clk)
        y[i+1] <= y_next;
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
