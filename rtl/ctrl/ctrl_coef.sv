// Coefficient store

module ctrl_coef
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10,
  parameter int SLICE_MAX  = 11     // log2 of the most lines in a table RAM slice
) (
  input  logic               clk,
  input  logic               rst,

  // window writes from the register port
  input  logic               wr_en,
  input  logic [15:0]        wr_addr,
  input  logic [31:0]        wr_data,

  input  logic               rvp_fill,
  input  logic               rvp_fill_free,
  input  logic               tab_fill,
  input  logic               tab_fill_free,
  output logic               window_refused,   // pulse, write to a buffer in use

  // binding and streaming
  input  logic               bind_load,
  input  logic               bind_set,
  output logic               bind_done,
  input  logic               stream_start,
  input  logic [1:0]         stream_pass,
  input  logic               stream_stop,

  output block_coef_t [1:0]  rvp_coef,
  output block_coef_t        block_a,
  output block_coef_t        block_b,
  output block_coef_t        block_c,
  output logic [AZ_LOG2-1:0] wrap_line,

  output logic               coef0_valid,
  input  logic               coef0_ready,
  output line_coef_t         coef0_data,
  output logic               coef1_valid,
  input  logic               coef1_ready,
  output line_coef_t         coef1_data
);

  localparam int N_A      = 1 << AZ_LOG2;
  localparam int N_R      = 1 << RANGE_LOG2;
  localparam int SET_LOG2 = $clog2(2 * N_A + N_R);
  localparam int LINE_BITS   = 3 * COEF_W;
  localparam int LOW_W    = 108;            // bits held in 9-bit columns

  // Decode the window a cycle ahead, as the register file does. The
  // address settles many cycles before a word's write arrives.
  logic rvp_hit, block_hit, line_hit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rvp_hit   <= 1'b0;
      block_hit <= 1'b0;
      line_hit  <= 1'b0;
    end else begin
      rvp_hit   <= wr_addr[15:4] == 12'h010 && wr_addr[3:0] < 4'd10;
      block_hit <= wr_addr[15:5] == 11'h009;
      line_hit  <= wr_addr[15:14] == 2'b01 && 32'(wr_addr[13:2]) < 2 * N_A + N_R;
    end

  logic [31:0] stage_low;
  logic [2:0][31:0] line_stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_low      <= '0;
      line_stage     <= '0;
      window_refused <= 1'b0;
    end else begin
      window_refused <= wr_en && ((rvp_hit && !rvp_fill_free) || ((block_hit || line_hit) && !tab_fill_free));
      if (wr_en && block_hit && !wr_addr[0]) stage_low <= wr_data;
      if (wr_en && line_hit && wr_addr[1:0] != 2'd3) line_stage[wr_addr[1:0]] <= wr_data;
    end

  // RVP buffers, written in place because the range unit reads both
  logic [4:0][COEF_W-1:0] rvp_words [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rvp_words[0] <= '0;
      rvp_words[1] <= '0;
    end else if (wr_en && rvp_hit && rvp_fill_free) begin
      if (wr_addr[0]) rvp_words[rvp_fill][wr_addr[3:1]][COEF_W-1:32] <= wr_data[COEF_W-33:0];
      else            rvp_words[rvp_fill][wr_addr[3:1]][31:0]        <= wr_data;
    end

  always_comb
    for (int i = 0; i < 2; i++)
      rvp_coef[i] = {rvp_words[i][4], rvp_words[i][3], rvp_words[i][2], rvp_words[i][1], rvp_words[i][0]};

  // block words of both table sets
  logic [COEF_W-1:0] block_ram [32];
  logic [3:0]        bind_count;
  logic              binding;

  always_ff @(posedge clk)
    if (wr_en && block_hit && wr_addr[0] && tab_fill_free)
      block_ram[{tab_fill, wr_addr[4:1]}] <= {wr_data[COEF_W-33:0], stage_low};

  // copy the bound set's block words out, one a cycle
  wire [COEF_W-1:0] bind_word = block_ram[{bind_set, bind_count}];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bind_count <= '0;
      binding    <= 1'b0;
      bind_done  <= 1'b0;
      block_a    <= '0;
      block_b    <= '0;
      block_c    <= '0;
      wrap_line  <= '0;
    end else begin
      bind_done <= 1'b0;
      if (bind_load) begin
        binding    <= 1'b1;
        bind_count <= '0;
      end else if (binding) begin
        case (bind_count)
          4'd0:  block_a.b0 <= bind_word;
          4'd1:  block_a.b1 <= bind_word;
          4'd2:  block_a.b2 <= bind_word;
          4'd3:  block_a.b3 <= bind_word;
          4'd4:  block_a.b4 <= bind_word;
          4'd5:  block_b.b0 <= bind_word;
          4'd6:  block_b.b1 <= bind_word;
          4'd7:  block_b.b2 <= bind_word;
          4'd8:  block_b.b3 <= bind_word;
          4'd9:  block_b.b4 <= bind_word;
          4'd10: block_c.b0 <= bind_word;
          4'd11: block_c.b1 <= bind_word;
          4'd12: block_c.b2 <= bind_word;
          4'd13: block_c.b3 <= bind_word;
          4'd14: block_c.b4 <= bind_word;
          default: wrap_line <= bind_word[AZ_LOG2-1:0];
        endcase
        bind_count <= bind_count + 4'd1;
        if (bind_count == 4'd15) begin
          binding   <= 1'b0;
          bind_done <= 1'b1;
        end
      end
    end

  // per-line tables of both sets
  wire [LINE_BITS-1:0] line_in = {wr_data[23:16], line_stage[2], wr_data[15:8], line_stage[1],
                               wr_data[7:0], line_stage[0]};
  wire [SET_LOG2:0] line_wr_addr = {tab_fill, wr_addr[SET_LOG2+1:2]};
  wire              line_write   = wr_en && line_hit && wr_addr[1:0] == 2'd3 && tab_fill_free;

  logic [SET_LOG2:0]    rd_addr;
  logic [LINE_BITS-1:0] rd_q;

  // Keep the low 108 bits in slices of at most 2,048 lines, one 2,048 x 9
  // block RAM per slice and column at full size, and register every block
  // RAM output in the fabric before the slices are selected. The outputs
  // have 4.3 ns of clock to output, too little of the period for the 4 to 1
  // select and its routes, so a line lands a cycle later. A write goes only
  // to a free set and the streams read the bound one, so a read never meets
  // a write to its line, and no_rw_check keeps Yosys from building bypass
  // logic for that case.
  localparam int SLICE_LOG2 = (SET_LOG2 + 1 > SLICE_MAX) ? SLICE_MAX : SET_LOG2 + 1;
  localparam int SLICES     = 2 ** (SET_LOG2 + 1 - SLICE_LOG2);

  logic [LOW_W-1:0] low_held;

  if (SLICES == 1) begin : g_one_slice
    // keep one array, which packs fewer blocks at the reduced size
    (* no_rw_check *) logic [LOW_W-1:0] lines [2 ** SLICE_LOG2];
    logic [LOW_W-1:0] low_q;

    always_ff @(posedge clk)
      if (line_write) lines[line_wr_addr] <= line_in[LOW_W-1:0];

    always_ff @(posedge clk) begin
      low_q    <= lines[rd_addr];
      low_held <= low_q;
    end
  end else begin : g_slices
    localparam int SLICE_W = $clog2(SLICES);

    wire [SLICE_W-1:0] write_slice = line_wr_addr[SET_LOG2 -: SLICE_W];
    wire [SLICE_W-1:0] read_slice  = rd_addr[SET_LOG2 -: SLICE_W];

    logic [SLICES-1:0][LOW_W-1:0] slice_held;
    logic [SLICE_W-1:0]           read_slice_q, read_slice_held;

    for (genvar j = 0; j < SLICES; j++) begin : g_slice
      for (genvar c = 0; c < LOW_W / 9; c++) begin : g_column
        (* no_rw_check *) logic [8:0] lines [2 ** SLICE_LOG2];
        logic [8:0] column_q, column_held;

        always_ff @(posedge clk)
          if (line_write && write_slice == SLICE_W'(j)) lines[line_wr_addr[SLICE_LOG2-1:0]] <= line_in[9*c +: 9];

        always_ff @(posedge clk) begin
          column_q    <= lines[rd_addr[SLICE_LOG2-1:0]];
          column_held <= column_q;
        end

        assign slice_held[j][9*c +: 9] = column_held;
      end
    end

    always_ff @(posedge clk) begin
      read_slice_q    <= read_slice;
      read_slice_held <= read_slice_q;
    end

    assign low_held = slice_held[read_slice_held];
  end

  // the high bits, in 8,192 x 2 blocks at full size, need no select
  (* no_rw_check *) logic [LINE_BITS-LOW_W-1:0] line_high [2 ** (SET_LOG2 + 1)];
  logic [LINE_BITS-LOW_W-1:0] high_q, high_held;

  always_ff @(posedge clk)
    if (line_write) line_high[line_wr_addr] <= line_in[LINE_BITS-1:LOW_W];

  always_ff @(posedge clk) begin
    high_q    <= line_high[rd_addr];
    high_held <= high_q;
  end

  assign rd_q = {high_held, low_held};

  // stream line words in line order from pass start
  logic [SET_LOG2-1:0]   next0, next1;
  logic [RANGE_LOG2:0]   left0, left1;
  logic                  reading, read_to1, landing, land_to1, arriving, arrive_to1;
  logic                  set;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next0 <= '0; next1 <= '0; left0 <= '0; left1 <= '0;
      reading <= 1'b0; read_to1 <= 1'b0; landing <= 1'b0; land_to1 <= 1'b0;
      arriving <= 1'b0; arrive_to1 <= 1'b0;
      set <= 1'b0;
      rd_addr <= '0;
      coef0_valid <= 1'b0; coef1_valid <= 1'b0;
      coef0_data <= '0; coef1_data <= '0;
    end else begin
      if (coef0_valid && coef0_ready) coef0_valid <= 1'b0;
      if (coef1_valid && coef1_ready) coef1_valid <= 1'b0;

      landing    <= reading;
      land_to1   <= read_to1;
      arriving   <= landing;
      arrive_to1 <= land_to1;
      reading    <= 1'b0;
      if (arriving) begin
        if (arrive_to1) begin coef1_data <= rd_q; coef1_valid <= 1'b1; end
        else             begin coef0_data <= rd_q; coef0_valid <= 1'b1; end
      end

      if (bind_load) set <= bind_set;

      if (stream_stop) begin
        left0 <= '0; left1 <= '0;
        coef0_valid <= 1'b0; coef1_valid <= 1'b0;
        landing <= 1'b0; arriving <= 1'b0;
      end else if (stream_start) begin
        coef0_valid <= 1'b0; coef1_valid <= 1'b0;
        landing <= 1'b0; arriving <= 1'b0;
        if (stream_pass == 2'd2) begin
          next0 <= '0;
          next1 <= SET_LOG2'(N_A);
          left0 <= (RANGE_LOG2+1)'(N_A);
          left1 <= (RANGE_LOG2+1)'(N_A);
        end else begin
          next0 <= SET_LOG2'(2 * N_A);
          left0 <= (RANGE_LOG2+1)'(N_R);
          left1 <= '0;
        end
      end else if (!reading && !landing && !arriving) begin
        // fill an empty output, one read in flight
        if (left0 != 0 && (!coef0_valid || coef0_ready)) begin
          rd_addr  <= {set, next0};
          next0    <= next0 + 1'b1;
          left0    <= left0 - 1'b1;
          reading  <= 1'b1;
          read_to1 <= 1'b0;
        end else if (left1 != 0 && (!coef1_valid || coef1_ready)) begin
          rd_addr  <= {set, next1};
          next1    <= next1 + 1'b1;
          left1    <= left1 - 1'b1;
          reading  <= 1'b1;
          read_to1 <= 1'b1;
        end
      end
    end

endmodule
