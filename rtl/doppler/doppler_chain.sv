// Doppler-line range chain

module doppler_chain
  import sar_pkg::*;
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

  assign coef_a_ready = 1'b1;
  assign coef_b_ready = 1'b1;
  assign in_ready     = out_ready;
  assign out_valid    = in_valid;
  assign out_data     = in_data;
  assign out_tag      = in_tag;
  assign sat_count    = '0;

endmodule
