// Motion compensation records

module motion_comp
  import sar_pkg::*;
#(
  parameter int AZ_LOG2 = 10
) (
  input  logic                    clk,            // processing clock
  input  logic                    rst,

  // record window of the register port
  input  logic                    record_valid,
  input  logic [2:0]              record_index,
  input  logic [31:0]             record_data,
  input  logic                    frame_start,
  input  logic                    frame_end,

  // registers 040h to 046h and their reports
  output logic [6:0][31:0]        registers,
  input  logic [4:0]              counter_clear,
  input  logic                    frame_over,
  input  logic [15:0]             frame_address,
  output logic                    refuse_valid,
  input  logic                    refuse_ready,
  output logic [31:0]             refuse_data,
  output logic                    dropped,

  // sequencer
  input  logic                    slot,
  input  logic [15:0]             slot_number,
  input  logic                    slot_armed,
  input  logic                    slot_compensated,
  input  logic                    void_valid,
  input  logic [15:0]             void_number,
  output logic                    miss,
  input  logic                    miss_ready,
  output logic [15:0]             miss_number,
  output logic [AZ_LOG2-1:0]      miss_sweep,
  output logic                    miss_range,

  // range unit
  input  logic                    sweep_end,
  input  tag_t                    sweep_end_tag,
  input  block_coef_t [1:0]       rvp_coef,
  input  logic [1:0][1:0]         rvp_block,
  input  logic [1:0]              rvp_valid,
  output line_coef_t [1:0]        sum_words,
  output logic [1:0][1:0]         sum_block,
  output logic [1:0][AZ_LOG2-1:0] sum_line,
  output logic [1:0]              sum_valid,
  input  logic                    abort,
  input  logic [1:0]              abort_block
);

  assign registers = '0;
  assign refuse_valid = 1'b0;
  assign refuse_data = '0;
  assign dropped = 1'b0;
  assign miss = 1'b0;
  assign miss_number = '0;
  assign miss_sweep = '0;
  assign miss_range = 1'b0;
  assign sum_words = '0;
  assign sum_block = '0;
  assign sum_line = '0;
  assign sum_valid = '0;

endmodule
