// Output FIFO with per-block drop

module stream_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 5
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

  logic [WIDTH-1:0]      mem [DEPTH];
  logic [DEPTH-1:0]      alive;
  logic [1:0]            block [DEPTH];
  logic [DEPTH_LOG2:0]   wr_ptr, rd_ptr;
  logic [DEPTH_LOG2-1:0] wr_addr, rd_addr;
  logic                  empty, fetch, deliver;
  logic [1:0]            out_block;

  assign wr_addr = wr_ptr[DEPTH_LOG2-1:0];
  assign rd_addr = rd_ptr[DEPTH_LOG2-1:0];
  assign empty   = (wr_ptr == rd_ptr);
  assign deliver = rd_valid && rd_ready;
  assign fetch   = !empty && (!rd_valid || rd_ready) && !rst;

  always_ff @(posedge clk)
    if (wr_valid) begin
      mem[wr_addr]   <= wr_data;
      block[wr_addr] <= wr_block;
    end

  // Report departures a cycle late to keep the credit counters off the
  // head lookup. A fetched dead entry leaves at once.
  always_ff @(posedge clk) begin
    retire <= rst ? 2'd0 : 2'(deliver) + 2'(fetch && !alive[rd_addr]);
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      alive    <= '0;
      rd_valid <= 1'b0;
    end else begin
      for (int k = 0; k < DEPTH; k++)
        if (kill && block[k] == kill_block) alive[k] <= 1'b0;
      if (wr_valid) begin
        alive[wr_addr] <= wr_alive && !(kill && wr_block == kill_block);
        wr_ptr         <= wr_ptr + 1'b1;
      end

      if (fetch) begin
        rd_ptr   <= rd_ptr + 1'b1;
        rd_valid <= alive[rd_addr] && !(kill && block[rd_addr] == kill_block);
      end else if (deliver || (kill && out_block == kill_block)) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (fetch) begin
      rd_data   <= mem[rd_addr];
      out_block <= block[rd_addr];
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && wr_valid)
      assert (wr_ptr - rd_ptr != (DEPTH_LOG2+1)'(DEPTH) || fetch)
        else $error("stream_fifo: write to a full FIFO");
`endif

endmodule
