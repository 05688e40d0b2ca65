// fs/4 mixer and half-band decimator, both channels

module capture_ddc
  import sar_pkg::*;
#(
  parameter int TAG_W = 7
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              kill,

  // one ADC word per channel, phase = n mod 4
  input  logic              in_valid,
  input  logic [1:0]        in_phase,
  input  logic [11:0]       in_sample [2],
  input  logic              in_emit,
  input  logic [TAG_W-1:0]  in_tag,

  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output cplx16_t           out_data [2]
);

  localparam int LATENCY = 8;
  localparam int TAPS    = 16;

  // Odd half-band taps h[0], h[2] .. h[14] and a zero pad. The filter is
  // symmetric, so h[30-k] = h[k], and the center tap h[15] = 65536 reaches
  // only I.
  function automatic logic signed [17:0] coef(input int j);
    case (j)
      0:       return -18'sd223;
      1:       return 18'sd384;
      2:       return -18'sd881;
      3:       return 18'sd1844;
      4:       return -18'sd3505;
      5:       return 18'sd6425;
      6:       return -18'sd12685;
      7:       return 18'sd41302;
      default: return 18'sd0;
    endcase
  endfunction

  logic signed [12:0] odd_line  [2][TAPS];
  logic signed [12:0] even_line [2][8];
  logic signed [12:0] mixed [2];
  logic               start;

  // mix by (-j)^n, the sign only
  always_comb
    for (int c = 0; c < 2; c++) begin
      mixed[c] = 13'(signed'(in_sample[c]));
      if (in_phase == 2'd1 || in_phase == 2'd2) mixed[c] = -mixed[c];
    end

  assign start = in_valid & in_phase[0];

  // shift the odd samples into the Q line and the even ones into the I line
  always_ff @(posedge clk)
    if (in_valid)
      for (int c = 0; c < 2; c++)
        if (in_phase[0]) begin
          odd_line[c][0] <= mixed[c];
          for (int k = 1; k < TAPS; k++) odd_line[c][k] <= odd_line[c][k-1];
        end else begin
          even_line[c][0] <= mixed[c];
          for (int k = 1; k < 8; k++) even_line[c][k] <= even_line[c][k-1];
        end

  // Step through three groups of three taps on the clocks after each odd
  // sample. Odd samples are three clocks apart while the lanes are aligned,
  // so the Q line holds still for the whole sum.
  logic [2:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst) step <= '0;
    else     step <= {step[1:0], start};

  logic signed [17:0] operand_a [2][3];
  logic signed [17:0] operand_b [3];
  logic signed [35:0] product   [2][3];
  logic signed [29:0] partial   [2];
  logic signed [29:0] carried   [2];
  logic signed [30:0] sum       [2];
  logic signed [31:0] accum     [2];
  logic [3:0]         first;
  logic [4:0]         last;

  // fold the symmetric pairs
  logic signed [13:0] folded [2][9];

  always_comb
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 8; j++) folded[c][j] = 14'(odd_line[c][j]) + 14'(odd_line[c][TAPS-1-j]);
      folded[c][8] = '0;
    end

  // pick one group of three with constant indices
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      case (step[2:1])
        2'b01: begin
          operand_b[i] <= coef(3+i);
          for (int c = 0; c < 2; c++) operand_a[c][i] <= 18'(folded[c][3+i]);
        end
        2'b10: begin
          operand_b[i] <= coef(6+i);
          for (int c = 0; c < 2; c++) operand_a[c][i] <= 18'(folded[c][6+i]);
        end
        default: begin
          operand_b[i] <= coef(i);
          for (int c = 0; c < 2; c++) operand_a[c][i] <= 18'(folded[c][i]);
        end
      endcase

  // multiply, add the three products, accumulate the groups
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) product[c][i] <= operand_a[c][i] * operand_b[i];
      partial[c] <= 30'(product[c][0]) + 30'(product[c][1]);
      carried[c] <= 30'(product[c][2]);
      sum[c]     <= 31'(partial[c]) + 31'(carried[c]);
      accum[c]   <= first[3] ? 32'(sum[c]) : accum[c] + 32'(sum[c]);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first <= '0;
      last  <= '0;
    end else begin
      first <= {first[2:0], step[0]};
      last  <= {last[3:0], step[2]};
    end

  // carry the tag and the I sample alongside
  logic [LATENCY-1:0] emit;
  logic [TAG_W-1:0]   side_tag [LATENCY];
  logic [12:0]        side_h   [LATENCY];
  logic [12:0]        side_v   [LATENCY];

  always_ff @(posedge clk or posedge rst)
    if (rst) emit <= '0;
    else     emit <= {emit[LATENCY-2:0], start & in_emit} & ~{LATENCY{kill}};

  always_ff @(posedge clk) begin
    side_tag[0] <= in_tag;
    side_h[0]   <= even_line[0][7];
    side_v[0]   <= even_line[1][7];
    for (int k = 1; k < LATENCY; k++) begin
      side_tag[k] <= side_tag[k-1];
      side_h[k]   <= side_h[k-1];
      side_v[k]   <= side_v[k-1];
    end
  end

  // round, saturate and present
  function automatic logic signed [15:0] round_sat(input logic signed [31:0] x);
    logic signed [18:0] r;
    r = 19'((x + 32'sd4096) >>> 13);
    if (r > 19'sd32767)       return 16'sd32767;
    else if (r < -19'sd32768) return -16'sd32768;
    else                      return 16'(r);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= emit[LATENCY-1] & last[4] & ~kill;

  always_ff @(posedge clk) begin
    out_tag     <= side_tag[LATENCY-1];
    out_data[0] <= {side_h[LATENCY-1], 3'b000, round_sat(accum[0])};
    out_data[1] <= {side_v[LATENCY-1], 3'b000, round_sat(accum[1])};
  end

endmodule
