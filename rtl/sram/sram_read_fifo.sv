// SRAM read capture FIFO

module sram_read_fifo #(
  parameter int WIDTH      = 72,
  parameter int GROUP_W    = 12,  // bits per pointer copy, divides WIDTH
  parameter int DEPTH_LOG2 = 3
) (
  // returned clock, data captured on its falling edge
  input  logic             clk_return,
  input  logic [WIDTH-1:0] in_data,

  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] read_data,
  output logic             started     // read pointer running
);

  // Release the returned-clock side on its own falling edge. Each group of
  // GROUP_W bits has its own write and read pointer, kept apart in
  // synthesis, because one pointer reaching the RAM of a whole pin run took
  // 3.4 ns of routing. The last stage of the release is copied per group
  // and loaded from one flop on one edge, a path timed in the returned
  // domain, so every group writes the same entry on every edge.
  localparam int GROUPS = WIDTH / GROUP_W;

  logic [1:0]                   return_reset_chain;
  (* keep *) logic [GROUPS-1:0] return_rst;

  always_ff @(negedge clk_return or posedge rst)
    if (rst) begin
      return_reset_chain <= '1;
      return_rst         <= '1;
    end else begin
      return_reset_chain <= {return_reset_chain[0], 1'b0};
      return_rst         <= {GROUPS{return_reset_chain[1]}};
    end

  // set on the edge of the first pointer step
  logic running;

  always_ff @(negedge clk_return or posedge return_rst[0])
    if (return_rst[0]) running <= 1'b0;
    else               running <= 1'b1;

  // Start the read pointer once the write side is seen running. The
  // synchronizer can resolve a cycle apart between starts, which moves the
  // read latency by one, so the bank controller trains after every start.
  logic running_sync, start_seen;

  sync_bit #(.WIDTH(1)) u_running (.clk(clk), .rst(rst), .in(running), .out(running_sync));

`ifndef SYNTHESIS
  // testbench knob, resolve one cycle late
  bit   late_resolution = 1'b0;
  logic running_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) running_late <= 1'b0;
    else     running_late <= running_sync;

  assign start_seen = late_resolution ? running_late : running_sync;
`else
  assign start_seen = running_sync;
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst)             started <= 1'b0;
    else if (start_seen) started <= 1'b1;

  // Copy the start to every group one edge later. A group read pointer is
  // held at 1 until its copy is set, which makes up for that edge, so from
  // the second started cycle on every entry is read on the same cycle as
  // with one pointer and the read delay is unchanged. The copies need no
  // reset net along the pin run, because the start is low through a reset.
  (* keep *) logic [GROUPS-1:0] group_start;

  always_ff @(posedge clk)
    group_start <= {GROUPS{start_seen}};

  // Write every returned cycle, so the fill never depends on what the bus
  // carries. The write pointers need no handshake because both sides run at
  // the same rate.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_W-1:0] mem [2**DEPTH_LOG2];
    logic [GROUP_W-1:0] out_data;
    (* keep *) logic [DEPTH_LOG2-1:0] write_ptr;
    (* keep *) logic [DEPTH_LOG2-1:0] read_ptr;

    always_ff @(negedge clk_return or posedge return_rst[g])
      if (return_rst[g]) write_ptr <= '0;
      else               write_ptr <= write_ptr + 1'b1;

    always_ff @(negedge clk_return)
      mem[write_ptr] <= in_data[g*GROUP_W +: GROUP_W];

    always_ff @(posedge clk)
      read_ptr <= group_start[g] ? read_ptr + 1'b1 : DEPTH_LOG2'(1);

    // read every SRAM cycle, a fixed number of entries behind the writes
    always_ff @(posedge clk)
      out_data <= mem[read_ptr];

    assign read_data[g*GROUP_W +: GROUP_W] = out_data;
  end

endmodule
