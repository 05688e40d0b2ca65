// Block RAM, 16 Kbit

`timescale 1ns / 1ps

// Accept every parameter and pin of the primitive, used or not.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// Both ports write the one array, each on its own clock.
// verilator lint_off MULTIDRIVEN

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 18-bit row r starts at bit 20 r of the concatenated strings
  localparam [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] mem [0:1023];
  integer row;

  initial
    for (row = 0; row < 1024; row = row + 1) mem[row] = INIT[20 * row +: 18];

  // refuse what is not modeled
  initial begin
    if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
        !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
      $fatal(1, "DP16KD: port widths %0d and %0d are not modeled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD: register mode %0s, %0s is not modeled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD: reset mode %0s is not modeled", RESETMODE);
  end

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                         DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                         DIB3, DIB2, DIB1, DIB0};
  wire [35:0] port_out [0:1];

  for (genvar p = 0; p < 2; p = p + 1) begin : g_port
    localparam integer WIDTH = p ? DATA_WIDTH_B : DATA_WIDTH_A;
    localparam OUTREG = p ? REGMODE_B == "OUTREG" : REGMODE_A == "OUTREG";
    localparam THROUGH = p ? WRITEMODE_B == "WRITETHROUGH" : WRITEMODE_A == "WRITETHROUGH";
    localparam BEFORE = p ? WRITEMODE_B == "READBEFOREWRITE" : WRITEMODE_A == "READBEFOREWRITE";
    localparam [39:0] DECODE = p ? CSDECODE_B : CSDECODE_A;

    // In the 36-bit mode port A writes the whole word and port B reads it.
    localparam WRITES = WIDTH != 36 || p == 0;
    localparam READS  = WIDTH != 36 || p == 1;

    wire        clock = p ? CLKB ^ (CLKBMUX == "INV") : CLKA ^ (CLKAMUX == "INV");
    wire [13:0] address = p ? address_b : address_a;
    wire [2:0]  chip_select = p ? {CSB2, CSB1, CSB0} : {CSA2, CSA1, CSA0};
    wire [2:0]  decode = {DECODE[23:16] == "1", DECODE[15:8] == "1", DECODE[7:0] == "1"};
    wire        enable = (p ? CEB : CEA) && chip_select == decode;
    wire        write = WRITES && enable && (p ? WEB : WEA);
    wire        output_enable = p ? OCEB : OCEA;
    wire        reset = p ? RSTB : RSTA;
    wire        async_reset = RESETMODE == "ASYNC" && reset;
    wire        sync_reset = RESETMODE == "SYNC" && reset;

    // rows, write data and byte enables of each width
    wire [9:0]  low_row = WIDTH == 36 ? {address[13:5], 1'b0} : address[13:4];
    wire [9:0]  high_row = {address[13:5], 1'b1};
    wire [17:0] port_data = p ? data_b : data_a;
    wire [35:0] write_data = WIDTH == 36 ? {data_b, data_a} :
                             WIDTH == 18 ? {18'b0, port_data} : {18'b0, port_data[8:0], port_data[8:0]};
    wire [35:0] write_mask =
      WIDTH == 36 ? {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}} :
      WIDTH == 18 ? {18'b0, {9{address[1]}}, {9{address[0]}}} :
                    {18'b0, {9{address[3]}}, {9{!address[3]}}};

    reg [35:0] old_word, new_word;
    reg [35:0] latch = 36'b0;
    reg [35:0] out_reg = 36'b0;

    always @(posedge clock or posedge async_reset)
      if (async_reset) begin
        latch   <= 36'b0;
        out_reg <= 36'b0;
      end else begin
        old_word = WIDTH == 36 ? {mem[high_row], mem[low_row]} : {18'b0, mem[low_row]};
        new_word = (old_word & ~write_mask) | (write_data & write_mask);
        if (write) begin
          mem[low_row] <= new_word[17:0];
          if (WIDTH == 36) mem[high_row] <= new_word[35:18];
        end

        // A write leaves the output alone in the normal mode.
        if (sync_reset)
          latch <= 36'b0;
`ifdef PLANT_DP16KD
        else if (READS && enable && (!write || BEFORE))
          latch <= new_word;
`else
        else if (READS && enable && (!write || BEFORE))
          latch <= WIDTH == 9 ? {27'b0, address[3] ? old_word[17:9] : old_word[8:0]} : old_word;
`endif
        else if (READS && enable && THROUGH)
          latch <= WIDTH == 9 ? {27'b0, address[3] ? new_word[17:9] : new_word[8:0]} : new_word;

        if (sync_reset)         out_reg <= 36'b0;
        else if (output_enable) out_reg <= latch;
      end

    assign port_out[p] = OUTREG ? out_reg : latch;
  end

  // the 36-bit read comes out on both ports' pins
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
          DOA3, DOA2, DOA1, DOA0} =
    DATA_WIDTH_B == 36 ? port_out[1][17:0] : port_out[0][17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
          DOB3, DOB2, DOB1, DOB0} =
    DATA_WIDTH_B == 36 ? port_out[1][35:18] : port_out[1][17:0];

endmodule
