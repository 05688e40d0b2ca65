// Trivial -j or +j rotation

module fft_rotate
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int LOG2N    = 11,
  parameter int CHANNELS = 1,
  parameter int STAGE    = 0,
  parameter int LAG      = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [3:0] rec_inverse,
  input  logic [3:0] rec_real,
  input  cplx18_t    x,
  output cplx18_t    y,
  output logic       sat
);

  localparam int CB = CHANNELS == 2 ? 1 : 0;
  localparam int PW = LOG2N + CB;
  localparam int CW = PW + 2;
  localparam int LB = LOG2N - STAGE - 1 + CB;

  logic [CW-1:0] count;
  logic [1:0]    frame;
  logic          turn, inverse;
  sample_t       flip_re, flip_im;

  always_ff @(posedge clk)
    if (rst) count <= CW'(-LAG);
    else if (step) count <= count + 1'b1;

  // last quarter of each block of 2L
  assign frame   = count[CW-1 -: 2];
  assign turn    = count[LB] && count[LB-1];
  assign inverse = rec_inverse[frame];

  // negate both parts ahead of the late inverse flag, -j gives (b, -a) and
  // +j gives (-b, a)
  assign flip_re = neg18(x.re);
  assign flip_im = neg18(x.im);

  always_ff @(posedge clk) begin
    if (step) begin
      if (!turn) y <= x;
      else if (inverse) y <= {flip_im, x.re};
      else y <= {x.im, flip_re};
    end
    sat <= step && turn && rec_real[frame]
           && (inverse ? x.im == -18'sd131072 : x.re == -18'sd131072);
  end

endmodule
