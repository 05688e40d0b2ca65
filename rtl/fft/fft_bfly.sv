// SDF butterfly stage

module fft_bfly
  import sar_pkg::*;
#(
  parameter int LOG2N     = 11,
  parameter int CHANNELS  = 1,
  parameter int STAGE     = 0,
  parameter int LAG       = 1,
  parameter bit FWD_SCALE = 1'b1,
  parameter bit INV_SCALE = 1'b1,
  parameter int BLOCK_MIN = 65
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [3:0] rec_inverse,
  input  logic [3:0] rec_real,
  input  cplx18_t    x,
  output cplx18_t    y,
  output logic [1:0] sat
);

  localparam int CB    = CHANNELS == 2 ? 1 : 0;
  localparam int PW    = LOG2N + CB;
  localparam int CW    = PW + 2;
  localparam int DELAY = (1 << (LOG2N - STAGE - 1)) * CHANNELS;
  localparam int HB    = $clog2(DELAY);

  logic [CW-1:0] count;
  logic [1:0]    frame;
  logic          half, scale;
  cplx18_t       operand, fb, fb_pass, v, u;
  logic [1:0]    u_over, v_over, over_hold;
  logic          counted;

  // Register the stage input beside the adders, because the element that
  // drives x may be placed far away. The register costs one step, so the
  // position counter starts a step further back than the input lag.
  always_ff @(posedge clk)
    if (step) operand <= x;

  always_ff @(posedge clk)
    if (rst) count <= CW'(-(LAG + 1));
    else if (step) count <= count + 1'b1;

  assign frame = count[CW-1 -: 2];
  assign half  = count[HB];

  // Register the scale off the record table to keep the lookup out of the
  // adders. It is used only in the second half, whose previous count always
  // lies in the same frame.
  always_ff @(posedge clk) scale <= rec_inverse[frame] ? INV_SCALE : FWD_SCALE;

  // clamp a 19-bit value, whose top bit is the sign in every case
  function automatic logic [18:0] clamp(input logic [18:0] s);
    logic over;
    over = s[18] ^ s[17];
    return {over, s[18], over ? {17{!s[18]}} : s[16:0]};
  endfunction

  // A halved sum lies in range. The halved difference is the halved sum
  // less b, because 2b is even, and overflows only at +2**17.
  function automatic logic [18:0] halved_sum(input logic [17:0] a, input logic [17:0] b);
    logic [19:0] t;
    t = {a[17], a, 1'b1} + {b[17], b, 1'b1};
    return {1'b0, t[19:2]};
  endfunction

  function automatic logic [18:0] halved_difference(input logic [17:0] h, input logic [17:0] b);
    logic [18:0] r;
    r = {h[17], h} - {b[17], b};
    return {r[17] & !r[18], r[18], r[16:0] | {17{r[17] & !r[18]}}};
  endfunction

  // Run-time scale rides on the carry-in of the sum, and the difference
  // starts from the halved sum or from fb.
  function automatic logic [37:0] either(input logic [17:0] a, input logic [17:0] b,
                                         input logic halve);
    logic [19:0] t;
    logic [18:0] s, p;
    t = {a[17], a, halve} + {b[17], b, halve};
    s = halve ? {t[19], t[19:2]} : t[19:1];
    p = halve ? {t[19], t[19:2]} : {a[17], a};
    return {clamp(s), clamp(p - {b[17], b})};
  endfunction

  logic [18:0] u_re, u_im, v_re, v_im;

  if (FWD_SCALE == INV_SCALE && FWD_SCALE) begin : g_halve
    assign u_re = halved_sum(fb.re, operand.re);
    assign u_im = halved_sum(fb.im, operand.im);
    assign v_re = halved_difference(u_re[17:0], operand.re);
    assign v_im = halved_difference(u_im[17:0], operand.im);
  end else if (FWD_SCALE == INV_SCALE) begin : g_full
    assign u_re = clamp(19'(signed'(fb.re)) + 19'(signed'(operand.re)));
    assign u_im = clamp(19'(signed'(fb.im)) + 19'(signed'(operand.im)));
    assign v_re = clamp(19'(signed'(fb.re)) - 19'(signed'(operand.re)));
    assign v_im = clamp(19'(signed'(fb.im)) - 19'(signed'(operand.im)));
  end else begin : g_either
    assign {u_re, v_re} = either(fb.re, operand.re, scale);
    assign {u_im, v_im} = either(fb.im, operand.im, scale);
  end

  assign u      = {u_re[17:0], u_im[17:0]};
  assign v      = {v_re[17:0], v_im[17:0]};
  assign u_over = {u_re[18], u_im[18]};
  assign v_over = {v_re[18], v_im[18]};

  // Feed back the difference and pass the sum. With a run-time scale the
  // delay registers the operand and the difference apart and selects after
  // the registers, because the select no longer fits the clamp's LUT. A delay
  // of one is two plain registers, so the adders read the operand register
  // directly.
  if (DELAY == 1) begin : g_pair
    cplx18_t first_word, second_word;

    always_ff @(posedge clk)
      if (step) begin
        first_word  <= operand;
        second_word <= v;
      end

    assign fb      = first_word;
    assign fb_pass = second_word;
  end else begin : g_line
    fft_delay #(
      .WIDTH(36), .DEPTH(DELAY), .BLOCK_MIN(BLOCK_MIN), .LATE_SELECT(FWD_SCALE != INV_SCALE)
    ) delay (
      .clk(clk), .step(step), .second(half), .first_data(operand), .second_data(v), .q(fb)
    );

    assign fb_pass = fb;
  end

  always_ff @(posedge clk)
    if (step) y <= half ? u : fb_pass;

  // Register the overflow flags before they are qualified, so that only one
  // LUT follows the difference adder. The flags still appear the clock after
  // the step.
  always_ff @(posedge clk) begin
    over_hold <= {|v_over, |u_over};
    counted   <= step && half && rec_real[frame];
  end

  assign sat = counted ? over_hold : 2'b00;

endmodule
