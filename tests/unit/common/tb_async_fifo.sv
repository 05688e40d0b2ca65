// Asynchronous FIFO testbench

module tb_async_fifo;

  parameter bit FAST_FLAGS  = 1'b0;
  parameter bit LATE_LEVELS = 1'b0;

  localparam int WIDTH = 16;

  logic wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;
  logic [4:0] wr_level, rd_level;
  int errors = 0, received = 0;
  logic [WIDTH-1:0] expect_next = 0;
  bit writing = 1, reading = 1;

  always #5   wr_clk = ~wr_clk;
  always #3.7 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4), .FAST_FLAGS(FAST_FLAGS), .LATE_LEVELS(LATE_LEVELS)) dut (.*);

  // words accepted and taken so far, the reference for both levels
  int pushed = 0, popped = 0;

  // drive the write side at random
  int full_seen = 0;
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      wr_data <= wr_data + 1;
      pushed  <= pushed + 1;
    end
    if (!wr_rst && !wr_ready) full_seen++;
    wr_valid <= writing && ($urandom % 4) != 0;
  end

  // check order on the read side
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data !== expect_next + `PLANT) begin
        errors++;
        if (errors < 5) $display("mismatch: got %0d expected %0d", rd_data, expect_next);
      end
      expect_next <= expect_next + 1;
      popped      <= popped + 1;
      received++;
    end
    // stall the reader now and then so the FIFO fills
    rd_ready <= reading && ((($time / 3000) % 3 == 1) ? 1'b0 : (($urandom % 3) != 0));
  end

  // The read level must never count a word that is not there, and the
  // write level must never count a free entry that is not free. The word
  // in the output register has left the memory, so it holds no entry.
  int rd_over = 0, wr_under = 0;
  always @(posedge rd_clk)
    if (!rd_rst && int'(rd_level) > pushed - popped) begin
      rd_over++;
      if (rd_over < 5) $display("read level %0d above the %0d words held", rd_level, pushed - popped);
    end
  always @(posedge wr_clk)
    if (!wr_rst && int'(wr_level) < pushed - popped - int'(rd_valid)) begin
      wr_under++;
      if (wr_under < 5) $display("write level %0d below the %0d entries held", wr_level, pushed - popped - int'(rd_valid));
    end

  // no transfer while either side is in reset
  always @(posedge wr_clk) if (wr_rst && wr_ready) begin errors++; $display("wr_ready in reset"); end
  always @(posedge rd_clk) if (rd_rst && rd_valid) begin errors++; $display("rd_valid in reset"); end

  int checks = 0, failures = 0;
  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) $display("  pass %s", what);
    else begin failures++; $display("FAIL %s", what); end
  endtask

  initial begin
    $display("FAST_FLAGS %0d, LATE_LEVELS %0d", FAST_FLAGS, LATE_LEVELS);
    #100 wr_rst = 0; rd_rst = 0;
    #20000;

    // stop both sides, then the levels must settle on the words held
    writing = 0;
    reading = 0;
    #200;
    $display("received %0d words, %0d held, read level %0d, write level %0d",
             received, pushed - popped, rd_level, wr_level);
    $display("write side saw full for %0d cycles", full_seen);
    check(errors == 0, "data in order, no transfer in reset");
    check(received >= 1000, "at least 1000 words");
    check(full_seen > 0, "write side filled");
    check(rd_over == 0, "read level never above the words held");
    check(wr_under == 0, "write level never below the entries held");
    check(int'(rd_level) == pushed - popped && int'(wr_level) == pushed - popped - int'(rd_valid),
          "levels settle on the words held");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
