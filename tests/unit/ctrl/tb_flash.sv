// Flash update engine and ADC port testbench

`timescale 1ns/1ps

module tb_flash;
  import sar_pkg::*;

  parameter logic [23:0] GOLDEN_END  = 24'h020000;
  parameter logic [23:0] UPDATE_BASE = 24'h020000;
  parameter logic [23:0] UPDATE_SIZE = 24'h010000;
  parameter logic [7:0]  PROTECT     = 8'hA8;       // SRWD, TB, BP = 2: bottom 128 KB
  parameter bit          ENGINE_GUARD = 1;          // planted fault when off

  localparam logic [15:0] A_FLASH_CMD = 16'h038, A_FLASH_ADDR = 16'h039, A_FLASH_LENGTH = 16'h03A,
                          A_FLASH_EXPECT = 16'h03B, A_FLASH_CRC = 16'h03C, A_ADC_SPI = 16'h018;

  logic clk = 1'b0;
  always #5 clk = ~clk;
  logic rst = 1'b1;

  logic spi_sck = 1'b0, spi_mosi = 1'b0;
  logic [1:0] spi_cs_n = 2'b11;
  logic [1:0] spi_miso;

  logic [1:0] flash_sck, flash_cs_n, flash_mosi, flash_miso;
  logic [1:0] adc_sclk, adc_csb, adc_sdio;

  // the second unit has its address guard off, so only the protect bits stand
  for (genvar u = 0; u < 2; u++) begin : g_unit
    ctrl #(
      .RANGE_LOG2(3), .AZ_LOG2(2), .SLOT_CLOCKS(1000),
      .GOLDEN_END(u == 0 && ENGINE_GUARD ? GOLDEN_END : 24'h0), .UPDATE_BASE(UPDATE_BASE), .UPDATE_SIZE(UPDATE_SIZE)
    ) dut (
      .clk, .rst,
      .spi_sck, .spi_cs_n(spi_cs_n[u]), .spi_mosi, .spi_miso(spi_miso[u]), .irq(),
      .flash_sck(flash_sck[u]), .flash_cs_n(flash_cs_n[u]), .flash_mosi(flash_mosi[u]),
      .flash_miso(flash_miso[u]),
      .adc_sclk(adc_sclk[u]), .adc_csb(adc_csb[u]), .adc_sdio(adc_sdio[u]), .adc_sync(),
      .status_led(),
      .capture_reset(), .sram_reset(), .eth_reset(), .proc_reset_req(),
      .window_offset(), .trigger_tolerance(), .arm(), .arm_block(),
      .block_started(1'b0), .sweep_seen(1'b0), .capture_fault(1'b0), .fault_cause(3'd0),
      .fault_block(2'd0), .clock_ok(1'b1), .aligned(1'b1),
      .rvp_coef(), .rvp_block(), .rvp_valid(), .capture_abort(), .capture_abort_block(),
      .cap_bank(), .cap_accept(), .cap_done(1'b0), .cap_done_block(2'd0),
      .pass_start(), .pass_num(), .pass_bank(), .pass_block(), .wrap_line(), .pass_abort(),
      .pass_done(1'b0), .sram_ready(1'b1), .parity_errors('0),
      .engine_abort(), .engine_abort_block(), .block_a(), .block_b(), .block_c(),
      .coef0_valid(), .coef0_ready(1'b0), .coef0_data(), .coef1_valid(), .coef1_ready(1'b0), .coef1_data(),
      .sat_count(16'd0), .log_offset(), .log_gain(), .block_number(),
      .event_valid(), .event_ready(1'b1), .event_data(),
      .eth_enable(), .src_mac(), .dst_mac(), .src_ip(), .dst_ip(), .src_port(), .dst_port(),
      .mdio_start(), .mdio_write(), .mdio_phy(), .mdio_reg(), .mdio_wdata(), .mdio_rdata(16'd0),
      .mdio_busy(1'b0), .phy_reset(), .frames_sent(16'd0), .lines_dropped(16'd0)
    );

    flash_model #(.SIZE_LOG2(18), .INIT_STATUS(PROTECT)) flash (
      .sck(flash_sck[u]), .cs_n(flash_cs_n[u]), .mosi(flash_mosi[u]), .wp_n(1'b0), .miso(flash_miso[u])
    );
  end

  // a third flash driven straight from the testbench
  logic m_sck = 1'b0, m_cs_n = 1'b1, m_mosi = 1'b0, m_miso;
  flash_model #(.SIZE_LOG2(18), .INIT_STATUS(PROTECT)) bare (
    .sck(m_sck), .cs_n(m_cs_n), .mosi(m_mosi), .wp_n(1'b0), .miso(m_miso)
  );

  int passed = 0, failed = 0, errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("    error: %s", what);
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin passed++; $display("  PASS %s", name); end
    else begin failed++; $display("  FAIL %s (%0d errors)", name, errors); end
    errors = 0;
    $fflush();
  endtask

  // register port master, mode 0
  logic [31:0] burst [0:63];
  logic [31:0] rx [0:63];

  task automatic spi_bits(input int u, input logic [31:0] value, input int bits, input int half,
                          output logic [31:0] got);
    got = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = value[i];
      #(half);
      spi_sck = 1'b1;
      got = {got[30:0], spi_miso[u]};
      #(half);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input int u, input logic [15:0] addr, input int words);
    logic [31:0] got;
    spi_cs_n[u] = 1'b0;
    #(40);
    spi_bits(u, {8'h00, 8'h02, addr}, 24, 20, got);
    for (int w = 0; w < words; w++) spi_bits(u, burst[w], 32, 20, got);
    #(20);
    spi_cs_n[u] = 1'b1;
    #(50);
  endtask

  task automatic spi_read(input int u, input logic [15:0] addr, input int words);
    logic [31:0] got;
    spi_cs_n[u] = 1'b0;
    #(80);
    spi_bits(u, {8'h03, addr, 8'h00}, 32, 40, got);
    for (int w = 0; w < words; w++) begin
      spi_bits(u, 32'd0, 32, 40, got);
      rx[w] = got;
    end
    #(40);
    spi_cs_n[u] = 1'b1;
    #(50);
  endtask

  task automatic write_reg(input int u, input logic [15:0] addr, input logic [31:0] v);
    burst[0] = v;
    spi_write(u, addr, 1);
  endtask

  task automatic read_reg(input int u, input logic [15:0] addr, output logic [31:0] v);
    spi_read(u, addr, 1);
    v = rx[0];
  endtask

  // run one engine command and wait for it to end
  task automatic flash_op(input int u, input logic [2:0] op, input logic [23:0] addr, output logic [31:0] status);
    write_reg(u, A_FLASH_ADDR, {8'd0, addr});
    write_reg(u, A_FLASH_CMD, {29'd0, op});
    do begin
      #(2000);
      read_reg(u, A_FLASH_CMD, status);
    end while (status[31]);
  endtask

  function automatic logic [31:0] crc32(input int unsigned base, input int unsigned length, input int u);
    logic [31:0] c;
    logic [7:0] d;
    c = 32'hFFFFFFFF;
    for (int unsigned i = 0; i < length; i++) begin
      d = u == 0 ? g_unit[0].flash.mem[base + i] : g_unit[1].flash.mem[base + i];
      c = c ^ {24'd0, d};
      for (int k = 0; k < 8; k++) c = (c >> 1) ^ (32'hEDB88320 & {32{c[0]}});
    end
    return ~c;
  endfunction

  // preload a golden image pattern
  initial begin
    #(1);
    for (int i = 0; i < 32'h20000; i++) begin
      g_unit[0].flash.mem[i] = 8'(i * 7 + 1);
      g_unit[1].flash.mem[i] = 8'(i * 7 + 1);
    end
  end

  task automatic test_golden_refused_by_engine();
    logic [31:0] s;
    flash_op(0, 3'd1, 24'h010000, s);
    check(s[30], "engine flags the erase as refused");
    check(g_unit[0].flash.erases == 0 && g_unit[0].flash.refused == 0, "no erase reached the flash");
    check(g_unit[0].flash.mem[24'h010123] == 8'(24'h010123 * 7 + 1), "golden data intact");
    flash_op(0, 3'd2, 24'h000100, s);
    check(s[30], "engine refuses a program into the golden region");
    check(g_unit[0].flash.programs == 0, "no program reached the flash");
    finish_test("golden_refused_by_engine");
  endtask

  task automatic test_golden_refused_by_protect();
    logic [31:0] s;
    flash_op(1, 3'd1, 24'h010000, s);
    check(!s[30], "engine without its guard sends the erase");
    check(g_unit[1].flash.refused == 1 && g_unit[1].flash.erases == 0, "protect bits refuse the erase");
    check(g_unit[1].flash.mem[24'h010123] == 8'(24'h010123 * 7 + 1), "golden data intact");
    finish_test("golden_refused_by_protect");
  endtask

  // status register writes are locked with WP# low
  task automatic bare_byte(input logic [7:0] b, output logic [7:0] r);
    r = '0;
    for (int i = 7; i >= 0; i--) begin
      m_mosi = b[i];
      #(20);
      m_sck = 1'b1;
      r = {r[6:0], m_miso};
      #(20);
      m_sck = 1'b0;
    end
  endtask

  task automatic test_status_locked();
    logic [7:0] r;
    m_cs_n = 1'b0; bare_byte(8'h06, r); #(20); m_cs_n = 1'b1; #(50);
    m_cs_n = 1'b0; bare_byte(8'h01, r); bare_byte(8'h00, r); #(20); m_cs_n = 1'b1; #(50);
    m_cs_n = 1'b0; bare_byte(8'h05, r); bare_byte(8'h00, r); #(20); m_cs_n = 1'b1; #(50);
    check(r == PROTECT, $sformatf("status stays %h, reads %h", PROTECT, r));
    check(bare.refused == 1 && bare.status_writes == 0, "status write refused");
    finish_test("status_register_locked");
  endtask

  // erase, program, read back, verify and mark the update image
  task automatic test_update();
    logic [31:0] s, crc_good;
    flash_op(0, 3'd1, UPDATE_BASE, s);
    check(!s[30] && g_unit[0].flash.erases == 1, "update sector erased");
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 64; w++) burst[w] = {8'(p), 8'(w), 16'hC0DE ^ 16'(w * 97)};
      spi_write(0, 16'h0200, 64);
      flash_op(0, 3'd2, UPDATE_BASE + 24'(p * 256), s);
      check(!s[30], "page program accepted");
    end
    check(g_unit[0].flash.programs == 2, "two pages programmed");
    flash_op(0, 3'd3, UPDATE_BASE + 24'd256, s);
    spi_read(0, 16'h0200, 64);
    for (int w = 0; w < 64; w++)
      check(rx[w] == {8'd1, 8'(w), 16'hC0DE ^ 16'(w * 97)}, $sformatf("read back word %0d %h", w, rx[w]));

    crc_good = crc32(UPDATE_BASE, UPDATE_SIZE - 256, 0);
    write_reg(0, A_FLASH_LENGTH, {8'd0, UPDATE_SIZE - 24'd256});
    write_reg(0, A_FLASH_EXPECT, crc_good ^ 32'h1);
    flash_op(0, 3'd4, UPDATE_BASE, s);
    read_reg(0, A_FLASH_CRC, s);
    check(s == crc_good, $sformatf("CRC %h, expected %h", s, crc_good));
    flash_op(0, 3'd5, 24'd0, s);
    check(s[30] && !s[28], "mark refused after a failed verify");

    write_reg(0, A_FLASH_EXPECT, crc_good);
    flash_op(0, 3'd4, UPDATE_BASE, s);
    check(s[29], "verify passes");
    flash_op(0, 3'd5, 24'd0, s);
    check(!s[30] && s[28], "image marked bootable");
    for (int i = 0; i < 8; i++)
      check(g_unit[0].flash.mem[UPDATE_BASE + UPDATE_SIZE - 256 + i]
            == (i < 4 ? 8'("SARB" >> (8 * (3 - i))) : 8'(crc_good >> (8 * (7 - i)))),
            $sformatf("marker byte %0d", i));
    finish_test("update_verify_mark");
  endtask

  task automatic test_adc_port();
    logic [23:0] seen;
    logic [31:0] s;
    fork
      write_reg(0, A_ADC_SPI, 32'h00_1234_A5 | 32'h0);
      begin
        @(negedge adc_csb[0]);
        for (int i = 0; i < 24; i++) begin
          @(posedge adc_sclk[0]);
          seen = {seen[22:0], adc_sdio[0]};
        end
      end
    join
    @(posedge adc_csb[0]);
    check(seen == 24'h1234A5, $sformatf("ADC frame %h", seen));
    read_reg(0, A_ADC_SPI, s);
    check(!s[31], "ADC port idle after the frame");
    finish_test("adc_port");
  endtask

  initial begin
    $display("flash testbench, golden below %h, update %h + %h", GOLDEN_END, UPDATE_BASE, UPDATE_SIZE);
    #(100);
    @(posedge clk);
    rst = 1'b0;
    #(200);
    test_golden_refused_by_engine();
    test_golden_refused_by_protect();
    test_status_locked();
    test_update();
    test_adc_port();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
