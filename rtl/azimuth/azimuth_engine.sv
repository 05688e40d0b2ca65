// Azimuth engine

module azimuth_engine
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int                 AZ_LOG2     = 10,
  parameter logic [AZ_LOG2-1:0] FWD_SCALE   = '1,
  parameter logic [AZ_LOG2-1:0] INV_SCALE   = '1,
  parameter int                 LOAD_SHIFT  = 2,
  parameter int                 STORE_SHIFT = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        compress,      // 0 pass 1 forward, 1 pass 3 compression and inverse
  input  block_coef_t block_c,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  line_coef_t  coef_data,

  input  logic        in_valid,
  output logic        in_ready,
  input  cplx16_t     in_data,
  input  tag_t        in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output cplx16_t     out_store,     // pass 1
  output cplx18_t     out_image,     // pass 3
  output tag_t        out_tag,

  input  logic        abort,
  input  logic [1:0]  abort_block,
  output logic [15:0] sat_count
);

  // Pass 1 bypasses the compression rotator. The mode must only change while
  // the engine is empty, which holds between passes.
  cplx18_t load_data, c_data, m_data, f_in_data;
  tag_t    c_tag, m_tag, f_in_tag;
  logic    c_in_ready, c_valid, c_ready, c_coef_ready, c_sat;
  logic    m_valid, m_ready, f_in_valid, f_in_ready;

  assign load_data = {load18(in_data.re, LOAD_SHIFT), load18(in_data.im, LOAD_SHIFT)};

  phase_rotator #(.CHANNELS(1), .USER_W(1)) phase_c (
    .clk(clk), .rst(rst),
    .block_coef(block_c), .coef_valid(coef_valid && compress), .coef_ready(c_coef_ready),
    .coef_data(coef_data),
    .in_valid(in_valid && compress), .in_ready(c_in_ready), .in_data(load_data),
    .in_tag(in_tag), .in_user(1'b0),
    .out_valid(c_valid), .out_ready(c_ready), .out_data(c_data), .out_tag(c_tag), .out_user(),
    .abort(abort), .abort_block(abort_block), .sat(c_sat)
  );

  assign coef_ready = compress && c_coef_ready;
  assign in_ready   = compress ? c_in_ready : m_ready;
  assign c_ready    = compress && m_ready;
  assign m_valid    = compress ? c_valid : in_valid;
  assign m_data     = compress ? c_data : load_data;
  assign m_tag      = compress ? c_tag : in_tag;

  // Register the transform's input. Without it the head enable of the
  // transform's input buffer was placed far from the buffer on two of three
  // seeds and missed 133 MHz.
  stream_register #(.WIDTH($bits(cplx18_t) + $bits(tag_t)), .BLOCK_LSB(LINE_W)) fft_input (
    .clk(clk), .rst(rst),
    .in_valid(m_valid), .in_ready(m_ready), .in_data({m_data, m_tag}),
    .out_valid(f_in_valid), .out_ready(f_in_ready), .out_data({f_in_data, f_in_tag}),
    .abort(abort), .abort_block(abort_block)
  );

  // azimuth transform, forward or inverse
  logic       f_valid, f_ready;
  cplx18_t    f_data;
  tag_t       f_tag;
  logic [7:0] f_sat;

  fft_sdf #(.LOG2N(AZ_LOG2), .CHANNELS(1), .FWD_SCALE(FWD_SCALE), .INV_SCALE(INV_SCALE)) fft (
    .clk(clk), .rst(rst),
    .in_valid(f_in_valid), .in_ready(f_in_ready), .in_data(f_in_data), .in_tag(f_in_tag),
    .in_inverse(compress),
    .out_valid(f_valid), .out_ready(f_ready), .out_data(f_data), .out_tag(f_tag),
    .out_pos(), .out_chan(),
    .abort(abort), .abort_block(abort_block), .sat_events(f_sat)
  );

  // Register the hand-off into the store conversion. Without it the output
  // buffer of the transform and the store's input decision form one path.
  logic    s_valid, s_ready;
  cplx18_t s_data;
  tag_t    s_tag;

  stream_register #(.WIDTH($bits(cplx18_t) + $bits(tag_t)), .BLOCK_LSB(LINE_W)) store_input (
    .clk(clk), .rst(rst),
    .in_valid(f_valid), .in_ready(f_ready), .in_data({f_data, f_tag}),
    .out_valid(s_valid), .out_ready(s_ready), .out_data({s_data, s_tag}),
    .abort(abort), .abort_block(abort_block)
  );

  // store conversion for pass 1, plain samples for pass 3
  logic store_sat;

  fft_store #(.STORE_SHIFT(STORE_SHIFT)) store (
    .clk(clk), .rst(rst),
    .in_valid(s_valid), .in_ready(s_ready), .in_data(s_data), .in_tag(s_tag),
    .out_valid(out_valid), .out_ready(out_ready), .out_store(out_store), .out_image(out_image),
    .out_tag(out_tag),
    .abort(abort), .abort_block(abort_block), .sat(store_sat)
  );

  // saturation count, held at its maximum
  logic [9:0] sat_step;
  assign sat_step = 10'(c_sat) + 10'(f_sat) + 10'(store_sat && !compress);

  always_ff @(posedge clk)
    if (rst) sat_count <= '0;
    else sat_count <= 17'(sat_count) + 17'(sat_step) > 17'hFFFF ? 16'hFFFF : sat_count + 16'(sat_step);

endmodule
