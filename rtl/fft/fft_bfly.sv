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
  cplx18_t       fb, v, u, w;
  logic          u_sat, v_sat;

  always_ff @(posedge clk)
    if (rst) count <= CW'(-LAG);
    else if (step) count <= count + 1'b1;

  assign frame = count[CW-1 -: 2];
  assign half  = count[HB];
  assign scale = rec_inverse[frame] ? INV_SCALE : FWD_SCALE;

  // sum and difference, halved or clamped
  function automatic logic [18:0] fold(input logic signed [18:0] s, input logic halve);
    logic signed [19:0] r;
    r = halve ? (20'(s) + 20'sd1) >>> 1 : 20'(s);
    if (r[19:17] != {3{r[17]}}) return {1'b1, r[19], {17{!r[19]}}};
    return {1'b0, r[17:0]};
  endfunction

  logic [18:0] u_re, u_im, v_re, v_im;
  assign u_re = fold(19'(fb.re) + 19'(x.re), scale);
  assign u_im = fold(19'(fb.im) + 19'(x.im), scale);
  assign v_re = fold(19'(fb.re) - 19'(x.re), scale);
  assign v_im = fold(19'(fb.im) - 19'(x.im), scale);
  assign u     = {u_re[17:0], u_im[17:0]};
  assign v     = {v_re[17:0], v_im[17:0]};
  assign u_sat = u_re[18] | u_im[18];
  assign v_sat = v_re[18] | v_im[18];

  // feed back the difference, pass the sum
  assign w = half ? v : x;

  fft_delay #(.WIDTH(36), .DEPTH(DELAY), .BLOCK_MIN(BLOCK_MIN)) delay (
    .clk(clk), .step(step), .d(w), .q(fb)
  );

  always_ff @(posedge clk) begin
    if (step) y <= half ? u : fb;
    sat <= step && half && rec_real[frame] ? {v_sat, u_sat} : 2'b00;
  end

endmodule
