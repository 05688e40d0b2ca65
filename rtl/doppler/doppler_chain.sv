// Doppler-line range chain

module doppler_chain
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int                    RANGE_LOG2  = 11,
  parameter logic [RANGE_LOG2-1:0] SCALE       = '1,
  parameter int                    LOAD_SHIFT  = 2,
  parameter int                    STORE_SHIFT = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  block_coef_t block_a,
  input  block_coef_t block_b,
  input  logic        coef_a_valid,
  output logic        coef_a_ready,
  input  line_coef_t  coef_a_data,
  input  logic        coef_b_valid,
  output logic        coef_b_ready,
  input  line_coef_t  coef_b_data,

  input  logic        in_valid,
  output logic        in_ready,
  input  cplx16_t     in_data,
  input  tag_t        in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output cplx16_t     out_data,
  output tag_t        out_tag,

  input  logic        abort,
  input  logic [1:0]  abort_block,
  output logic [15:0] sat_count
);

  // load conversion and phase A
  cplx18_t load_data, a_data;
  tag_t    a_tag;
  logic    a_valid, a_ready, a_sat;

  assign load_data = {load18(in_data.re, LOAD_SHIFT), load18(in_data.im, LOAD_SHIFT)};

  phase_rotator #(.CHANNELS(1), .USER_W(1)) phase_a (
    .clk(clk), .rst(rst),
    .block_coef(block_a), .coef_valid(coef_a_valid), .coef_ready(coef_a_ready),
    .coef_data(coef_a_data),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(load_data), .in_tag(in_tag),
    .in_user(1'b0),
    .out_valid(a_valid), .out_ready(a_ready), .out_data(a_data), .out_tag(a_tag), .out_user(),
    .abort(abort), .abort_block(abort_block), .sat(a_sat)
  );

  // range transform
  logic       f_valid, f_ready;
  cplx18_t    f_data;
  tag_t       f_tag;
  logic [7:0] f_sat;

  // W_8 takes four multipliers here, which the budget allows, to save logic
  fft_sdf #(
    .LOG2N(RANGE_LOG2), .CHANNELS(1), .FWD_SCALE(SCALE), .INV_SCALE(SCALE), .W8_LOGIC(1'b0),
    .DIRECTION("forward")
  ) fft (
    .clk(clk), .rst(rst),
    .in_valid(a_valid), .in_ready(a_ready), .in_data(a_data), .in_tag(a_tag),
    .in_inverse(1'b0),
    .out_valid(f_valid), .out_ready(f_ready), .out_data(f_data), .out_tag(f_tag),
    .out_pos(), .out_chan(),
    .abort(abort), .abort_block(abort_block), .sat_events(f_sat)
  );

  // Register the stream into the reorder buffer, whose write handshake
  // otherwise runs through the output buffer of the transform.
  localparam int TAG_W = $bits(tag_t);

  logic    s_valid, s_ready;
  cplx18_t s_data;
  tag_t    s_tag;

  stream_slice #(.WIDTH($bits(cplx18_t) + TAG_W), .BLOCK_LSB(TAG_W - 6)) forward_slice (
    .clk(clk), .rst(rst),
    .in_valid(f_valid), .in_ready(f_ready), .in_data({f_data, f_tag}),
    .out_valid(s_valid), .out_ready(s_ready), .out_data({s_data, s_tag}),
    .abort(abort), .abort_block(abort_block)
  );

  // centered order
  logic    c_valid, c_ready;
  cplx18_t c_data;
  tag_t    c_tag;

  fft_reorder #(.LOG2N(RANGE_LOG2), .CHANNELS(1)) reorder (
    .clk(clk), .rst(rst),
    .in_valid(s_valid), .in_ready(s_ready), .in_data(s_data), .in_tag(s_tag),
    .out_valid(c_valid), .out_ready(c_ready), .out_data(c_data), .out_tag(c_tag),
    .out_pos(), .out_chan(),
    .abort(abort), .abort_block(abort_block)
  );

  // Register the centered stream into phase B too. Its coefficient
  // handshake otherwise waits on the pop of the reorder's output buffer.
  logic    centered_valid, centered_ready;
  cplx18_t centered_data;
  tag_t    centered_tag;

  stream_slice #(.WIDTH($bits(cplx18_t) + TAG_W), .BLOCK_LSB(TAG_W - 6)) centered_slice (
    .clk(clk), .rst(rst),
    .in_valid(c_valid), .in_ready(c_ready), .in_data({c_data, c_tag}),
    .out_valid(centered_valid), .out_ready(centered_ready), .out_data({centered_data, centered_tag}),
    .abort(abort), .abort_block(abort_block)
  );

  // phase B
  logic    b_valid, b_ready, b_sat;
  cplx18_t b_data;
  tag_t    b_tag;

  phase_rotator #(.CHANNELS(1), .USER_W(1)) phase_b (
    .clk(clk), .rst(rst),
    .block_coef(block_b), .coef_valid(coef_b_valid), .coef_ready(coef_b_ready),
    .coef_data(coef_b_data),
    .in_valid(centered_valid), .in_ready(centered_ready), .in_data(centered_data),
    .in_tag(centered_tag), .in_user(1'b0),
    .out_valid(b_valid), .out_ready(b_ready), .out_data(b_data), .out_tag(b_tag), .out_user(),
    .abort(abort), .abort_block(abort_block), .sat(b_sat)
  );

  // store conversion
  logic store_sat;

  fft_store #(.STORE_SHIFT(STORE_SHIFT)) store (
    .clk(clk), .rst(rst),
    .in_valid(b_valid), .in_ready(b_ready), .in_data(b_data), .in_tag(b_tag),
    .out_valid(out_valid), .out_ready(out_ready), .out_store(out_data), .out_image(),
    .out_tag(out_tag),
    .abort(abort), .abort_block(abort_block), .sat(store_sat)
  );

  // saturation count, held at its maximum
  logic [9:0] sat_step;
  assign sat_step = 10'(a_sat) + 10'(f_sat) + 10'(b_sat) + 10'(store_sat);

  always_ff @(posedge clk)
    if (rst) sat_count <= '0;
    else sat_count <= 17'(sat_count) + 17'(sat_step) > 17'hFFFF ? 16'hFFFF : sat_count + 16'(sat_step);

endmodule
