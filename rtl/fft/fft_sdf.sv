// Radix-2^2 SDF FFT pipeline

module fft_sdf
  import sar_pkg::*;
#(
  parameter int               LOG2N     = 11,
  parameter int               CHANNELS  = 1,
  parameter logic [LOG2N-1:0] FWD_SCALE = '1,
  parameter logic [LOG2N-1:0] INV_SCALE = '1,
  parameter bit               W8_LOGIC  = 1'b1,
  parameter string            DIRECTION = "both",
  parameter int               BLOCK_MIN = 17
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  cplx18_t          in_data,
  input  tag_t             in_tag,
  input  logic             in_inverse,

  output logic             out_valid,
  input  logic             out_ready,
  output cplx18_t          out_data,
  output tag_t             out_tag,
  output logic [LOG2N-1:0] out_pos,
  output logic             out_chan,

  input  logic             abort,
  input  logic [1:0]       abort_block,
  output logic [7:0]       sat_events
);

  localparam int M   = LOG2N;
  localparam int CB  = CHANNELS == 2 ? 1 : 0;
  localparam int PW  = M + CB;
  localparam int CW  = PW + 2;
  localparam int NCH = 1 << PW;

  // stage kinds and latencies
  function automatic bit has_turn(int s);
    return s % 2 == 0 && s + 1 < M;
  endfunction

  function automatic bit has_twiddle(int s);
    return s % 2 == 1 && s < M - 1;
  endfunction

  function automatic bit is_w8(int s);
    return W8_LOGIC && has_twiddle(s) && M - s == 2;
  endfunction

  // Stage s steps s + 2 clocks after the step decision, a clock after the
  // stage before, so each stage boundary takes one step less than its
  // register suggests. A butterfly takes its delay and two steps for its
  // input and output registers.
  function automatic int stage_lag(int stage);
    int lag = 0;
    for (int s = 0; s < stage; s++) begin
      lag += ((1 << (M - s - 1)) * CHANNELS) + 2;
      if (has_turn(s)) lag += 1;
      if (has_twiddle(s)) lag += is_w8(s) ? 7 : 6;
      lag -= 1;
    end
    return lag;
  endfunction

  localparam int LATENCY   = stage_lag(M) + 1;
  localparam int OUT_LOG2  = $clog2(M + 5);
  localparam int OUT_DEPTH = 1 << OUT_LOG2;

  if (CHANNELS != 1 && CHANNELS != 2) begin : g_channels_check
    $error("fft_sdf: CHANNELS must be 1 or 2");
  end
  if (M < 3 || M > fft_twiddle_pkg::TWIDDLE_LOG2) begin : g_size_check
    $error("fft_sdf: LOG2N must lie between 3 and the twiddle table size");
  end
  if (DIRECTION != "both" && DIRECTION != "forward" && DIRECTION != "inverse")
  begin : g_direction_check
    $error("fft_sdf: DIRECTION must be both, forward or inverse");
  end
  if (LATENCY >= 3 * NCH) begin : g_latency_check
    $error("fft_sdf: latency exceeds three frames");
  end

  // input buffer, the tag and direction of each entry
  typedef struct packed {
    logic inverse;
    tag_t tag;
  } entry_t;

  entry_t head, spare, incoming;
  logic   head_valid, spare_valid, head_pop, running;

  // Clear running as soon as reset asserts, so the port closes without rst
  // in its logic. Reset is released on the clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // Two registered entries in front of the stages keep the step decision to
  // a few plain flip-flops.
  assign in_ready = running && !spare_valid;
  assign incoming = {in_inverse, in_tag};

  entry_t head_next;
  logic   head_load, head_next_valid, spare_next_valid;

  // Keep the step on the head enable only. The spare takes every input while
  // it is empty, and an entry that is not marked valid is never read.
  assign head_load = !head_valid || head_pop;
  assign head_next = spare_valid ? spare : incoming;

  always_comb begin
    head_next_valid  = head_valid && !head_pop;
    spare_next_valid = spare_valid;

    if (!head_next_valid && spare_next_valid) begin
      head_next_valid  = 1'b1;
      spare_next_valid = 1'b0;
    end
    if (in_valid && in_ready) begin
      if (!head_next_valid) head_next_valid = 1'b1;
      else spare_next_valid = 1'b1;
    end

    // drop samples of an aborted block
    if (abort && (head_load ? head_next.tag.block : head.tag.block) == abort_block)
      head_next_valid = 1'b0;
    if (abort && (spare_valid ? spare.tag.block : incoming.tag.block) == abort_block)
      spare_next_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_load) head <= head_next;
    if (!spare_valid) spare <= incoming;
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_next_valid;
      spare_valid <= spare_next_valid;
    end
  end

  // The samples of the head and the spare sit in two slots, the head's at
  // head_slot. An input is written to the spare slot, and the head moves by
  // turning head_slot, so the step never enables the sample registers.
  cplx18_t [1:0] slot;
  logic          head_slot;
  cplx18_t       head_data;

  always_ff @(posedge clk) begin
    if (!spare_valid) slot[!head_slot] <= in_data;
    if (rst) head_slot <= 1'b0;
    else if (head_load) head_slot <= !head_slot;
  end

  assign head_data = slot[head_slot];

  // frame records
  logic [3:0] rec_real, rec_emit, rec_inverse;
  tag_t       rec_tag [4];
  logic [1:0] rec_block [4];

  // step control
  logic [CW-1:0] count;
  logic [1:0]    frame;
  logic          at_start, at_end, take, dummy, discard, step;
  logic          fill, flush, drain, current_real, room;
  logic [1:0]    current_block;
  logic [OUT_LOG2:0] out_level, owed;
  logic [M-1:0]  stage_step;
  logic          push_slot;

  assign frame = count[CW-1 -: 2];

  // A head taken in the cycle of its own abort is dropped by its record.
  assign take     = head_valid && (at_start ? head.tag.sol : !fill);
  assign dummy    = at_start ? !head_valid && drain : fill;
  assign discard  = head_valid && at_start && !head.tag.sol;
  assign step     = room && (take || dummy);
  assign head_pop = step && take || discard;

  // Load the input registers on every clock, because stage 0 reads them
  // only two clocks after a step. A step takes the head unless it is a
  // dummy, which is zero, and that choice needs no step, so the step keeps a
  // small fan-out.
  cplx18_t stage_in [M+1];
  cplx18_t input_hold;
  logic    zero;

  assign zero = fill || at_start && !(head_valid && head.tag.sol);

  always_ff @(posedge clk) begin
    input_hold  <= zero ? '0 : head_data;
    stage_in[0] <= input_hold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= '0;
      at_start     <= 1'b1;
      at_end       <= 1'b0;
      fill         <= 1'b0;
      flush        <= 1'b0;
      drain        <= 1'b0;
      current_real <= 1'b0;
      room         <= 1'b0;
    end else begin
      if (step) begin
        count    <= count + 1'b1;
        at_start <= at_end;
        at_end   <= count[PW-1:0] == PW'(NCH - 2);
      end

      // Both flags may lag by a clock, which at worst adds a dummy frame or
      // holds a step back for one clock.
      drain <= flush && |rec_emit;
      // owed counts a step two clocks late, hence the margin of four
      room  <= (OUT_LOG2+2)'(out_level) + (OUT_LOG2+2)'(owed) + (OUT_LOG2+2)'(4)
               <= (OUT_LOG2+2)'(OUT_DEPTH);

      // open a real or a dummy frame
      if (step && at_start) begin
        fill         <= dummy;
        current_real <= take;
        if (take) flush <= head.tag.eob;
      end
      if (step && at_end) fill <= 1'b0;

      // pad the aborted partial frame and drain the rest
      if (abort) begin
        flush <= 1'b1;
        if (current_real && current_block == abort_block && !at_start) begin
          fill         <= 1'b1;
          current_real <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (step && at_start) current_block <= head.tag.block;

  // output position and record upkeep
  logic [CW-1:0] out_count;
  logic [1:0]    out_frame;
  logic          out_last, push;

  assign out_frame = out_count[CW-1 -: 2];
  assign out_last  = out_count[PW-1:0] == PW'(NCH - 1);
  assign push      = push_slot && rec_emit[out_frame];

  // One step enable per stage, each a clock behind the one before. Stage 0
  // steps two clocks after the decision, through a register that stays with
  // the control, because its own enable is pulled towards the stage.
  logic step_delayed;

  always_ff @(posedge clk)
    if (rst) begin
      step_delayed <= 1'b0;
      stage_step   <= '0;
      push_slot    <= 1'b0;
      owed         <= '0;
    end else begin
      step_delayed <= step;
      stage_step   <= {stage_step[M-2:0], step_delayed};
      push_slot    <= stage_step[M-1];
      owed         <= owed + (OUT_LOG2+1)'(stage_step[0]) - (OUT_LOG2+1)'(push_slot);
    end

  always_ff @(posedge clk)
    if (rst) out_count <= CW'(-LATENCY);
    else if (stage_step[M-1]) out_count <= out_count + 1'b1;

  // Records are written a clock after the step that opens the frame, to keep
  // the step off the record write enables. The first read of a new record
  // comes in the second half of the frame, at the first butterfly of stage 0.
  logic       open_frame, open_real, open_emit, open_inverse;
  logic [1:0] open_index;
  tag_t       open_tag;

  always_ff @(posedge clk) begin
    open_frame   <= !rst && step && at_start;
    open_index   <= frame;
    open_real    <= take;
    open_emit    <= take && !(abort && head.tag.block == abort_block);
    open_inverse <= take && head.inverse;
    open_tag     <= head.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_real    <= '0;
      rec_emit    <= '0;
      rec_inverse <= '0;
    end else begin
      if (push_slot && out_last) begin
        rec_real[out_frame] <= 1'b0;
        rec_emit[out_frame] <= 1'b0;
      end
      for (int i = 0; i < 4; i++)
        if (abort && rec_block[i] == abort_block) rec_emit[i] <= 1'b0;
      if (open_frame) begin
        rec_real[open_index]    <= open_real;
        rec_emit[open_index]    <= open_emit && !(abort && open_tag.block == abort_block);
        rec_inverse[open_index] <= open_inverse;
      end
    end
  end

  always_ff @(posedge clk)
    if (open_frame) begin
      rec_tag[open_index]   <= open_tag;
      rec_block[open_index] <= open_tag.block;
    end

  // A fixed direction makes the inverse flags constant in every stage.
  logic [3:0] stage_inverse;

  assign stage_inverse = DIRECTION == "both" ? rec_inverse : {4{DIRECTION == "inverse"}};

  // stages
  logic [1:0] bfly_sat [M];
  logic       rot_sat  [M];

  for (genvar s = 0; s < M; s++) begin : g_stage
    localparam int LAG_IN  = stage_lag(s);
    localparam int LAG_MID = LAG_IN + ((1 << (M - s - 1)) * CHANNELS) + 2;
    localparam bit FWD_BIT = DIRECTION == "inverse" ? INV_SCALE[s] : FWD_SCALE[s];
    localparam bit INV_BIT = DIRECTION == "forward" ? FWD_SCALE[s] : INV_SCALE[s];
    cplx18_t mid;

    fft_bfly #(
      .LOG2N(M), .CHANNELS(CHANNELS), .STAGE(s), .LAG(LAG_IN),
      .FWD_SCALE(FWD_BIT), .INV_SCALE(INV_BIT), .BLOCK_MIN(BLOCK_MIN)
    ) bfly (
      .clk(clk), .rst(rst), .step(stage_step[s]), .rec_inverse(stage_inverse), .rec_real(rec_real),
      .x(stage_in[s]), .y(mid), .sat(bfly_sat[s])
    );

    if (has_turn(s)) begin : g_turn
      fft_rotate #(.LOG2N(M), .CHANNELS(CHANNELS), .STAGE(s), .LAG(LAG_MID)) rotate (
        .clk(clk), .rst(rst), .step(stage_step[s]), .rec_inverse(stage_inverse), .rec_real(rec_real),
        .x(mid), .y(stage_in[s+1]), .sat(rot_sat[s])
      );
    end else if (is_w8(s)) begin : g_w8
      fft_w8 #(.LOG2N(M), .CHANNELS(CHANNELS), .LAG(LAG_MID)) twiddle (
        .clk(clk), .rst(rst), .step(stage_step[s]), .rec_inverse(stage_inverse), .rec_real(rec_real),
        .x(mid), .y(stage_in[s+1]), .sat(rot_sat[s])
      );
    end else if (has_twiddle(s)) begin : g_twiddle
      fft_twiddle #(.LOG2N(M), .CHANNELS(CHANNELS), .STAGE(s), .LAG(LAG_MID)) twiddle (
        .clk(clk), .rst(rst), .step(stage_step[s]), .rec_inverse(stage_inverse), .rec_real(rec_real),
        .x(mid), .y(stage_in[s+1]), .sat(rot_sat[s])
      );
    end else begin : g_plain
      assign stage_in[s+1] = mid;
      assign rot_sat[s]    = 1'b0;
    end
  end

  // Count saturated samples one stage at a time, then by groups of four
  // neighbouring stages, then in total, so that no sum spans the pipeline in
  // one clock.
  localparam int GROUPS = (M + 3) / 4;

  logic [1:0] stage_sat [M];
  logic [3:0] group_sum [GROUPS];
  logic [3:0] group_sat [GROUPS];
  logic [7:0] sat_sum;

  always_ff @(posedge clk)
    for (int s = 0; s < M; s++)
      if (rst) stage_sat[s] <= '0;
      else stage_sat[s] <= 2'(bfly_sat[s][0]) + 2'(bfly_sat[s][1]) + 2'(rot_sat[s]);

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int s = 4 * g; s < 4 * g + 4 && s < M; s++) group_sum[g] += 4'(stage_sat[s]);
    end

  always_ff @(posedge clk)
    if (rst) group_sat <= '{default: '0};
    else group_sat <= group_sum;

  always_comb begin
    sat_sum = '0;
    for (int g = 0; g < GROUPS; g++) sat_sum += 8'(group_sat[g]);
  end

  always_ff @(posedge clk)
    if (rst) sat_events <= '0;
    else sat_events <= sat_sum;

  // output buffer
  typedef struct packed {
    tag_t             tag;
    logic [LOG2N-1:0] pos;
    logic             chan;
    cplx18_t          data;
  } result_t;

  result_t result, out_entry;

  always_comb begin
    result.tag     = rec_tag[out_frame];
    result.tag.sol = out_count[PW-1:0] == '0;
    result.tag.eol = out_last;
    result.pos     = out_count[CB +: M];
    result.chan    = CB == 1 ? out_count[0] : 1'b0;
    result.data    = stage_in[M];
  end

  fft_fifo #(.WIDTH($bits(result_t)), .DEPTH_LOG2(OUT_LOG2)) out_fifo (
    .clk(clk), .rst(rst),
    .push(push), .push_data(result), .push_block(result.tag.block), .level(out_level),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_entry),
    .kill(abort), .kill_block(abort_block)
  );

  assign out_data = out_entry.data;
  assign out_tag  = out_entry.tag;
  assign out_pos  = out_entry.pos;
  assign out_chan = out_entry.chan;

endmodule
