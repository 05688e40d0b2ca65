// Line-word fork to the engines

module coef_fork #(
  parameter int WIDTH     = 8,
  parameter int CONSUMERS = 2
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [WIDTH-1:0]               in_data,

  output logic [CONSUMERS-1:0]           out_valid,
  input  logic [CONSUMERS-1:0]           out_ready,
  output logic [CONSUMERS-1:0][WIDTH-1:0] out_data,

  input  logic                           abort
);

  // Every consumer gets its own register and takes its copy on its own
  // handshake. A word retires from the source once every copy is taken, and
  // the source sees only flops of this module, so the readiness of one engine
  // never reaches the logic of another.
  logic [CONSUMERS-1:0] held, room, taken, load, held_next;
  logic                 retire;

  assign in_ready = &(taken | room);
  assign retire   = in_valid && in_ready;
  assign load     = {CONSUMERS{in_valid}} & ~taken & room;

  // Hide a held word on the abort pulse, because the source may still offer
  // the aborted block's next word on that clock.
  assign out_valid = held & {CONSUMERS{!abort}};

  for (genvar k = 0; k < CONSUMERS; k++) begin : g_consumer
    assign held_next[k] = !abort && (load[k] || (held[k] && !out_ready[k]));

    always_ff @(posedge clk) begin
      if (rst) begin
        held[k]  <= 1'b0;
        room[k]  <= 1'b0;
        taken[k] <= 1'b0;
      end else begin
        held[k]  <= held_next[k];
        room[k]  <= !held_next[k];
        taken[k] <= !abort && in_valid && !retire && (taken[k] || load[k]);
      end

      if (load[k]) out_data[k] <= in_data;
    end
  end

endmodule
