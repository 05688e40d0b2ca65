// SRAM bank controllers and transpose scheduler

module sram_subsys
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10
) (
  input  logic              clk_proc,
  input  logic              rst_proc,
  input  logic              clk_sram,
  input  logic              rst_sram,

  // capture bank writes from the range unit
  input  logic              cap_valid,
  output logic              cap_ready,
  input  cplx16_t           cap_h,
  input  cplx16_t           cap_v,
  input  tag_t              cap_tag,
  input  logic [3:0]        cap_bank,      // bank for each block tag
  input  logic [3:0]        cap_accept,    // block tag accepted, else its samples are dropped
  output logic              cap_done,      // pulse, last line of a block is in its bank
  output logic [1:0]        cap_done_block,

  // pass control
  input  logic              pass_start,    // pulse
  input  logic [1:0]        pass_num,      // 1, 2 or 3
  input  logic              pass_bank,
  input  logic [1:0]        pass_block,
  input  logic [AZ_LOG2-1:0] wrap_line,
  input  logic              pass_abort,    // pulse, stops the pass in flight
  output logic              pass_done,     // pulse, all reads returned and all writes in the bank
  output logic              sram_ready,    // SRAM domain out of reset

  // pass read data to the engines
  output logic              rd_valid,
  input  logic              rd_ready,
  output cplx16_t           rd_h,
  output cplx16_t           rd_v,
  output tag_t              rd_tag,

  // pass write data from the engines
  input  logic              wr_valid,
  output logic              wr_ready,
  input  cplx16_t           wr_h,
  input  cplx16_t           wr_v,
  input  tag_t              wr_tag,

  // status, processing domain
  output logic [3:0][15:0]  parity_errors, // bank A chip 0, A1, B0, B1
  output logic [1:0][15:0]  bank_busy_cycles,

  // bank A pins
  output logic [20:0]       sa_a,
  inout  wire  [71:0]       sa_dq,
  output logic [1:0]        sa_clk,
  output logic              sa_ce_n,
  output logic              sa_we_n,
  output logic              sa_adv,

  // bank B pins
  output logic [20:0]       sb_a,
  inout  wire  [71:0]       sb_dq,
  output logic [1:0]        sb_clk,
  output logic              sb_ce_n,
  output logic              sb_we_n,
  output logic              sb_adv
);

  assign cap_ready        = 1'b1;
  assign cap_done         = 1'b0;
  assign cap_done_block   = '0;
  assign pass_done        = 1'b0;
  assign sram_ready       = 1'b0;
  assign rd_valid         = 1'b0;
  assign rd_h             = '0;
  assign rd_v             = '0;
  assign rd_tag           = '0;
  assign wr_ready         = 1'b1;
  assign parity_errors    = '0;
  assign bank_busy_cycles = '0;
  assign sa_a = '0;  assign sa_clk = '0; assign sa_ce_n = 1'b1; assign sa_we_n = 1'b1; assign sa_adv = 1'b0;
  assign sb_a = '0;  assign sb_clk = '0; assign sb_ce_n = 1'b1; assign sb_we_n = 1'b1; assign sb_adv = 1'b0;

endmodule
