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
  logic capture_hold, held, rst_capture, lost, reset_fault, stop_toggle;

  reset_sync u_capture_reset (.clk(clk_capture), .arst(capture_hold), .rst(rst_capture));

  capture_clock_monitor #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_monitor (
    .clk(clk_proc), .rst(rst_power), .toggle(divider[3]), .beat(divider[1]), .capture_reset(capture_reset),
    .eclk_stop(eclk_stop), .divider_reset(divider_reset), .capture_hold(capture_hold), .held(held),
    .clock_ok(clock_ok), .lost(lost), .reset_start(reset_fault), .stop_toggle(stop_toggle)
  );

  // short stop reports
  logic stop_sync, stop_last, short_stop;

  sync_bit u_stop (.clk(clk_capture), .rst(rst_capture), .in(stop_toggle), .out(stop_sync));

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) stop_last <= 1'b0;
    else             stop_last <= stop_sync;

  assign short_stop = stop_sync ^ stop_last;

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

  // Time half a sweep from each arm point, which is the boundary of the block
  // armed there. An arm is due at that boundary if it comes at least
  // DUE_MARGIN clocks before it, which leaves time for its handshake.
  localparam int HALF_CLOCKS = 2 * SWEEP_SAMPLES;
  localparam int DUE_MARGIN  = 64;

  logic [$clog2(HALF_CLOCKS+1)-1:0] since_boundary;
  logic past_boundary, at_boundary, in_time;

  assign past_boundary = 32'(since_boundary) >= HALF_CLOCKS - 1;
  assign at_boundary   = 32'(since_boundary) == HALF_CLOCKS - 1;
  assign in_time       = 32'(since_boundary) < HALF_CLOCKS - DUE_MARGIN;

  always_ff @(posedge clk_proc or posedge rst_power)
    if (rst_power)                   since_boundary <= $bits(since_boundary)'(HALF_CLOCKS);
    else if (boundary)               since_boundary <= '0;
    else if (32'(since_boundary) != HALF_CLOCKS) since_boundary <= since_boundary + 1'b1;

  // arm request, four-phase handshake into the capture domain
  typedef struct packed {
    logic [1:0]  block;
    logic [11:0] offset;
    logic [1:0]  tolerance;
    logic        reanchor;
  } arm_t;

  arm_t        arm_sent;
  logic [1:0]  pending_block;
  logic [11:0] pending_offset;
  logic [1:0]  pending_tolerance;
  logic arm_request, arm_ack, arm_ack_sync, arm_request_sync, arm_take, arm_send;
  logic reanchor;

  // The arm is kept until its block starts or is voided. A capture reset
  // makes the capture domain forget it, so it is sent again after the reset.
  // An arm due at a boundary, given in time for it or waiting at its arm
  // point, is voided there if it is not in the capture domain by then.
  logic       pending, sent, pending_due;
  logic [1:0] last_block;

  // An arm at a predicted boundary re-anchors the grid on the first trigger of
  // a window of one sweep from its take, so it is sent only in time for its
  // boundary, or that window could hold the trigger a sweep later.
  assign reanchor = ~anchored_sync & period_valid;
  assign arm_send = pending & ~sent & ~held & ~arm_request & ~arm_ack_sync
                    & (~reanchor | (pending_due & in_time));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) arm_request <= 1'b0;
    else if (held) arm_request <= 1'b0;
    else if (arm_send) arm_request <= 1'b1;
    else if (arm_ack_sync) arm_request <= 1'b0;

  always_ff @(posedge clk_proc) begin
    if (arm) begin
      pending_block     <= arm_block;
      pending_offset    <= window_offset;
      pending_tolerance <= trigger_tolerance;
    end
    if (arm_send) arm_sent <= {pending_block, pending_offset, pending_tolerance, reanchor};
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

  // Delay the words into the framer. The report of a short stop then always
  // arrives before the first word from after the stop, which it decides.
  localparam int STOP_LAG = 6;

  logic [STOP_LAG-1:0]       lag_valid, lag_aligned;
  logic [5:0][5:0]           lag_word [STOP_LAG];
  logic                      framer_valid, framer_aligned;
  logic [5:0][5:0]           framer_word;

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) begin
      lag_valid   <= '0;
      lag_aligned <= '0;
    end else begin
      lag_valid   <= {lag_valid[STOP_LAG-2:0], word_valid};
      lag_aligned <= {lag_aligned[STOP_LAG-2:0], word_aligned};
    end

  always_ff @(posedge clk_capture) begin
    lag_word[0] <= word;
    for (int i = 1; i < STOP_LAG; i++) lag_word[i] <= lag_word[i-1];
  end

  assign framer_valid   = lag_valid[STOP_LAG-1];
  assign framer_aligned = lag_aligned[STOP_LAG-1];
  assign framer_word    = lag_word[STOP_LAG-1];

`ifndef SYNTHESIS
  // Check that a stop of three capture clocks or more while the clock is
  // good is reported within STOP_LAG clocks of the restart, which the word
  // delay above relies on.
  realtime edge_time, edge_period;
  int      report_due;

  initial begin
    edge_time   = 0.0;
    edge_period = 0.0;
    report_due  = -1;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_capture) begin
    if (edge_period > 0.0 && $realtime - edge_time > 3.9 * edge_period) begin
      if (u_monitor.clock_ok && !u_monitor.held) report_due = STOP_LAG - 1;
    end else if (short_stop) begin
      report_due = -1;
    end else if (report_due == 0) begin
      $error("capture_core: a clock stop was not reported within %0d clocks", STOP_LAG);
      report_due = -1;
    end else if (report_due > 0) begin
      report_due = report_due - 1;
    end
    edge_period = $realtime - edge_time;
    edge_time   = $realtime;
  end
  /* verilator lint_on BLKSEQ */
`endif

  logic        ddc_valid, ddc_emit, kill, overflow;
  logic [1:0]  ddc_phase;
  logic [11:0] ddc_sample [2];
  logic [5:0]  ddc_tag, sample_tag;
  logic        sample_valid;
  cplx16_t     sample_data [2];
  logic        capture_fault, capture_started, capture_sweep, capture_near, capture_anchor;
  logic [2:0]  capture_cause;
  logic [1:0]  capture_block;
  logic        boundary_fault;
  logic [1:0]  capture_started_block;
  logic [2:0]  boundary_cause;
  logic [1:0]  boundary_block;

  capture_framer #(
    .RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES)
  ) u_framer (
    .clk(clk_capture), .rst(rst_capture), .drop(drop),
    .word_valid(framer_valid), .word(framer_word), .aligned(framer_aligned),
    .arm_take(arm_take), .arm_block(arm_sent.block), .arm_offset(arm_sent.offset),
    .arm_tolerance(arm_sent.tolerance), .arm_reanchor(arm_sent.reanchor), .anchor_free(anchor_free),
    .short_stop(short_stop),
    .overflow(overflow), .overflow_block(sample_tag[1:0]),
    .ddc_valid(ddc_valid), .ddc_phase(ddc_phase), .ddc_sample(ddc_sample),
    .ddc_emit(ddc_emit), .ddc_tag(ddc_tag), .kill(kill),
    .fault(capture_fault), .fault_cause(capture_cause), .fault_block(capture_block),
    .boundary_fault, .boundary_cause, .boundary_block,
    .block_started(capture_started), .started_block(capture_started_block), .sweep_seen(capture_sweep),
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

  // capture faults, a four-phase handshake each for the running block (0) and
  // the armed block at its boundary (1)
  logic [1:0]      raised, fault_request, fault_request_sync, fault_ack, fault_ack_sync;
  logic [1:0]      fault_stale, fault_received;
  logic [1:0][2:0] raised_cause, fault_cause_held, cause_received;
  logic [1:0][1:0] raised_block, fault_block_held, block_received;

  assign raised       = {boundary_fault, capture_fault};
  assign raised_cause = {boundary_cause, capture_cause};
  assign raised_block = {boundary_block, capture_block};

  for (genvar c = 0; c < 2; c++) begin : g_fault
    always_ff @(posedge clk_capture or posedge rst_capture)
      if (rst_capture) fault_request[c] <= 1'b0;
      else if (fault_ack_sync[c]) fault_request[c] <= 1'b0;
      else if (raised[c] && !fault_request[c]) fault_request[c] <= 1'b1;

    // A fault that meets a handshake in flight is dropped. Its block is
    // already void and the first fault names it.
    always_ff @(posedge clk_capture)
      if (raised[c] && !fault_request[c] && !fault_ack_sync[c]) begin
        fault_cause_held[c] <= raised_cause[c];
        fault_block_held[c] <= raised_block[c];
      end

    sync_bit u_request (.clk(clk_proc), .rst(rst_receive), .in(fault_request[c]), .out(fault_request_sync[c]));
    sync_bit u_ack (.clk(clk_capture), .rst(rst_capture), .in(fault_ack[c]), .out(fault_ack_sync[c]));

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) fault_ack[c] <= 1'b0;
      else          fault_ack[c] <= fault_request_sync[c];

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) fault_received[c] <= 1'b0;
      else          fault_received[c] <= fault_request_sync[c] & ~fault_ack[c] & ~fault_stale[c];

    // Acknowledge a fault raised before a processing reset without reporting
    // it, because the reset has voided its block already.
    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc)                    fault_stale[c] <= 1'b1;
      else if (!fault_request_sync[c]) fault_stale[c] <= 1'b0;

    always_ff @(posedge clk_proc)
      if (fault_request_sync[c] && !fault_ack[c]) begin
        cause_received[c] <= fault_cause_held[c];
        block_received[c] <= fault_block_held[c];
      end
  end

  // Follow the block in capture, from its start until its last window sample
  // leaves the FIFO, and the armed block. The started block's tag is held in
  // the capture domain from its start to the next, so it is taken as
  // handshake data when block_started arrives, two processing clocks or more
  // after it was loaded.
  logic       open, open_now, started, start_seen, last_out;
  logic [1:0] open_block, open_block_now, started_tag, last_out_block;
  logic       hold_start, void_open, void_pending, void_due;
  logic [2:0] hold_cause;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) started <= 1'b0;
    else          started <= block_started;

  always_ff @(posedge clk_proc)
    if (block_started) started_tag <= capture_started_block;

  // Register the last sample's flags, because they come from the FIFO's
  // block RAM with 4.3 ns clock to output. The block counts as in capture
  // for one clock more.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) last_out <= 1'b0;
    else          last_out <= out_valid & out_ready & out_eob & out_eol;

  always_ff @(posedge clk_proc)
    last_out_block <= out_block;

  assign start_seen     = started & (started_tag == pending_block);
  assign open_block_now = started ? started_tag : open_block;
  assign open_now       = (open | started)
                          & ~(last_out && last_out_block == open_block_now)
                          & ~(fault_received[0] && block_received[0] == open_block_now);

  // A clock loss or capture reset voids the block in capture, and the armed
  // block if its boundary has passed. At the boundary, an armed block whose
  // arm is not in the capture domain is voided.
  assign hold_start   = lost | reset_fault;
  assign hold_cause   = lost ? CAUSE_CLOCK : CAUSE_RESET;
  assign void_open    = hold_start & open_now;
  assign void_pending = hold_start & pending & ~start_seen & pending_due & past_boundary;
  assign void_due     = at_boundary & pending & ~start_seen & pending_due & (held | ~sent) & ~hold_start;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      pending     <= 1'b0;
      sent        <= 1'b0;
      pending_due <= 1'b0;
      last_block  <= '0;
      open        <= 1'b0;
      open_block  <= '0;
    end else begin
      open       <= open_now & ~hold_start;
      open_block <= open_block_now;

      if (held) sent <= 1'b0;
      else if (arm_send) sent <= 1'b1;

      if (arm) begin
        pending     <= 1'b1;
        sent        <= 1'b0;
        pending_due <= boundary | in_time;
        last_block  <= arm_block;
      end else begin
        if (start_seen || void_pending || void_due
            || (fault_received[1] && block_received[1] == pending_block))
          pending <= 1'b0;
        if (boundary) pending_due <= 1'b1;
      end
    end

  // Queue the voids of one clock and send them one a clock, in the order of
  // the slots: the hold's block in capture, the armed block, the running
  // block's fault, the boundary fault, and a hold that voided nothing.
  localparam int SLOTS = 5;

  logic [SLOTS-1:0]      slot_valid, slot_set, slot_next;
  logic [SLOTS-1:0][2:0] slot_cause, slot_cause_in;
  logic [SLOTS-1:0][1:0] slot_block, slot_block_in;
  logic [$clog2(SLOTS)-1:0] slot_pick;

  assign slot_set      = {hold_start & ~void_open & ~void_pending, fault_received[1], fault_received[0],
                          void_pending | void_due, void_open};
  assign slot_cause_in = {hold_cause, cause_received[1], cause_received[0],
                          void_due ? (clock_ok ? CAUSE_RESET : CAUSE_CLOCK) : hold_cause, hold_cause};
  assign slot_block_in = {last_block + 2'd2, block_received[1], block_received[0],
                          pending_block, open_block_now};

  always_comb begin
    slot_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (slot_valid[i]) slot_pick = $bits(slot_pick)'(i);
    slot_next = slot_valid;
    if (|slot_valid) slot_next[slot_pick] = 1'b0;
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      slot_valid  <= '0;
      fault       <= 1'b0;
      fault_cause <= '0;
      fault_block <= '0;
    end else begin
      slot_valid <= slot_next | slot_set;
      fault      <= |slot_valid;
      if (|slot_valid) begin
        fault_cause <= slot_cause[slot_pick];
        fault_block <= slot_block[slot_pick];
      end
    end

  always_ff @(posedge clk_proc)
    for (int i = 0; i < SLOTS; i++)
      if (slot_set[i]) begin
        slot_cause[i] <= slot_cause_in[i];
        slot_block[i] <= slot_block_in[i];
      end

`ifndef SYNTHESIS
  // Each slot's source gives at most one void a block, far apart, so a slot
  // is always empty when it is set.
  always_ff @(posedge clk_proc)
    assert ((slot_set & slot_next) == '0)
        else $error("capture_core: a fault slot was set while it was full");
`endif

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
