// Read capture FIFO read offset

`timescale 1ns / 1ps

module read_offset_tb;

  localparam real PERIOD = 6.25;

  logic       clk_return = 1'b1, clk = 1'b0, rst = 1'b1;
  logic [7:0] in_data = '0;
  logic [7:0] read_data;
  logic       started;

  sram_read_fifo #(.WIDTH(8), .GROUP_W(4)) dut (
    .clk_return(clk_return), .in_data(in_data), .clk(clk), .rst(rst), .read_data(read_data), .started(started)
  );

  // clocks, SRAM clock delayed by the phase under test
  real phase;

  initial forever #(PERIOD / 2) clk_return = ~clk_return;

  initial begin
    if (!$value$plusargs("phase=%f", phase)) phase = 1.0;
    #(phase);
    forever #(PERIOD / 2) clk = ~clk;
  end

  // number every written word and note when it was written
  real written [256];

  always @(negedge clk_return) begin
    written[in_data] = $realtime;
    #0.1 in_data <= in_data + 1'b1;
  end

  // edge that sets running, and SRAM edge on which the first stage takes it
  real set_time = -1.0, taken_time = -1.0;

  always @(negedge clk_return) begin
    #0.01;
    if (set_time < 0 && !rst && dut.running === 1'b1) set_time = $realtime - 0.01;
  end

  always @(posedge clk) begin
    #0.01;
    if (taken_time < 0 && dut.u_running.chain[0] === 1'b1) taken_time = $realtime - 0.01;
  end

  // Resolve the start a cycle late with +late, which adds one period. +plant
  // resolves late but expects the normal offset, so the bench must fail.
  real offset = 2 * PERIOD;

  initial begin
    if ($test$plusargs("late") || $test$plusargs("plant")) dut.late_resolution = 1'b1;
    if ($test$plusargs("late")) offset = 3 * PERIOD;
  end

  // Check every word from the second started cycle on. The first one comes from
  // the read pointer held at 1, only one period and a little after its write,
  // and the bank reads no data until it trains, 16 cycles after the start.
  int  reads = 0, errors = 0;
  real interval;

  always @(posedge clk) begin
    #0.01;
    if (started && dut.group_start[0]) begin
      reads++;
      interval = $realtime - 0.01 - written[read_data];
      if (reads > 1 && (interval - (taken_time - set_time + offset) > 0.001 ||
                        interval - (taken_time - set_time + offset) < -0.001 || interval < 2 * PERIOD)) begin
        if (errors < 4)
          $display("error: word %0d read %0.3f ns after its write, expected %0.3f", read_data, interval,
                   taken_time - set_time + offset);
        errors++;
      end
    end
  end

  initial begin
    #50 rst = 1'b0;
    #400;
    if (reads < 40) begin
      $display("error: only %0d reads", reads);
      errors++;
    end
    $display("phase %0.2f ns: first stage %0.3f ns after the write side starts, words read %0.3f ns after their write, %0d reads, %0d errors",
             phase, taken_time - set_time, taken_time - set_time + offset, reads, errors);
    $finish;
  end

endmodule
