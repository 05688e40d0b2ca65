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

  // W_8 = (46341, -46341) and 46341 = 9 * 19 * 271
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
  logic signed [19:0] sp, sm;
  logic [1:0]         e1;
  logic               inv1;
  logic [4:0]         real_line;
  cplx18_t            x1;

  always_ff @(posedge clk)
    if (step) begin
      sp        <= 20'(x.re) + 20'(x.im);
      sm        <= 20'(x.im) - 20'(x.re);
      x1        <= x;
      e1        <= exponent;
      inv1      <= inverse;
      real_line <= {real_line[3:0], rec_real[count[CW-1 -: 2]]};
    end

  // pick the operands, or the trivial result for exponents 0 and 2
  logic signed [19:0] op_re, op_im;
  cplx18_t            pass [4];
  logic [3:0]         bypass, pass_sat;

  always_ff @(posedge clk)
    if (step) begin
      case ({inv1, e1[0]})
        2'b01:   begin op_re <= e1[1] ? sm : sp;  op_im <= e1[1] ? -sp : sm; end
        2'b11:   begin op_re <= e1[1] ? -sp : -sm; op_im <= e1[1] ? -sm : sp; end
        default: begin op_re <= '0; op_im <= '0; end
      endcase
      bypass[0] <= !e1[0];
      if (!e1[1]) begin
        pass[0]     <= x1;
        pass_sat[0] <= 1'b0;
      end else if (inv1) begin
        pass[0]     <= {neg18(x1.im), x1.re};
        pass_sat[0] <= x1.im == -18'sd131072;
      end else begin
        pass[0]     <= {x1.im, neg18(x1.re)};
        pass_sat[0] <= x1.re == -18'sd131072;
      end
      for (int i = 1; i < 4; i++) begin
        pass[i]     <= pass[i-1];
        bypass[i]   <= bypass[i-1];
        pass_sat[i] <= pass_sat[i-1];
      end
    end

  // multiply by 9, 19 and 271 in turn
  logic signed [23:0] m9_re, m9_im;
  logic signed [28:0] m171_re, m171_im;
  logic signed [36:0] m_re, m_im;
  logic signed [21:0] round_re, round_im;

  always_ff @(posedge clk)
    if (step) begin
      m9_re   <= (24'(op_re) <<< 3) + 24'(op_re);
      m9_im   <= (24'(op_im) <<< 3) + 24'(op_im);
      m171_re <= (29'(m9_re) <<< 4) + (29'(m9_re) <<< 1) + 29'(m9_re);
      m171_im <= (29'(m9_im) <<< 4) + (29'(m9_im) <<< 1) + 29'(m9_im);
      m_re    <= (37'(m171_re) <<< 8) + (37'(m171_re) <<< 4) - 37'(m171_re);
      m_im    <= (37'(m171_im) <<< 8) + (37'(m171_im) <<< 4) - 37'(m171_im);
    end

  assign round_re = ($signed(m_re[36:15]) + 22'sd1) >>> 1;
  assign round_im = ($signed(m_im[36:15]) + 22'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (step) begin
      if (bypass[3]) y <= pass[3];
      else y <= {sat18(40'(round_re)), sat18(40'(round_im))};
    end
    sat <= step && real_line[4]
           && (bypass[3] ? pass_sat[3] : over18(40'(round_re)) || over18(40'(round_im)));
  end

endmodule
