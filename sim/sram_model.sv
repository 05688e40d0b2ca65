// Pipelined late-write SRAM model

`timescale 1ns / 1ps

module sram_model #(
  parameter int    ADDR_W = 21,
  parameter int    DEPTH  = 2**21,
  parameter int    DQ_W   = 36,
  parameter real   T_CO   = 3.0,   // clock to data valid
  parameter real   T_DOH  = 1.0,   // clock to data no longer valid
  parameter real   BOARD_DELAY = 0.5, // trace to the FPGA, data and returned clock alike
  parameter real   RETURN_DELAY = BOARD_DELAY,
  parameter bit    DRIVE_BUS = 1'b1   // 0 when the testbench resolves dq from out_value and out_enable
) (
  input  logic              clk,
  output logic              clk_ret,  // clock continued back to the FPGA
  input  logic              ce_n,
  input  logic              we_n,
  input  logic              adv,      // ADV/LD#, low loads a new address
  input  logic [ADDR_W-1:0] a,
  inout  wire  [DQ_W-1:0]   dq,
  output logic              driving,
  output int                writes,
  output int                reads,
  output int                errors    // burst or out-of-range commands
);

  localparam logic [DQ_W-1:0] GARBAGE = {(DQ_W+1)/2{2'b10}};

  logic [DQ_W-1:0] mem [DEPTH];

  typedef struct packed {
    logic              valid;
    logic              write;
    logic [ADDR_W-1:0] addr;
  } command_t;

  command_t        latched, previous;
  logic [DQ_W-1:0] out_value;
  logic            out_enable;

  // The bus is seen at the FPGA pins, so the chip's drive arrives a trace
  // later, as does the returned clock.
  if (DRIVE_BUS) begin : g_drive
    assign dq = out_enable ? out_value : 'z;
  end
  assign driving = out_enable;

  if (RETURN_DELAY > 0.0) begin : g_return
    assign #(RETURN_DELAY) clk_ret = clk;
  end else begin : g_return_now
    assign clk_ret = clk;
  end

  initial begin
    latched    = '0;
    previous   = '0;
    out_enable = 1'b0;
    out_value  = '0;
    writes     = 0;
    reads      = 0;
    errors     = 0;
  end

  always @(posedge clk) begin
    // commit the write latched two edges ago with the data at this edge
    if (previous.valid && previous.write) begin
      mem[previous.addr] = dq;
      writes = writes + 1;
    end

    // drive the read latched one edge ago, after any earlier write
    if (out_enable) out_value <= #(T_DOH + BOARD_DELAY) GARBAGE;
    if (latched.valid && !latched.write) begin
      out_value  <= #(T_CO + BOARD_DELAY) mem[latched.addr];
      out_enable <= #(T_CO + BOARD_DELAY) 1'b1;
      reads = reads + 1;
    end else begin
      out_enable <= #(T_CO + BOARD_DELAY) 1'b0;
    end

    // latch the next command
    previous = latched;
    latched  = '0;
    if (!ce_n) begin
      if (adv || int'(a) >= DEPTH) errors = errors + 1;
      else begin
        latched.valid = 1'b1;
        latched.write = !we_n;
        latched.addr  = a;
      end
    end
  end

endmodule
