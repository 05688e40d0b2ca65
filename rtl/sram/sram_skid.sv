// Two-entry stream register

module sram_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,        // synchronous, empties both entries
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             next_valid   // out_valid after this edge
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take, move;

  // both handshake sides come straight from flops
  assign in_ready = ~spare_valid;
  assign take     = in_valid & ~spare_valid;
  assign move     = out_ready | ~out_valid;

  assign next_valid = move ? (spare_valid | take) : out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (move)      out_valid   <= spare_valid | take;
      if (move)      spare_valid <= 1'b0;
      else if (take) spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (move) out_data <= spare_valid ? spare_data : in_data;
    if (!move && take) spare_data <= in_data;
  end

endmodule
