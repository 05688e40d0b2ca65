// Two-clock hold test design

module hold_pair #(
  parameter int FAULT = 0
) (
  input  logic       osc_25m,
  input  logic       adc_dco,
  input  logic       adc_lane,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_mode,
  output logic [3:0] out_a,
  output logic       out_b,
  output logic       out_clk,
  output logic       out_product,
  output logic       out_ram,
  output logic       out_lane
);

  // PLL, 100 MHz and 160 MHz, and a 50 MHz clock that is only forwarded
  logic clk_a, clk_b, clk_c, locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(16), .CLKOS2_CPHASE(15), .CLKOS2_FPHASE(0)
  ) u_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_25m), .CLKFB(clk_a),
    .CLKOP(clk_a), .CLKOS(clk_b), .CLKOS2(clk_c), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(locked), .INTLOCK(), .REFCLK()
  );

  logic rst_a, rst_b;

  reset_sync u_rst_a (.clk(clk_a), .arst(~locked), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(~locked), .rst(rst_b));

  // shift chain, counter and memory in domain A
  logic [7:0]  stage_a [4];
  logic [8:0]  count_a;
  logic [17:0] memory [512];
  logic [17:0] read_a;

  always_ff @(posedge clk_a) begin
    stage_a[0] <= in_valid ? in_data : stage_a[0];
    for (int i = 1; i < 4; i++) stage_a[i] <= stage_a[i - 1];
  end

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) count_a <= '0;
    else       count_a <= count_a + 1'b1;

  always_ff @(posedge clk_a) begin
    memory[count_a] <= {stage_a[3], stage_a[2][7:0], count_a[1:0]};
    read_a <= memory[count_a + 9'd3];
  end

  // registered multiplier in domain A
  logic [35:0] product;

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED")
  ) u_mult (
    .A17(read_a[17]), .A16(read_a[16]), .A15(read_a[15]), .A14(read_a[14]), .A13(read_a[13]),
    .A12(read_a[12]), .A11(read_a[11]), .A10(read_a[10]), .A9(read_a[9]), .A8(read_a[8]),
    .A7(read_a[7]), .A6(read_a[6]), .A5(read_a[5]), .A4(read_a[4]), .A3(read_a[3]),
    .A2(read_a[2]), .A1(read_a[1]), .A0(read_a[0]),
    .B17(1'b0), .B16(1'b0), .B15(1'b0), .B14(1'b0), .B13(1'b0), .B12(1'b0), .B11(1'b0),
    .B10(1'b0), .B9(1'b0), .B8(count_a[8]), .B7(count_a[7]), .B6(count_a[6]),
    .B5(count_a[5]), .B4(count_a[4]), .B3(count_a[3]), .B2(count_a[2]), .B1(count_a[1]),
    .B0(count_a[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk_a), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(rst_a), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
    .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
    .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
    .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
    .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]),
    .P7(product[7]), .P6(product[6]), .P5(product[5]), .P4(product[4]),
    .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
  );

  // wide ROM read on port B, port A left unclocked
  logic [3:0] rom_low, rom_high;
  logic       rom_parity;

  DP16KD #(
    .DATA_WIDTH_A(FAULT == 2 ? 18 : 36), .DATA_WIDTH_B(FAULT == 2 ? 18 : 36), .GSR("DISABLED")
  ) u_rom (
    .CLKA(1'b0), .CEA(1'b0), .OCEA(1'b0), .WEA(1'b0), .RSTA(1'b0),
    .ADA5(count_a[4]), .ADA6(count_a[5]), .ADA7(count_a[6]), .ADA8(count_a[7]),
    .CLKB(clk_a), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .ADB5(count_a[0]), .ADB6(count_a[1]), .ADB7(count_a[2]), .ADB8(count_a[3]),
    .DOA0(rom_low[0]), .DOA1(rom_low[1]), .DOA2(rom_low[2]), .DOA3(rom_low[3]),
    .DOB0(rom_high[0]), .DOB1(rom_high[1]), .DOB2(rom_high[2]), .DOB3(rom_high[3])
  );

  always_ff @(posedge clk_a) rom_parity <= ^rom_low ^ ^rom_high;

  logic product_parity;

  always_ff @(posedge clk_a) product_parity <= ^product;

  assign out_product = product_parity ^ rom_parity;

  // distributed RAM with a registered read in domain A
  logic [3:0] scratch [16];
  logic [3:0] scratch_read;

  always_ff @(posedge clk_a) begin
    if (in_valid) scratch[count_a[3:0]] <= stage_a[1][3:0];
    scratch_read <= scratch[count_a[7:4]];
  end

  // input and output registers in the I/O cells
  logic mode_pin, ram_parity;

  IFS1P3DX u_in_mode (.SCLK(clk_a), .SP(1'b1), .CD(1'b0), .D(in_mode), .Q(mode_pin));

  // register on a clock divided in logic, which no clock check can trace
  logic slow_bit;

  if (FAULT == 1) begin : g_fabric_clock
    logic slow = 1'b0;

    always_ff @(posedge clk_a) slow <= ~slow;
    always_ff @(posedge slow) slow_bit <= stage_a[0][0];
  end else begin : g_no_fabric_clock
    assign slow_bit = 1'b0;
  end

  assign ram_parity = ^read_a ^ ^scratch_read ^ mode_pin ^ slow_bit;

  OFS1P3DX u_out_ram (.SCLK(clk_a), .SP(1'b1), .CD(1'b0), .D(ram_parity), .Q(out_ram));

  // DDR outputs
  for (genvar i = 0; i < 4; i++) begin : g_out_a
    ODDRX1F u_out (.SCLK(clk_a), .RST(rst_a), .D0(stage_a[3][i]), .D1(stage_a[3][i + 4]), .Q(out_a[i]));
  end

  // counter in domain B, fed by a two-stage synchronizer
  logic [1:0] valid_sync;
  logic [7:0] count_b;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      valid_sync <= '0;
      count_b    <= '0;
    end else begin
      valid_sync <= {valid_sync[0], stage_a[3][0]};
      if (valid_sync[1]) count_b <= count_b + 1'b1;
    end

  ODDRX1F u_out_b (.SCLK(clk_b), .RST(rst_b), .D0(count_b[7]), .D1(^count_b[6:0]), .Q(out_b));

  // forwarded clock, constant data
  ODDRX1F u_out_clk (.SCLK(clk_c), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(out_clk));

  // edge clock, divided clock and one input gearbox
  logic       eclk, clk_div;
  logic [3:0] lane_bits, lane_word;

  ECLKSYNCB u_eclk (.ECLKI(adc_dco), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_div));

  IDDRX2F u_iddr (
    .D(adc_lane), .SCLK(clk_div), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(lane_bits[3]), .Q1(lane_bits[2]), .Q2(lane_bits[1]), .Q3(lane_bits[0])
  );

  always_ff @(posedge clk_div) begin
    lane_word <= lane_bits;
    out_lane  <= ^lane_word;
  end

endmodule
