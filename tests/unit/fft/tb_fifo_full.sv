// Stream FIFO full check

module tb_fifo_full;
  parameter int OVERFILL = 0;

  localparam int DEPTH_LOG2 = 2;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  logic                push, out_valid;
  logic [7:0]          push_data, out_data;
  logic [DEPTH_LOG2:0] level;

  fft_fifo #(.WIDTH(8), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .clk, .rst, .push, .push_data, .push_block(2'd0), .level,
    .out_valid, .out_ready(1'b0), .out_data, .kill(1'b0), .kill_block(2'd0)
  );

  initial begin
    push      = 1'b0;
    push_data = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // fill with the output held, one push too many when asked
    for (int k = 0; k < (1 << DEPTH_LOG2) + OVERFILL; k++) begin
      push      <= 1'b1;
      push_data <= 8'(k);
      @(posedge clk);
    end
    push <= 1'b0;
    repeat (2) @(posedge clk);

    if (level != (DEPTH_LOG2+1)'(1 << DEPTH_LOG2) || !out_valid || out_data != 8'd0)
      $fatal(1, "tb_fifo_full: level %0d, head %0d", level, out_data);
    $display("tb_fifo_full: filled to %0d", level);
    $finish;
  end
endmodule
