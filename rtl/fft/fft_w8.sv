// W_8 twiddle stage in logic

module fft_w8
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int LOG2N    = 11,
  parameter int CHANNELS = 1,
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

  // W_8 = (46341, -46341) and 46341 = 181 * 256 + 5
  localparam int CB = CHANNELS == 2 ? 1 : 0;
  localparam int PW = LOG2N + CB;
  localparam int CW = PW + 2;

  logic [CW-1:0] count;
  logic [2:0]    t;
  logic [1:0]    exponent;
  logic          inverse;

  always_ff @(posedge clk)
    if (rst) count <= CW'(-LAG);
    else if (step) count <= count + 1'b1;

  assign t        = count[CB +: 3];
  assign exponent = t[0] ? {t[1], t[2]} : 2'd0;
  assign inverse  = rec_inverse[count[CW-1 -: 2]];

  // sum and difference
  logic signed [19:0] sum, difference;
  logic [1:0]         e1;
  logic               inv1;
  logic [5:0]         real_line;
  cplx18_t            x1;

  always_ff @(posedge clk)
    if (step) begin
      sum        <= 20'(x.re) + 20'(x.im);
      difference <= 20'(x.im) - 20'(x.re);
      x1         <= x;
      e1         <= exponent;
      inv1       <= inverse;
    end

  // Clear the frame flags on reset, because the data beside them is stale.
  always_ff @(posedge clk)
    if (rst) real_line <= '0;
    else if (step) real_line <= {real_line[4:0], rec_real[count[CW-1 -: 2]]};

  // Pick the operand of each part and defer its sign to the rounding, so
  // that no negation is built in front of the constant multiplier. The real
  // part takes the difference for W_8**3 forward and W_8 inverse. Exponents
  // 0 and 2 pass the sample, with its parts swapped for W_8**2, and enter
  // the rounding as the product with 65536.
  logic signed [19:0] u_re, u_im;
  logic [3:0]         flip_re, flip_im;
  logic [2:0]         bypass;
  logic               swap;
  cplx18_t [2:0]      pass;

  assign swap = inv1 ^ e1[1];

  always_ff @(posedge clk)
    if (step) begin
      u_re       <= swap ? difference : sum;
      u_im       <= swap ? sum : difference;
      pass[0]    <= e1[1] ? {x1.im, x1.re} : x1;
      bypass[0]  <= !e1[0];
      flip_re[0] <= inv1 && (e1[0] || e1[1]);
      flip_im[0] <= e1[1] && (e1[0] || !inv1);
      for (int i = 1; i < 3; i++) begin
        pass[i]   <= pass[i-1];
        bypass[i] <= bypass[i-1];
      end
      for (int i = 1; i < 4; i++) begin
        flip_re[i] <= flip_re[i-1];
        flip_im[i] <= flip_im[i-1];
      end
    end

  // multiply by 5, then 181, then form 181 * 256 + 5
  logic signed [22:0] p5_re, p5_im, q5_re, q5_im;
  logic signed [19:0] u1_re, u1_im;
  logic signed [27:0] p181_re, p181_im;
  logic signed [36:0] m_re, m_im;

  always_ff @(posedge clk)
    if (step) begin
      p5_re   <= (23'(u_re) <<< 2) + 23'(u_re);
      p5_im   <= (23'(u_im) <<< 2) + 23'(u_im);
      u1_re   <= u_re;
      u1_im   <= u_im;
      p181_re <= (28'(p5_re) <<< 5) + (28'(p5_re) <<< 2) + 28'(u1_re);
      p181_im <= (28'(p5_im) <<< 5) + (28'(p5_im) <<< 2) + 28'(u1_im);
      q5_re   <= p5_re;
      q5_im   <= p5_im;
      if (bypass[2]) begin
        m_re <= 37'(pass[2].re) <<< 16;
        m_im <= 37'(pass[2].im) <<< 16;
      end else begin
        m_re <= (37'(p181_re) <<< 8) + 37'(q5_re);
        m_im <= (37'(p181_im) <<< 8) + 37'(q5_im);
      end
    end

  // Round the product or its negation. -m = ~m + 1, and the + 1 carries
  // into bit 15 only when m[14:0] is zero, so the rounding adds 1 or 2 to
  // the upper bits and the low bits need no adder.
  function automatic logic signed [21:0] round_signed(input logic signed [36:0] m, input logic flip);
    logic carry;
    logic signed [22:0] w;
    carry = flip && m[14:0] == '0;
    w     = 23'($signed(m[36:15] ^ {22{flip}})) + 23'({carry, !carry});
    return w[22:1];
  endfunction

  logic signed [21:0] round_re, round_im;

  always_ff @(posedge clk)
    if (step) begin
      round_re <= round_signed(m_re, flip_re[3]);
      round_im <= round_signed(m_im, flip_im[3]);
    end

  always_ff @(posedge clk) begin
    if (step) y <= {sat18(40'(round_re)), sat18(40'(round_im))};
    sat <= step && real_line[5] && (over18(40'(round_re)) || over18(40'(round_im)));
  end

endmodule
