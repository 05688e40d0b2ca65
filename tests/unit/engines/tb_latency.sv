// Range unit window end to rotator load

module tb_latency;
  import sar_pkg::*;

  parameter int RANGE_LOG2 = 11;
  parameter int LINES      = 8;

  localparam int N = 1 << RANGE_LOG2;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  logic        in_valid, in_ready, out_valid;
  cplx16_t     in_h, in_v, out_h, out_v;
  tag_t        in_tag, out_tag;
  logic [15:0] sat_count;

  range_unit #(.RANGE_LOG2(RANGE_LOG2), .ABORT_COPIES(7)) dut (
    .clk, .rst, .in_valid, .in_ready, .in_h, .in_v, .in_tag,
    .rvp_coef('0), .rvp_block('0), .rvp_valid('0),
    .sum_words('0), .sum_block('0), .sum_line('0), .sum_valid('0),
    .out_valid, .out_ready(1'b1), .out_h, .out_v, .out_tag,
    .abort('0), .abort_block('0), .sat_count
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // note each line's window end and the rotator's first sample
  longint window_end[LINES], rotator_start[LINES];
  int     pair_gap, window_gap;

  function automatic int line_index(input tag_t tag);
    return 4 * int'(tag.block) + int'(tag.line[1:0]);
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready && in_tag.eol) window_end[line_index(in_tag)] = cycle;
    if (dut.rot_in_valid && dut.rvp_in_ready && dut.rot_in_tag.sol)
      rotator_start[line_index(dut.rot_in_tag)] = cycle;
  end

  initial begin
    if (!$value$plusargs("pair_gap=%d", pair_gap)) pair_gap = 3;
    if (!$value$plusargs("window_gap=%d", window_gap)) window_gap = 0;
    for (int k = 0; k < LINES; k++) begin
      window_end[k]    = -1;
      rotator_start[k] = -1;
    end
    in_valid = 1'b0;
    in_h     = '0;
    in_v     = '0;
    in_tag   = '0;

    // release reset
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // send blocks of four lines, the last with eob
    for (int k = 0; k < LINES; k++) begin
      for (int p = 0; p < N; p++) begin
        in_valid <= 1'b1;
        in_h     <= {16'(p), 16'(k)};
        in_v     <= {16'(k), 16'(p)};
        in_tag   <= '{sob: k % 4 == 0, eob: k % 4 == 3, sol: p == 0, eol: p == N - 1,
                      block: 2'(k / 4), line: LINE_W'(k % 4)};
        do @(posedge clk); while (!(in_valid && in_ready));
        in_valid <= 1'b0;
        repeat (pair_gap) @(posedge clk);
      end
      repeat (window_gap) @(posedge clk);
    end

    // drain and report
    repeat (6 * N + 1000) @(posedge clk);
    for (int k = 0; k < LINES; k++)
      $display("line %0d window_end %0d rotator_start %0d before %0d", k, window_end[k],
               rotator_start[k], k >= 2 ? rotator_start[k-2] : -1);
    $finish;
  end
endmodule
