// Phase generator and CORDIC rotator

module phase_rotator
  import sar_pkg::*;
#(
  parameter int CHANNELS = 1,        // interleaved samples that share one phase
  parameter int USER_W   = 1
) (
  input  logic              clk,
  input  logic              rst,

  input  block_coef_t       block_coef,   // latched at sol with the line words
  input  logic              coef_valid,
  output logic              coef_ready,
  input  line_coef_t        coef_data,

  input  logic              in_valid,
  output logic              in_ready,
  input  cplx18_t           in_data,
  input  tag_t              in_tag,
  input  logic [USER_W-1:0] in_user,

  output logic              out_valid,
  input  logic              out_ready,
  output cplx18_t           out_data,
  output tag_t              out_tag,
  output logic [USER_W-1:0] out_user,

  input  logic              abort,
  input  logic [1:0]        abort_block,
  output logic              sat
);

  if (CHANNELS != 1 && CHANNELS != 2) begin : g_channels_check
    $error("phase_rotator: CHANNELS must be 1 or 2");
  end

  localparam int GEN_LATENCY    = 3;
  localparam int CORDIC_LATENCY = 18;
  localparam int LATENCY        = GEN_LATENCY + CORDIC_LATENCY;
  localparam int FIFO_LOG2      = 5;
  localparam int FIFO_LATENCY   = 2;
  localparam int SIDE_W         = $bits(tag_t) + USER_W;
  localparam int ENTRY_W        = 1 + SIDE_W + $bits(cplx18_t);

  // Size the FIFO for its block RAM form, which takes one clock more from
  // write to output than the distributed form.
  if (LATENCY + FIFO_LATENCY + 2 > 2**FIFO_LOG2) begin : g_depth_check
    $error("phase_rotator: FIFO too shallow for full rate");
  end

  logic       in_fire, in_start, in_alive;
  logic       lane, lane_now;
  logic [1:0] lane_block;

  // Input framing
  // A sample opens a line when it carries sol on lane 0. With two channels
  // the lane toggles on every live sample. An abort of the block that sent
  // the last live sample restarts it, because that block may stop mid-pair.
  logic       discard;
  logic [1:0] discard_block;

  assign lane_now = lane && !(abort && lane_block == abort_block);
  assign in_fire  = in_valid && in_ready;
  assign in_start = in_tag.sol && !lane_now;
  assign in_alive = !(discard && in_tag.block == discard_block) &&
                    !(abort && in_tag.block == abort_block);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane    <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (in_fire && in_alive) begin
        lane       <= (CHANNELS == 2) && !lane_now;
        lane_block <= in_tag.block;
      end else begin
        lane       <= lane_now;
      end

      if (abort) begin
        discard       <= 1'b1;
        discard_block <= abort_block;
      end else if (in_fire && in_tag.sol && in_tag.block != discard_block) begin
        discard <= 1'b0;
      end
    end
  end

  // Stage A, waits here for the line words
  // No reset enters the port logic. The ready flops drop on the first edge of
  // a reset and rise one edge after it ends.
  logic              a_valid, a_alive, a_start, a_first, a_wait, a_go, a_hit, a_wait_next;
  cplx18_t           a_data;
  tag_t              a_tag;
  logic [USER_W-1:0] a_user;
  block_coef_t       a_block_coef;

  logic              next_valid, consume;
  line_coef_t        next_coef;

  logic [FIFO_LOG2:0] held;
  logic [1:0]         retire;

  assign a_go        = a_valid && (!a_wait || next_valid);
  assign consume     = a_wait && next_valid;
  assign a_hit       = abort && a_tag.block == abort_block;
  assign a_wait_next = in_fire ? in_alive && in_start : a_wait && !a_go && !a_hit;

  // Load the block words with every sample, so that the abort stays off
  // their wide enable. The generator reads them only with a starting sample,
  // which is loaded on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_wait  <= 1'b0;
    end else begin
      a_valid <= in_fire || (a_valid && !a_go);
      a_wait  <= a_wait_next;
    end

    if (in_fire) begin
      a_alive <= in_alive;
      a_start <= in_start;
      a_first <= !lane_now;
      a_data  <= in_data;
      a_tag   <= in_tag;
      a_user  <= in_user;
      a_block_coef <= block_coef;
    end else if (a_hit) begin
      a_alive <= 1'b0;
    end
  end

  // Next line's words
  // An abort empties the holding register unless the word belongs to a line
  // of another block that is still running, because the coefficient source
  // drops the aborted block's words too. coef_ready is registered from the
  // next state, as in_ready is, and equals !next_valid || consume.
  logic       last_valid, last_eob;
  logic [1:0] last_block;
  logic       take, next_valid_next;

  assign take            = coef_valid && coef_ready;
  assign next_valid_next = take || (next_valid && !consume &&
                           !(abort && !(last_valid && last_block != abort_block && !last_eob)));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      coef_ready <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      coef_ready <= !next_valid_next || a_wait_next;

      if (consume) begin
        last_valid <= 1'b1;
        last_block <= a_tag.block;
        last_eob   <= a_tag.eob;
      end
    end

    if (take) next_coef <= coef_data;
  end

  // Phase generator
  logic [ANGLE_W-1:0] angle;

  phase_gen u_gen (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (a_go && a_alive),
    .in_start   (a_start),
    .in_step    (a_first),
    .line_coef  (next_coef),
    .block_coef (a_block_coef),
    .angle      (angle)
  );

  // Align the sample with its angle
  cplx18_t           gen_data [GEN_LATENCY];
  logic [SIDE_W-1:0] gen_side [GEN_LATENCY];

  always_ff @(posedge clk) begin
    gen_data[0] <= a_data;
    gen_side[0] <= {a_tag, a_user};
    for (int k = 1; k < GEN_LATENCY; k++) begin
      gen_data[k] <= gen_data[k-1];
      gen_side[k] <= gen_side[k-1];
    end
  end

  // Rotate
  cplx18_t           rot_data;
  logic              rot_sat;
  logic [SIDE_W-1:0] rot_side;

  cordic_rotate #(.SIDE_W(SIDE_W)) u_cordic (
    .clk      (clk),
    .in_data  (gen_data[GEN_LATENCY-1]),
    .in_angle (angle),
    .in_side  (gen_side[GEN_LATENCY-1]),
    .out_data (rot_data),
    .out_sat  (rot_sat),
    .out_side (rot_side)
  );

  // Entry flags, dropped by block on abort
  logic       flow_valid [LATENCY];
  logic       flow_alive [LATENCY];
  logic [1:0] flow_block [LATENCY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LATENCY; k++) begin
      if (k == 0) begin
        flow_valid[0] <= a_go && !rst;
        flow_alive[0] <= a_alive;
        flow_block[0] <= a_tag.block;
      end else begin
        flow_valid[k] <= flow_valid[k-1] && !rst;
        flow_alive[k] <= flow_alive[k-1];
        flow_block[k] <= flow_block[k-1];
      end
      if (abort && (k == 0 ? a_tag.block : flow_block[k-1]) == abort_block)
        flow_alive[k] <= 1'b0;
    end
  end

  // Output FIFO
  logic [ENTRY_W-1:0] fifo_out;
  logic               fifo_valid;

  stream_fifo #(.WIDTH(ENTRY_W), .DEPTH_LOG2(FIFO_LOG2)) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (flow_valid[LATENCY-1]),
    .wr_alive   (flow_alive[LATENCY-1]),
    .wr_block   (flow_block[LATENCY-1]),
    .wr_data    ({rot_sat, rot_side, rot_data}),
    .rd_valid   (fifo_valid),
    .rd_ready   (out_ready),
    .rd_data    (fifo_out),
    .kill       (abort),
    .kill_block (abort_block),
    .retire     (retire)
  );

  assign out_valid = fifo_valid;
  assign {out_tag, out_user, out_data} = fifo_out[ENTRY_W-2:0];

  // Count entries between the input and the FIFO head
  // in_ready is the registered form of room in the FIFO and a free stage A,
  // formed from the next state of both. The count takes each accepted
  // sample a clock late through fired, so that in_fire, which comes from the
  // sample source, enters no carry chain and only selects between the two
  // room tests at the end. Taking it into the count placed in_fire beside
  // the counter, far from stage A, and the handshake missed 100 MHz.
  localparam logic [FIFO_LOG2:0] DEPTH = (FIFO_LOG2+1)'(2**FIFO_LOG2);

  logic [FIFO_LOG2:0] held_kept;
  logic               fired, room_next;

  assign held_kept = held + (FIFO_LOG2+1)'(fired) - (FIFO_LOG2+1)'(retire);
  assign room_next = in_fire ? held_kept < DEPTH - 1'b1 : held_kept < DEPTH;

  always_ff @(posedge clk)
    if (rst) begin
      held     <= '0;
      fired    <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      held     <= held_kept;
      fired    <= in_fire;
      in_ready <= room_next && (!a_wait_next || next_valid_next);
    end

  // Flag saturated samples as they leave
  always_ff @(posedge clk)
    sat <= out_valid && out_ready && fifo_out[ENTRY_W-1];

`ifndef SYNTHESIS
  initial
    assert (u_fifo.LATENCY <= FIFO_LATENCY) else $error("phase_rotator: FIFO slower than sized for");

  always_ff @(posedge clk)
    if (!rst && take)
      assert (!next_valid || consume) else $error("phase_rotator: line words taken over a held word");

  always_ff @(posedge clk)
    if (!rst && flow_valid[LATENCY-1])
      assert (flow_block[LATENCY-1] == rot_side[USER_W + $bits(tag_t) - 1 -: $bits(tag_t)][LINE_W +: 2])
        else $error("phase_rotator: entry flags out of step with the data");

  // Check that every generator load takes the block words of its starting
  // sample, since stage A reloads them with every sample.
  block_coef_t start_block_coef;

  always_ff @(posedge clk)
    if (in_fire && in_start) start_block_coef <= block_coef;

  always_ff @(posedge clk)
    if (!rst && a_go && a_alive && a_start)
      assert (a_block_coef == start_block_coef)
        else $error("phase_rotator: generator loaded block words of another sample");
`endif

endmodule
