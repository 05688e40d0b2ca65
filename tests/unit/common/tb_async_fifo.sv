// Asynchronous FIFO testbench

module tb_async_fifo;

  localparam int WIDTH = 16;

  logic wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;
  logic [4:0] wr_level, rd_level;
  int errors = 0, received = 0;
  logic [WIDTH-1:0] expect_next = 0;
  int seed = 1;

  always #5   wr_clk = ~wr_clk;
  always #3.7 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (.*);

  // drive the write side at random
  int full_seen = 0;
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) wr_data <= wr_data + 1;
    if (!wr_rst && !wr_ready) full_seen++;
    wr_valid <= ($urandom % 4) != 0;
  end

  // check order on the read side
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data !== expect_next + `PLANT) begin
        errors++;
        if (errors < 5) $display("mismatch: got %0d expected %0d", rd_data, expect_next);
      end
      expect_next <= expect_next + 1;
      received++;
    end
    // stall the reader now and then so the FIFO fills
    rd_ready <= (($time / 3000) % 3 == 1) ? 1'b0 : (($urandom % 3) != 0);
  end

  // no transfer while either side is in reset
  always @(posedge wr_clk) if (wr_rst && wr_ready) begin errors++; $display("wr_ready in reset"); end
  always @(posedge rd_clk) if (rd_rst && rd_valid) begin errors++; $display("rd_valid in reset"); end

  initial begin
    #100 wr_rst = 0; rd_rst = 0;
    #20000;
    $display("received %0d words", received);
    if (received < 1000) begin errors++; $display("too few words"); end
    if (full_seen == 0) begin errors++; $display("never filled"); end
    $display("write side saw full for %0d cycles", full_seen);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
