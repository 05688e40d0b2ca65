// ADC control port

module ctrl_adc_spi #(
  parameter int HALF_CLOCKS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] frame,     // {R/W, W1, W0, A12..A0, D7..D0}, write only
  output logic        busy,
  output logic        adc_sclk,
  output logic        adc_csb,
  output logic        adc_sdio
);

  logic [23:0] shift;
  logic [4:0]  count;
  logic [$clog2(HALF_CLOCKS+1)-1:0] half;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift <= '0; count <= '0; half <= '0;
      busy <= 1'b0; adc_sclk <= 1'b0; adc_csb <= 1'b1;
    end else if (start && !busy) begin
      shift   <= frame;
      count   <= '0;
      half    <= '0;
      busy    <= 1'b1;
      adc_csb <= 1'b0;
    end else if (busy) begin
      if (32'(half) == HALF_CLOCKS - 1) begin
        half <= '0;
        if (adc_csb) begin
          busy <= 1'b0;
        end else if (!adc_sclk) begin
          adc_sclk <= 1'b1;
        end else begin
          adc_sclk <= 1'b0;
          shift    <= {shift[22:0], 1'b0};
          count    <= count + 5'd1;
          if (count == 5'd23) adc_csb <= 1'b1;
        end
      end else begin
        half <= half + 1'b1;
      end
    end

  assign adc_sdio = shift[23] & ~adc_csb;

endmodule
