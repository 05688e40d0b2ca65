// Per-sweep range unit

module range_unit
  import sar_pkg::*;
#(
  parameter int                    RANGE_LOG2  = 11,
  parameter logic [RANGE_LOG2-1:0] FWD_SCALE   = '1,
  parameter logic [RANGE_LOG2-1:0] INV_SCALE   = '1,
  parameter int                    STORE_SHIFT = 2
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  output logic              in_ready,
  input  cplx16_t           in_h,
  input  cplx16_t           in_v,
  input  tag_t              in_tag,

  // RVP block words for up to two blocks in flight
  input  block_coef_t [1:0] rvp_coef,
  input  logic [1:0][1:0]   rvp_block,
  input  logic [1:0]        rvp_valid,

  output logic              out_valid,
  input  logic              out_ready,
  output cplx16_t           out_h,
  output cplx16_t           out_v,
  output tag_t              out_tag,

  input  logic              abort,
  input  logic [1:0]        abort_block,
  output logic [15:0]       sat_count
);

  assign in_ready  = out_ready;
  assign out_valid = in_valid;
  assign out_h     = in_h;
  assign out_v     = in_v;
  assign out_tag   = in_tag;
  assign sat_count = '0;

endmodule
