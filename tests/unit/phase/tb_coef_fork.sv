// Coefficient fork testbench

module tb_coef_fork;

  localparam int WIDTH     = 16;
  localparam int CONSUMERS = 2;
  localparam int WORDS     = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                                  in_valid = 1'b0, in_ready;
  logic [WIDTH-1:0]                      in_data = '0;
  logic [CONSUMERS-1:0]                  out_valid, out_ready = '0;
  logic [CONSUMERS-1:0][WIDTH-1:0]       out_data;
  logic                                  abort = 1'b0;

  coef_fork #(.WIDTH(WIDTH), .CONSUMERS(CONSUMERS)) dut (.*);

  // Words carry an epoch in the top four bits and a count below. An abort
  // starts a new epoch at count zero, as the store restarts its stream.
  int errors = 0, delivered = 0, aborts = 0, resets = 0;
  int epoch = 0, sent = 0;
  int expect_count [CONSUMERS];
  int expect_epoch [CONSUMERS];
  int in_prob, out_prob, abort_prob, seed;
  bit rst_seen = 1'b0;

  task automatic fail(string text);
    if (errors < 10) $display("  error: %s", text);
    errors++;
  endtask

  // consumers
  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen && (in_ready || out_valid != '0)) fail("port active in reset");
    for (int k = 0; k < CONSUMERS; k++)
      if (out_valid[k] && out_ready[k]) begin
        int got_epoch, got_count;
        got_epoch = int'(out_data[k][WIDTH-1 -: 4]);
        got_count = int'(out_data[k][WIDTH-5:0]);
        if (got_epoch != expect_epoch[k] || got_count != expect_count[k])
          fail($sformatf("consumer %0d got word %0d.%0d, expected %0d.%0d", k, got_epoch, got_count,
                         expect_epoch[k], expect_count[k]));
        expect_count[k] = got_count + 1;
        delivered++;
      end
  end

  // source and aborts
  initial begin
    if (!$value$plusargs("in=%d", in_prob)) in_prob = 70;
    if (!$value$plusargs("out=%d", out_prob)) out_prob = 50;
    if (!$value$plusargs("abort=%d", abort_prob)) abort_prob = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (expect_count[k]) begin
      expect_count[k] = 0;
      expect_epoch[k] = 0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sent < WORDS) begin
      @(negedge clk);
      if (abort) begin
        abort = 1'b0;
        in_valid = 1'b0;
        in_data = {4'(epoch), {(WIDTH-4){1'b0}}};
      end else if (in_fired) begin
        in_valid = 1'b0;
        sent++;
        in_data[WIDTH-5:0] = in_data[WIDTH-5:0] + 1'b1;
      end

      // Abort with the old word still offered, as the store does on the
      // abort clock, and expect the new epoch from the next clock on.
      if ($urandom_range(999) < abort_prob * 10) begin
        abort = 1'b1;
        aborts++;
        epoch = (epoch + 1) % 16;
        new_epoch();
      end

      // reset in mid-traffic, once, and expect the new epoch after its first edge
      if (sent >= WORDS / 2 && resets == 0 && !abort) begin
        rst = 1'b1;
        in_valid = 1'b0;
        @(negedge clk);
        epoch = (epoch + 1) % 16;
        new_epoch();
        in_data = {4'(epoch), {(WIDTH-4){1'b0}}};
        repeat (3) @(negedge clk);
        rst = 1'b0;
        resets++;
      end

      if (!in_valid) in_valid = ($urandom_range(99) < in_prob);
      for (int k = 0; k < CONSUMERS; k++) out_ready[k] = ($urandom_range(99) < out_prob);
    end
    in_valid = 1'b0;
    repeat (20) begin
      @(negedge clk);
      out_ready = '1;
    end

    // every consumer must have every word of the last epoch
    foreach (expect_count[k])
      if (expect_count[k] != int'(in_data[WIDTH-5:0]))
        fail($sformatf("consumer %0d ends at word %0d of %0d", k, expect_count[k], in_data[WIDTH-5:0]));
    $display("  %0d words sent, %0d delivered, %0d aborts, %0d resets, %0d errors", sent, delivered,
             aborts, resets, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  // source handshake seen at the edge
  logic in_fired = 1'b0;
  always @(posedge clk) in_fired <= in_valid && in_ready;

  function automatic void new_epoch();
    foreach (expect_count[k]) begin
      expect_count[k] = 0;
      expect_epoch[k] = epoch;
    end
  endfunction

endmodule
