// Range unit input hold at a block change

module tb_hold;
  import sar_pkg::*;

  parameter int RANGE_LOG2 = 11;
  parameter int LINES      = 3;
  parameter int PERIOD     = 10000;
  parameter int PAIR_GAP   = 4;
  parameter int REPORT     = 100;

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

  // The window source runs free of in_ready, like the capture unit, and the
  // backlog stands for its FIFO.
  localparam int TOTAL = 2 * LINES * N;

  int sent = 0, taken = 0, backlog, worst_backlog = 0;
  longint start_cycle;

  function automatic longint due(input int index);
    return start_cycle + longint'(index / N) * PERIOD + longint'(index % N) * PAIR_GAP;
  endfunction

  function automatic tag_t tag_of(input int index);
    int k = index / N, p = index % N;
    return '{sob: k % LINES == 0, eob: k % LINES == LINES - 1, sol: p == 0, eol: p == N - 1,
             block: 2'(k / LINES), line: LINE_W'(k % LINES)};
  endfunction

  assign backlog  = sent - taken;
  assign in_valid = backlog > 0;
  assign in_tag   = tag_of(taken);
  assign in_h     = {16'(taken % N), 16'(taken / N)};
  assign in_v     = {16'(taken / N), 16'(taken % N)};

  always @(posedge clk) begin
    if (in_valid && in_ready) taken <= taken + 1;
    if (!rst && sent < TOTAL && cycle >= due(sent)) sent <= sent + 1;
    if (backlog > worst_backlog) worst_backlog = backlog;
  end

  // note when each internal handshake last fell
  localparam int WATCHED = 12;
  logic   [WATCHED-1:0] level;
  longint fell [WATCHED];
  string  names [WATCHED] = '{
    "pair free", "forward in_ready", "forward take", "forward no dummy",
    "forward out_valid", "slice in_ready", "reorder in_ready", "reorder out_valid",
    "rotator in_ready", "rotator out_valid", "inverse in_ready", "inverse out_valid"};

  assign level = {dut.inv_valid, dut.rot_ready, dut.rot_valid, dut.rvp_in_ready, dut.ctr_valid,
                  dut.slice_ready, dut.fwd_out_ready, dut.fwd_valid, !dut.fft_forward.fill,
                  dut.fft_forward.take, dut.fwd_ready, dut.pair_free};

  logic [WATCHED-1:0] level_q;
  always @(posedge clk) begin
    for (int i = 0; i < WATCHED; i++)
      if (level_q[i] && !level[i]) fell[i] = cycle;
    level_q <= level;
  end

  // log every in_ready low run with a waiting pair above REPORT clocks
  longint hold_start = -1;
  int     holds = 0;
  string  snapshot;
  always @(posedge clk) begin
    if (!rst && in_valid && !in_ready && hold_start < 0) begin
      hold_start = cycle;
      snapshot = $sformatf("    at the start: pair %0d (line %0d sample %0d), forward flush %0b drain %0b fill %0b\n",
                           taken, taken / N, taken % N, dut.fft_forward.flush,
                           dut.fft_forward.drain, dut.fft_forward.fill);
      for (int i = 0; i < WATCHED; i++)
        snapshot = {snapshot, $sformatf("    %-18s %0b, last fell at %0d\n", names[i], level[i], fell[i])};
    end
    if (hold_start >= 0 && in_ready) begin
      if (cycle - hold_start > REPORT) begin
        holds++;
        $display("[%0d] HOLD %0d clocks (%0.2f us) from %0d, backlog %0d pairs\n%s",
                 cycle, cycle - hold_start, real'(cycle - hold_start) / 100.0, hold_start,
                 backlog, snapshot);
      end
      hold_start = -1;
    end
  end

  // note window starts and frame openings in both transforms
  always @(posedge clk) begin
    if (!rst && sent < TOTAL && cycle == due(sent) && sent % N == 0)
      $display("[%0d] window of line %0d starts", cycle, sent / N);
    if (dut.fft_forward.step && dut.fft_forward.at_start && dut.fft_forward.dummy)
      $display("[%0d] forward dummy frame opens", cycle);
    if (dut.fft_forward.step && dut.fft_forward.at_start && dut.fft_forward.take)
      $display("[%0d] forward frame opens, line %0d", cycle, dut.fft_forward.head.tag.line);
    if (dut.fft_inverse.step && dut.fft_inverse.at_start && dut.fft_inverse.dummy)
      $display("[%0d] inverse dummy frame opens", cycle);
    if (dut.fft_inverse.step && dut.fft_inverse.at_start && dut.fft_inverse.take)
      $display("[%0d] inverse frame opens, line %0d", cycle, dut.fft_inverse.head.tag.line);
  end

  initial begin
    for (int i = 0; i < WATCHED; i++) fell[i] = -1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    start_cycle = cycle + 10;
    wait (taken == TOTAL);
    repeat (3 * 2 * N + 1000) @(posedge clk);
    $display("holds above %0d clocks: %0d, worst backlog %0d pairs (%0.2f us at %0d clocks a pair)",
             REPORT, holds, worst_backlog, real'(worst_backlog * PAIR_GAP) / 100.0, PAIR_GAP);
    $finish;
  end
endmodule
