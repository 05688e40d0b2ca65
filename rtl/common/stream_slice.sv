// Stream register slice

module stream_slice #(
  parameter int WIDTH     = 8,
  parameter int BLOCK_LSB = -1   // position of the block tag in the data, -1 drops everything on abort
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  input  logic             abort,
  input  logic [1:0]       abort_block
);

  localparam int LSB = BLOCK_LSB < 0 ? 0 : BLOCK_LSB;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_keep, out_kill, skid_kill;

  // drop the aborted block's samples, or everything without a tag
  function automatic logic hit(input logic [WIDTH-1:0] data);
    if (BLOCK_LSB < 0) return abort;
    return abort && data[LSB +: 2] == abort_block;
  endfunction

  assign in_keep   = ~hit(in_data);
  assign out_kill  = hit(out_data);
  assign skid_kill = hit(skid_data);

  // Both directions leave from flops, so a stream that crosses the device
  // has no combinational path from one unit into the next. Clear running as
  // soon as reset asserts, so the port closes without rst in its logic.
  logic running, advance;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  assign in_ready = running & ~skid_valid;
  assign advance  = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (advance) out_data <= skid_valid ? skid_data : in_data;
    if (!advance && in_valid && in_ready) skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        out_valid  <= ~skid_kill;
        skid_valid <= 1'b0;
      end else begin
        out_valid  <= in_valid & in_keep;
      end
    end else begin
      if (out_kill) out_valid <= 1'b0;
      if (in_valid && in_ready) begin
        skid_valid <= in_keep;
      end else if (skid_kill) begin
        skid_valid <= 1'b0;
      end
    end
  end

endmodule
