// Bit clock watchdog and restart

module capture_clock_monitor #(
  parameter int TIMEOUT_CYCLES = 200,
  parameter int RETURN_EDGES   = 8,
  parameter int STEP_CYCLES    = 8,
  parameter int STOP_CYCLES    = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic toggle,          // divided capture clock, not synchronized
  input  logic beat,            // capture clock divided by four, not synchronized
  input  logic capture_reset,

  output logic eclk_stop,
  output logic divider_reset,
  output logic capture_hold,    // asynchronous reset request for the capture domain
  output logic held,            // the same level, for synchronous use
  output logic clock_ok,
  output logic lost,            // pulse
  output logic reset_start,     // pulse, capture_reset while the clock runs
  output logic stop_toggle      // toggles on each short stop, low while held
);

  typedef enum logic [2:0] {
    LOST, STOP, RESET, RELEASE, START, CONFIRM, RUNNING
  } state_t;

  state_t state;
  logic   toggle_sync, toggle_last, toggle_edge, timeout;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] idle;
  logic [$clog2(RETURN_EDGES+1)-1:0]   edges;
  logic [$clog2(STEP_CYCLES+1)-1:0]    step;

  sync_bit u_toggle (.clk(clk), .rst(rst), .in(toggle), .out(toggle_sync));

  // time the gap between toggle edges
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_last <= 1'b0;
      idle        <= '0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_edge)   idle <= '0;
      else if (!timeout) idle <= idle + 1'b1;
    end

  assign toggle_edge = toggle_sync ^ toggle_last;
  assign timeout     = idle == $bits(idle)'(TIMEOUT_CYCLES);

  // Time the gap between beat edges. A beat edge is seen every 1 to 4
  // clocks while the capture clock runs, so a gap of STOP_CYCLES + 1 or more
  // is a stop of at least one capture clock, and one of three or more
  // capture clocks always gives one.
  logic beat_sync, beat_last, beat_edge;
  logic [$clog2(STOP_CYCLES+1)-1:0] beat_idle;

  sync_bit u_beat (.clk(clk), .rst(rst), .in(beat), .out(beat_sync));

  assign beat_edge = beat_sync ^ beat_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_last <= 1'b0;
      beat_idle <= '0;
    end else begin
      beat_last <= beat_sync;
      if (beat_edge) beat_idle <= '0;
      else if (beat_idle != $bits(beat_idle)'(STOP_CYCLES)) beat_idle <= beat_idle + 1'b1;
    end

  // Restart the edge clock tree in order: stop the edge clock, reset the
  // divider and the gearboxes, release, then start the edge clock again.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= LOST;
      edges <= '0;
      step  <= '0;
      lost  <= 1'b0;
    end else begin
      lost <= 1'b0;
      step <= step + 1'b1;
      case (state)
        LOST: begin
          if (timeout) edges <= '0;
          else if (toggle_edge) edges <= edges + 1'b1;
          step <= '0;
          if (edges == $bits(edges)'(RETURN_EDGES)) state <= STOP;
        end
        STOP:    if (step == $bits(step)'(STEP_CYCLES)) begin state <= RESET;   step <= '0; end
        RESET:   if (step == $bits(step)'(STEP_CYCLES)) begin state <= RELEASE; step <= '0; end
        RELEASE: if (step == $bits(step)'(STEP_CYCLES)) begin state <= START;   step <= '0; end
        START:   if (step == $bits(step)'(STEP_CYCLES)) begin state <= CONFIRM; edges <= '0; end
        CONFIRM: begin
          if (toggle_edge) edges <= edges + 1'b1;
          if (timeout) begin
            state <= LOST;
            edges <= '0;
          end else if (edges == $bits(edges)'(RETURN_EDGES)) begin
            state <= RUNNING;
          end
        end
        default: if (timeout) begin
          state <= LOST;
          edges <= '0;
          lost  <= 1'b1;
        end
      endcase
    end

  // Keep a copy of the hold for synchronous logic, because the hold itself is
  // an asynchronous reset.
  logic hold_next;

  assign hold_next = !(state == CONFIRM || state == RUNNING) || capture_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
      capture_hold  <= 1'b1;
      held          <= 1'b1;
      clock_ok      <= 1'b0;
      reset_start   <= 1'b0;
      stop_toggle   <= 1'b0;
    end else begin
      eclk_stop     <= state == STOP || state == RESET || state == RELEASE;
      divider_reset <= state == RESET;
      capture_hold  <= hold_next;
      held          <= hold_next;
      clock_ok      <= state == RUNNING;
      reset_start   <= hold_next && !held && state == RUNNING;

      // report each short stop once, from the clock count that it lasts
      if (held) stop_toggle <= 1'b0;
      else if (state == RUNNING && !beat_edge && beat_idle == $bits(beat_idle)'(STOP_CYCLES - 1))
        stop_toggle <= ~stop_toggle;
    end

endmodule
