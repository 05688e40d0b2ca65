// Detection, looks and log scale

module detect
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10
) (
  input  logic       clk,
  input  logic       rst,

  input  logic [9:0] log_offset,
  input  logic [7:0] log_gain,

  input  logic       in_valid,
  output logic       in_ready,
  input  cplx18_t    in_data,
  input  tag_t       in_tag,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_pixel,
  output tag_t       out_tag,

  input  logic       abort,
  input  logic [1:0] abort_block
);

  // A look is written three cycles after it is read, and the readout of a
  // pixel line may start right after its last read, so short lines would
  // meet their own pending writes.
  if (AZ_LOG2 < 4) begin : g_size_check
    $error("detect: AZ_LOG2 must be at least 4");
  end

  localparam int K_W       = AZ_LOG2 - 1;          // look index within a pixel line
  localparam int HALF      = 2**K_W;
  localparam int J_W       = LINE_W - 1;
  localparam int SUM_W     = 21;
  localparam int MAG_LAT   = 14;
  localparam int MAG_LOG2  = 5;
  localparam int OUT_LAT   = 10;
  localparam int OUT_LOG2  = 4;
  localparam int FIFO_LAT  = 2;

  // Size both FIFOs for their block RAM form, which takes one clock more
  // from write to output than the distributed form.
  if (MAG_LAT + FIFO_LAT + 2 > 2**MAG_LOG2 || OUT_LAT + FIFO_LAT + 2 > 2**OUT_LOG2) begin : g_depth_check
    $error("detect: FIFO too shallow for full rate");
  end

  // The pair fields are held once, which needs a pair to fill the FIFO.
  if (2**(AZ_LOG2+1) < 2**MAG_LOG2) begin : g_pair_check
    $error("detect: a pair must hold at least as many samples as the magnitude FIFO");
  end

  typedef logic [K_W-1:0] look_t;

  function automatic look_t reverse(input look_t k);
    for (int b = 0; b < K_W; b++) reverse[b] = k[K_W-1-b];
  endfunction

  // Fields that travel with each magnitude
  typedef struct packed {
    look_t      look;
    logic [1:0] quarter;   // {odd line, second half}
    logic [1:0] block;
  } mag_side_t;

  localparam int SIDE_W = $bits(mag_side_t);

  // Input framing
  logic               in_fire, in_alive, in_odd, in_last;
  logic [AZ_LOG2-1:0] position, in_position;
  logic               discard;
  logic [1:0]         discard_block;
  logic               even_done;
  logic [J_W-1:0]     even_pair;
  logic [1:0]         even_block;
  logic               even_sob;
  logic [MAG_LOG2:0]  mag_held;
  logic [1:0]         mag_retire;
  logic               running;

  // Clear running as soon as reset asserts, so both ports close without rst
  // in their logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  assign in_ready    = running && !mag_held[MAG_LOG2];
  assign in_fire     = in_valid && in_ready;
  assign in_position = in_tag.sol ? '0 : position;
  assign in_odd      = in_tag.line[0];
  assign in_last     = (in_position == '1);

  // An odd line counts only after the whole even line of its pair.
  assign in_alive = !(discard && in_tag.block == discard_block) &&
                    !(abort && in_tag.block == abort_block) &&
                    (!in_odd || (even_done && even_pair == in_tag.line[LINE_W-1:1] &&
                                 even_block == in_tag.block));

  always_ff @(posedge clk) begin
    if (rst) begin
      position  <= '0;
      discard   <= 1'b0;
      even_done <= 1'b0;
    end else begin
      if (in_fire) position <= in_position + 1'b1;

      if (abort) begin
        discard <= 1'b1;
      end else if (in_fire && in_tag.sol && in_tag.block != discard_block) begin
        discard <= 1'b0;
      end

      if (abort && even_block == abort_block) begin
        even_done <= 1'b0;
      end else if (in_fire && in_alive && !in_odd) begin
        even_done <= in_last;
      end else if (in_fire && in_alive && in_odd && in_last) begin
        even_done <= 1'b0;
      end
    end
  end

  // The fields below are read only while their flag above is set.
  always_ff @(posedge clk) begin
    if (abort) discard_block <= abort_block;

    if (!(abort && even_block == abort_block) && in_fire && in_alive && !in_odd) begin
      even_pair  <= in_tag.line[LINE_W-1:1];
      even_block <= in_tag.block;
      if (in_tag.sol) even_sob <= in_tag.sob;
    end
  end

  // Pair fields, kept once for the last pair accepted
  // The readout takes them when the last look of the pair pops. Because at
  // most 2**MAG_LOG2 samples are in flight and a pair has at least that
  // many, the next pair cannot overwrite them before then.
  logic [J_W-1:0] pair_number;
  logic           pair_sob, pair_eob;

  always_ff @(posedge clk)
    if (in_fire && in_alive && in_odd && in_last) begin
      pair_number <= in_tag.line[LINE_W-1:1];
      pair_sob    <= even_sob;
      pair_eob    <= in_tag.eob;
    end

  // Stage 0, input register
  logic      s0_valid, s0_alive;
  cplx18_t   s0_data;
  mag_side_t s0_side;

  always_ff @(posedge clk) begin
    s0_valid <= in_fire;
    s0_alive <= in_alive;
    if (abort && s0_side.block == abort_block && !in_fire) s0_alive <= 1'b0;
    if (in_fire) begin
      s0_data         <= in_data;
      s0_side.look    <= in_position[K_W-1:0];
      s0_side.quarter <= {in_odd, in_position[AZ_LOG2-1]};
      s0_side.block   <= in_tag.block;
    end
  end

  // Magnitude
  logic [18:0] magnitude;
  mag_side_t   mag_side;

  cordic_vector #(.SIDE_W(SIDE_W)) u_vector (
    .clk           (clk),
    .in_data       (s0_data),
    .in_side       (s0_side),
    .out_magnitude (magnitude),
    .out_side      (mag_side)
  );

  logic       mag_valid [MAG_LAT];
  logic       mag_alive [MAG_LAT];
  logic [1:0] mag_block [MAG_LAT];

  always_ff @(posedge clk)
    for (int k = 0; k < MAG_LAT; k++) begin
      mag_valid[k] <= (k == 0 ? s0_valid : mag_valid[k-1]) && !rst;
      mag_alive[k] <= (k == 0 ? s0_alive : mag_alive[k-1]) &&
                      !(abort && (k == 0 ? s0_side.block : mag_block[k-1]) == abort_block);
      mag_block[k] <= k == 0 ? s0_side.block : mag_block[k-1];
    end

  // Magnitudes wait here for the look buffer
  logic                    head_valid, pop;
  logic [19+SIDE_W-1:0]    head_word;
  logic [18:0]             head_magnitude;
  mag_side_t               head;

  stream_fifo #(.WIDTH(19 + SIDE_W), .DEPTH_LOG2(MAG_LOG2)) u_mag_fifo (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (mag_valid[MAG_LAT-1]),
    .wr_alive   (mag_alive[MAG_LAT-1]),
    .wr_block   (mag_block[MAG_LAT-1]),
    .wr_data    ({magnitude, mag_side}),
    .rd_valid   (head_valid),
    .rd_ready   (pop),
    .rd_data    (head_word),
    .kill       (abort),
    .kill_block (abort_block),
    .retire     (mag_retire)
  );

  assign {head_magnitude, head} = head_word;

  always_ff @(posedge clk)
    if (rst) mag_held <= '0;
    else     mag_held <= mag_held + (MAG_LOG2+1)'(in_fire) - (MAG_LOG2+1)'(mag_retire);

  // Look buffer
  // Each pixel line alternates the address map between look k and
  // bitrev(k), so its first writes land exactly where the previous line's
  // natural-order readout has already been.
  logic [SUM_W-1:0] look_sum [HALF];
  logic [SUM_W-1:0] read_sum;
  look_t            read_address;

  logic             write_map, read_map;
  logic             reader_busy, reader_go;
  logic [K_W:0]     reader_count;
  logic [1:0]       reader_block;
  logic [J_W-1:0]   reader_pair;
  logic             reader_sob, reader_eob;
  logic             head_rmw, pure_ok, pair_end;
  logic [OUT_LOG2:0] out_held;
  logic [1:0]        out_retire;

  look_t head_address, reader_address;
  assign head_address   = write_map ? reverse(head.look) : head.look;
  assign reader_address = read_map ? reader_count[K_W-1:0] : reverse(reader_count[K_W-1:0]);

  // pop rules
  assign head_rmw  = head_valid && head.quarter != 2'd0;
  assign reader_go = reader_busy && !head_rmw && (out_held < (OUT_LOG2+1)'(2**OUT_LOG2));
  assign pure_ok   = !reader_busy || reader_count > (K_W+1)'(head.look) ||
                     (reader_count == (K_W+1)'(head.look) && reader_go);
  assign pop       = head_valid && (head_rmw || pure_ok);
  // A look of the last quarter always pops at once.
  assign pair_end  = head_valid && head.quarter == 2'd3 && head.look == '1 &&
                     !(abort && head.block == abort_block);

  assign read_address = head_rmw ? head_address : reader_address;

  // The block RAM output is registered once more before any logic.
  logic [SUM_W-1:0] read_word;

  always_ff @(posedge clk) begin
    read_sum  <= look_sum[read_address];
    read_word <= read_sum;
  end

  // read, add, write
  logic             p1_valid, p2_valid, p3_valid, p1_first, p2_first;
  logic [18:0]      p1_magnitude, p2_magnitude;
  look_t            p1_address, p2_address, p3_address;
  logic [SUM_W-1:0] p3_sum;

  always_ff @(posedge clk) begin
    p1_valid     <= pop && !rst;
    p1_first     <= head.quarter == 2'd0;
    p1_magnitude <= head_magnitude;
    p1_address   <= head_address;

    p2_valid     <= p1_valid && !rst;
    p2_first     <= p1_first;
    p2_magnitude <= p1_magnitude;
    p2_address   <= p1_address;

    p3_valid     <= p2_valid && !rst;
    p3_sum       <= (p2_first ? '0 : read_word) + SUM_W'(p2_magnitude);
    p3_address   <= p2_address;
  end

  always_ff @(posedge clk)
    if (p3_valid) look_sum[p3_address] <= p3_sum;

  // Reader, starts after the last look of a pair is read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_map   <= 1'b0;
      read_map    <= 1'b0;
      reader_busy <= 1'b0;
    end else begin
      if (pair_end) begin
        write_map   <= !write_map;
        read_map    <= write_map;
        reader_busy <= 1'b1;
      end else if (abort && reader_block == abort_block) begin
        reader_busy <= 1'b0;
      end else if (reader_go && reader_count == (K_W+1)'(HALF - 1)) begin
        reader_busy <= 1'b0;
      end
    end
  end

  // The readout fields matter only while reader_busy is set.
  always_ff @(posedge clk) begin
    if (pair_end) begin
      reader_count <= '0;
      reader_block <= head.block;
      reader_pair  <= pair_number;
      reader_sob   <= pair_sob;
      reader_eob   <= pair_eob;
    end else if (!(abort && reader_block == abort_block) && reader_go) begin
      reader_count <= reader_count + 1'b1;
    end
  end

  // Log scale
  logic [OUT_LAT-1:0] o_valid, o_alive;
  logic [1:0]         o_block [OUT_LAT];
  tag_t               o_tag   [OUT_LAT];

  always_ff @(posedge clk) begin
    o_valid[0] <= reader_go && !rst;
    o_alive[0] <= !(abort && reader_block == abort_block);
    o_block[0] <= reader_block;
    o_tag[0]   <= '{sob: reader_sob, eob: reader_eob,
                    sol: reader_count == '0, eol: reader_count == (K_W+1)'(HALF - 1),
                    block: reader_block, line: LINE_W'(reader_pair)};
    for (int k = 1; k < OUT_LAT; k++) begin
      o_valid[k] <= o_valid[k-1] && !rst;
      o_alive[k] <= o_alive[k-1] && !(abort && o_block[k-1] == abort_block);
      o_block[k] <= o_block[k-1];
      o_tag[k]   <= o_tag[k-1];
    end
  end

  // log2(1 + f/32) in 1/32 steps
  localparam logic [4:0] LOG_TABLE [32] = '{
    0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
    19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31
  };

  function automatic logic [4:0] leading_one(input logic [SUM_W-1:0] s);
    leading_one = '0;
    for (int b = 0; b < SUM_W; b++) if (s[b]) leading_one = 5'(b);
  endfunction

  // stage 1, exponent
  logic [SUM_W-1:0] l1_sum;
  logic [4:0]       l1_exponent;
  always_ff @(posedge clk) begin
    l1_sum      <= read_word;
    l1_exponent <= leading_one(read_word);
  end

  // stage 2, mantissa
  logic [SUM_W-1:0] normal;
  logic [4:0]       l2_mantissa;
  logic [4:0]       l2_exponent;
  logic             l2_zero;
  assign normal = l1_sum << (5'd20 - l1_exponent);
  always_ff @(posedge clk) begin
    l2_mantissa <= normal[19:15];
    l2_exponent <= l1_exponent;
    l2_zero     <= l1_sum == '0;
  end

  // stage 3, log value; stage 3b, less offset, clipped at zero. The table
  // and the subtraction take a register step each, because the clip resets
  // the excess flops from the carry chain's sign.
  logic [9:0]        l3_log;
  logic [9:0]        l3_excess;
  logic signed [11:0] difference;
  always_ff @(posedge clk)
    l3_log <= l2_zero ? '0 : {l2_exponent, LOG_TABLE[l2_mantissa]};
  assign difference = $signed({2'b0, l3_log}) - $signed({2'b0, log_offset});
  always_ff @(posedge clk)
    l3_excess <= difference > 0 ? difference[9:0] : '0;

  // stages 4 to 6, product with the gain in shifts and adds
  logic [11:0] l4_pair [4];
  logic [15:0] l5_quad [2];
  logic [17:0] l6_product;

  // Each pair sums the gated excess and twice the gated excess in one carry
  // chain, with the two gain bits on its b and d inputs.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [11:0] pair_sum;

    carry_chain #(.WIDTH(12), .INIT(16'h7888)) u_pair (
      .a        (12'(l3_excess)),
      .b        ({12{log_gain[2*k]}}),
      .c        (12'(l3_excess) << 1),
      .d        ({12{log_gain[2*k+1]}}),
      .carry_in (1'b0),
      .sum      (pair_sum)
    );

    always_ff @(posedge clk)
      l4_pair[k] <= pair_sum;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      l5_quad[k] <= 16'(l4_pair[2*k]) + (16'(l4_pair[2*k+1]) << 2);
    l6_product <= 18'(l5_quad[0]) + (18'(l5_quad[1]) << 4);
  end

  // stage 7, pixel
  logic [7:0]  l7_pixel;
  logic [18:0] scaled;
  assign scaled = (19'(l6_product) + 19'd8) >> 4;
  always_ff @(posedge clk)
    l7_pixel <= scaled > 19'd255 ? 8'd255 : scaled[7:0];

  // Pixel FIFO
  logic [7+$bits(tag_t):0] pixel_word;
  logic                    pixel_valid;

  stream_fifo #(.WIDTH(8 + $bits(tag_t)), .DEPTH_LOG2(OUT_LOG2)) u_pixel_fifo (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (o_valid[OUT_LAT-1]),
    .wr_alive   (o_alive[OUT_LAT-1]),
    .wr_block   (o_block[OUT_LAT-1]),
    .wr_data    ({l7_pixel, o_tag[OUT_LAT-1]}),
    .rd_valid   (pixel_valid),
    .rd_ready   (out_ready),
    .rd_data    (pixel_word),
    .kill       (abort),
    .kill_block (abort_block),
    .retire     (out_retire)
  );

  assign out_valid = pixel_valid && running;
  assign {out_pixel, out_tag} = pixel_word;

  always_ff @(posedge clk)
    if (rst) out_held <= '0;
    else     out_held <= out_held + (OUT_LOG2+1)'(reader_go) - (OUT_LOG2+1)'(out_retire);

`ifndef SYNTHESIS
  initial
    assert (u_mag_fifo.LATENCY <= FIFO_LAT && u_pixel_fifo.LATENCY <= FIFO_LAT)
      else $error("detect: FIFO slower than sized for");

  // Check the look buffer hazards. A read must never meet a write still in
  // flight, and a line's first write to an address must follow the previous
  // line's readout of it.
  logic [HALF-1:0] unread;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      if (pop && head_rmw || reader_go) begin
        assert (!(p1_valid && p1_address == read_address) && !(p2_valid && p2_address == read_address) &&
                !(p3_valid && p3_address == read_address))
          else $error("detect: look buffer read meets a pending write");
      end
      if (pop && !head_rmw && reader_busy && !(reader_go && reader_address == head_address))
        assert (!unread[head_address])
          else $error("detect: look %0d written before its readout", head.look);
      if (pair_end) begin
        assert (!reader_busy) else $error("detect: pair ended during a readout");
        unread <= '1;
      end else if (abort && reader_block == abort_block) begin
        unread <= '0;
      end else if (reader_go) begin
        unread[reader_address] <= 1'b0;
      end
    end
  end
`endif

endmodule
