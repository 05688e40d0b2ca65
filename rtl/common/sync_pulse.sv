// Toggle pulse synchronizer

module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_last;

  // turn each pulse into an edge
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  sync_bit u_sync (.clk(dst_clk), .rst(dst_rst), .in(toggle), .out(toggle_sync));

  // detect the edge
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) toggle_last <= 1'b0;
    else         toggle_last <= toggle_sync;

  assign dst_pulse = toggle_sync ^ toggle_last;

endmodule
