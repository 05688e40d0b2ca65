// SRAM read capture FIFO

module sram_read_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 3
) (
  // returned clock, data captured on its falling edge
  input  logic             clk_return,
  input  logic [WIDTH-1:0] in_data,

  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] out_data,
  output logic             started     // read pointer running
);

  // release the returned-clock side on its own falling edge
  logic [1:0] return_reset_chain;
  logic       return_rst;

  always_ff @(negedge clk_return or posedge rst)
    if (rst) return_reset_chain <= '1;
    else     return_reset_chain <= {return_reset_chain[0], 1'b0};

  assign return_rst = return_reset_chain[1];

  // Write every returned cycle, so the fill never depends on what the bus
  // carries. The write pointer needs no handshake because both sides run at
  // the same rate.
  logic [WIDTH-1:0]      mem [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_ptr;
  logic                  running;

  always_ff @(negedge clk_return or posedge return_rst)
    if (return_rst) begin
      write_ptr <= '0;
      running   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
      running   <= 1'b1;
    end

  always_ff @(negedge clk_return)
    mem[write_ptr] <= in_data;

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

  logic [DEPTH_LOG2-1:0] read_ptr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_ptr <= '0;
      started  <= 1'b0;
    end else if (start_seen) begin
      read_ptr <= read_ptr + 1'b1;
      started  <= 1'b1;
    end

  // read every SRAM cycle, a fixed number of entries behind the writes
  always_ff @(posedge clk)
    out_data <= mem[read_ptr];

endmodule
