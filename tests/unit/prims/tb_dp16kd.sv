// DP16KD testbench

`timescale 1ns / 1ps

// The primitive with its pins gathered into buses
// verilator lint_off DECLFILENAME
module dp16kd_bus #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic        clk_a,
  input  logic        ce_a,
  input  logic        we_a,
  input  logic [13:0] ad_a,
  input  logic [17:0] di_a,
  output logic [17:0] do_a,
  input  logic        clk_b,
  input  logic        ce_b,
  input  logic        oce_b,
  input  logic        we_b,
  input  logic        rst_b,
  input  logic [2:0]  cs_b,
  input  logic [13:0] ad_b,
  input  logic [17:0] di_b,
  output logic [17:0] do_b
);

  DP16KD #(
    .DATA_WIDTH_A(DATA_WIDTH_A), .DATA_WIDTH_B(DATA_WIDTH_B), .REGMODE_A("NOREG"), .REGMODE_B(REGMODE_B),
    .RESETMODE(RESETMODE), .ASYNC_RESET_RELEASE(RESETMODE), .CSDECODE_A("0b000"), .CSDECODE_B(CSDECODE_B),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED"),
    .INITVAL_00(INITVAL_00), .INITVAL_3F(INITVAL_3F)
  ) dut (
    .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]),
    .DIA12(di_a[12]), .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]), .DIA8(di_a[8]),
    .DIA7(di_a[7]), .DIA6(di_a[6]), .DIA5(di_a[5]), .DIA4(di_a[4]), .DIA3(di_a[3]), .DIA2(di_a[2]),
    .DIA1(di_a[1]), .DIA0(di_a[0]),
    .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]),
    .ADA8(ad_a[8]), .ADA7(ad_a[7]), .ADA6(ad_a[6]), .ADA5(ad_a[5]), .ADA4(ad_a[4]), .ADA3(ad_a[3]),
    .ADA2(ad_a[2]), .ADA1(ad_a[1]), .ADA0(ad_a[0]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk_a), .WEA(we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]),
    .DOA12(do_a[12]), .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]),
    .DOA7(do_a[7]), .DOA6(do_a[6]), .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]), .DOA2(do_a[2]),
    .DOA1(do_a[1]), .DOA0(do_a[0]),
    .DIB17(di_b[17]), .DIB16(di_b[16]), .DIB15(di_b[15]), .DIB14(di_b[14]), .DIB13(di_b[13]),
    .DIB12(di_b[12]), .DIB11(di_b[11]), .DIB10(di_b[10]), .DIB9(di_b[9]), .DIB8(di_b[8]),
    .DIB7(di_b[7]), .DIB6(di_b[6]), .DIB5(di_b[5]), .DIB4(di_b[4]), .DIB3(di_b[3]), .DIB2(di_b[2]),
    .DIB1(di_b[1]), .DIB0(di_b[0]),
    .ADB13(ad_b[13]), .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]),
    .ADB8(ad_b[8]), .ADB7(ad_b[7]), .ADB6(ad_b[6]), .ADB5(ad_b[5]), .ADB4(ad_b[4]), .ADB3(ad_b[3]),
    .ADB2(ad_b[2]), .ADB1(ad_b[1]), .ADB0(ad_b[0]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk_b), .WEB(we_b), .RSTB(rst_b), .CSB2(cs_b[2]), .CSB1(cs_b[1]),
    .CSB0(cs_b[0]),
    .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]),
    .DOB12(do_b[12]), .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]), .DOB8(do_b[8]),
    .DOB7(do_b[7]), .DOB6(do_b[6]), .DOB5(do_b[5]), .DOB4(do_b[4]), .DOB3(do_b[3]), .DOB2(do_b[2]),
    .DOB1(do_b[1]), .DOB0(do_b[0])
  );

endmodule

module tb_dp16kd;

  localparam [319:0] INIT_LOW  = 320'h3ffff_00001_2aaaa_15555_0f0f0_30303_12345_3cafe_01234_2b0b0_00000_3ffff_1dead_2beef_0aaaa_11111;
  localparam [319:0] INIT_HIGH = 320'h0c0c0_13579_2468a_3f00f_00ff0_1e1e1_2d2d2_3c3c3_0b0b0_1a1a1_29292_38383_07070_16161_25252_34343;

  logic clk_a, clk_b;
  int   errors = 0, checks = 0;

  initial begin
    clk_a = 1'b0;
    clk_b = 1'b0;
  end

  always #5 clk_a = ~clk_a;
  always #3.5 clk_b = ~clk_b;

  task automatic expect_value(input logic [35:0] value, input logic [35:0] expected, input string what);
    checks++;
    if (value !== expected) begin
      errors++;
      if (errors < 10) $display("  %t: %s gave %h, expected %h", $realtime, what, value, expected);
    end
  endtask

  function automatic logic [17:0] init_row(input int row);
    return row < 16 ? INIT_LOW[20 * row +: 18] : INIT_HIGH[20 * (row - 1008) +: 18];
  endfunction

  // 36-bit word on two clocks: port A writes, port B reads
  logic        wide_ce_a = 1'b0, wide_ce_b = 1'b0, wide_rst = 1'b0;
  logic [8:0]  wide_write_address = '0, wide_read_address = '0;
  logic [3:0]  wide_enables = '0;
  logic [35:0] wide_data = '0;
  logic [17:0] wide_low, wide_high, wide_unused;

  dp16kd_bus #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC"),
               .INITVAL_00(INIT_LOW), .INITVAL_3F(INIT_HIGH)) u_wide (
    .clk_a(clk_a), .ce_a(wide_ce_a), .we_a(1'b1), .ad_a({wide_write_address, 1'b0, wide_enables}),
    .di_a(wide_data[17:0]), .do_a(wide_low),
    .clk_b(clk_b), .ce_b(wide_ce_b), .oce_b(1'b1), .we_b(1'b0), .rst_b(wide_rst), .cs_b(3'b000),
    .ad_b({wide_read_address, 5'b0}), .di_b(wide_data[35:18]), .do_b(wide_high)
  );

  // 18-bit true dual port on one clock
  logic        true_ce_a = 1'b0, true_we_a = 1'b0, true_ce_b = 1'b0, true_we_b = 1'b0, true_rst = 1'b0;
  logic [2:0]  true_cs = 3'b000;
  logic [9:0]  true_address_a = '0, true_address_b = '0;
  logic [1:0]  true_enables = 2'b11;
  logic [17:0] true_data_a = '0, true_data_b = '0, true_out_a, true_out_b;

  dp16kd_bus #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("OUTREG"), .RESETMODE("SYNC"),
               .CSDECODE_B("0b101"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("WRITETHROUGH"),
               .INITVAL_00(INIT_LOW)) u_true (
    .clk_a(clk_a), .ce_a(true_ce_a), .we_a(true_we_a), .ad_a({true_address_a, 2'b00, true_enables}),
    .di_a(true_data_a), .do_a(true_out_a),
    .clk_b(clk_a), .ce_b(true_ce_b), .oce_b(1'b1), .we_b(true_we_b), .rst_b(true_rst), .cs_b(true_cs),
    .ad_b({true_address_b, 4'b0011}), .di_b(true_data_b), .do_b(true_out_b)
  );

  // 9-bit words in the normal write mode
  logic        narrow_ce = 1'b0, narrow_we = 1'b0;
  logic [10:0] narrow_address_a = '0, narrow_address_b = '0;
  logic [8:0]  narrow_data = '0;
  logic [17:0] narrow_out_a, narrow_out_b;

  dp16kd_bus #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .INITVAL_00(INIT_LOW)) u_narrow (
    .clk_a(clk_a), .ce_a(narrow_ce), .we_a(narrow_we), .ad_a({narrow_address_a, 3'b000}),
    .di_a({9'b0, narrow_data}), .do_a(narrow_out_a),
    .clk_b(clk_a), .ce_b(1'b1), .oce_b(1'b1), .we_b(1'b0), .rst_b(1'b0), .cs_b(3'b000),
    .ad_b({narrow_address_b, 3'b000}), .di_b(18'b0), .do_b(narrow_out_b)
  );

  assign wide_unused = '0;

  logic [35:0] reference [0:31];
  logic [35:0] mask;
  int          address;

  // one write on port A of the wide RAM
  task automatic wide_write(input logic [8:0] where, input logic [3:0] enables, input logic [35:0] value);
    @(negedge clk_a);
    wide_ce_a = 1'b1;
    wide_write_address = where;
    wide_enables = enables;
    wide_data = value;
    @(negedge clk_a);
    wide_ce_a = 1'b0;
  endtask

  // one read on port B of the wide RAM
  task automatic wide_read(input logic [8:0] where, output logic [35:0] value);
    @(negedge clk_b);
    wide_ce_b = 1'b1;
    wide_read_address = where;
    @(negedge clk_b);
    wide_ce_b = 1'b0;
    value = {wide_high, wide_low};
  endtask

  logic [35:0] word;

  initial begin
    $display("DP16KD: initial values, 36-bit words with byte enables, write modes, output register, resets");

    // initial values, two 18-bit rows to a 36-bit word
    wide_read(0, word);
    expect_value(word, {init_row(1), init_row(0)}, "initial word 0");
    wide_read(7, word);
    expect_value(word, {init_row(15), init_row(14)}, "initial word 7");
    wide_read(511, word);
    expect_value(word, {init_row(1023), init_row(1022)}, "initial word 511");

    // random writes with byte enables, then reads on the other clock
    for (int i = 0; i < 32; i++) begin
      reference[i] = 36'({$urandom, $urandom});
      wide_write(9'(i), 4'b1111, reference[i]);
    end
    repeat (20) begin
      repeat (40) begin
        address = $urandom_range(31);
        wide_data = 36'({$urandom, $urandom});
        wide_enables = 4'($urandom);
        mask = {{9{wide_enables[3]}}, {9{wide_enables[2]}}, {9{wide_enables[1]}}, {9{wide_enables[0]}}};
        reference[address] = (reference[address] & ~mask) | (wide_data & mask);
        wide_write(9'(address), wide_enables, wide_data);
      end
      repeat (40) begin
        address = $urandom_range(31);
        wide_read(9'(address), word);
        expect_value(word, reference[address], $sformatf("word %0d", address));
      end
    end

    // the read output holds while CEB is low, and clears at once on reset
    wide_read(3, word);
    repeat (3) @(negedge clk_b);
    expect_value({wide_high, wide_low}, reference[3], "output held with CEB low");
    #1 wide_rst = 1'b1;
    #0.5 expect_value({wide_high, wide_low}, 36'b0, "asynchronous reset");
    @(negedge clk_b) wide_rst = 1'b0;

    // read before write on port A
    @(negedge clk_a);
    true_ce_a = 1'b1;
    true_we_a = 1'b1;
    true_address_a = 10'd5;
    true_data_a = 18'h2c3d4;
    @(negedge clk_a);
    expect_value(36'(true_out_a), 36'(init_row(5)), "read before write");
    true_we_a = 1'b0;
    @(negedge clk_a);
    expect_value(36'(true_out_a), 36'h2c3d4, "read after write");

    // one byte enable
    true_we_a = 1'b1;
    true_enables = 2'b10;
    true_data_a = 18'h1ffff;
    @(negedge clk_a);
    true_we_a = 1'b0;
    true_enables = 2'b11;
    @(negedge clk_a);
    expect_value(36'(true_out_a), 36'h1ffd4, "upper byte only");
    true_ce_a = 1'b0;

    // write through on port B, selected by its chip select, one cycle later at the output register
    true_ce_b = 1'b1;
    true_we_b = 1'b1;
    true_cs = 3'b101;
    true_address_b = 10'd6;
    true_data_b = 18'h15a5a;
    @(negedge clk_a);
    true_we_b = 1'b0;
    @(negedge clk_a);
    expect_value(36'(true_out_b), 36'h15a5a, "write through, output register");

    // a write with the wrong chip select is ignored
    true_cs = 3'b001;
    true_we_b = 1'b1;
    true_data_b = 18'h00001;
    @(negedge clk_a);
    true_we_b = 1'b0;
    true_ce_b = 1'b0;
    true_ce_a = 1'b1;
    true_address_a = 10'd6;
    @(negedge clk_a);
    true_ce_a = 1'b0;
    expect_value(36'(true_out_a), 36'h15a5a, "deselected write ignored");

    // synchronous reset clears the output register at the clock
    true_rst = 1'b1;
    #1 expect_value(36'(true_out_b), 36'h15a5a, "synchronous reset waits for the clock");
    @(negedge clk_a);
    true_rst = 1'b0;
    expect_value(36'(true_out_b), 36'b0, "synchronous reset");

    // 9-bit words, the normal mode holds the output during a write
    narrow_ce = 1'b1;
    narrow_address_a = 11'd3;
    @(negedge clk_a);
    expect_value(36'(narrow_out_a), 36'(init_row(1) >> 9), "9-bit read, upper half");
    narrow_we = 1'b1;
    narrow_data = 9'h1a5;
    @(negedge clk_a);
    expect_value(36'(narrow_out_a), 36'(init_row(1) >> 9), "normal mode holds the output");
    narrow_we = 1'b0;
    @(negedge clk_a);
    expect_value(36'(narrow_out_a), 36'h1a5, "9-bit read after write");
    narrow_address_a = 11'd2;
    narrow_address_b = 11'd3;
    @(negedge clk_a);
    expect_value(36'(narrow_out_a), 36'(init_row(1) & 18'h1ff), "other half unchanged");
    expect_value(36'(narrow_out_b), 36'h1a5, "9-bit read on port B");

    $display("DP16KD: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
