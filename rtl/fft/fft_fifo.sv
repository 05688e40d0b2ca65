// Small stream FIFO with block kill

module fft_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [1:0]            push_block,
  output logic [DEPTH_LOG2:0]   level,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,

  input  logic                  kill,
  input  logic [1:0]            kill_block
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      data  [DEPTH];
  logic [1:0]            block [DEPTH];
  logic [DEPTH-1:0]      live;
  logic [DEPTH_LOG2-1:0] head, tail;
  logic                  occupied, pop, write;

  assign occupied  = level != '0;
  assign out_valid = occupied && live[head];
  assign out_data  = data[head];

  // drop a killed head without a transfer
  assign pop = occupied && (!live[head] || out_ready);

  // Write on every push without a full test. Every user holds its pushes back
  // by its own count of free entries, and the test put the level into the
  // write enable, a loop that missed 100 MHz once the level and the push logic
  // were placed apart.
  assign write = push;

  always_ff @(posedge clk) begin
    if (write) begin
      data[tail]  <= push_data;
      block[tail] <= push_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      level <= '0;
      live  <= '0;
    end else begin
      if (pop) head <= head + 1'b1;
      if (write) tail <= tail + 1'b1;
      level <= level + (DEPTH_LOG2+1)'(write) - (DEPTH_LOG2+1)'(pop);

      // mark entries of an aborted block
      for (int i = 0; i < DEPTH; i++)
        if (kill && block[i] == kill_block) live[i] <= 1'b0;
      if (write) live[tail] <= !(kill && push_block == kill_block);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && push)
      assert (level != (DEPTH_LOG2+1)'(DEPTH)) else $error("fft_fifo: push into a full buffer");
`endif

endmodule
