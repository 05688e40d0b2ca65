// Forward-difference phase generator

module phase_gen
  import sar_pkg::*;
#(
  parameter int LOW_W = 26    // bits of each state updated one cycle ahead
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_start,   // first sample of a line, loads the chain
  input  logic               in_step,    // advances the chain before this sample
  input  line_coef_t         line_coef,
  input  block_coef_t        block_coef,

  output logic [ANGLE_W-1:0] angle       // three cycles after the sample
);

  localparam int HIGH_W = PHASE_W - LOW_W;
  localparam int LEVELS = 5;

  typedef logic [PHASE_W-1:0] phase_t;
  typedef logic [LOW_W-1:0]   low_t;
  typedef logic [HIGH_W-1:0]  high_t;

  if (PHASE_W - LOW_W < ANGLE_W || LOW_W < 1) begin : g_split_check
    $error("phase_gen: the angle must lie in the upper part of the state");
  end

  // place the words at their state LSB
  function automatic phase_t place(input logic signed [COEF_W-1:0] word, input int shift);
    logic signed [PHASE_W-1:0] wide;
    wide = PHASE_W'(word);
    return phase_t'(wide <<< shift);
  endfunction

  phase_t line_term [LEVELS];
  phase_t block_term[LEVELS];

  assign line_term[0]  = place(line_coef.p0, 12);
  assign line_term[1]  = place(line_coef.p1, 12);
  assign line_term[2]  = place(line_coef.p2, 8);
  assign line_term[3]  = '0;
  assign line_term[4]  = '0;
  assign block_term[0] = place(block_coef.b0, 12);
  assign block_term[1] = place(block_coef.b1, 12);
  assign block_term[2] = place(block_coef.b2, 8);
  assign block_term[3] = place(block_coef.b3, 4);
  assign block_term[4] = place(block_coef.b4, 0);

  // Every sum is split at LOW_W. The lower part and its carry are formed one
  // cycle before the upper part, and each upper adder takes the carry that the
  // lower adder of the same state registered for the same update.

  // Stage 1: lower halves of the initial sums
  logic             start1, step1;
  low_t             init_low  [LEVELS];
  logic             init_carry[LEVELS];
  high_t            line_high [LEVELS];
  high_t            block_high[LEVELS];

  always_ff @(posedge clk) begin
    start1 <= in_valid && in_start && !rst;
    step1  <= in_valid && in_step && !in_start && !rst;
    if (in_valid && in_start)
      for (int k = 0; k < LEVELS; k++) begin
        {init_carry[k], init_low[k]} <= (LOW_W+1)'(line_term[k][LOW_W-1:0]) + (LOW_W+1)'(block_term[k][LOW_W-1:0]);
        line_high[k]  <= line_term[k][PHASE_W-1:LOW_W];
        block_high[k] <= block_term[k][PHASE_W-1:LOW_W];
      end
  end

  // Stage 2: lower states, upper halves of the initial sums
  // Each state adder also loads its initial value. The carry cell adds
  // state & !start to start ? init : next, so the load needs no LUT, and the
  // extra top bit of the lower adder is the carry.
  localparam logic [15:0] LOAD_OR_ADD = 16'hDE12;

  logic  start2, step2;
  low_t  state_low [LEVELS];
  logic  carry     [LEVELS-1];
  high_t init_high [LEVELS];

  always_ff @(posedge clk) begin
    start2 <= start1;
    step2  <= step1;
    if (start1)
      for (int k = 0; k < LEVELS; k++)
        init_high[k] <= line_high[k] + block_high[k] + high_t'(init_carry[k]);
    if (start1)
      state_low[LEVELS-1] <= init_low[LEVELS-1];
  end

  for (genvar k = 0; k < LEVELS - 1; k++) begin : g_low
    logic [LOW_W:0] low_next;

    carry_chain #(.WIDTH(LOW_W + 1), .INIT(LOAD_OR_ADD)) u_low (
      .a        ({1'b0, state_low[k]}),
      .b        ({(LOW_W+1){start1}}),
      .c        ({1'b0, state_low[k+1]}),
      .d        ({1'b0, init_low[k]}),
      .carry_in (1'b0),
      .sum      (low_next)
    );

    always_ff @(posedge clk)
      if (start1 || step1)
        {carry[k], state_low[k]} <= low_next;
  end

  // Stage 3: upper states, one update behind the lower ones
  // The lower adder cleared the carry on the load, so the upper adder takes
  // it unconditionally.
  high_t state_high[LEVELS];

  always_ff @(posedge clk)
    if (start2)
      state_high[LEVELS-1] <= init_high[LEVELS-1];

  for (genvar k = 0; k < LEVELS - 1; k++) begin : g_high
    high_t high_next;

    carry_chain #(.WIDTH(HIGH_W), .INIT(LOAD_OR_ADD), .CARRY_IN(1'b1)) u_high (
      .a        (state_high[k]),
      .b        ({HIGH_W{start2}}),
      .c        (state_high[k+1]),
      .d        (init_high[k]),
      .carry_in (carry[k]),
      .sum      (high_next)
    );

    always_ff @(posedge clk)
      if (start2 || step2)
        state_high[k] <= high_next;
  end

  assign angle = state_high[0][HIGH_W-1 -: ANGLE_W];

`ifndef SYNTHESIS
  // Check the split chain against the plain 52-bit recurrence.
  phase_t reference[LEVELS];
  low_t   state_low_at_high[LEVELS];
  logic   reference_valid;
  logic   start3, step3;

  always_ff @(posedge clk) begin
    start3 <= start2;
    step3  <= step2;
    if (rst) begin
      reference_valid <= 1'b0;
    end else if (start2) begin
      for (int k = 0; k < LEVELS; k++)
        reference[k] <= {init_high[k], state_low[k]};
      reference_valid <= 1'b1;
    end else if (step2) begin
      for (int k = 0; k < LEVELS - 1; k++)
        reference[k] <= reference[k] + reference[k+1];
    end
    if (start2 || step2)
      for (int k = 0; k < LEVELS; k++)
        state_low_at_high[k] <= state_low[k];
  end

  always_ff @(posedge clk)
    if (reference_valid && (start3 || step3))
      for (int k = 0; k < LEVELS; k++)
        assert ({state_high[k], state_low_at_high[k]} == reference[k])
          else $error("phase_gen: split state %0d differs from the 52-bit recurrence", k);
`endif

endmodule
