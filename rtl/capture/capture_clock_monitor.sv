// Bit clock watchdog and restart

module capture_clock_monitor #(
  parameter int TIMEOUT_CYCLES = 200,
  parameter int RETURN_EDGES   = 8,
  parameter int STEP_CYCLES    = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic toggle,          // divided capture clock, not synchronized
  input  logic capture_reset,

  output logic eclk_stop,
  output logic divider_reset,
  output logic capture_hold,    // asynchronous reset request for the capture domain
  output logic held,            // the same level, for synchronous use
  output logic clock_ok,
  output logic lost,            // pulse
  output logic reset_start      // pulse, capture_reset while the clock runs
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
    end else begin
      eclk_stop     <= state == STOP || state == RESET || state == RELEASE;
      divider_reset <= state == RESET;
      capture_hold  <= hold_next;
      held          <= hold_next;
      clock_ok      <= state == RUNNING;
      reset_start   <= hold_next && !held && state == RUNNING;
    end

endmodule
