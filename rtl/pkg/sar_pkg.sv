// Focuser package

package sar_pkg;

  // full-size geometry
  localparam int RANGE_LOG2_FULL = 11;
  localparam int AZ_LOG2_FULL    = 10;
  localparam int SWEEP_SAMPLES_FULL = 2500;

  // address and line fields
  localparam int LINE_W = 11;
  localparam int ADDR_W = 21;

  // sample formats
  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } cplx16_t;

  typedef struct packed {
    logic signed [17:0] re;
    logic signed [17:0] im;
  } cplx18_t;

  // stream side band, one per sample
  typedef struct packed {
    logic              sob;    // first line of block or pass
    logic              eob;    // last line of block or pass
    logic              sol;    // first sample of line
    logic              eol;    // last sample of line
    logic [1:0]        block;  // block tag, block number mod 4
    logic [LINE_W-1:0] line;   // sweep, Doppler line or range line
  } tag_t;

  // phase generator words
  localparam int COEF_W  = 40;
  localparam int PHASE_W = 52;
  localparam int ANGLE_W = 20;

  typedef struct packed {
    logic signed [COEF_W-1:0] p2;
    logic signed [COEF_W-1:0] p1;
    logic signed [COEF_W-1:0] p0;
  } line_coef_t;

  typedef struct packed {
    logic signed [COEF_W-1:0] b4;
    logic signed [COEF_W-1:0] b3;
    logic signed [COEF_W-1:0] b2;
    logic signed [COEF_W-1:0] b1;
    logic signed [COEF_W-1:0] b0;
  } block_coef_t;

  // SRAM word, one chip
  typedef struct packed {
    logic [3:0]  parity;   // odd parity per byte, bit k covers data[8k+7:8k]
    logic [31:0] data;     // {re, im}
  } sram_word_t;

  function automatic logic [3:0] byte_parity(input logic [31:0] d);
    for (int k = 0; k < 4; k++) byte_parity[k] = ~^d[8*k +: 8];
  endfunction

  function automatic logic [ADDR_W-1:0] bitrev(input logic [ADDR_W-1:0] x, input int bits);
    bitrev = '0;
    for (int k = 0; k < ADDR_W; k++)
      if (k < bits) bitrev[k] = x[bits-1-k];
  endfunction

endpackage
