// SRAM subsystem on its pins

module sram_pin_top (
  input  logic clk_proc, input logic clk_sram, input logic rst_n, input logic sa_clk_ret, sb_clk_ret,
  output logic probe,
  output logic [20:0] sa_a, inout wire [71:0] sa_dq, output logic [1:0] sa_clk, output logic sa_ce_n, sa_we_n, sa_adv,
  output logic [20:0] sb_a, inout wire [71:0] sb_dq, output logic [1:0] sb_clk, output logic sb_ce_n, sb_we_n, sb_adv
);
  import sar_pkg::*;
  logic [255:0] lfsr;
  // drive the processing ports from a shift register
  always_ff @(posedge clk_proc) lfsr <= {lfsr[254:0], lfsr[255] ^ lfsr[253] ^ lfsr[250] ^ lfsr[245] ^ !rst_n};
  logic cap_ready, cap_done, pass_done, sram_ready, rd_valid, wr_ready;
  logic [1:0] cap_done_block; cplx16_t rd_h, rd_v; tag_t rd_tag;
  logic [3:0][15:0] parity_errors; logic [1:0][15:0] busy;
  sram_subsys #(.RANGE_LOG2(11), .AZ_LOG2(10)) u (
    .clk_proc, .rst_proc(!rst_n), .clk_sram, .rst_sram(!rst_n), .arst_sram(!rst_n),
    .cap_valid(lfsr[0]), .cap_ready, .cap_h(lfsr[40:9]), .cap_v(lfsr[72:41]), .cap_tag(lfsr[89:73]),
    .cap_bank(lfsr[93:90]), .cap_accept(lfsr[97:94]), .cap_done, .cap_done_block,
    .pass_start(lfsr[98]), .pass_num(lfsr[100:99]), .pass_bank(lfsr[101]), .pass_block(lfsr[103:102]),
    .wrap_line(lfsr[113:104]), .pass_abort(lfsr[114] & lfsr[115] & lfsr[116]), .pass_done, .sram_ready,
    .rd_valid, .rd_ready(lfsr[117]), .rd_h, .rd_v, .rd_tag,
    .wr_valid(lfsr[118]), .wr_ready, .wr_h(lfsr[150:119]), .wr_v(lfsr[182:151]), .wr_tag(lfsr[199:183]),
    .parity_errors, .bank_busy_cycles(busy),
    .sa_clk_ret, .sb_clk_ret, .sa_a, .sa_dq, .sa_clk, .sa_ce_n, .sa_we_n, .sa_adv, .sb_a, .sb_dq, .sb_clk, .sb_ce_n, .sb_we_n, .sb_adv);
  // fold every output into one pin so that nothing is removed
  always_ff @(posedge clk_proc) probe <= ^{cap_ready, cap_done, cap_done_block, pass_done, sram_ready, rd_valid, rd_h, rd_v, rd_tag, wr_ready, parity_errors, busy};
endmodule
