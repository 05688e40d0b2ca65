// Phase generator and CORDIC rotator

module phase_rotator
  import sar_pkg::*;
#(
  parameter int CHANNELS = 1,        // interleaved samples that share one phase
  parameter int USER_W   = 1
) (
  input  logic              clk,
  input  logic              rst,

  input  block_coef_t       block_coef,   // latched at sol with the line words
  input  logic              coef_valid,
  output logic              coef_ready,
  input  line_coef_t        coef_data,

  input  logic              in_valid,
  output logic              in_ready,
  input  cplx18_t           in_data,
  input  tag_t              in_tag,
  input  logic [USER_W-1:0] in_user,

  output logic              out_valid,
  input  logic              out_ready,
  output cplx18_t           out_data,
  output tag_t              out_tag,
  output logic [USER_W-1:0] out_user,

  input  logic              abort,
  input  logic [1:0]        abort_block,
  output logic              sat
);

  assign coef_ready = 1'b1;
  assign in_ready   = out_ready;
  assign out_valid  = in_valid;
  assign out_data   = in_data;
  assign out_tag    = in_tag;
  assign out_user   = in_user;
  assign sat        = 1'b0;

endmodule
