// Stream FIFO testbench

module tb_stream_fifo #(
  parameter int    WIDTH      = 32,
  parameter int    DEPTH_LOG2 = 5,
  parameter string RAM_STYLE  = "auto"
);

  localparam int DEPTH   = 2**DEPTH_LOG2;
  localparam int SEQ_W   = WIDTH < 16 ? WIDTH : 16;
  localparam int LATENCY = 8;      // clocks a live entry may take to reach a free output

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst = 1'b1;
  logic             wr_valid = 1'b0, wr_alive = 1'b0;
  logic [1:0]       wr_block = '0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid, rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             kill = 1'b0;
  logic [1:0]       kill_block = '0;
  logic [1:0]       retire;

`ifdef RAM_STYLE_PORT
  stream_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .RAM_STYLE(RAM_STYLE)) dut (.*);
`else
  stream_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);
`endif

  // Reference model
  // The queue holds the written entries in write order. Entries written dead
  // or killed are skipped at delivery but stay until retire shows that they
  // have left, so they count as ahead of the next live entry for the latency
  // bound, which allows one clock for each.
  typedef struct packed {
    logic             live;
    logic [1:0]       block;
    logic [WIDTH-1:0] data;
  } entry_t;

  entry_t queue [$];
  int     live_count = 0;

  function automatic int first_live();
    foreach (queue[i]) if (queue[i].live) return i;
    return -1;
  endfunction

  int errors = 0;

  task automatic fail(string text);
    if (errors < 10) $display("  error: %s", text);
    errors++;
  endtask

  // Run settings
  int seed, cycles, resets, in_base, out_base, kill_prob, dead_prob;
  int in_prob, out_prob, segment_left = 0;

  // Writer credits and counts since the last reset
  int credits = DEPTH, written = 0, delivered = 0, retired = 0;

  // Totals over the run
  int total_written = 0, total_delivered = 0, killed = 0, kills = 0;
  int full_seen = 0, held_kills = 0, same_edge_kills = 0, double_retires = 0;
  int after_reset_writes = 0, reset_count = 0, drains = 0;

  int  stall = 0;
  bit  late = 1'b0;
  bit  reset_edge = 1'b1;       // the edge before this cycle had rst
  bit  held = 1'b0;             // the output word was held over the edge, not killed
  int  sequence_number = 0;
  int  block = 0;
  bit  overdrawn = 1'b0;

  // Check what the FIFO shows after an edge
  task automatic check_outputs();
    int head, left;

    if (reset_edge) begin
      if (retire != 2'd0) fail($sformatf("retire %0d after a reset edge", retire));
      if (rd_valid)       fail("output valid after a reset edge");
      return;
    end

    // return credits
    if (retire == 2'd3) fail("retire 3");
    if (retire == 2'd2) double_retires++;
    credits += int'(retire);
    retired += int'(retire);
    if (credits > DEPTH)
      fail($sformatf("%0d credits returned for %0d writes", retired, written));
    if (retired < delivered)
      fail($sformatf("%0d entries delivered but %0d retired one edge later", delivered, retired));
    if (DEPTH - credits < live_count)
      fail($sformatf("%0d credits outstanding with %0d live entries held", DEPTH - credits, live_count));

    // forget dead entries that have left, oldest first
    left = 0;
    while (queue.size() > DEPTH - credits && queue.size() > 0 && !queue[0].live) begin
      void'(queue.pop_front());
      left++;
    end

    // compare the output word with the oldest live entry
    head = first_live();
    if (rd_valid) begin
      if (head < 0)
        fail("output valid with no live entry written");
      else if (rd_data !== queue[head].data)
        fail($sformatf("output %h, expected %h (entry %0d of %0d in the model)", rd_data,
                       queue[head].data, head, queue.size()));
    end
    if (held && !rd_valid) fail("output word withdrawn without a kill of its block");

    // Bound the time to show a live entry at a free output. Every dead entry
    // ahead of it may take a clock, so those that left during the wait are
    // taken off the count.
    if (head >= 0 && !rd_valid) begin
      stall = stall + 1 - left;
      if (stall > LATENCY + head && !late) begin
        fail($sformatf("live entry %h not shown after %0d clocks with %0d dead entries ahead",
                       queue[head].data, LATENCY, head));
        late = 1'b1;
      end
    end else begin
      stall = 0;
      late  = 1'b0;
    end
  endtask

  // Apply the coming edge to the model
  task automatic model_edge();
    int head;

    if (rst) begin
      queue.delete();
      live_count = 0;
      credits    = DEPTH;
      written    = 0;
      delivered  = 0;
      retired    = 0;
      stall      = 0;
      return;
    end

    // deliver the oldest live entry, dropping dead ones ahead of it
    if (rd_valid && rd_ready) begin
      head = first_live();
      if (head >= 0) begin
        repeat (head + 1) void'(queue.pop_front());
        live_count--;
      end
      delivered++;
      total_delivered++;
    end

    // write, then kill, since a kill takes the entry written on its own edge
    if (wr_valid) begin
      queue.push_back({wr_alive, wr_block, wr_data});
      if (wr_alive) live_count++;
      credits--;
      written++;
      total_written++;
      if (credits < 0) fail("write without a credit");
    end

    if (kill) begin
      kills++;
      if (wr_valid && wr_alive && wr_block == kill_block) same_edge_kills++;
`ifndef PLANT_FORGET_KILL
      foreach (queue[i])
        if (queue[i].live && queue[i].block == kill_block) begin
          queue[i].live = 1'b0;
          live_count--;
          killed++;
        end
`endif
    end
  endtask

  // Choose the inputs for the coming edge
  task automatic drive(bit writes, bit kills_on, bit ready);
    int head;

    if (segment_left == 0) begin
      segment_left = $urandom_range(100, 2000);
      case ($urandom_range(3))
        0:       in_prob = 100;
        1:       in_prob = 20;
        default: in_prob = in_base;
      endcase
      case ($urandom_range(4))
        0:       out_prob = 100;
        1:       out_prob = 10;
        2:       out_prob = 0;
        default: out_prob = out_base;
      endcase
    end
    segment_left--;

    // write while a credit is left
    wr_data = WIDTH'({$urandom, $urandom, $urandom});
    wr_block = 2'($urandom);
    wr_alive = 1'($urandom);
    wr_valid = 1'b0;
`ifdef PLANT_OVERDRAW
    if (writes && credits == 0 && !overdrawn) begin
      wr_valid = 1'b1;
      overdrawn = 1'b1;
    end
`endif
    if (writes && !wr_valid && credits > 0 &&
        ($urandom_range(99) < in_prob || (reset_edge && $urandom_range(1) == 1))) begin
      if ($urandom_range(99) < 2) block = (block + 1) % 4;
      if ($urandom_range(99) >= 20) wr_block = 2'(block);
      wr_alive = $urandom_range(99) >= dead_prob;
      wr_data[SEQ_W-1:0] = SEQ_W'(sequence_number);
      sequence_number++;
      wr_valid = 1'b1;
      if (reset_edge) after_reset_writes++;
      if (credits == 1) full_seen++;
    end

    // kill the block at the output or any other
    head = first_live();
    kill_block = 2'($urandom);
    kill = kills_on && $urandom_range(999) < kill_prob;
    if (kill && head >= 0 && $urandom_range(1) == 1) kill_block = queue[head].block;

    rd_ready = ready || $urandom_range(99) < out_prob;

    if (kill && rd_valid && !rd_ready && head >= 0 && queue[head].block == kill_block) held_kills++;
    held = rd_valid && !rd_ready && !(kill && head >= 0 && queue[head].block == kill_block);
  endtask

  // Run one clock with the given stimulus
  task automatic step(bit writes, bit kills_on, bit ready);
    @(negedge clk);
    check_outputs();
    drive(writes, kills_on, ready);
    model_edge();
    reset_edge = 1'b0;
  endtask

  // Stop writes and kills until everything written has left
  task automatic drain();
    repeat (LATENCY + 2 * DEPTH + 8) step(1'b0, 1'b0, 1'b1);
    @(negedge clk);
    check_outputs();
    if (live_count != 0) fail($sformatf("%0d live entries never shown", live_count));
    if (credits != DEPTH)
      fail($sformatf("idle with %0d of %0d credits, %0d written and %0d retired", credits, DEPTH,
                     written, retired));
    if (rd_valid) fail("output valid when idle");
    drive(1'b0, 1'b0, 1'b1);
    model_edge();
    drains++;
  endtask

  // Leave reset with a chance of a write on the first clock
  task automatic leave_reset();
    @(negedge clk);
    rst = 1'b0;
    check_outputs();
    drive(1'b1, 1'b1, 1'b0);
    model_edge();
    reset_edge = 1'b0;
  endtask

  // Hold reset for a few clocks in mid-traffic
  task automatic reset_pulse();
    repeat ($urandom_range(1, 3)) begin
      @(negedge clk);
      check_outputs();
      rst      = 1'b1;
      wr_valid = 1'b0;
      kill     = 1'b0;
      rd_ready = 1'($urandom);
      held     = 1'b0;
      model_edge();
      reset_edge = 1'b1;
    end
    leave_reset();
    reset_count++;
  endtask

  initial begin
    int reset_gap;
    if (!$value$plusargs("seed=%d", seed))     seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    if (!$value$plusargs("resets=%d", resets)) resets = 3;
    if (!$value$plusargs("in=%d", in_base))    in_base = 70;
    if (!$value$plusargs("out=%d", out_base))  out_base = 60;
    if (!$value$plusargs("kill=%d", kill_prob)) kill_prob = 20;   // per thousand clocks
    if (!$value$plusargs("dead=%d", dead_prob)) dead_prob = 10;
    void'($urandom(seed));
`ifdef RAM_STYLE_PORT
    $display("  WIDTH %0d, DEPTH_LOG2 %0d, RAM_STYLE %s", WIDTH, DEPTH_LOG2, RAM_STYLE);
`else
    $display("  WIDTH %0d, DEPTH_LOG2 %0d, no RAM_STYLE parameter", WIDTH, DEPTH_LOG2);
`endif

    // start from reset
    repeat (3) @(negedge clk);
    leave_reset();

    reset_gap = cycles / (resets + 1);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      if (resets > 0 && cycle % reset_gap == 0 && cycle / reset_gap <= resets)
        reset_pulse();
      else if ($urandom_range(3999) == 0)
        drain();
      else
        step(1'b1, 1'b1, 1'b0);
    end
    drain();

    // demand that the hard cases were reached
    if (full_seen == 0)       fail("the writer never ran out of credits");
    if (held_kills == 0)      fail("no kill of a held output word");
    if (same_edge_kills == 0) fail("no kill on the edge of a write to its block");
    if (double_retires == 0)  fail("retire never reached 2");
    if (reset_count < resets) fail("fewer resets than asked for");

    $display("  %0d written, %0d delivered, %0d killed by %0d kills, %0d resets, %0d drains",
             total_written, total_delivered, killed, kills, reset_count, drains);
    $display("  %0d full, %0d held words killed, %0d same-edge kills, %0d writes after reset",
             full_seen, held_kills, same_edge_kills, after_reset_writes);
    $display("  %0d errors", errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
