// Coefficient store

module ctrl_coef
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10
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
  localparam int LOW_W    = 108;            // three 36-bit columns, the rest in 4-bit columns

  // window decode
  wire rvp_hit   = wr_addr[15:4] == 12'h010 && wr_addr[3:0] < 4'd10;
  wire block_hit = wr_addr[15:5] == 11'h009;
  wire line_hit  = wr_addr[15:14] == 2'b01 && 32'(wr_addr[13:2]) < 2 * N_A + N_R;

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

  // per-line tables of both sets, split so that the columns pack 54 DP16KD at full size
  logic [LOW_W-1:0]        line_low  [2 ** (SET_LOG2 + 1)];
  logic [LINE_BITS-LOW_W-1:0] line_high [2 ** (SET_LOG2 + 1)];

  wire [LINE_BITS-1:0] line_in = {wr_data[23:16], line_stage[2], wr_data[15:8], line_stage[1],
                               wr_data[7:0], line_stage[0]};
  wire [SET_LOG2:0] line_wr_addr = {tab_fill, wr_addr[SET_LOG2+1:2]};

  logic [SET_LOG2:0]  rd_addr;
  logic [LINE_BITS-1:0]  rd_q;

  always_ff @(posedge clk)
    if (wr_en && line_hit && wr_addr[1:0] == 2'd3 && tab_fill_free) begin
      line_low[line_wr_addr]  <= line_in[LOW_W-1:0];
      line_high[line_wr_addr] <= line_in[LINE_BITS-1:LOW_W];
    end

  always_ff @(posedge clk) begin
    rd_q[LOW_W-1:0]      <= line_low[rd_addr];
    rd_q[LINE_BITS-1:LOW_W] <= line_high[rd_addr];
  end

  // stream line words in line order from pass start
  logic [SET_LOG2-1:0]   next0, next1;
  logic [RANGE_LOG2:0]   left0, left1;
  logic                  reading, read_to1, landing, land_to1;
  logic                  set;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next0 <= '0; next1 <= '0; left0 <= '0; left1 <= '0;
      reading <= 1'b0; read_to1 <= 1'b0; landing <= 1'b0; land_to1 <= 1'b0;
      set <= 1'b0;
      rd_addr <= '0;
      coef0_valid <= 1'b0; coef1_valid <= 1'b0;
      coef0_data <= '0; coef1_data <= '0;
    end else begin
      if (coef0_valid && coef0_ready) coef0_valid <= 1'b0;
      if (coef1_valid && coef1_ready) coef1_valid <= 1'b0;

      landing  <= reading;
      land_to1 <= read_to1;
      reading  <= 1'b0;
      if (landing) begin
        if (land_to1) begin coef1_data <= rd_q; coef1_valid <= 1'b1; end
        else           begin coef0_data <= rd_q; coef0_valid <= 1'b1; end
      end

      if (bind_load) set <= bind_set;

      if (stream_stop) begin
        left0 <= '0; left1 <= '0;
        coef0_valid <= 1'b0; coef1_valid <= 1'b0;
        landing <= 1'b0;
      end else if (stream_start) begin
        coef0_valid <= 1'b0; coef1_valid <= 1'b0;
        landing <= 1'b0;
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
      end else if (!reading && !landing) begin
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
