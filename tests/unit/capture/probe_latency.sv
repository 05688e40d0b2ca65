// Trigger edge to window end probe

module probe_latency (
  input logic       clk_capture,
  input logic       clk_proc,
  input logic       edge_seen,
  input logic       sample_valid,
  input logic [5:0] sample_tag,
  input logic       out_valid,
  input logic       out_eol
);
  longint  count = 0, last_edge = -1;
  realtime written;
  logic    pending = 1'b0;

  // report each window end against the last trigger edge
  always @(posedge clk_capture) begin
    count <= count + 1;
    if (edge_seen) last_edge <= count;
    if (sample_valid && sample_tag[2]) begin
      $display("LATENCY write %0d", count - last_edge);
      written = $realtime;
      pending = 1'b1;
    end
  end

  // report when the window end is offered in the processing domain
  always @(posedge clk_proc)
    if (pending && out_valid && out_eol) begin
      $display("LATENCY valid %0.1f", $realtime - written);
      pending = 1'b0;
    end
endmodule

bind capture_core probe_latency u_probe_latency (
  .clk_capture(clk_capture), .clk_proc(clk_proc), .edge_seen(u_framer.edge_seen),
  .sample_valid(sample_valid), .sample_tag(sample_tag), .out_valid(out_valid), .out_eol(out_eol)
);
