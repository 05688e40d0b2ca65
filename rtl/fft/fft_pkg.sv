// FFT arithmetic helpers

package fft_pkg;

  localparam int DW = 18;

  typedef logic signed [DW-1:0] sample_t;

  // clamp a wide value to 18 bits
  function automatic sample_t sat18(input logic signed [39:0] x);
    if (x > 40'sd131071) return 18'sd131071;
    if (x < -40'sd131072) return -18'sd131072;
    return x[DW-1:0];
  endfunction

  function automatic logic over18(input logic signed [39:0] x);
    return x > 40'sd131071 || x < -40'sd131072;
  endfunction

  // negate with -2**17 clamped to 2**17 - 1
  function automatic sample_t neg18(input sample_t x);
    return ~x + sample_t'(x != -18'sd131072);
  endfunction

  // bank store conversion, sat16(round_shift(x)), flag in bit 16
  function automatic logic [16:0] store16(input sample_t x, input int shift);
    logic signed [18:0] r;
    r = shift == 0 ? 19'(x) : (19'(x) + (19'sd1 <<< (shift - 1))) >>> shift;
    if (r > 19'sd32767) return {1'b1, 16'sd32767};
    if (r < -19'sd32768) return {1'b1, -16'sd32768};
    return {1'b0, r[15:0]};
  endfunction

  // bank load conversion
  function automatic sample_t load18(input logic signed [15:0] x, input int shift);
    return sample_t'(x) <<< shift;
  endfunction

endpackage
