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
  logic          turn, inverse, over;
  sample_t       source, flip;
  logic [18:0]   negated;

  always_ff @(posedge clk)
    if (rst) count <= CW'(-LAG);
    else if (step) count <= count + 1'b1;

  // last quarter of each block of 2L
  assign frame = count[CW-1 -: 2];
  assign turn  = count[LB] && count[LB-1];

  // a rotated position is never the first of its frame, so a registered flag
  // is current whenever it is used
  always_ff @(posedge clk) inverse <= rec_inverse[frame];

  // -j gives (b, -a) and +j gives (-b, a), so only one part is negated.
  // The negation overflows only for -2**17, seen in its top two bits.
  assign source  = inverse ? x.im : x.re;
  assign negated = -19'(source);
  assign over    = negated[17] && !negated[18];
  assign flip    = {negated[18], negated[16:0] | {17{over}}};

  always_ff @(posedge clk) begin
    if (step) begin
      if (!turn) y <= x;
      else if (inverse) y <= {flip, x.re};
      else y <= {x.im, flip};
    end
    sat <= step && turn && rec_real[frame] && over;
  end

endmodule
