// FFT arithmetic helpers

package fft_pkg;

  localparam int DW = 18;

  typedef logic signed [DW-1:0] sample_t;

  // Clamp a wide value to 18 bits. Overflow is read from the top bits, which
  // keeps carry chains out of the test.
  function automatic logic over18(input logic signed [39:0] x);
    return !(&x[39:DW-1] || ~|x[39:DW-1]);
  endfunction

  function automatic sample_t sat18(input logic signed [39:0] x);
    return over18(x) ? {x[39], {(DW-1){!x[39]}}} : x[DW-1:0];
  endfunction

  // negate with -2**17 clamped to 2**17 - 1
  function automatic sample_t neg18(input sample_t x);
    return ~x + sample_t'(x != -18'sd131072);
  endfunction

  // bank store conversion, sat16(round_shift(x)), flag in bit 16
  function automatic logic [16:0] store16(input sample_t x, input int shift);
    logic signed [18:0] r;
    r = shift == 0 ? 19'(x) : (19'(x) + (19'sd1 <<< (shift - 1))) >>> shift;
    if (&r[18:15] || ~|r[18:15]) return {1'b0, r[15:0]};
    return {1'b1, r[18], {15{!r[18]}}};
  endfunction

  // bank load conversion
  function automatic sample_t load18(input logic signed [15:0] x, input int shift);
    return sample_t'(x) <<< shift;
  endfunction

endpackage
