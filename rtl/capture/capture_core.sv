// Capture fabric logic behind the gearboxes

module capture_core
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2      = 11,
  parameter int AZ_LOG2         = 10,
  parameter int SWEEP_SAMPLES   = 2500,
  parameter int FIFO_DEPTH_LOG2 = (RANGE_LOG2 - 1 > 9) ? RANGE_LOG2 - 1 : 9,
  parameter int TIMEOUT_CYCLES  = 200
) (
  // capture domain
  input  logic             clk_capture,
  input  logic [5:0][3:0]  lane_bits,      // {trigger, frame, V1, V0, H1, H0}, bit 3 earliest
  output logic             eclk_stop,
  output logic             divider_reset,

  // processing domain
  input  logic             clk_proc,
  input  logic             rst_proc,
  input  logic             rst_power,      // power-up only, keeps the watchdog and block grid
  input  logic             capture_reset,
  input  logic [11:0]      window_offset,
  input  logic [1:0]       trigger_tolerance,
  input  logic             arm,
  input  logic [1:0]       arm_block,

  output logic             out_valid,
  input  logic             out_ready,
  output cplx16_t          out_h,
  output cplx16_t          out_v,
  output tag_t             out_tag,

  output logic             block_started,
  output logic             sweep_seen,
  output logic             boundary,       // arm point of the next block
  output logic             reanchored,
  output logic             fault,
  output logic [2:0]       fault_cause,
  output logic [1:0]       fault_block,
  output logic             clock_ok,
  output logic             aligned
);

  localparam logic [2:0] CAUSE_CLOCK = 3'd1;
  localparam logic [2:0] CAUSE_RESET = 3'd6;

  // Divide the capture clock with a register that no reset touches, so the
  // watchdog sees it restart while the capture domain is still held.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_capture) divider <= divider + 1'b1;

  // capture domain reset
  logic capture_hold, held, rst_capture, lost, reset_fault;

  reset_sync u_capture_reset (.clk(clk_capture), .arst(capture_hold), .rst(rst_capture));

  capture_clock_monitor #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_monitor (
    .clk(clk_proc), .rst(rst_power), .toggle(divider[3]), .capture_reset(capture_reset),
    .eclk_stop(eclk_stop), .divider_reset(divider_reset), .capture_hold(capture_hold), .held(held),
    .clock_ok(clock_ok), .lost(lost), .reset_start(reset_fault)
  );

  // Proc-side receivers of capture pulses stay in reset with the capture
  // domain, so a source toggle cleared by that reset is not seen as an event.
  // They leave the processing reset alone, because the capture domain runs
  // on through it.
  logic rst_receive;
  assign rst_receive = rst_power | capture_hold;

  // processing reset as seen by the capture domain, released with the FIFO
  logic drop;

  reset_sync u_drop (.clk(clk_capture), .arst(rst_proc), .rst(drop));

  // block boundary, counted in the capture domain or carried by the timer
  logic grid_near, grid_anchored, anchored_sync, anchor_free, period_valid, period_valid_sync;

  capture_boundary #(.BLOCK_CLOCKS((1 << AZ_LOG2) * 4 * SWEEP_SAMPLES)) u_boundary (
    .clk(clk_proc), .rst(rst_power), .grid_near(grid_near), .grid_anchored(anchored_sync),
    .boundary(boundary), .period_valid(period_valid)
  );

  sync_bit u_anchored (.clk(clk_proc), .rst(rst_receive), .in(grid_anchored), .out(anchored_sync));

  // Without a measured period the grid anchors on any trigger. The
  // synchronizer resets to a valid period, so no trigger is taken as an anchor
  // while it restarts.
  sync_bit #(.RESET_VALUE(1'b1)) u_period_valid (
    .clk(clk_capture), .rst(rst_capture), .in(period_valid), .out(period_valid_sync)
  );

  assign anchor_free = ~period_valid_sync;

  // arm request, four-phase handshake into the capture domain
  typedef struct packed {
    logic [1:0]  block;
    logic [11:0] offset;
    logic [1:0]  tolerance;
    logic        reanchor;
  } arm_t;

  arm_t arm_pending, arm_sent;
  logic arm_wait, arm_request, arm_ack, arm_ack_sync, arm_request_sync, arm_take, arm_send;
  logic reanchor, arm_refused;

  // An arm at a predicted boundary re-anchors the grid, so it must reach the
  // capture domain at once. While that domain is held it is refused and its
  // block voided, because taken later it would anchor on the wrong trigger.
  assign reanchor    = ~anchored_sync & period_valid;
  assign arm_refused = arm & reanchor & held;
  assign arm_send    = ~held & ~arm_request & ~arm_ack_sync & arm_wait;

  // The request drops while the capture domain is held, so an arm taken just
  // before that reset is not taken again after it. Its block is voided by the
  // fault of the reset.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      arm_wait    <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      if (arm && !arm_refused) arm_wait <= 1'b1;
      else if (arm_send) arm_wait <= 1'b0;
      if (held) arm_request <= 1'b0;
      else if (arm_send) arm_request <= 1'b1;
      else if (arm_ack_sync) arm_request <= 1'b0;
    end

  always_ff @(posedge clk_proc) begin
    if (arm) arm_pending <= {arm_block, window_offset, trigger_tolerance, reanchor};
    if (arm_send) arm_sent <= arm_pending;
  end

  sync_bit u_arm_request (.clk(clk_capture), .rst(rst_capture), .in(arm_request), .out(arm_request_sync));
  sync_bit u_arm_ack (.clk(clk_proc), .rst(rst_proc), .in(arm_ack), .out(arm_ack_sync));

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) arm_ack <= 1'b0;
    else             arm_ack <= arm_request_sync;

  assign arm_take = arm_request_sync & ~arm_ack;

  // deserialize, frame and down-convert
  logic            word_valid, word_aligned;
  logic [5:0][5:0] word;

  capture_deserializer u_deserializer (
    .clk(clk_capture), .rst(rst_capture), .lane_bits(lane_bits),
    .word_valid(word_valid), .word(word), .aligned(word_aligned)
  );

  logic        ddc_valid, ddc_emit, kill, overflow;
  logic [1:0]  ddc_phase;
  logic [11:0] ddc_sample [2];
  logic [5:0]  ddc_tag, sample_tag;
  logic        sample_valid;
  cplx16_t     sample_data [2];
  logic        capture_fault, capture_started, capture_sweep, capture_near, capture_anchor;
  logic [2:0]  capture_cause;
  logic [1:0]  capture_block;

  capture_framer #(
    .RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES)
  ) u_framer (
    .clk(clk_capture), .rst(rst_capture), .drop(drop),
    .word_valid(word_valid), .word(word), .aligned(word_aligned),
    .arm_take(arm_take), .arm_block(arm_sent.block), .arm_offset(arm_sent.offset),
    .arm_tolerance(arm_sent.tolerance), .arm_reanchor(arm_sent.reanchor), .anchor_free(anchor_free),
    .overflow(overflow), .overflow_block(sample_tag[1:0]),
    .ddc_valid(ddc_valid), .ddc_phase(ddc_phase), .ddc_sample(ddc_sample),
    .ddc_emit(ddc_emit), .ddc_tag(ddc_tag), .kill(kill),
    .fault(capture_fault), .fault_cause(capture_cause), .fault_block(capture_block),
    .block_started(capture_started), .sweep_seen(capture_sweep),
    .boundary_near(capture_near), .reanchored(capture_anchor), .anchored(grid_anchored)
  );

  capture_ddc #(.TAG_W(6)) u_ddc (
    .clk(clk_capture), .rst(rst_capture), .kill(kill),
    .in_valid(ddc_valid), .in_phase(ddc_phase), .in_sample(ddc_sample),
    .in_emit(ddc_emit), .in_tag(ddc_tag),
    .out_valid(sample_valid), .out_tag(sample_tag), .out_data(sample_data)
  );

  // cross to the processing domain
  logic                     fifo_ready, fifo_valid;
  logic [69:0]              fifo_in, fifo_out;

  assign fifo_in  = {sample_data[0], sample_data[1], sample_tag};
  assign overflow = sample_valid & ~fifo_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(70), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wr_clk(clk_capture), .wr_rst(rst_capture), .wr_valid(sample_valid), .wr_ready(fifo_ready),
    .wr_data(fifo_in), .wr_level(),
    .rd_clk(clk_proc), .rd_rst(rst_proc), .rd_valid(fifo_valid), .rd_ready(out_ready),
    .rd_data(fifo_out), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // rebuild the line number from the flags
  logic [LINE_W-1:0] line_count;
  logic              out_sob, out_eob, out_sol, out_eol;
  logic [1:0]        out_block;

  assign {out_h, out_v, out_sob, out_eob, out_sol, out_eol, out_block} = fifo_out;
  assign out_valid = fifo_valid;

  always_comb begin
    out_tag       = '0;
    out_tag.sob   = out_sob;
    out_tag.eob   = out_eob;
    out_tag.sol   = out_sol;
    out_tag.eol   = out_eol;
    out_tag.block = out_block;
    out_tag.line  = !out_sol ? line_count : out_sob ? '0 : line_count + 1'b1;
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) line_count <= '0;
    else if (out_valid && out_ready) line_count <= out_tag.line;

  // capture faults, four-phase handshake out of the capture domain
  logic       fault_request, fault_request_sync, fault_ack, fault_ack_sync, fault_stale;
  logic [2:0] fault_cause_held;
  logic [1:0] fault_block_held;

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) fault_request <= 1'b0;
    else if (fault_ack_sync) fault_request <= 1'b0;
    else if (capture_fault && !fault_request) fault_request <= 1'b1;

  // A fault that meets a handshake in flight is dropped. Its block is already
  // void and the first fault names it.
  always_ff @(posedge clk_capture)
    if (capture_fault && !fault_request && !fault_ack_sync) begin
      fault_cause_held <= capture_cause;
      fault_block_held <= capture_block;
    end

  sync_bit u_fault_request (.clk(clk_proc), .rst(rst_receive), .in(fault_request), .out(fault_request_sync));
  sync_bit u_fault_ack (.clk(clk_capture), .rst(rst_capture), .in(fault_ack), .out(fault_ack_sync));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) fault_ack <= 1'b0;
    else          fault_ack <= fault_request_sync;

  // take the capture fault on its own registers
  logic       fault_received;
  logic [2:0] cause_received;
  logic [1:0] block_received;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) fault_received <= 1'b0;
    else          fault_received <= fault_request_sync & ~fault_ack & ~fault_stale;

  // Acknowledge a fault raised before a processing reset without reporting
  // it, because the reset has voided its block already.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)                 fault_stale <= 1'b1;
    else if (!fault_request_sync) fault_stale <= 1'b0;

  always_ff @(posedge clk_proc)
    if (fault_request_sync && !fault_ack) begin
      cause_received <= fault_cause_held;
      block_received <= fault_block_held;
    end

  // Report a capture reset as a fault of the last armed block, because it
  // clears the FIFO under a running block. Without it the partial line stays
  // in the range unit and the next block's first line completes it.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      fault       <= 1'b0;
      fault_cause <= '0;
      fault_block <= '0;
    end else begin
      fault <= lost | reset_fault | arm_refused | fault_received;
      if (lost) begin
        fault_cause <= CAUSE_CLOCK;
        fault_block <= arm_sent.block;
      end else if (reset_fault) begin
        fault_cause <= CAUSE_RESET;
        fault_block <= arm_sent.block;
      end else if (arm_refused) begin
        fault_cause <= clock_ok ? CAUSE_RESET : CAUSE_CLOCK;
        fault_block <= arm_block;
      end else if (fault_received) begin
        fault_cause <= cause_received;
        fault_block <= block_received;
      end
    end

  // events and status
  sync_pulse u_started (
    .src_clk(clk_capture), .src_rst(rst_capture), .src_pulse(capture_started),
    .dst_clk(clk_proc), .dst_rst(rst_receive), .dst_pulse(block_started)
  );

  sync_pulse u_sweep (
    .src_clk(clk_capture), .src_rst(rst_capture), .src_pulse(capture_sweep),
    .dst_clk(clk_proc), .dst_rst(rst_receive), .dst_pulse(sweep_seen)
  );

  sync_bit u_aligned (.clk(clk_proc), .rst(rst_receive), .in(word_aligned), .out(aligned));

  sync_pulse u_near (
    .src_clk(clk_capture), .src_rst(rst_capture), .src_pulse(capture_near),
    .dst_clk(clk_proc), .dst_rst(rst_receive), .dst_pulse(grid_near)
  );

  sync_pulse u_anchor (
    .src_clk(clk_capture), .src_rst(rst_capture), .src_pulse(capture_anchor),
    .dst_clk(clk_proc), .dst_rst(rst_receive), .dst_pulse(reanchored)
  );

endmodule
