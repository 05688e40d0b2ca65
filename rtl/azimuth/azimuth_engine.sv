// Azimuth engine

module azimuth_engine
  import sar_pkg::*;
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

  assign coef_ready = 1'b1;
  assign in_ready   = out_ready;
  assign out_valid  = in_valid;
  assign out_store  = in_data;
  assign out_image  = '0;
  assign out_tag    = in_tag;
  assign sat_count  = '0;

endmodule
