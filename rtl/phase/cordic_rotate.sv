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
  z_t                 z [STEPS];
  logic [SIDE_W-1:0]  side[STEPS+2];

  // split off quarter turns
  // Quarter q maps (a, b) to (a, b), (-b, a), (-a, -b) or (b, -a). Each
  // output picks one input and negates it in a carry chain.
  logic [1:0]  quarter;
  logic [18:0] x_pick, y_pick, x_turned, y_turned;

  assign quarter = in_angle[ANGLE_W-1 -: 2] + 2'(in_angle[ANGLE_W-3]);
  assign x_pick  = quarter[0] ? 19'(in_data.im) : 19'(in_data.re);
  assign y_pick  = quarter[0] ? 19'(in_data.re) : 19'(in_data.im);

  add_sub #(.WIDTH(19)) u_quarter_x (.a('0), .b(x_pick), .subtract(^quarter),   .sum(x_turned));
  add_sub #(.WIDTH(19)) u_quarter_y (.a('0), .b(y_pick), .subtract(quarter[1]), .sum(y_turned));

  always_ff @(posedge clk) begin
    x[0]    <= xy_t'($signed(x_turned)) <<< 2;
    y[0]    <= xy_t'($signed(y_turned)) <<< 2;
    z[0]    <= z_t'($signed(in_angle[ANGLE_W-3:0]));
    side[0] <= in_side;
  end

  // Residual angle widths
  // After step i the residual angle lies in a known interval, so its upper
  // bits are copies of the sign and are not built. The bounds are tracked
  // exactly here, since z takes no rounding.
  function automatic int z_width(input int step);
    longint low, high, angle;
    int     width;
    low  = -(longint'(1) << (ANGLE_W - 3));
    high = (longint'(1) << (ANGLE_W - 3)) - 1;
    for (int k = 0; k < step; k++) begin
      angle = longint'(ATAN[k]);
      low   = -angle < low + angle ? -angle : low + angle;
      high  = high - angle > angle - 1 ? high - angle : angle - 1;
    end
    width = 1;
    while (low < -(longint'(1) << (width - 1)) || high >= (longint'(1) << (width - 1))) width++;
    return width;
  endfunction

  function automatic int trailing_zeros(input int value);
    int count = 0;
    while (count < 31 && !value[count]) count++;
    return count;
  endfunction

  // Low bits that stay zero, two from the shift by 2, fewer as y >>> i moves in
  function automatic int low_zeros(input int step);
    int zeros = 2;
    for (int k = 0; k < step; k++)
      zeros = zeros > k ? zeros - k : 0;
    return zeros;
  endfunction

  // rotate toward zero residual angle
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    localparam int LOW = low_zeros(i + 1);

    logic negative;
    xy_t  x_shift, y_shift, x_next, y_next;

    // shift on its own, so that the shift stays arithmetic
    assign x_shift  = x[i] >>> i;
    assign y_shift  = y[i] >>> i;
    assign negative = z[i][ANGLE_W-1];

    add_sub #(.WIDTH(XY_W - LOW), .ACTIVE_LOW(1'b1)) u_x (
      .a        (x[i][XY_W-1:LOW]),
      .b        (y_shift[XY_W-1:LOW]),
      .subtract (negative),
      .sum      (x_next[XY_W-1:LOW])
    );

    add_sub #(.WIDTH(XY_W - LOW)) u_y (
      .a        (y[i][XY_W-1:LOW]),
      .b        (x_shift[XY_W-1:LOW]),
      .subtract (negative),
      .sum      (y_next[XY_W-1:LOW])
    );

    if (LOW > 0) begin : g_low
      assign x_next[LOW-1:0] = '0;
      assign y_next[LOW-1:0] = '0;
    end

    always_ff @(posedge clk) begin
      x[i+1]    <= x_next;
      y[i+1]    <= y_next;
      side[i+1] <= side[i];
    end

    // The last step needs no residual angle. Elsewhere only the bits above
    // the trailing zeros of ATAN[i] and below the sign copies are added.
    if (i < STEPS - 1) begin : g_angle
      localparam int Z_W   = z_width(i + 1);
      localparam int ZEROS = trailing_zeros(int'(ATAN[i]));
      localparam int Z_LOW = ZEROS < Z_W ? ZEROS : Z_W - 1;

      logic [Z_W-1:0] z_next;
      z_t             atan;

      assign atan = ATAN[i];

      add_sub #(.WIDTH(Z_W - Z_LOW), .ACTIVE_LOW(1'b1)) u_z (
        .a        (z[i][Z_W-1:Z_LOW]),
        .b        (atan[Z_W-1:Z_LOW]),
        .subtract (negative),
        .sum      (z_next[Z_W-1:Z_LOW])
      );

      if (Z_LOW > 0) begin : g_low
        assign z_next[Z_LOW-1:0] = z[i][Z_LOW-1:0];
      end

      always_ff @(posedge clk)
        z[i+1] <= z_t'($signed(z_next));
    end
  end

`ifndef SYNTHESIS
  // Check the narrow residual angles against the full-width recurrence.
  z_t z_full [STEPS];

  always_ff @(posedge clk) begin
    z_full[0] <= z_t'($signed(in_angle[ANGLE_W-3:0]));
    for (int k = 0; k < STEPS - 1; k++)
      z_full[k+1] <= z_full[k][ANGLE_W-1] ? z_full[k] + ATAN[k] : z_full[k] - ATAN[k];
  end

  always_ff @(posedge clk)
    for (int k = 0; k < STEPS; k++)
      assert ($isunknown(z_full[k]) || z[k] == z_full[k])
        else $error("cordic_rotate: residual angle %0d left its width", k);
`endif

  // round and saturate
  // (x + 4) >>> 3 equals ({x[21], x[21:2]} + 1) >>> 1, and the result leaves
  // the 18-bit range exactly when its top three bits are not all equal.
  localparam int R_W = XY_W - 2;

  logic [R_W:0]   x_up, y_up;
  logic [R_W-1:0] x_round, y_round;
  logic           x_over, y_over;

  assign x_up    = {x[STEPS][XY_W-1], x[STEPS][XY_W-1:2]} + 1'b1;
  assign y_up    = {y[STEPS][XY_W-1], y[STEPS][XY_W-1:2]} + 1'b1;
  assign x_round = x_up[R_W:1];
  assign y_round = y_up[R_W:1];
  assign x_over  = x_round[R_W-1:17] != '0 && x_round[R_W-1:17] != '1;
  assign y_over  = y_round[R_W-1:17] != '0 && y_round[R_W-1:17] != '1;

  always_ff @(posedge clk) begin
    out_data.re   <= x_over ? {x_round[R_W-1], {17{!x_round[R_W-1]}}} : x_round[17:0];
    out_data.im   <= y_over ? {y_round[R_W-1], {17{!y_round[R_W-1]}}} : y_round[17:0];
    out_sat       <= x_over || y_over;
    side[STEPS+1] <= side[STEPS];
  end

  assign out_side = side[STEPS+1];

endmodule
