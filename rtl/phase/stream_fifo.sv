// Output FIFO with per-block drop

module stream_fifo #(
  parameter int    WIDTH      = 32,
  parameter int    DEPTH_LOG2 = 5,
  parameter string RAM_STYLE  = "auto"   // "auto", "block" or "distributed"
) (
  input  logic             clk,
  input  logic             rst,

  // the writer holds a credit for every entry, so there is no ready
  input  logic             wr_valid,
  input  logic             wr_alive,
  input  logic [1:0]       wr_block,
  input  logic [WIDTH-1:0] wr_data,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  input  logic             kill,
  input  logic [1:0]       kill_block,
  output logic [1:0]       retire      // entries that left on the previous edge
);

  localparam int DEPTH = 2**DEPTH_LOG2;
  localparam bit BLOCK = RAM_STYLE == "block" ||
                         (RAM_STYLE == "auto" && (WIDTH + 3) * DEPTH >= 1024);

  // clocks from a write to rd_valid
  localparam int LATENCY = BLOCK ? 2 : 1;

  if (RAM_STYLE != "auto" && RAM_STYLE != "block" && RAM_STYLE != "distributed") begin : g_style_check
    $error("stream_fifo: RAM_STYLE must be auto, block or distributed");
  end

  typedef logic [DEPTH_LOG2:0] pointer_t;

  pointer_t              wr_ptr, rd_ptr;
  logic [DEPTH_LOG2-1:0] wr_addr, rd_addr;
  logic                  empty, take, fetch, deliver, dead;
  logic                  head_valid, head_gone;
  logic [WIDTH-1:0]      head_data;
  logic [1:0]            out_block, head_block;

  assign wr_addr = wr_ptr[DEPTH_LOG2-1:0];
  assign rd_addr = rd_ptr[DEPTH_LOG2-1:0];
  assign empty   = (wr_ptr == rd_ptr);
  assign deliver = rd_valid && rd_ready;
  assign fetch   = head_valid && (!rd_valid || rd_ready);

  // Kill marks
  // A kill makes every entry of its block written so far dead. Rather than
  // clear a flag in each entry, remember the write pointer after the kill,
  // and treat entries of that block as dead until the read pointer reaches
  // the mark. The mark is cleared one clock after that, so the comparison
  // stays off the fetch path. A later kill of the same block moves it on.
  pointer_t   kill_mark [4];
  logic [3:0] killed, at_mark, dead_block, kill_now;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (rst) begin
        killed[b] <= 1'b0;
      end else if (kill_now[b]) begin
        kill_mark[b] <= wr_ptr + pointer_t'(wr_valid);
        killed[b]    <= 1'b1;
      end else if (at_mark[b]) begin
        killed[b] <= 1'b0;
      end

  always_comb
    for (int b = 0; b < 4; b++) begin
      kill_now[b]   = kill && kill_block == 2'(b);
      at_mark[b]    = rd_ptr == kill_mark[b];
      dead_block[b] = killed[b] && !at_mark[b];
    end

  // The alive flag and the block travel with the data.
  if (BLOCK) begin : g_block
    // Read one entry ahead into the RAM's own output register, which holds
    // the head. The flags go to a small LUT RAM instead, so that the head's
    // dead flag can be registered when it is read and the slow block RAM
    // output reaches the output register only. A read never meets a write
    // to the same entry, because the writer's credits keep the RAM below
    // DEPTH entries whenever it writes, so Yosys need not guard the
    // collision. The check below stands for that.
    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] mem [DEPTH];
    logic [2:0]       flags [DEPTH];
    logic [WIDTH-1:0] ram_out;
    logic             next_alive;
    logic [1:0]       next_block;

    always_ff @(posedge clk)
      if (wr_valid) begin
        mem[wr_addr]   <= wr_data;
        flags[wr_addr] <= {wr_alive, wr_block};
      end

    assign take                     = !empty && (!head_valid || fetch);
    assign {next_alive, next_block} = flags[rd_addr];

    always_ff @(posedge clk)
      if (take) ram_out <= mem[rd_addr];

    // Take the head's dead flag as it is read, then add later kills.
    always_ff @(posedge clk) begin
      head_valid <= !rst && (take || (head_valid && !fetch));
      if (take) begin
        head_block <= next_block;
        head_gone  <= !next_alive || dead_block[next_block] || kill_now[next_block];
      end else begin
        head_gone  <= head_gone || kill_now[head_block];
      end
    end

    assign head_data = ram_out;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && wr_valid && take)
        assert (wr_addr != rd_addr) else $error("stream_fifo: read meets a write to the same entry");
`endif
  end else begin : g_distributed
    logic [WIDTH+2:0] mem [DEPTH];
    logic [WIDTH+2:0] head;

    always_ff @(posedge clk)
      if (wr_valid) mem[wr_addr] <= {wr_alive, wr_block, wr_data};

    assign take       = fetch;
    assign head_valid = !empty;
    assign head       = mem[rd_addr];
    assign head_data  = head[WIDTH-1:0];
    assign head_block = head[WIDTH+1:WIDTH];
    assign head_gone  = !head[WIDTH+2] || dead_block[head_block];
  end

  assign dead = head_gone || (kill && head_block == kill_block);

  // Report departures a cycle late to keep the credit counters off the
  // head lookup. A fetched dead entry leaves at once, and so does a killed
  // output word, which is never delivered.
  logic dropped;
  assign dropped = rd_valid && !deliver && kill && out_block == kill_block;

  always_ff @(posedge clk) begin
    retire <= rst ? 2'd0 : 2'(deliver) + 2'(fetch && dead) + 2'(dropped);
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (wr_valid) wr_ptr <= wr_ptr + 1'b1;
      if (take)     rd_ptr <= rd_ptr + 1'b1;

      if (fetch) begin
        rd_valid <= !dead;
      end else if (deliver || (kill && out_block == kill_block)) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (fetch) begin
      rd_data   <= head_data;
      out_block <= head_block;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && wr_valid)
      assert (wr_ptr - rd_ptr != (DEPTH_LOG2+1)'(DEPTH) || take)
        else $error("stream_fifo: write to a full FIFO");
`endif

endmodule
