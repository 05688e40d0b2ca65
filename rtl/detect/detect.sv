// Detection, looks and log scale

module detect
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10
) (
  input  logic       clk,
  input  logic       rst,

  input  logic [9:0] log_offset,
  input  logic [7:0] log_gain,

  input  logic       in_valid,
  output logic       in_ready,
  input  cplx18_t    in_data,
  input  tag_t       in_tag,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_pixel,
  output tag_t       out_tag,

  input  logic       abort,
  input  logic [1:0] abort_block
);

  assign in_ready  = 1'b1;
  assign out_valid = 1'b0;
  assign out_pixel = '0;
  assign out_tag   = '0;

endmodule
