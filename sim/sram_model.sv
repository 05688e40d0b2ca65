// Pipelined late-write SRAM model

`timescale 1ns / 1ps

module sram_model #(
  parameter int    ADDR_W = 21,
  parameter int    DEPTH  = 2**21,
  parameter int    DQ_W   = 36,
  parameter int    CHIP   = 0,     // 1 takes +chip_skew_ns= against chip 0
  parameter real   PERIOD = 6.25,  // SRAM clock, for the window width only
  parameter real   T_CO   = 3.0,   // clock to data valid
  parameter real   T_DOH  = 1.0,   // clock to data no longer valid
  parameter real   TRACE_MISMATCH = 0.1,  // return leg against data trace, either way
  parameter real   CAPTURE_SETUP  = 0.3,  // fabric capture register with jitter
  parameter real   CAPTURE_HOLD   = 0.3,
  parameter real   CAPTURE_ROUTE  = 0.0,  // pad to capture flop, which the design in simulation lacks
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

  logic [DQ_W-1:0] mem [DEPTH];

  typedef struct packed {
    logic              valid;
    logic              write;
    logic [ADDR_W-1:0] addr;
  } command_t;

  command_t        latched, previous;
  logic [DQ_W-1:0] out_value;
  logic            out_enable;

  // Read data reaches the capture flop valid only inside the window of the
  // read budget, each end narrowed by the trace mismatch and by the capture
  // register's setup or hold, because the flops in simulation have none.
  // Outside it the data is unknown. Times count from this chip's clock edge.
  // A window widened to the whole period drives the bus from its opening.
  real skew, clock_delay, window, shrink;
  real drive_at, invalid_at, valid_at;
  bit  always_unknown;

  // Give chip 1's clock the skew against chip 0. Chip 0 takes a negative
  // skew as a delay of its own, and its returned clock with it.
  initial begin
    if (!$value$plusargs("chip_skew_ns=%f", skew)) skew = 0.0;
    if (CHIP == 1) clock_delay = (skew > 0.0) ? skew : 0.0;
    else           clock_delay = (skew < 0.0) ? -skew : 0.0;
    if (CHIP != 1) skew = 0.0;

    window = PERIOD - T_CO + T_DOH - 2.0 * TRACE_MISMATCH - CAPTURE_SETUP - CAPTURE_HOLD;
    shrink = 0.0;
    if ($value$plusargs("sram_window_ns=%f", window))
      shrink = (PERIOD - T_CO + T_DOH - 2.0 * TRACE_MISMATCH - CAPTURE_SETUP - CAPTURE_HOLD - window) / 2.0;
    always_unknown = $test$plusargs("sram_unknown");

    drive_at   = BOARD_DELAY + T_CO;
    invalid_at = BOARD_DELAY + CAPTURE_ROUTE + T_DOH - TRACE_MISMATCH - CAPTURE_HOLD - shrink;
    valid_at   = BOARD_DELAY + CAPTURE_ROUTE + T_CO + TRACE_MISMATCH + CAPTURE_SETUP + shrink;
    if (invalid_at < 0.0) begin
      $display("sram_model: window of %.3f ns moved %.3f ns later, to close after the clock edge", window, -invalid_at);
      valid_at   = valid_at - invalid_at;
      invalid_at = 0.0;
    end
  end

  // Open and close of the window at the capture flop, in ns after the
  // returned clock edge at the FPGA pin that launched the word, for the
  // testbench's margin report. Chip 1's include the skew.
  function automatic real window_open();
    return valid_at + skew - RETURN_DELAY;
  endfunction

  function automatic real window_close();
    return PERIOD + invalid_at + skew - RETURN_DELAY;
  endfunction

  // Delay the clock, and the returned clock a trace later, edge by edge.
  // Each edge is forked, because an intra-assignment delay that a later
  // edge overtakes is dropped in Verilator.
  logic clk_chip = 1'b0;
  initial clk_ret = 1'b0;
  always @(posedge clk)
    fork
      begin #(clock_delay) clk_chip = 1'b1; end
      begin #(clock_delay + RETURN_DELAY) clk_ret = 1'b1; end
    join_none
  always @(negedge clk)
    fork
      begin #(clock_delay) clk_chip = 1'b0; end
      begin #(clock_delay + RETURN_DELAY) clk_ret = 1'b0; end
    join_none

  // A private generator for unknown data leaves the testbench's random
  // sequence as it was. Verilator has no X, so it gets random bits.
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15 ^ 64'(CHIP + 1);

  function automatic logic [DQ_W-1:0] unknown_word();
`ifdef VERILATOR
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return DQ_W'(noise);
`else
    return 'x;
`endif
  endfunction

  // A keeper on the board (+sram_keeper) holds each released DQ line at the
  // last level that the FPGA or this chip drove. The model drives that level
  // itself and stops at the edge before each write's data edge, because two
  // enabled drivers are ORed in Verilator instead of resolved by strength.
  // The bus therefore floats for part of the cycle before the FPGA's write
  // data, and is held again from the data edge on.
  bit              keeper;
  bit              level_seen, keeping;
  logic [DQ_W-1:0] kept;

  initial begin
    keeper     = $test$plusargs("sram_keeper");
    level_seen = 1'b0;
    keeping    = 1'b0;
    kept       = '0;
    if (keeper && !DRIVE_BUS) $fatal(1, "sram_model: +sram_keeper needs the model to drive the bus (DRIVE_BUS)");
  end

  // follow this chip's own drive
  always @(out_value or out_enable)
    if (keeper && out_enable) begin
      kept       = out_value;
      level_seen = 1'b1;
    end

  // The bus is seen at the FPGA pins, so the chip's drive arrives a trace
  // later, as does the returned clock.
  if (DRIVE_BUS) begin : g_drive
    assign dq = out_enable ? out_value : (keeping ? kept : 'z);
  end
  assign driving = out_enable;

  initial begin
    latched    = '0;
    previous   = '0;
    out_enable = 1'b0;
    out_value  = '0;
    writes     = 0;
    reads      = 0;
    errors     = 0;
  end

  always @(posedge clk_chip) begin
    // commit the write latched two edges ago with the data at this edge
    if (previous.valid && previous.write) begin
      mem[previous.addr] = dq;
      writes = writes + 1;
      if (keeper) begin
        kept       = dq;
        level_seen = 1'b1;
      end
    end

    // drive the read latched one edge ago, after any earlier write
    if (out_enable) out_value <= #(invalid_at) unknown_word();
    if (latched.valid && !latched.write) begin
      if (valid_at > drive_at) out_value <= #(drive_at) unknown_word();
      if (!always_unknown) out_value <= #(valid_at) mem[latched.addr];
      out_enable <= #(valid_at < drive_at ? valid_at : drive_at) 1'b1;
      reads = reads + 1;
    end else begin
      out_enable <= #(drive_at) 1'b0;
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

    // release a kept level for the write data of the next edge
    keeping = keeper && level_seen && !(previous.valid && previous.write);
  end

endmodule
