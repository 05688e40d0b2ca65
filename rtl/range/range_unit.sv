// Per-sweep range unit

module range_unit
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int                    RANGE_LOG2  = 11,
  parameter int                    AZ_LOG2     = 10,
  parameter logic [RANGE_LOG2-1:0] FWD_SCALE   = '1,
  parameter logic [RANGE_LOG2-1:0] INV_SCALE   = '1,
  parameter int                    STORE_SHIFT = 2,
  parameter int                    ABORT_COPIES = 1
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  output logic              in_ready,
  input  cplx16_t           in_h,
  input  cplx16_t           in_v,
  input  tag_t              in_tag,

  // RVP block words for up to two blocks in flight
  input  block_coef_t [1:0] rvp_coef,
  input  logic [1:0][1:0]   rvp_block,
  input  logic [1:0]        rvp_valid,

  // motion-compensated b0 to b2, one entry per sweep
  input  line_coef_t [1:0]             sum_words,
  input  logic [1:0][1:0]              sum_block,
  input  logic [1:0][AZ_LOG2-1:0]      sum_line,
  input  logic [1:0]                   sum_valid,

  output logic              out_valid,
  input  logic              out_ready,
  output cplx16_t           out_h,
  output cplx16_t           out_v,
  output tag_t              out_tag,

  // abort, one copy per part
  input  logic [ABORT_COPIES-1:0]      abort,
  input  logic [ABORT_COPIES-1:0][1:0] abort_block,
  output logic [15:0]       sat_count
);

  // Give each part its own copy of the abort, so that no one flop reaches
  // across the whole unit. Fewer copies are shared round the parts.
  localparam int A_PAIR    = 0 % ABORT_COPIES;
  localparam int A_FORWARD = 1 % ABORT_COPIES;
  localparam int A_SLICE   = 2 % ABORT_COPIES;
  localparam int A_REORDER = 3 % ABORT_COPIES;
  localparam int A_ROTATOR = 4 % ABORT_COPIES;
  localparam int A_INVERSE = 5 % ABORT_COPIES;
  localparam int A_STORE   = 6 % ABORT_COPIES;

  // split each pair into H then V
  logic    pair_valid, lane, fwd_ready, running;
  cplx16_t pair_h, pair_v;
  tag_t    pair_tag, lane_tag;
  cplx18_t lane_data;

  // Clear running as soon as reset asserts, so the port closes without rst
  // in its logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // Load the pair whenever its slot frees, so that the wide enable does
  // not wait for the port's own valid and ready.
  logic pair_free;

  assign pair_free = !pair_valid || lane && fwd_ready;
  assign in_ready  = running && pair_free;

  always_ff @(posedge clk)
    if (pair_free) begin
      pair_h   <= in_h;
      pair_v   <= in_v;
      pair_tag <= in_tag;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      lane       <= 1'b0;
    end else begin
      if (pair_valid && fwd_ready) lane <= !lane;
      if (pair_valid && fwd_ready && lane) pair_valid <= 1'b0;
      if (in_valid && in_ready) pair_valid <= 1'b1;

      // drop a half-sent pair of an aborted block
      if (abort[A_PAIR] && pair_valid && pair_tag.block == abort_block[A_PAIR]
          && !(in_valid && in_ready)) begin
        pair_valid <= 1'b0;
        lane       <= 1'b0;
      end
    end
  end

  always_comb begin
    lane_data = lane ? {18'(pair_v.re), 18'(pair_v.im)}
                     : {18'(pair_h.re), 18'(pair_h.im)};
    lane_tag     = pair_tag;
    lane_tag.sol = pair_tag.sol && !lane;
    lane_tag.eol = pair_tag.eol && lane;
  end

  // forward transform
  logic       fwd_valid, fwd_out_ready, fwd_chan;
  cplx18_t    fwd_data;
  tag_t       fwd_tag;
  logic [7:0] fwd_sat;

  fft_sdf #(
    .LOG2N(RANGE_LOG2), .CHANNELS(2), .FWD_SCALE(FWD_SCALE), .INV_SCALE(FWD_SCALE),
    .DIRECTION("forward")
  ) fft_forward (
    .clk(clk), .rst(rst),
    .in_valid(pair_valid), .in_ready(fwd_ready), .in_data(lane_data), .in_tag(lane_tag),
    .in_inverse(1'b0),
    .out_valid(fwd_valid), .out_ready(fwd_out_ready), .out_data(fwd_data), .out_tag(fwd_tag),
    .out_pos(), .out_chan(fwd_chan),
    .abort(abort[A_FORWARD]), .abort_block(abort_block[A_FORWARD]), .sat_events(fwd_sat)
  );

  // Register the stream into the reorder buffer, whose write handshake
  // otherwise runs through the output buffer of the transform.
  localparam int TAG_W = $bits(tag_t);

  logic    slice_valid, slice_ready;
  cplx18_t slice_data;
  tag_t    slice_tag;

  stream_slice #(.WIDTH($bits(cplx18_t) + TAG_W), .BLOCK_LSB(TAG_W - 6)) forward_slice (
    .clk(clk), .rst(rst),
    .in_valid(fwd_valid), .in_ready(fwd_out_ready), .in_data({fwd_data, fwd_tag}),
    .out_valid(slice_valid), .out_ready(slice_ready), .out_data({slice_data, slice_tag}),
    .abort(abort[A_SLICE]), .abort_block(abort_block[A_SLICE])
  );

  // centered order
  logic    ctr_valid, ctr_ready;
  cplx18_t ctr_data;
  tag_t    ctr_tag;

  fft_reorder #(.LOG2N(RANGE_LOG2), .CHANNELS(2)) reorder (
    .clk(clk), .rst(rst),
    .in_valid(slice_valid), .in_ready(slice_ready), .in_data(slice_data), .in_tag(slice_tag),
    .out_valid(ctr_valid), .out_ready(ctr_ready), .out_data(ctr_data), .out_tag(ctr_tag),
    .out_pos(), .out_chan(),
    .abort(abort[A_REORDER]), .abort_block(abort_block[A_REORDER])
  );

  // residual video phase, block words picked by the line's block tag, b0 to b2
  // from the motion sum entry of the line where one matches
  typedef struct packed {
    logic [1:0] sum;    // b0 to b2 from this sum entry
    logic [1:0] low;    // b0 to b2 from this RVP buffer
    logic [1:0] high;   // b3 and b4 from this RVP buffer
  } pick_t;

  pick_t pick;
  logic  sum_entry, sum_hit;

  // Compare only entry m mod 2, which is the only one the motion unit
  // writes with sweep m.
  always_comb begin
    pick.high = '0;
    for (int i = 0; i < 2; i++)
      if (rvp_valid[i] && rvp_block[i] == ctr_tag.block) pick.high = 2'(1 << i);
    sum_entry = ctr_tag.line[0];
    sum_hit   = sum_valid[sum_entry] && sum_block[sum_entry] == ctr_tag.block
                && LINE_W'(sum_line[sum_entry]) == ctr_tag.line;
    pick.sum  = {sum_hit && sum_entry, sum_hit && !sum_entry};
    pick.low  = sum_hit ? 2'b00 : pick.high;
  end

  // Register the stream into the rotator with the word choice made as each
  // sample enters, because the reorder buffer and the rotator are placed far
  // apart and the choice fans out to all 200 word bits. The choice holds while
  // a sample waits, which is safe because a line's RVP buffer and sum entry
  // stay unchanged from long before its first sample reaches the rotator until
  // after the rotator takes it, unless its block is aborted. The slice shares
  // the rotator's abort copy.
  logic    rot_in_valid, rvp_in_ready;
  cplx18_t rot_in_data;
  tag_t    rot_in_tag;
  pick_t   rot_in_pick;

  stream_slice #(
    .WIDTH($bits(cplx18_t) + TAG_W + $bits(pick_t)), .BLOCK_LSB($bits(pick_t) + TAG_W - 6)
  ) rotator_slice (
    .clk(clk), .rst(rst),
    .in_valid(ctr_valid), .in_ready(ctr_ready), .in_data({ctr_data, ctr_tag, pick}),
    .out_valid(rot_in_valid), .out_ready(rvp_in_ready),
    .out_data({rot_in_data, rot_in_tag, rot_in_pick}),
    .abort(abort[A_ROTATOR]), .abort_block(abort_block[A_ROTATOR])
  );

  // select the words
  block_coef_t             rvp_words;
  logic [2*COEF_W-1:0]     high_words;
  logic [3*COEF_W-1:0]     low_words;
  logic                    rot_valid, rot_ready, rot_sat;
  cplx18_t                 rot_data;
  tag_t                    rot_tag;

  always_comb begin
    high_words = '0;
    low_words  = '0;
    for (int i = 0; i < 2; i++) begin
      high_words |= {2*COEF_W{rot_in_pick.high[i]}} & {rvp_coef[i].b4, rvp_coef[i].b3};
      low_words  |= {3*COEF_W{rot_in_pick.low[i]}} & {rvp_coef[i].b2, rvp_coef[i].b1, rvp_coef[i].b0}
                  | {3*COEF_W{rot_in_pick.sum[i]}} & sum_words[i];
    end
    rvp_words = {high_words, low_words};
  end

`ifndef SYNTHESIS
  // Check that the choice carried through the slice is still the one the
  // line's tag gives when the rotator takes its first sample.
  function automatic pick_t choose(input tag_t tag);
    pick_t choice;
    logic  entry, hit;
    choice.high = '0;
    for (int i = 0; i < 2; i++)
      if (rvp_valid[i] && rvp_block[i] == tag.block) choice.high = 2'(1 << i);
    entry       = tag.line[0];
    hit         = sum_valid[entry] && sum_block[entry] == tag.block
                  && LINE_W'(sum_line[entry]) == tag.line;
    choice.sum  = {hit && entry, hit && !entry};
    choice.low  = hit ? 2'b00 : choice.high;
    return choice;
  endfunction

  always_ff @(posedge clk)
    if (!rst && rot_in_valid && rvp_in_ready && rot_in_tag.sol
        && !(abort[A_ROTATOR] && abort_block[A_ROTATOR] == rot_in_tag.block))
      assert (rot_in_pick == choose(rot_in_tag))
        else $error("range_unit: word choice changed while line %0d waited in the slice", rot_in_tag.line);
`endif

  phase_rotator #(.CHANNELS(2), .USER_W(1)) rvp (
    .clk(clk), .rst(rst),
    .block_coef(rvp_words), .coef_valid(1'b1), .coef_ready(), .coef_data('0),
    .in_valid(rot_in_valid), .in_ready(rvp_in_ready), .in_data(rot_in_data), .in_tag(rot_in_tag),
    .in_user(1'b0),
    .out_valid(rot_valid), .out_ready(rot_ready), .out_data(rot_data), .out_tag(rot_tag),
    .out_user(),
    .abort(abort[A_ROTATOR]), .abort_block(abort_block[A_ROTATOR]), .sat(rot_sat)
  );

  // inverse transform in centered order
  logic       inv_valid, inv_ready, inv_chan;
  cplx18_t    inv_data;
  tag_t       inv_tag;
  logic [7:0] inv_sat;

  fft_sdf #(
    .LOG2N(RANGE_LOG2), .CHANNELS(2), .FWD_SCALE(INV_SCALE), .INV_SCALE(INV_SCALE),
    .DIRECTION("inverse")
  ) fft_inverse (
    .clk(clk), .rst(rst),
    .in_valid(rot_valid), .in_ready(rot_ready), .in_data(rot_data), .in_tag(rot_tag),
    .in_inverse(1'b1),
    .out_valid(inv_valid), .out_ready(inv_ready), .out_data(inv_data), .out_tag(inv_tag),
    .out_pos(), .out_chan(inv_chan),
    .abort(abort[A_INVERSE]), .abort_block(abort_block[A_INVERSE]), .sat_events(inv_sat)
  );

  // store conversion and pairing
  logic [16:0] store_re, store_im;
  logic        h_held, take_h, take_v, live, store_sat;
  cplx16_t     h_data;
  tag_t        h_tag;

  assign store_re  = store16(inv_data.re, STORE_SHIFT);
  assign store_im  = store16(inv_data.im, STORE_SHIFT);
  assign inv_ready = inv_chan ? !h_held || !out_valid || out_ready : !h_held;
  assign live      = !(abort[A_STORE] && inv_tag.block == abort_block[A_STORE]);
  assign take_h    = inv_valid && inv_ready && !inv_chan && live;
  assign take_v    = inv_valid && inv_ready && inv_chan && live && h_held;

  always_ff @(posedge clk) begin
    if (take_h) begin
      h_data <= {store_re[15:0], store_im[15:0]};
      h_tag  <= inv_tag;
    end
    if (take_v) begin
      out_h       <= h_data;
      out_v       <= {store_re[15:0], store_im[15:0]};
      out_tag     <= inv_tag;
      out_tag.sol <= h_tag.sol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_held    <= 1'b0;
      out_valid <= 1'b0;
      store_sat <= 1'b0;
    end else begin
      store_sat <= (take_h || take_v) && (store_re[16] || store_im[16]);
      if (out_valid && out_ready) out_valid <= 1'b0;
      if (take_h) h_held <= 1'b1;
      if (take_v) begin
        h_held    <= 1'b0;
        out_valid <= 1'b1;
      end

      // drop held halves of an aborted block
      if (abort[A_STORE] && h_held && h_tag.block == abort_block[A_STORE]) h_held <= 1'b0;
      if (abort[A_STORE] && out_valid && out_tag.block == abort_block[A_STORE]) out_valid <= 1'b0;
    end
  end

  // saturation count, held at its maximum
  // sum the sources a clock ahead of the count, because they lie far apart
  logic [10:0] sat_step;

  always_ff @(posedge clk)
    if (rst) sat_step <= '0;
    else sat_step <= 11'(fwd_sat) + 11'(rot_sat) + 11'(inv_sat) + 11'(store_sat);

  always_ff @(posedge clk)
    if (rst) sat_count <= '0;
    else sat_count <= 17'(sat_count) + 17'(sat_step) > 17'hFFFF ? 16'hFFFF : sat_count + 16'(sat_step);

endmodule
