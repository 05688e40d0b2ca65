// Stream register stage with per-block drop

module stream_register #(
  parameter int WIDTH     = 8,
  parameter int BLOCK_LSB = 0    // position of the block tag in the data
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

  logic             skid_valid, skid_next, move, take;
  logic [WIDTH-1:0] skid_data;

  function automatic logic hit(input logic [WIDTH-1:0] data);
    return abort && data[BLOCK_LSB +: 2] == abort_block;
  endfunction

  // Both directions leave from flops. in_ready is registered from the next
  // skid state, so that no reset or downstream ready enters the upstream logic.
  assign move      = out_ready || !out_valid;
  assign take      = in_valid && in_ready && !hit(in_data);
  assign skid_next = !move && (take || (skid_valid && !hit(skid_data)));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (move) out_valid <= skid_valid ? !hit(skid_data) : take;
      else if (hit(out_data)) out_valid <= 1'b0;
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end

    if (move) out_data <= skid_valid ? skid_data : in_data;
  end

  // Load the skid on every clock while it is empty, so that its enable is a
  // flop. Only a marked skid is read. Enabled by the take decision, the
  // enable followed the upstream buffer's output select and missed timing.
  always_ff @(posedge clk)
    if (!skid_valid) skid_data <= in_data;

endmodule
