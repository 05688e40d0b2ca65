// Stream register testbench

module tb_stream_register;

  localparam int WIDTH  = 20;     // block tag in bits 1:0, sequence number above
  localparam int WORDS  = 6000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic             in_valid = 1'b0, in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid, out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic             abort = 1'b0;
  logic [1:0]       abort_block = '0;

  stream_register #(.WIDTH(WIDTH), .BLOCK_LSB(0)) dut (.*);

  // sent words and the blocks they belong to
  int  sent_block [$];
  bit  block_aborted [int];
  bit  block_closed [int];
  int  errors = 0, received = 0, sent = 0, aborts = 0, resets = 0, next_expect = 0;
  int  block = 0, left = 0;
  int  in_prob, out_prob, seed;
  bit  rst_seen = 1'b0, in_fired = 1'b0;

  task automatic fail(string text);
    if (errors < 10) $display("  error: %s", text);
    errors++;
  endtask

  // Outputs come in order. Words of an aborted block may be missing, and none
  // may leave after the edge that took its abort.
  always @(posedge clk) begin
    int seq;
    rst_seen <= rst;
    in_fired <= in_valid && in_ready;
    if (rst && rst_seen && (in_ready || out_valid)) fail("port active in reset");
    if (out_valid && out_ready) begin
      seq = int'(out_data[WIDTH-1:2]);
      while (next_expect < seq && block_aborted.exists(sent_block[next_expect])) next_expect++;
      if (seq != next_expect || seq >= sent_block.size())
        fail($sformatf("word %0d out, expected %0d", seq, next_expect));
      else if (block_closed.exists(sent_block[seq]))
        fail($sformatf("word %0d of aborted block %0d left after the abort", seq, sent_block[seq]));
      next_expect = seq + 1;
      received++;
    end
    if (abort)
      foreach (block_aborted[b]) if (2'(b) == abort_block) block_closed[b] = 1;
    if (rst && !rst_seen)
      foreach (block_aborted[b]) block_closed[b] = 1;
  end

  task automatic start_block();
    block++;
    left = $urandom_range(1, 24);
  endtask

  initial begin
    int victim;
    if (!$value$plusargs("in=%d", in_prob)) in_prob = 70;
    if (!$value$plusargs("out=%d", out_prob)) out_prob = 60;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    left = $urandom_range(1, 24);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sent < WORDS) begin
      @(negedge clk);
      abort = 1'b0;
      if (in_fired) begin
        in_valid = 1'b0;
        sent++;
        left--;
        if (left == 0) start_block();
      end

      // abort the block being sent or the one before it, then skip to the next
      if ($urandom_range(99) < 3) begin
        victim = block - int'($urandom_range(1) && block > 0);
        abort = 1'b1;
        abort_block = 2'(victim);
        block_aborted[victim] = 1;
        for (int b = victim - 4; b >= 0; b -= 4) block_aborted[b] = 1;
        if (victim == block) begin
          start_block();
          in_valid = 1'b0;
        end
        aborts++;
      end

      // reset once in mid-traffic, which voids every block so far
      if (sent >= WORDS / 2 && resets == 0 && !abort) begin
        for (int b = 0; b <= block; b++) block_aborted[b] = 1;
        rst = 1'b1;
        in_valid = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        resets++;
        start_block();
      end

      if (!in_valid && $urandom_range(99) < in_prob) begin
        in_valid = 1'b1;
        in_data = {18'(sent_block.size()), 2'(block)};
        sent_block.push_back(block);
      end
      out_ready = ($urandom_range(99) < out_prob);
    end
    in_valid = 1'b0;
    repeat (40) begin
      @(negedge clk);
      out_ready = 1'b1;
    end

    for (int k = next_expect; k < sent; k++)
      if (!block_aborted.exists(sent_block[k])) begin
        fail($sformatf("word %0d of block %0d never came out", k, sent_block[k]));
        break;
      end
    $display("  %0d words sent, %0d out, %0d aborts, %0d resets, %0d errors", sent, received, aborts,
             resets, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
