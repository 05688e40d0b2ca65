// Sweep timing, block grid, trigger check and window

module capture_framer
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2    = 11,
  parameter int AZ_LOG2       = 10,
  parameter int SWEEP_SAMPLES = 2500
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              drop,          // processing reset, ends the block without a fault

  // words from the deserializer
  input  logic              word_valid,
  input  logic [5:0][5:0]   word,          // {trigger, frame, V1, V0, H1, H0}
  input  logic              aligned,

  // block arm, configuration bound with it
  input  logic              arm_take,
  input  logic [1:0]        arm_block,
  input  logic [11:0]       arm_offset,
  input  logic [1:0]        arm_tolerance,
  input  logic              arm_reanchor,  // grid lost, take the first trigger within one sweep
  input  logic              anchor_free,   // no block period measured, anchor on any trigger
  input  logic              short_stop,    // the watchdog saw a gap in the clock under its time-out

  // FIFO refused a sample
  input  logic              overflow,
  input  logic [1:0]        overflow_block,

  // to the down-converter
  output logic              ddc_valid,
  output logic [1:0]        ddc_phase,
  output logic [11:0]       ddc_sample [2],
  output logic              ddc_emit,
  output logic [5:0]        ddc_tag,       // {sob, eob, sol, eol, block}
  output logic              kill,

  output logic              fault,         // the running block
  output logic [2:0]        fault_cause,
  output logic [1:0]        fault_block,
  output logic              boundary_fault, // the armed block at its boundary
  output logic [2:0]        boundary_cause,
  output logic [1:0]        boundary_block,
  output logic              block_started,
  output logic [1:0]        started_block, // held from its start to the next
  output logic              sweep_seen,
  output logic              boundary_near, // half a sweep before each counted block boundary
  output logic              reanchored,
  output logic              anchored
);

  localparam int N_R        = 1 << RANGE_LOG2;
  localparam int N_A        = 1 << AZ_LOG2;
  localparam int SWEEP_WORDS  = 2 * SWEEP_SAMPLES;
  localparam int SWEEP_CLOCKS = 3 * SWEEP_SAMPLES;
  localparam int HALF_CLOCKS  = SWEEP_CLOCKS / 2;
  localparam int WORD_W  = $clog2(SWEEP_WORDS);
  localparam int CLOCK_W = $clog2(SWEEP_CLOCKS);
  localparam int WINDOW_W = $clog2(SWEEP_CLOCKS + 1);

  // Largest slip of the grid that a clock stop can cause without tripping
  // the 2 us watchdog, with margin, in capture clocks
  localparam int SLIP_CLOCKS = 160;

  // Largest slip of a stop too short for the watchdog to report
  localparam int NEAR_CLOCKS = 6;

  // Words after a stop report that cannot end it. The last words from
  // before the stop are still in the gearbox and the STOP_LAG registers when
  // the report arrives, and the first word after them shows a trigger that
  // rose during the stop as a rise at the restart. That is about five words
  // after a report two clocks from the restart, so twelve leave a margin.
  localparam int SETTLE_WORDS = 12;

  if (SLIP_CLOCKS >= HALF_CLOCKS - 4) begin : g_slip_check
    $error("capture_framer: a sweep of %0d clocks is too short for the slip window", SWEEP_CLOCKS);
  end

  localparam logic [2:0] CAUSE_CLOCK    = 3'd1;
  localparam logic [2:0] CAUSE_FRAME    = 3'd2;
  localparam logic [2:0] CAUSE_MISSING  = 3'd3;
  localparam logic [2:0] CAUSE_TIMING   = 3'd4;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd5;

  // state
  logic                armed, running, streaming, checking, seen_now, seen_next, due;
  logic [1:0]          armed_block, block;
  logic [11:0]         armed_offset, offset;
  logic [1:0]          armed_tolerance, tolerance;
  logic                armed_reanchor, taken;
  logic [WORD_W-1:0]   position;       // index n of the next word
  logic [AZ_LOG2-1:0]  sweep;
  logic [CLOCK_W-1:0]  clocks;         // clocks since the anchored trigger, mod one sweep
  logic [AZ_LOG2-1:0]  grid_sweep;     // sweeps since the anchored trigger, mod one block
  logic [WINDOW_W-1:0] window;         // clocks left to re-anchor in
  logic                trigger_last;

  // word events
  logic good_word, bad_word, edge_seen;
  logic [5:0] trigger;

  assign trigger   = word[5];
  assign good_word = word_valid & aligned & (word[4] == 6'b111000);
  assign bad_word  = word_valid & aligned & (word[4] != 6'b111000);
  assign edge_seen = good_word & |(~{trigger_last, trigger[5:1]} & trigger);

  // window position of an odd word
  logic [12:0]           sample;
  logic [12:0]           window_end;
  logic                  odd, in_window, first_of_line, last_of_line;

  assign odd           = position[0];
  assign sample        = 13'(position >> 1);
  assign in_window     = 13'(sample) >= 13'(offset) && 13'(sample) <= window_end;
  assign first_of_line = 13'(sample) == 13'(offset);
  assign last_of_line  = 13'(sample) == window_end;

  // trigger check windows
  logic in_now, in_next, decide, wrap;

  assign in_now  = clocks <= CLOCK_W'(tolerance);
  assign in_next = clocks >= CLOCK_W'(SWEEP_CLOCKS - int'(tolerance));
  assign decide  = clocks == CLOCK_W'(HALF_CLOCKS - 1);
  assign wrap    = clocks == CLOCK_W'(SWEEP_CLOCKS - 1);

  // counted block boundary, with the armed block's tolerance
  logic last_sweep, first_sweep, opening, at_boundary, closing;

  assign last_sweep  = grid_sweep == AZ_LOG2'(N_A - 1);
  assign first_sweep = grid_sweep == '0;
  assign opening     = anchored & last_sweep & (clocks == CLOCK_W'(SWEEP_CLOCKS - 1 - int'(armed_tolerance)));
  assign at_boundary = (last_sweep & (clocks >= CLOCK_W'(SWEEP_CLOCKS - int'(armed_tolerance))))
                     | (first_sweep & (clocks <= CLOCK_W'(armed_tolerance)));
  assign closing     = first_sweep & decide;

  // A clock stop shorter than the watchdog leaves the count behind the
  // triggers, so a trigger that comes from one is early against the count.
  // After the watchdog has reported a stop, a trigger outside the tolerance
  // within SLIP_CLOCKS of a counted sweep start moves the count onto it. The
  // report holds until a trigger that rose after the restart falls within
  // the tolerance, and in that time a late trigger moves the count too, which
  // undoes a move onto a spurious early one. Without a report the count
  // moves only onto an early trigger within NEAR_CLOCKS that repeats, to one
  // clock, the slip of an earlier trigger with no trigger on the grid between
  // them, so one spurious trigger never moves it. The running block is
  // voided by the first trigger off the grid.
  logic [1:0] slip_tolerance;
  logic       slip_late, slip_early, near_early, near_repeat, on_grid, rephase;
  logic       stopped, stop_known, near_held_valid, settling;
  logic [2:0] near_gap, near_held;
  logic [$clog2(SETTLE_WORDS+1)-1:0] settle;

  assign settling = settle != '0;

  assign stop_known     = stopped | short_stop;
  assign slip_tolerance = running ? tolerance : armed_tolerance;
  assign slip_late      = clocks > CLOCK_W'(slip_tolerance) && clocks <= CLOCK_W'(SLIP_CLOCKS);
  assign slip_early     = clocks < CLOCK_W'(SWEEP_CLOCKS - int'(slip_tolerance))
                        && clocks >= CLOCK_W'(SWEEP_CLOCKS - SLIP_CLOCKS);
  assign near_early     = clocks < CLOCK_W'(SWEEP_CLOCKS - int'(slip_tolerance))
                        && clocks >= CLOCK_W'(SWEEP_CLOCKS - NEAR_CLOCKS);
  assign near_gap       = 3'(CLOCK_W'(SWEEP_CLOCKS) - clocks);
  assign near_repeat    = near_held_valid
                        & (near_gap == near_held | near_gap == near_held + 3'd1 | near_gap + 3'd1 == near_held);
  assign on_grid        = clocks <= CLOCK_W'(slip_tolerance)
                        || clocks >= CLOCK_W'(SWEEP_CLOCKS - int'(slip_tolerance));
  assign rephase        = anchored & edge_seen
                        & ((stop_known & (slip_early | slip_late)) | (near_early & near_repeat));

  // An early trigger that moves the count onto a block boundary starts the
  // armed block, because the stop behind the slip ended before that boundary.
  logic at_slip;

  assign at_slip = rephase & last_sweep & slip_early;

  // next state
  logic       running_d, streaming_d, checking_d, seen_now_d, seen_next_d;
  logic       start, anchor, due_fault, fault_d, emit_d;
  logic [2:0] cause_d, due_cause;
  logic       window_open;

  assign window_open = window != '0;

  always_comb begin
    streaming_d = streaming;
    checking_d  = checking;
    seen_now_d  = seen_now;
    seen_next_d = seen_next;
    fault_d     = 1'b0;
    cause_d     = CAUSE_OVERFLOW;
    emit_d      = running & streaming & good_word & odd & in_window;

    // stream the window
    if (emit_d && last_of_line && sweep == AZ_LOG2'(N_A - 1)) streaming_d = 1'b0;

    // check each trigger against the counted sweep
    if (running && checking) begin
      if (edge_seen) begin
        if (in_now)       seen_now_d  = 1'b1;
        else if (in_next) seen_next_d = 1'b1;
        else begin
          fault_d = 1'b1;
          cause_d = CAUSE_TIMING;
        end
      end
      if (decide) begin
        if (grid_sweep != 0 && !seen_now_d) begin
          fault_d = 1'b1;
          cause_d = CAUSE_MISSING;
        end
        if (last_sweep) checking_d = 1'b0;
      end
      if (wrap) begin
        seen_now_d  = seen_next_d;
        seen_next_d = 1'b0;
      end
    end

    // Check the triggers after the last sweep's check too, up to the last
    // window sample. Only the next boundary's trigger may come there.
    if (running && streaming && !checking && edge_seen && !(in_now || in_next)) begin
      fault_d = 1'b1;
      cause_d = CAUSE_TIMING;
    end

    if (overflow && !drop) begin
      fault_d = 1'b1;
      cause_d = CAUSE_OVERFLOW;
    end
    if (running && bad_word) begin
      fault_d = 1'b1;
      cause_d = CAUSE_FRAME;
    end

    // Void a block with window samples to come on a reported stop, because
    // its words may be lost even when its triggers still pass.
    if (running && streaming && short_stop) begin
      fault_d = 1'b1;
      cause_d = CAUSE_CLOCK;
    end

    // void on any fault of the running block, and end it on a processing reset
    if (fault_d || drop) begin
      streaming_d = 1'b0;
      checking_d  = 1'b0;
      emit_d      = 1'b0;
    end
    running_d = running & (streaming_d | checking_d);

    // Start an armed block on the trigger at its counted boundary, or on one
    // that moves the count onto it. Without a grid, anchor on the first
    // trigger of a re-anchor window, or on any trigger while no block period
    // has been measured.
    anchor    = ~anchored & edge_seen & (anchor_free | window_open);
    start     = ~drop & ((due & edge_seen & at_boundary & ~running_d)
                         | (armed & at_slip & ~running_d)
                         | (armed & anchor));
    due_fault = 1'b0;
    due_cause = CAUSE_MISSING;
    if ((due && edge_seen && !start) || (armed && at_slip && !start)) begin
      due_fault = 1'b1;
      due_cause = CAUSE_TIMING;
    end else if ((due && closing) || (armed && !anchored && window == WINDOW_W'(1) && !anchor)) begin
      due_fault = 1'b1;
    end
    if (drop) due_fault = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      armed         <= 1'b0;
      running       <= 1'b0;
      streaming     <= 1'b0;
      checking      <= 1'b0;
      seen_now      <= 1'b0;
      seen_next     <= 1'b0;
      due           <= 1'b0;
      anchored      <= 1'b0;
      stopped       <= 1'b0;
      settle        <= '0;
      near_held_valid <= 1'b0;
      near_held     <= '0;
      window        <= '0;
      taken         <= 1'b0;
      position      <= '0;
      sweep         <= '0;
      clocks        <= '0;
      grid_sweep    <= '0;
      trigger_last  <= 1'b0;
      fault         <= 1'b0;
      boundary_fault <= 1'b0;
      kill          <= 1'b0;
      block_started <= 1'b0;
      sweep_seen    <= 1'b0;
      boundary_near <= 1'b0;
      reanchored    <= 1'b0;
    end else begin
      fault         <= fault_d;
      boundary_fault <= due_fault;
      kill          <= fault_d | drop;
      block_started <= start;
      sweep_seen    <= edge_seen;
      boundary_near <= anchored & last_sweep & decide;
      reanchored    <= anchor & ~anchor_free;
      running       <= running_d;
      streaming     <= streaming_d;
      checking      <= checking_d;
      seen_now      <= seen_now_d;
      seen_next     <= seen_next_d;

      if (good_word) trigger_last <= trigger[0];

      // count words and sweeps of the block
      if (good_word) begin
        if (position == WORD_W'(SWEEP_WORDS - 1)) begin
          position <= '0;
          sweep    <= sweep + 1'b1;
        end else begin
          position <= position + 1'b1;
        end
      end

      // count the grid, which runs on through trigger outages
      if (wrap) begin
        clocks     <= '0;
        grid_sweep <= grid_sweep + 1'b1;
      end else begin
        clocks <= clocks + 1'b1;
      end

      // take an arm, a later one replaces it
      if (arm_take) armed <= 1'b1;
      else if (start || due_fault || drop) armed <= 1'b0;

      // wait for the boundary once the arm is in before the window opens
      if (start || due_fault || drop) due <= 1'b0;
      else if (opening && armed) due <= 1'b1;

      // open a window of one sweep for a re-anchoring arm
      taken <= arm_take;
      if (taken && armed_reanchor && !anchored) window <= WINDOW_W'(SWEEP_CLOCKS);
      else if (anchor || anchored) window <= '0;
      else if (window_open) window <= window - 1'b1;

      // hold a reported stop until a trigger from after the restart is on
      // the grid again
      if (short_stop) stopped <= 1'b1;
      else if (edge_seen && !settling && (on_grid || anchor)) stopped <= 1'b0;

      if (short_stop) settle <= $bits(settle)'(SETTLE_WORDS);
      else if (good_word && settling) settle <= settle - 1'b1;

      // hold the slip of an early trigger near a counted sweep start until a
      // trigger on the grid, a move or an anchor
      if (anchor || start || rephase || (edge_seen && on_grid)) near_held_valid <= 1'b0;
      else if (anchored && edge_seen && near_early) begin
        near_held_valid <= 1'b1;
        near_held       <= near_gap;
      end

      // move the count onto a slipped trigger, which starts a sweep
      if (rephase) begin
        clocks <= CLOCK_W'(1);
        if (slip_early) grid_sweep <= grid_sweep + 1'b1;
      end

      if (anchor) begin
        anchored   <= 1'b1;
        clocks     <= CLOCK_W'(1);
        grid_sweep <= '0;
      end

      if (start) begin
        running    <= 1'b1;
        streaming  <= 1'b1;
        checking   <= 1'b1;
        seen_now   <= 1'b0;
        seen_next  <= 1'b0;
        position   <= '0;
        sweep      <= '0;
        clocks     <= CLOCK_W'(1);
        grid_sweep <= '0;
      end
    end

  always_ff @(posedge clk) begin
    if (arm_take) begin
      armed_block     <= arm_block;
      armed_offset    <= arm_offset;
      armed_tolerance <= arm_tolerance;
      armed_reanchor  <= arm_reanchor;
    end
    if (start) begin
      block      <= armed_block;
      offset     <= armed_offset;
      window_end <= 13'(armed_offset) + 13'(N_R - 1);
      tolerance  <= armed_tolerance;
    end
    if (fault_d) begin
      fault_cause <= cause_d;
      fault_block <= (cause_d == CAUSE_OVERFLOW) ? overflow_block : block;
    end
    if (due_fault) begin
      boundary_cause <= due_cause;
      boundary_block <= armed_block;
    end
  end

  // present the word to the down-converter
  assign ddc_valid     = good_word;
  assign ddc_phase     = position[1:0];
  assign ddc_sample[0] = {word[0], word[1]};
  assign ddc_sample[1] = {word[2], word[3]};
  assign ddc_emit      = emit_d;
  assign started_block = block;
  assign ddc_tag       = {sweep == '0, sweep == AZ_LOG2'(N_A - 1), first_of_line, last_of_line, block};

endmodule
