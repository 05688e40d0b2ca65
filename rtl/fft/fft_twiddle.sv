// General twiddle multiplier

module fft_twiddle
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int LOG2N    = 11,
  parameter int CHANNELS = 1,
  parameter int STAGE    = 1,
  parameter int LAG      = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [3:0] rec_inverse,
  input  logic [3:0] rec_real,
  input  cplx18_t    x,
  output cplx18_t    y,
  output logic       sat
);

  localparam int CB     = CHANNELS == 2 ? 1 : 0;
  localparam int PW     = LOG2N + CB;
  localparam int CW     = PW + 2;
  localparam int PLOG2  = LOG2N - STAGE;             // P = 2L
  localparam int KLOG2  = PLOG2 + 1;
  localparam int SIZE   = 3 << (KLOG2 - 2);
  localparam int STRIDE = 1 << (fft_twiddle_pkg::TWIDDLE_LOG2 - KLOG2);
  localparam int EW     = $clog2(SIZE);
  localparam int LEAD   = 4;

  if (KLOG2 > fft_twiddle_pkg::TWIDDLE_LOG2) begin : g_size_check
    $error("fft_twiddle: period 2**%0d exceeds the twiddle table", KLOG2);
  end

  // twiddle address, running LEAD steps ahead of the data
  logic [CW-1:0]    tw_count;
  logic [PLOG2:0]   t;
  logic [1:0]       quarter;
  logic [EW-1:0]    exponent;
  logic [2:0]       inverse;
  logic [35:0]      tw;
  logic signed [17:0] c, d;

  // Table of W_K**e, read at a stride of the largest table. Tables of 24
  // entries and more go to block RAM, which costs far less than the logic.
  // A block RAM output has no register and a slow clock-to-output, so each
  // RAM of 512 words feeds a register of its own and the RAMs are selected
  // after it.
  if (SIZE >= 24) begin : g_block_rom
    localparam int ALOG2 = EW < 9 ? EW : 9;
    localparam int BANKS = (SIZE + 511) / 512;
    localparam int SW    = EW > 9 ? EW - 9 : 1;

    logic [BANKS-1:0][35:0] bank_data, bank_word;
    logic [SW-1:0]          select [2];

    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      localparam int FIRST = 512 * k;
      localparam int COUNT = SIZE - FIRST < 512 ? SIZE - FIRST : 512;

      (* rom_style = "block" *) logic [35:0] rom [1 << ALOG2];
      initial for (int i = 0; i < COUNT; i++)
        rom[i] = fft_twiddle_pkg::TWIDDLE[36 * (FIRST + i) * STRIDE +: 36];
      always_ff @(posedge clk)
        if (step) begin
          bank_data[k] <= rom[exponent[ALOG2-1:0]];
          bank_word[k] <= bank_data[k];
        end
    end

    always_ff @(posedge clk)
      if (step) begin
        select[0] <= SW'(exponent >> 9);
        select[1] <= select[0];
      end

    assign tw = bank_word[BANKS > 1 ? select[1] : '0];
  end else begin : g_logic_rom
    logic [35:0] rom [SIZE];
    logic [35:0] rom_data;
    initial for (int i = 0; i < SIZE; i++) rom[i] = fft_twiddle_pkg::TWIDDLE[36 * i * STRIDE +: 36];
    always_ff @(posedge clk)
      if (step) begin
        rom_data <= rom[exponent];
        tw       <= rom_data;
      end
  end

  always_ff @(posedge clk)
    if (rst) tw_count <= CW'(LEAD - LAG);
    else if (step) tw_count <= tw_count + 1'b1;

  assign t       = tw_count[CB +: PLOG2 + 1];
  assign quarter = {t[PLOG2-1], t[PLOG2]};

  always_ff @(posedge clk)
    if (step) begin
      case (quarter)
        2'd0: exponent <= '0;
        2'd1: exponent <= EW'(t[PLOG2-2:0]);
        2'd2: exponent <= EW'(t[PLOG2-2:0]) << 1;
        2'd3: exponent <= EW'(t[PLOG2-2:0]) + (EW'(t[PLOG2-2:0]) << 1);
      endcase
      inverse[0] <= rec_inverse[tw_count[CW-1 -: 2]];
      inverse[1] <= inverse[0];
      inverse[2] <= inverse[1];

      // conjugate for the inverse transform
      c <= tw[35:18];
      d <= inverse[2] ? -$signed(tw[17:0]) : $signed(tw[17:0]);
    end

  // four products
  logic signed [35:0] ac, bd, ad, bc;
  fft_mult18 mult_ac (.clk(clk), .ce(step), .a(x.re), .b(c), .p(ac));
  fft_mult18 mult_bd (.clk(clk), .ce(step), .a(x.im), .b(d), .p(bd));
  fft_mult18 mult_ad (.clk(clk), .ce(step), .a(x.re), .b(d), .p(ad));
  fft_mult18 mult_bc (.clk(clk), .ce(step), .a(x.im), .b(c), .p(bc));

  // Take the frame of each product from the address counter, LEAD steps
  // earlier, to avoid a second counter. The reset clears the flags, because
  // the products and sums keep stale data that no frame owns.
  logic [LEAD+4:0] real_line;

  always_ff @(posedge clk)
    if (rst) real_line <= '0;
    else if (step) real_line <= {real_line[LEAD+3:0], rec_real[tw_count[CW-1 -: 2]]};

  // sum, round and clamp, one stage each
  logic signed [36:0] sum_re, sum_im;
  logic signed [21:0] round_re, round_im;

  always_ff @(posedge clk) begin
    if (step) begin
      sum_re   <= 37'(ac) - 37'(bd);
      sum_im   <= 37'(ad) + 37'(bc);
      round_re <= ($signed(sum_re[36:15]) + 22'sd1) >>> 1;
      round_im <= ($signed(sum_im[36:15]) + 22'sd1) >>> 1;
      y        <= {sat18(40'(round_re)), sat18(40'(round_im))};
    end
    sat <= step && real_line[LEAD+4] && (over18(40'(round_re)) || over18(40'(round_im)));
  end

endmodule
