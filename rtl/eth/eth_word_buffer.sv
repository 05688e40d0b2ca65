// Frame FIFO output register

module eth_word_buffer #(
  parameter int WIDTH     = 33,
  parameter int FIFO_LOG2 = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WIDTH-1:0]     in_data,
  input  logic [FIFO_LOG2:0]   in_level,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WIDTH-1:0]     out_data,
  output logic [FIFO_LOG2+1:0] out_level
);

  // Register the block RAM output before any logic, because its clock to
  // output delay leaves too little of the cycle. A second slot keeps the
  // ready towards the FIFO registered.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [FIFO_LOG2:0] level_q;

  assign in_ready = ~spare_valid & ~rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
      level_q     <= '0;
      out_level   <= '0;
    end else begin
      if (!out_valid || out_ready) begin
        if (spare_valid) begin
          out_valid   <= 1'b1;
          out_data    <= spare_data;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          out_data  <= in_data;
        end
      end else if (in_valid && !spare_valid) begin
        spare_valid <= 1'b1;
        spare_data  <= in_data;
      end

      // Count the words held here and in the FIFO. The sum runs up to two
      // words high for two cycles after a move, which the reader allows for.
      level_q   <= in_level;
      out_level <= (FIFO_LOG2 + 2)'(level_q) + (FIFO_LOG2 + 2)'(out_valid) + (FIFO_LOG2 + 2)'(spare_valid);
    end

endmodule
