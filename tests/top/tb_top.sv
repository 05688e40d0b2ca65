// Focuser top-level testbench

`timescale 1ns / 1ps

module tb_top
  import focuser_config_pkg::*;
#(
  parameter int RANGE_LOG2      = REDUCED_RANGE_LOG2,
  parameter int AZ_LOG2         = REDUCED_AZ_LOG2,
  parameter int SWEEP_SAMPLES   = REDUCED_SWEEP_SAMPLES,
  parameter int RANGE_FWD_SCALE = REDUCED_RANGE_FWD_SCALE,
  parameter int RANGE_INV_SCALE = REDUCED_RANGE_INV_SCALE,
  parameter int DOPPLER_SCALE   = REDUCED_DOPPLER_SCALE,
  parameter int AZ_FWD_SCALE    = REDUCED_AZ_FWD_SCALE,
  parameter int AZ_INV_SCALE    = REDUCED_AZ_INV_SCALE,
  parameter int STORE_SHIFT     = REDUCED_STORE_SHIFT,
  parameter int LOAD_SHIFT      = REDUCED_LOAD_SHIFT,
  parameter int FIRST_RISE      = 120,   // word in which the first trigger rises
  parameter bit LONG_RUN        = 1'b0   // SRAM buses resolved here, fewer time steps; needs BB_SPLIT
);

  localparam int N_R          = 1 << RANGE_LOG2;
  localparam int N_A          = 1 << AZ_LOG2;
  localparam int SWEEP_WORDS  = 2 * SWEEP_SAMPLES;
  localparam int BLOCK_WORDS  = N_A * SWEEP_WORDS;
  localparam int LINE_PIXELS  = N_A / 2;
  localparam int IMAGE_LINES  = N_R / 2;
  localparam int IMAGE_PIXELS = IMAGE_LINES * LINE_PIXELS;
  localparam int TABLE_LINES  = 2 * N_A + N_R;
  localparam int MAX_BLOCKS   = 6;
  localparam real WORD_NS     = 20.0;
  localparam real SWEEP_NS    = WORD_NS * SWEEP_WORDS;
  localparam real SLOT_NS     = 10.0 * 4 * SWEEP_SAMPLES;

  // A small update region keeps a verify inside a millisecond.
  localparam logic [23:0] GOLDEN_END  = 24'h010000;
  localparam logic [23:0] UPDATE_BASE = 24'h010000;
  localparam logic [23:0] UPDATE_SIZE = 24'h001000;

  `include "tb_registers.svh"

  // pins

  logic        osc_25m = 1'b0;
  logic        adc_dco, adc_fco, adc_trig;
  logic [3:0]  adc_d;
  logic        adc_sclk, adc_csb, adc_sdio, adc_sync;
  logic [20:0] sa_a, sb_a;
  wire  [71:0] sa_dq, sb_dq;
  logic [1:0]  sa_clk, sb_clk;
  logic        sa_ce_n, sa_we_n, sa_adv, sb_ce_n, sb_we_n, sb_adv;
  wire         sa_clk_ret, sb_clk_ret, sa_clk_back, sb_clk_back;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        mdc, phy_rst_n;
  wire         mdio;
  logic        spi_sck, spi_cs_n, spi_mosi, spi_miso, spi_irq;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_clock;
  logic [2:0]  status;

  always #20 osc_25m = ~osc_25m;

  pullup (mdio);

`ifdef NETLIST
  focuser_top dut (
`else
  focuser_top #(
    .RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES),
    .RANGE_FWD_SCALE(RANGE_FWD_SCALE), .RANGE_INV_SCALE(RANGE_INV_SCALE),
    .DOPPLER_SCALE(DOPPLER_SCALE), .AZ_FWD_SCALE(AZ_FWD_SCALE), .AZ_INV_SCALE(AZ_INV_SCALE),
    .STORE_SHIFT(STORE_SHIFT), .LOAD_SHIFT(LOAD_SHIFT),
    .GOLDEN_END(GOLDEN_END), .UPDATE_BASE(UPDATE_BASE), .UPDATE_SIZE(UPDATE_SIZE)
  ) dut (
`endif
    .osc_25m,
    .adc_dco, .adc_fco, .adc_d, .adc_trig(adc_trig_pin),
    .adc_sclk, .adc_csb, .adc_sdio, .adc_sync,
    .sa_clk_ret, .sa_a, .sa_dq, .sa_clk, .sa_ce_n, .sa_we_n, .sa_adv,
    .sb_clk_ret, .sb_a, .sb_dq, .sb_clk, .sb_ce_n, .sb_we_n, .sb_adv,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .mdc, .mdio, .phy_rst_n,
    .spi_sck(spi_sck_pin), .spi_cs_n(spi_cs_n_pin), .spi_mosi(spi_mosi_pin), .spi_miso, .spi_irq,
    .flash_cs_n, .flash_mosi, .flash_miso,
    .status
  );

  // board models

  // a trigger outage, switched only while the trigger is low
  logic trigger_blocked = 1'b0;
  logic trigger_extra = 1'b0;    // a spurious trigger pulse
  logic adc_trig_pin;
  assign adc_trig_pin = (adc_trig | trigger_extra) & ~trigger_blocked;

  adc_source #(.SWEEP_WORDS(SWEEP_WORDS), .FIRST_RISE(FIRST_RISE)) adc (
    .dco(adc_dco), .fco(adc_fco), .data(adc_d), .trigger(adc_trig)
  );

  // Delay the forwarded clocks by a board trace, so that a chip never
  // samples its inputs in the same time step as they change.
  wire [1:0] sa_clk_board, sb_clk_board;
  assign #0.3 sa_clk_board = sa_clk;
  assign #0.3 sb_clk_board = sb_clk;

  // Return chip 0's clock of each bank through the FPGA clock network from
  // pad to capture flop (+return_insertion_ns=, 2.0 ns by default) with its
  // own high time (+return_duty= in percent). A long run adds the chip's own
  // return trace here, which saves a time step on every edge.
  localparam real CHIP_RETURN_NS = LONG_RUN ? 0.0 : 0.5;
  real  return_insertion = 2.0, return_duty = 50.0, return_high = 3.125;
  logic sa_clk_ret_q = 1'b0, sb_clk_ret_q = 1'b0;

  initial begin
    void'($value$plusargs("return_insertion_ns=%f", return_insertion));
    void'($value$plusargs("return_duty=%f", return_duty));
    return_high = 6.25 * return_duty / 100.0;
  end

  always @(posedge sa_clk_back)
    fork
      begin #(return_insertion + 0.5 - CHIP_RETURN_NS) sa_clk_ret_q = 1'b1; end
      begin #(return_insertion + 0.5 - CHIP_RETURN_NS + return_high) sa_clk_ret_q = 1'b0; end
    join_none
  always @(posedge sb_clk_back)
    fork
      begin #(return_insertion + 0.5 - CHIP_RETURN_NS) sb_clk_ret_q = 1'b1; end
      begin #(return_insertion + 0.5 - CHIP_RETURN_NS + return_high) sb_clk_ret_q = 1'b0; end
    join_none
  assign sa_clk_ret = sa_clk_ret_q;
  assign sb_clk_ret = sb_clk_ret_q;

  // The read data also takes the slowest routed delay from a pad of its
  // chip to the capture flop (read budget), which simulation lacks.
  localparam real CHIP0_ROUTE = 0.747, CHIP1_ROUTE = 0.722;

  sram_model #(.DEPTH(N_A * N_R), .CHIP(0), .CAPTURE_ROUTE(CHIP0_ROUTE), .RETURN_DELAY(CHIP_RETURN_NS), .DRIVE_BUS(!LONG_RUN)) sram_a0 (
    .clk(sa_clk_board[0]), .clk_ret(sa_clk_back), .ce_n(sa_ce_n), .we_n(sa_we_n), .adv(sa_adv), .a(sa_a), .dq(sa_dq[35:0]),
    .driving(), .writes(), .reads(), .errors()
  );
  sram_model #(.DEPTH(N_A * N_R), .CHIP(1), .CAPTURE_ROUTE(CHIP1_ROUTE), .RETURN_DELAY(CHIP_RETURN_NS), .DRIVE_BUS(!LONG_RUN)) sram_a1 (
    .clk(sa_clk_board[1]), .clk_ret(), .ce_n(sa_ce_n), .we_n(sa_we_n), .adv(sa_adv), .a(sa_a), .dq(sa_dq[71:36]),
    .driving(), .writes(), .reads(), .errors()
  );
  sram_model #(.DEPTH(N_A * N_R), .CHIP(0), .CAPTURE_ROUTE(CHIP0_ROUTE), .RETURN_DELAY(CHIP_RETURN_NS), .DRIVE_BUS(!LONG_RUN)) sram_b0 (
    .clk(sb_clk_board[0]), .clk_ret(sb_clk_back), .ce_n(sb_ce_n), .we_n(sb_we_n), .adv(sb_adv), .a(sb_a), .dq(sb_dq[35:0]),
    .driving(), .writes(), .reads(), .errors()
  );
  sram_model #(.DEPTH(N_A * N_R), .CHIP(1), .CAPTURE_ROUTE(CHIP1_ROUTE), .RETURN_DELAY(CHIP_RETURN_NS), .DRIVE_BUS(!LONG_RUN)) sram_b1 (
    .clk(sb_clk_board[1]), .clk_ret(), .ce_n(sb_ce_n), .we_n(sb_we_n), .adv(sb_adv), .a(sb_a), .dq(sb_dq[71:36]),
    .driving(), .writes(), .reads(), .errors()
  );

`ifndef NETLIST
  // Resolve each SRAM bus once from the pads' outputs and enables and the
  // chips' drive, as the tristate resolution would, since 144 single-bit
  // tristate drivers cost a large part of a long run.
  if (LONG_RUN) begin : g_split_pads
    logic [71:0] out_a, out_b, drive_a, drive_b;

`ifndef BB_SPLIT
    initial $fatal(1, "LONG_RUN needs BB_SPLIT defined");
`endif

    for (genvar i = 0; i < 72; i++) begin : g_pad
      assign out_a[i]   = dut.u_sram.g_bank[0].g_pins_a.u_pins.g_dq[i].out_bit;
      assign drive_a[i] = !dut.u_sram.g_bank[0].g_pins_a.u_pins.g_dq[i].tristate_bit;
      assign out_b[i]   = dut.u_sram.g_bank[1].g_pins_b.u_pins.g_dq[i].out_bit;
      assign drive_b[i] = !dut.u_sram.g_bank[1].g_pins_b.u_pins.g_dq[i].tristate_bit;
    end

    assign sa_dq = (drive_a & out_a) | {{36{sram_a1.out_enable}} & sram_a1.out_value,
                                        {36{sram_a0.out_enable}} & sram_a0.out_value};
    assign sb_dq = (drive_b & out_b) | {{36{sram_b1.out_enable}} & sram_b1.out_value,
                                        {36{sram_b0.out_enable}} & sram_b0.out_value};
  end
`endif

  // The master model samples MISO through the whole path that the register
  // port budget assumes, so a read faster than the port allows fails.
  spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // raw frames see the same MISO path
  logic spi_miso_board;
  assign #(spi.MISO_DELAY_NS) spi_miso_board = spi_miso;

  // raw frames of any length take the pins from the master model
  logic raw_active = 1'b0;
  logic raw_sck = 1'b0, raw_cs_n = 1'b1, raw_mosi = 1'b0;
  logic spi_sck_pin, spi_cs_n_pin, spi_mosi_pin;
  assign spi_sck_pin  = raw_active ? raw_sck  : spi_sck;
  assign spi_cs_n_pin = raw_active ? raw_cs_n : spi_cs_n;
  assign spi_mosi_pin = raw_active ? raw_mosi : spi_mosi;

  // The flash clock leaves on the dedicated CCLK pin, which has no port.
  assign flash_clock = dut.u_flash_clock.CCLK;

  // Bottom 64 KB under the block-protect bits, status register locked by WP# low
  flash_model #(.SIZE_LOG2(18), .INIT_STATUS(8'hA4)) flash (
    .sck(flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .wp_n(1'b0), .miso(flash_miso)
  );

  // A PHY held in reset receives nothing.
  logic phy_tx_ctl;
  assign phy_tx_ctl = rgmii_tx_ctl & phy_rst_n;

  rgmii_sink eth (.txc(rgmii_txc), .tx_ctl(phy_tx_ctl), .txd(rgmii_txd));

  // PHY management, clause 22, PHY address 1
  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0, phy_out = 1'b1;
  int          mdio_writes = 0, mdio_reads = 0, mdio_bad = 0;
  real         mdc_last_rise = 0.0, mdc_period_min = 1.0e9, mdc_period_max = 0.0;

  assign mdio = phy_drive ? phy_out : 1'bz;

  initial begin
    logic [63:0] frame;
    int          ones, bits;
    foreach (phy_registers[i]) phy_registers[i] = 16'(16'h1000 + i);
    phy_registers[2] = 16'h0141;
    phy_registers[3] = 16'h0DD1;
    ones = 0;
    forever begin
      // preamble of 32 ones, then start 01
      @(posedge mdc);
      if (mdio !== 1'b0) begin
        ones++;
        continue;
      end
      if (ones < 32) begin
        ones = 0;
        continue;
      end
      ones = 0;
      frame = '0;
      for (bits = 1; bits < 14; bits++) begin
        @(posedge mdc);
        frame = {frame[62:0], mdio};
      end
      // frame[12:0] = start bit 1, op (2), PHY (5), register (5)
      if (frame[12] !== 1'b1 || frame[9:5] != PHY_ADDRESS) begin
        if (frame[12] !== 1'b1) mdio_bad++;
        continue;
      end
      if (frame[11:10] == 2'b01) begin
        logic [17:0] data;
        for (int i = 0; i < 18; i++) begin
          @(posedge mdc);
          data = {data[16:0], mdio};
        end
        if (data[17:16] != 2'b10) mdio_bad++;
        phy_registers[frame[4:0]] = data[15:0];
        mdio_writes++;
      end else if (frame[11:10] == 2'b10) begin
        logic [15:0] value;
        value = phy_registers[frame[4:0]];
        // turnaround: release, then drive 0 and the data, each after a falling MDC
        @(negedge mdc);
        @(negedge mdc);
        #10 phy_drive = 1'b1;
        phy_out = 1'b0;
        for (int i = 15; i >= 0; i--) begin
          @(negedge mdc);
          #10 phy_out = value[i];
        end
        @(negedge mdc);
        #10 phy_drive = 1'b0;
        mdio_reads++;
      end else begin
        mdio_bad++;
      end
    end
  end

  // periods inside a frame only, MDC stops between frames
  always @(posedge mdc) begin
    if (mdc_last_rise > 0.0 && $realtime - mdc_last_rise < 2000.0) begin
      if ($realtime - mdc_last_rise < mdc_period_min) mdc_period_min = $realtime - mdc_last_rise;
      if ($realtime - mdc_last_rise > mdc_period_max) mdc_period_max = $realtime - mdc_last_rise;
    end
    mdc_last_rise = $realtime;
  end

  // ADC control port receiver, sampling as the clock rises
  logic [31:0] adc_frames [$];
  int          adc_bits = 0;
  logic [31:0] adc_shift;
  real         adc_sclk_rise = 0.0, adc_sclk_min = 1.0e9;

  always @(negedge adc_csb) begin
    adc_bits = 0;
    adc_shift = '0;
  end

  always @(posedge adc_sclk) if (!adc_csb) begin
    adc_shift = {adc_shift[30:0], adc_sdio};
    adc_bits++;
    if (adc_sclk_rise > 0.0 && adc_bits > 1 && $realtime - adc_sclk_rise < adc_sclk_min)
      adc_sclk_min = $realtime - adc_sclk_rise;
    adc_sclk_rise = $realtime;
  end

  always @(posedge adc_csb) if (adc_bits != 0) adc_frames.push_back({8'(adc_bits), adc_shift[23:0]});

  // results

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s%s", $time, name, detail == "" ? "" : {": ", detail});
    end else begin
      failed++;
      $display("[%0t] FAIL %s%s", $time, name, detail == "" ? "" : {": ", detail});
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // run options

  string scenario = "basic";
  string vector_dir = "vectors";
  string plant = "";
  int    seed = 1;
  int    block_count = 3;
  int    fault_kind = 0;          // 0 bit clock stop, 1 slipped word
  real   ppm = 0.0;
  real   timeout_us = 5000.0;
  real   ready_skew = 0.0;        // ns, SRAM ready fall into the sequencer's two flops

  // vectors

  typedef logic [COEF_W*3-1:0] line_words_t;
  typedef logic [COEF_W*5-1:0] block_words_t;

  logic [11:0]  vec_adc_h  [MAX_BLOCKS][BLOCK_WORDS];
  logic [11:0]  vec_adc_v  [MAX_BLOCKS][BLOCK_WORDS];
  logic [7:0]   vec_image  [MAX_BLOCKS][2][IMAGE_PIXELS];
  line_words_t  vec_table  [MAX_BLOCKS][TABLE_LINES];
  block_words_t vec_rvp    [MAX_BLOCKS];
  block_words_t vec_block  [MAX_BLOCKS][3];
  logic [11:0]  vec_window [MAX_BLOCKS];
  logic [15:0]  vec_wrap   [MAX_BLOCKS];
  logic [9:0]   vec_log_offset [MAX_BLOCKS];
  logic [7:0]   vec_log_gain   [MAX_BLOCKS];

  // motion records, with the compensation enable that the model assumed
  typedef logic [COEF_W*3-1:0] record_words_t;

  record_words_t vec_records [MAX_BLOCKS][N_A];
  record_words_t vec_sums    [MAX_BLOCKS][N_A];
  bit            vec_motion  [MAX_BLOCKS];
  bit            vec_has_records [MAX_BLOCKS];
  record_words_t record_buffer [N_A];

  logic [11:0]  adc_buffer   [BLOCK_WORDS];
  logic [7:0]   image_buffer [IMAGE_PIXELS];
  line_words_t  table_buffer_a [N_A];
  line_words_t  table_buffer_c [N_R];

  function automatic string block_path(input int b, input string name);
    return $sformatf("%s/block%0d/%s", vector_dir, b, name);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_vectors(input int b);
    int    fd, count;
    string key;
    logic [COEF_W*5-1:0] value;

    $readmemh(block_path(b, "adc_h.hex"), adc_buffer);
    foreach (adc_buffer[i]) vec_adc_h[b][i] = adc_buffer[i];
    $readmemh(block_path(b, "adc_v.hex"), adc_buffer);
    foreach (adc_buffer[i]) vec_adc_v[b][i] = adc_buffer[i];
    $readmemh(block_path(b, "image_h.hex"), image_buffer);
    foreach (image_buffer[i]) vec_image[b][0][i] = image_buffer[i];
    $readmemh(block_path(b, "image_v.hex"), image_buffer);
    foreach (image_buffer[i]) vec_image[b][1][i] = image_buffer[i];

    // tables A, B and C in window line order
    $readmemh(block_path(b, "table_a.hex"), table_buffer_a);
    foreach (table_buffer_a[i]) vec_table[b][i] = table_buffer_a[i];
    $readmemh(block_path(b, "table_b.hex"), table_buffer_a);
    foreach (table_buffer_a[i]) vec_table[b][N_A + i] = table_buffer_a[i];
    $readmemh(block_path(b, "table_c.hex"), table_buffer_c);
    foreach (table_buffer_c[i]) vec_table[b][2 * N_A + i] = table_buffer_c[i];

    fd = $fopen(block_path(b, "registers.txt"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", block_path(b, "registers.txt"));
    count = 0;
    while ($fscanf(fd, "%s %h", key, value) == 2) begin
      count++;
      case (key)
        "window_offset": vec_window[b]     = value[11:0];
        "wrap_line":     vec_wrap[b]       = value[15:0];
        "log_offset":    vec_log_offset[b] = value[9:0];
        "log_gain":      vec_log_gain[b]   = value[7:0];
        "rvp":           vec_rvp[b]        = value;
        "block_a":       vec_block[b][0]   = value;
        "block_b":       vec_block[b][1]   = value;
        "block_c":       vec_block[b][2]   = value;
        default:         $fatal(1, "unknown register %s in %s", key, block_path(b, "registers.txt"));
      endcase
    end
    $fclose(fd);
    if (count != 8) $fatal(1, "%s holds %0d registers, not 8", block_path(b, "registers.txt"), count);

    // records and sums, written only with --motion
    vec_motion[b] = 0;
    vec_has_records[b] = file_exists(block_path(b, "records.hex"));
    if (vec_has_records[b]) begin
      int enable;
      $readmemh(block_path(b, "records.hex"), record_buffer);
      foreach (record_buffer[i]) vec_records[b][i] = record_buffer[i];
      fd = $fopen(block_path(b, "motion.txt"), "r");
      if (fd == 0 || $fscanf(fd, "%s %d", key, enable) != 2 || key != "enable")
        $fatal(1, "cannot read %s", block_path(b, "motion.txt"));
      $fclose(fd);
      vec_motion[b] = enable != 0;
      if (vec_motion[b]) begin
        $readmemh(block_path(b, "sums.hex"), record_buffer);
        foreach (record_buffer[i]) vec_sums[b][i] = record_buffer[i];
      end
    end
  endtask

  // ADC feed, one sweep ahead of the pins

  // vector block and sweep for each sweep index of the stream, -1 for filler
  int sweep_block [int];
  int sweep_index [int];
  int next_sweep = 0;
  bit feed_started = 0;

  function automatic void plan_block(input int first_sweep, input int vector_block);
    for (int s = 0; s < N_A; s++) begin
      sweep_block[first_sweep + s] = vector_block;
      sweep_index[first_sweep + s] = s;
    end
  endfunction

  task automatic push_sweep(input int k);
    int b, s;
    b = sweep_block.exists(k) ? sweep_block[k] : -1;
    s = sweep_index.exists(k) ? sweep_index[k] : 0;
    for (int w = 0; w < SWEEP_WORDS; w++)
      if (b < 0) adc.push(12'h000, 12'h000);
      else       adc.push(vec_adc_h[b][s * SWEEP_WORDS + w], vec_adc_v[b][s * SWEEP_WORDS + w]);
  endtask

  initial begin
    // words up to and including the one in which the first trigger rises
    for (int w = 0; w <= FIRST_RISE; w++) adc.push(12'h000, 12'h000);
    feed_started = 1;
    forever begin
      while (adc.queue_h.size() > SWEEP_WORDS) #(SWEEP_NS / 4);
      push_sweep(next_sweep);
      next_sweep++;
    end
  end

  // stream sweep whose first sample is on the pins now
  function automatic int current_sweep();
    return int'((adc.word_index - FIRST_RISE - 1) / SWEEP_WORDS);
  endfunction

  // nominal time at which the trigger of sweep k rises, from the present word
  function automatic real trigger_time(input int k);
    longint word;
    word = FIRST_RISE + longint'(k) * SWEEP_WORDS;
    return $realtime + real'(word - adc.word_index) * WORD_NS * (1.0 + adc.ppm * 1.0e-6);
  endfunction

  // register port

  // Every frame goes through one process, in call order. Verilator inlines a
  // task at each call, and with the master's timed loops inlined at every
  // register access the testbench took the C++ compiler many minutes.
  logic [31:0] frame_header [int];
  int          frame_dummy [int];
  int          frame_count [int];
  logic [31:0] frame_tx [int][$];
  logic [31:0] frame_rx [int][$];
  int          frames_queued = 0;
  int          frames_done = 0;
  event        frame_queued, frame_done;

  // frames sent once a compensated RVP part was committed
  bit          limit_in_force = 0;
  int          limited_frames = 0;
  int          limited_largest = 0;
  int          limited_over = 0;
  int          limited_over_planned = 0;

  // Wait on an event rather than on the counters. A wait on an expression
  // becomes a trigger for each inlined call, evaluated at every time step.
  initial begin
    logic [31:0] rx[$];
    forever begin
      while (frames_queued <= frames_done) @(frame_queued);
      if (limit_in_force) begin
        limited_frames++;
        if (frame_count[frames_done] > limited_largest) limited_largest = frame_count[frames_done];
        if (frame_count[frames_done] > FRAME_LIMIT) limited_over++;
      end
      spi.frame(frame_header[frames_done], 24, frame_dummy[frames_done], frame_tx[frames_done],
                frame_count[frames_done], rx);
      frame_rx[frames_done] = rx;
      frame_header.delete(frames_done);
      frame_tx.delete(frames_done);
      frames_done++;
      ->frame_done;
    end
  end

  task automatic spi_frame(input logic [31:0] header, input int dummy, input logic [31:0] tx[$],
                           input int count, output logic [31:0] rx[$]);
    int id;
    id = frames_queued;
    frame_header[id] = header;
    frame_dummy[id] = dummy;
    frame_tx[id] = tx;
    frame_count[id] = count;
    frames_queued++;
    ->frame_queued;
    while (frames_done <= id) @(frame_done);
    rx = frame_rx[id];
    frame_rx.delete(id);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] tx[$], rx[$];
    tx.push_back(value);
    spi_frame({8'h00, SPI_WRITE, address}, 0, tx, 1, rx);
  endtask

  task automatic reg_write_burst(input logic [15:0] address, input logic [31:0] values[$]);
    logic [31:0] rx[$];
    spi_frame({8'h00, SPI_WRITE, address}, 0, values, values.size(), rx);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] tx[$], rx[$];
    spi_frame({8'h00, SPI_READ, address}, SPI_READ_DUMMY, tx, 1, rx);
    value = rx[0];
  endtask

  task automatic reg_read_burst(input logic [15:0] address, input int count, output logic [31:0] values[$]);
    logic [31:0] tx[$];
    spi_frame({8'h00, SPI_READ, address}, SPI_READ_DUMMY, tx, count, values);
  endtask

  // One frame of any bit count on the pins, in mode 0, with the master model
  // held off. Returns the MISO bits sampled on each rising edge.
  task automatic raw_frame(input logic [255:0] bits, input int count, input real sck_ns,
                           output logic [255:0] sampled);
    int ticket;
    ticket = spi.next_ticket++;
    wait (spi.serving == ticket);
    raw_active = 1'b1;
    sampled = '0;
    raw_cs_n = 1'b0;
    #20;
    for (int i = count - 1; i >= 0; i--) begin
      raw_mosi = bits[i];
      #(sck_ns / 2.0);
      raw_sck = 1'b1;
      sampled = {sampled[254:0], spi_miso_board};
      #(sck_ns / 2.0);
      raw_sck = 1'b0;
    end
    raw_mosi = 1'b0;
    #20;
    raw_cs_n = 1'b1;
    #60;
    raw_active = 1'b0;
    spi.serving++;
  endtask

  // geometry

  // what each table buffer holds, to send only the lines that differ
  line_words_t held_table [2][TABLE_LINES];
  bit          held_valid [2][TABLE_LINES];
  int          table_fill = 0;
  int          rvp_fill = 0;
  int          table_burst_lines = 16;

  function automatic logic [31:0] word_of(input logic [COEF_W*5-1:0] words, input int k, input int half);
    logic [COEF_W-1:0] w;
    w = words[k * COEF_W +: COEF_W];
    return half == 0 ? w[31:0] : {24'd0, w[COEF_W-1:32]};
  endfunction

  // compensation enable of each block number, committed with its RVP part
  bit rvp_motion [int];

  task automatic load_rvp(input int number, input int b);
    logic [31:0] values[$];
    logic [31:0] commit;
    for (int k = 0; k < 5; k++) begin
      values.push_back(word_of(vec_rvp[b], k, 0));
      values.push_back(word_of(vec_rvp[b], k, 1));
    end
    reg_write_burst(A_RVP_WINDOW, values);
    commit = 32'(number);
    if (rvp_motion.exists(number) && rvp_motion[number]) begin
      commit[COMMIT_MOTION] = 1'b1;
      limit_in_force = 1;
    end
    reg_write(A_COMMIT_RVP, commit);
    rvp_fill ^= 1;
  endtask

  // one burst of lines, each p_k as its low 32 bits and one byte of the fourth word
  task automatic send_lines(input int b, input int first, input int last);
    logic [31:0] values[$];
    line_words_t row;
    for (int j = first; j < last; j++) begin
      row = vec_table[b][j];
      values.push_back(row[31:0]);
      values.push_back(row[71:40]);
      values.push_back(row[111:80]);
      values.push_back({8'd0, row[119:112], row[79:72], row[39:32]});
      held_table[table_fill][j] = row;
      held_valid[table_fill][j] = 1;
    end
    reg_write_burst(16'(A_LINE_WINDOW + 4 * first), values);
  endtask

  task automatic load_tables(input int number, input int b, input bit whole);
    logic [31:0] values[$];
    int          lines, first;

    // block words of passes 2 and 3, and the wrap line
    for (int t = 0; t < 3; t++)
      for (int k = 0; k < 5; k++) begin
        values.push_back(word_of(vec_block[b][t], k, 0));
        values.push_back(word_of(vec_block[b][t], k, 1));
      end
    values.push_back(32'(vec_wrap[b]));
    values.push_back(32'd0);
    reg_write_burst(A_BLOCK_WINDOW, values);

    // changed runs of lines, each in one burst
    lines = 0;
    first = -1;
    for (int i = 0; i <= TABLE_LINES; i++) begin
      bit send;
      send = i < TABLE_LINES && (whole || !held_valid[table_fill][i] || held_table[table_fill][i] != vec_table[b][i]);
      if (send && first >= 0 && i - first == table_burst_lines) begin
        send_lines(b, first, i);
        lines += i - first;
        first = -1;
      end
      if (send && first < 0) first = i;
      if (!send && first >= 0) begin
        send_lines(b, first, i);
        lines += i - first;
        first = -1;
      end
    end

    reg_write(A_COMMIT_TABLES, 32'(number));
    note($sformatf("tables of block %0d committed from vector block %0d into set %0d, %0d lines sent",
                   number, b, table_fill, lines));
    table_fill ^= 1;
  endtask

  // datagrams

  typedef logic [7:0] frame_t[$];

  // expected content of each block number: vector block, or -1 for a void
  int  expect_block [int];
  bit  expect_void_seen [int];
  int  lines_seen [int][2];
  int  pixel_errors [int][2];
  int  first_error [int][2];
  bit  line_got [int][2][IMAGE_LINES];
  int  void_events [int];
  int  void_cause  [int];
  int  done_events [int];
  int  unexpected_lines = 0;
  int  duplicate_lines = 0;
  int  header_errors = 0;
  int  datagrams = 0;
  int  reset_events = 0;
  int  other_events = 0;
  int  reanchor_numbers [$];      // block number of each kind 7 event
  real reanchor_times [$];        // and the time its datagram arrived
  int  refused_cause [int];
  int  record_miss_sweep [int];  // sweep of each kind 8 void
  logic [31:0] record_refusals [$];
  int  line_datagrams = 0;
  logic [31:0] last_datagram_number = '1;
  int  sequence_errors = 0;
  int  eth_resets = 0;
  int  restarts_seen = 0;
  int  image_corrupt = -1;        // plant: flip one expected byte of this block
  logic [15:0] expected_port = DST_PORT;
  logic [31:0] expected_id = ID_VALUE;

  function automatic logic [15:0] be16(input frame_t f, input int at);
    return {f[at], f[at + 1]};
  endfunction

  function automatic logic [31:0] be32(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3]};
  endfunction

  function automatic bit ip_sum_ok(input frame_t f);
    logic [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += be16(f, i);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0] == 16'hFFFF;
  endfunction

  function automatic void take_line(input frame_t f);
    int          number, channel, line, count, b, errors;
    logic [7:0]  want;
    number  = int'(be16(f, APP + 8));
    channel = int'(f[APP + 10]);
    line    = int'(be16(f, APP + 12));
    count   = int'(be16(f, APP + 14));
    line_datagrams++;

    if (channel > 1 || line >= IMAGE_LINES || count != LINE_PIXELS || f.size() < APP + HEADER_APP + count) begin
      header_errors++;
      note($sformatf("bad line datagram: block %0d channel %0d line %0d count %0d size %0d",
                     number, channel, line, count, f.size()));
      return;
    end
    if (!expect_block.exists(number) || expect_block[number] < 0) begin
      unexpected_lines++;
      if (unexpected_lines <= 4)
        note($sformatf("line datagram of block %0d, which should have no image", number));
      return;
    end
    if (line_got[number][channel][line]) begin
      duplicate_lines++;
      return;
    end
    line_got[number][channel][line] = 1;
    lines_seen[number][channel]++;

    b = expect_block[number];
    errors = 0;
    for (int i = 0; i < LINE_PIXELS; i++) begin
      want = vec_image[b][channel][line * LINE_PIXELS + i];
      if (image_corrupt == number && line == IMAGE_LINES / 2 && i == 3) want ^= 8'h01;
      if (f[APP + HEADER_APP + i] !== want) begin
        if (pixel_errors[number][channel] == 0 && errors == 0)
          note($sformatf("block %0d channel %0d first mismatch at line %0d pixel %0d: got %02x, expected %02x",
                         number, channel, line, i, f[APP + HEADER_APP + i], want));
        errors++;
      end
    end
    pixel_errors[number][channel] += errors;
  endfunction

  // every status datagram, never cleared
  typedef struct {
    real         at;
    int          kind;
    int          number;
    logic [31:0] word;
  } event_record_t;

  event_record_t event_log [$];

  function automatic void take_event(input frame_t f);
    logic [31:0] word;
    int          kind, number;
    word   = be32(f, APP + HEADER_APP);
    kind   = int'(word[31:28]);
    number = int'(word[15:0]);
    event_log.push_back('{at: $realtime, kind: kind, number: number, word: word});
    case (kind)
      EV_VOIDED: begin
        void_events[number] = void_events.exists(number) ? void_events[number] + 1 : 1;
        void_cause[number]  = int'(word[27:24]);
        note($sformatf("event: block %0d voided, cause %0d", number, word[27:24]));
      end
      EV_DONE: begin
        done_events[number] = done_events.exists(number) ? done_events[number] + 1 : 1;
        note($sformatf("event: block %0d done", number));
      end
      EV_RESET: begin
        reset_events++;
        note("event: processing reset");
      end
      EV_REFUSED: begin
        refused_cause[number] = int'(word[27:24]);
        note($sformatf("event: commit for block %0d refused, cause %0d", number, word[27:24]));
      end
      EV_RECORD_MISSING: begin
        void_events[number] = void_events.exists(number) ? void_events[number] + 1 : 1;
        void_cause[number]  = VC_RECORD;
        record_miss_sweep[number] = int'(word[27:18]);
        note($sformatf("event: block %0d voided at the record deadline of sweep %0d", number, word[27:18]));
      end
      EV_REANCHORED: begin
        reanchor_numbers.push_back(number);
        reanchor_times.push_back($realtime);
        note($sformatf("event: block grid re-anchored by block %0d", number));
      end
      EV_RECORD_REFUSED: begin
        record_refusals.push_back(word);
        note($sformatf("event: record refused, cause %0d, %s %0d", word[27:24],
                       word[16] ? "block" : "frame address", word[15:0]));
      end
      default: begin
        other_events++;
        note($sformatf("event: kind %0d word %08x", kind, word));
      end
    endcase
  endfunction

  initial begin
    frame_t f;
    forever begin
      wait (eth.frames.size() != 0);
      f = eth.frames.pop_front();
      datagrams++;
      if (f.size() < APP + HEADER_APP || be16(f, 12) != 16'h0800 || f[14] != 8'h45 || f[23] != 8'd17
          || !ip_sum_ok(f) || be16(f, APP) != MAGIC || f[APP + 2] != VERSION
          || {be32(f, 0), be16(f, 4)} != DST_MAC || be16(f, 36) != expected_port) begin
        header_errors++;
        note($sformatf("bad datagram header, %0d bytes", f.size()));
        continue;
      end
      // numbers step by one and restart at 0 after an Ethernet reset
      if (be32(f, APP + 4) != last_datagram_number + 1) begin
        if (be32(f, APP + 4) == 0 && eth_resets > restarts_seen) restarts_seen++;
        else if (!excusing || be32(f, APP + 4) < last_datagram_number) begin
          sequence_errors++;
          note($sformatf("datagram number %0d after %0d", be32(f, APP + 4), last_datagram_number));
        end
      end
      last_datagram_number = be32(f, APP + 4);
      case (f[APP + 3])
        TYPE_LINE:   take_line(f);
        TYPE_STATUS: take_event(f);
        default:     header_errors++;
      endcase
    end
  end

  // pin and lockstep monitors

  logic [7:0] uninitialized_byte;   // left to the random reset, see xcheck_plant
  int          unknown_controls = 0;
  int          lockstep_errors = 0;
  bit          after_reset = 0;
  logic [31:0] control_signature = 32'hFFFF_FFFF;
  bit          signing = 0;
  bit          xcheck_plant = 0;
  int          dump_fd = 0;

  // The address buses count only while their chips are selected, because
  // the SRAM ignores them otherwise and the controller need not reset them.
  wire [20:0] sa_a_selected = sa_ce_n ? 21'd0 : sa_a;
  wire [20:0] sb_a_selected = sb_ce_n ? 21'd0 : sb_a;
  wire [63:0] controls = {sa_a_selected, sa_clk, sa_ce_n, sa_we_n, sa_adv, sb_clk, sb_ce_n, sb_we_n, sb_adv,
                          rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_rst_n, spi_miso, spi_irq,
                          flash_cs_n, flash_mosi, adc_sclk, adc_csb, adc_sdio, adc_sync, status};

  // check every control output, and sign it for the two-seed comparison
  always @(posedge osc_25m) if (after_reset) begin
    if ($isunknown(controls) || $isunknown(sb_a_selected)) begin
      unknown_controls++;
      if (unknown_controls <= 3) note($sformatf("unknown control output %h", controls));
    end
    if (signing) begin
      logic [63:0] sample;
      sample = controls ^ {43'd0, sb_a_selected};
      if (dump_fd != 0) $fdisplay(dump_fd, "%0t %h %h", $time, controls, sb_a_selected);
      if (xcheck_plant) sample[7:0] ^= uninitialized_byte;
      for (int i = 0; i < 64; i++)
        control_signature = {control_signature[30:0], 1'b0} ^ ((control_signature[31] ^ sample[i]) ? 32'h04C11DB7 : 32'h0);
    end
  end

`ifndef NETLIST
  // the top's lockstep rules, counted here as well
  always @(posedge dut.clk_proc) if (!dut.rst_proc && after_reset) begin
    if (dut.az_in_ready[0] != dut.az_in_ready[1] || dut.az_out_valid[0] != dut.az_out_valid[1]
        || dut.dop_in_ready[0] != dut.dop_in_ready[1] || dut.dop_out_valid[0] != dut.dop_out_valid[1]
        || dut.det_in_ready[0] != dut.det_in_ready[1]) begin
      lockstep_errors++;
      if (lockstep_errors <= 3) note("H and V engines out of lockstep");
    end
  end

  // plant: force the two azimuth engines apart for one cycle
  task automatic plant_lockstep();
    @(posedge dut.clk_proc);
    force dut.az_in_ready = 2'b01;
    @(posedge dut.clk_proc);
    @(posedge dut.clk_proc);
    release dut.az_in_ready;
  endtask
`endif

`ifndef NETLIST
  // Write a bank as the model's bank files are written, at each pass start,
  // so that a wrong image can be traced to the pass that made it.
  function automatic void dump_bank(input logic bank, input logic [1:0] tag, input logic [1:0] pass);
    int fd;
    fd = $fopen($sformatf("bank_tag%0d_before_pass%0d.hex", tag, pass), "w");
    for (int i = 0; i < N_A * N_R; i++)
      if (bank == 1'b0) $fdisplay(fd, "%09h %09h", sram_a0.mem[i], sram_a1.mem[i]);
      else              $fdisplay(fd, "%09h %09h", sram_b0.mem[i], sram_b1.mem[i]);
    $fclose(fd);
  endfunction

  // internal events, printed with +trace
  bit trace = 0;
  int pass3_fd = 0;
  logic [1:0] pass3_tag;
  always @(posedge dut.clk_proc) if (trace && !dut.rst_proc) begin
    if (dut.arm) note($sformatf("trace: arm block tag %0d", dut.arm_block));
    if (dut.block_started) note("trace: block started");
    if (dut.capture_fault) note($sformatf("trace: capture fault cause %0d tag %0d", dut.fault_cause, dut.fault_block));
    if (dut.cap_done) note($sformatf("trace: capture done tag %0d", dut.cap_done_block));
    if (dut.pass_three && dut.az_out_valid[0] && dut.az_out_ready) begin
      if (pass3_fd == 0 || pass3_tag != dut.pass_block) begin
        if (pass3_fd != 0) $fclose(pass3_fd);
        pass3_fd = $fopen($sformatf("pass3_tag%0d.hex", dut.pass_block), "w");
        pass3_tag = dut.pass_block;
      end
      $fdisplay(pass3_fd, "%05h %05h %05h %05h", dut.az_image[0].re, dut.az_image[0].im,
                dut.az_image[1].re, dut.az_image[1].im);
    end
    if (dut.det_out_valid[0] && dut.det_out_ready[0] && dut.det_tag[0].sol && dut.det_tag[0].line < 2)
      note($sformatf("trace: pixel line %0d starts %h %h, log offset %0d gain %0d", dut.det_tag[0].line,
                     dut.det_pixel[0], dut.det_pixel[1], dut.log_offset, dut.log_gain));
    if (dut.pass_start) begin
      note($sformatf("trace: pass %0d start, bank %0d", dut.pass_num, dut.pass_bank));
      dump_bank(dut.pass_bank, dut.pass_block, dut.pass_num);
    end
    if (dut.pass_done) note("trace: pass done");
    if (dut.cap_out_valid && dut.cap_out_ready && dut.cap_out_tag.sol && dut.cap_out_tag.line < 2)
      note($sformatf("trace: capture line %0d starts %h %h", dut.cap_out_tag.line, dut.cap_out_h, dut.cap_out_v));
    if (dut.range_valid && dut.range_ready && dut.range_tag.sol && dut.range_tag.line < 2)
      note($sformatf("trace: range line %0d starts %h %h", dut.range_tag.line, dut.range_h, dut.range_v));
    if (dut.event_valid && dut.event_ready) note($sformatf("trace: event %08x", dut.event_data));
    if (dut.slot)
      note($sformatf("trace: motion slot block %0d armed %b compensated %b", dut.slot_number, dut.slot_armed,
                     dut.slot_compensated));
    if (dut.u_motion.commit) note($sformatf("trace: record committed, %0d held", dut.u_motion.held_count));
    if (dut.u_motion.drop_class != 0)
      note($sformatf("trace: record of block %0d sweep %0d dropped, class %0d, held blocks %0d and %0d",
                     dut.u_motion.head_block, dut.u_motion.head_sweep, dut.u_motion.drop_class,
                     dut.u_motion.held[0].number, dut.u_motion.held[1].number));
    if (dut.miss && dut.miss_ready) note($sformatf("trace: record miss, block %0d sweep %0d", dut.miss_number, dut.miss_sweep));
  end
  always @(dut.clock_ok or dut.aligned or dut.rst_proc or dut.rst_sram or dut.rst_eth)
    if (trace) note($sformatf("trace: clock_ok %b aligned %b resets proc %b sram %b eth %b",
                              dut.clock_ok, dut.aligned, dut.rst_proc, dut.rst_sram, dut.rst_eth));
`endif

  // payload computer steps

  logic [31:0] control_value = '0;

  task automatic set_control(input int bit_index, input bit value);
    control_value[bit_index] = value;
    reg_write(A_CONTROL, control_value);
  endtask

  task automatic bring_up();
    logic [31:0] value;
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    reg_read(A_ID, value);
    check("register port answers with the ID", value == expected_id, $sformatf("read %08x", value));
    program_ethernet();
    reg_write(A_WINDOW, {14'd0, 2'd1, 4'd0, vec_window[0]});
    reg_write(A_IRQ_ENABLE, 32'(1 << EV_VOIDED));
  endtask

  task automatic program_ethernet();
    reg_write(A_SRC_MAC_LO, SRC_MAC[31:0]);
    reg_write(A_SRC_MAC_HI, {16'd0, SRC_MAC[47:32]});
    reg_write(A_DST_MAC_LO, DST_MAC[31:0]);
    reg_write(A_DST_MAC_HI, {16'd0, DST_MAC[47:32]});
    reg_write(A_SRC_IP, SRC_IP);
    reg_write(A_DST_IP, DST_IP);
    reg_write(A_PORTS, {SRC_PORT, DST_PORT});
    control_value = 32'(1 << C_ETH_ENABLE);
    reg_write(A_CONTROL, control_value);
  endtask

  // Geometry goes into whichever buffer is free, one block number ahead of
  // use, from first to last. It runs beside the scenario.
  int  geometry_first = 0;
  int  geometry_last = -1;
  int  geometry_vector [int];
  bit  geometry_stop = 0;
  int  rvp_next = 0;
  int  table_next = 0;
  int  rvp_hold = -1;            // a block whose RVP part waits, to commit it late
  int  table_hold = -1;          // a block whose tables the scenario loads itself
  real geometry_poll_ns = SWEEP_NS;

  task automatic geometry_loader();
    logic [31:0] value;
    while (!geometry_stop && (rvp_next <= geometry_last || table_next <= geometry_last)) begin
      reg_read(A_STATUS, value);
      if (value[S_RVP_FREE] && rvp_next <= geometry_last && rvp_next != rvp_hold) begin
        rvp_fill = int'(value[S_RVP_FILL]);
        load_rvp(rvp_next, geometry_vector[rvp_next]);
        note($sformatf("RVP words of block %0d committed from vector block %0d", rvp_next, geometry_vector[rvp_next]));
        rvp_next++;
      end else if (value[S_TABLE_FREE] && table_next <= geometry_last && table_next != table_hold) begin
        table_fill = int'(value[S_TABLE_FILL]);
        load_tables(table_next, geometry_vector[table_next], 0);
        table_next++;
      end else begin
        #(geometry_poll_ns);
      end
    end
  endtask

  // LOG is a plain register that detection reads in pass 3, so each block's
  // log scale is written only once every earlier block with an image is done.
  task automatic log_writer(input int first, input int last);
    for (int n = first; n <= last && !geometry_stop; n++) begin
      bit ready;
      do begin
        ready = 1;
        for (int m = first; m < n; m++)
          if (!done_events.exists(m) && !void_events.exists(m)) ready = 0;
        if (!ready) #(SWEEP_NS);
      end while (!ready && !geometry_stop);
      if (geometry_stop) break;
      reg_write(A_LOG, {8'd0, vec_log_gain[geometry_vector[n]], 6'd0, vec_log_offset[geometry_vector[n]]});
      note($sformatf("log scale of block %0d written", n));
    end
  endtask

  task automatic start_geometry(input int first, input int vectors[$]);
    geometry_first = first;
    geometry_last = first + vectors.size() - 1;
    foreach (vectors[i]) begin
      geometry_vector[first + i] = vectors[i];
      rvp_motion[first + i] = vec_motion[vectors[i]];
      if (plant == "enable" && i == 1) rvp_motion[first + i] = !rvp_motion[first + i];
    end
    rvp_next = first;
    table_next = first;
    geometry_stop = 0;
    fork geometry_loader(); join_none
    fork log_writer(first, first + vectors.size() - 1); join_none
  endtask

  // Blocks 0 to FIRST_IMAGE - 1 get no RVP words and are voided, which
  // leaves time for the first two table sets. The void of block 0 raises the
  // interrupt, which gives the phase of the block slots and so the stream
  // sweep at which block FIRST_IMAGE will start.
  // With first_image 0 no void marks the slots, and the arm point of block 0
  // comes from predicted_arm, which a wrapping testbench sets.
  localparam int FIRST_IMAGE = 4;
  int  first_image = FIRST_IMAGE;
  real predicted_arm = -1.0;

  task automatic align(output int first_sweep);
    real deadline, t_void, t_arm, t_before, t_after;
    int  k;

    if (first_image == 0) begin
      while (predicted_arm < 0.0) #(SWEEP_NS / 8);
      t_arm = predicted_arm;
    end else begin
      deadline = $realtime + real'(2 * N_A + 8) * SLOT_NS;
      while (!spi_irq && $realtime < deadline) #20;
      check("void interrupt of the first block", spi_irq == 1'b1);
      t_void = $realtime;
      reg_write(A_EVENTS, 32'hFF);
      for (int n = 0; n < first_image; n++) expect_block[n] = -1;
      t_arm = t_void - 60.0 + real'(first_image * N_A) * SLOT_NS;
    end
    k = current_sweep();
    while (trigger_time(k) < t_arm + 150.0) k++;
    t_before = trigger_time(k - 1);
    t_after  = trigger_time(k);
    check("sweep trigger clear of the arm point",
          t_arm - t_before > 200.0 && t_after - t_arm > 200.0,
          $sformatf("trigger %0.0f ns before and %0.0f ns after", t_arm - t_before, t_after - t_arm));
    first_sweep = k;
    note($sformatf("block %0d expected to start at stream sweep %0d", first_image, k));
  endtask

  // enable capture and run vector blocks from block FIRST_IMAGE on
  task automatic start_blocks(input int vectors[$], output int first_sweep);
    start_geometry(first_image, vectors);
    set_control(C_ENABLE, 1);
    align(first_sweep);
    run_blocks(first_image, vectors, first_sweep);
  endtask

  // trigger after a given arm time, with its margin
  function automatic int sweep_after(input real t_arm);
    int k;
    k = current_sweep();
    while (trigger_time(k) < t_arm + 150.0) k++;
    return k;
  endfunction

  task automatic wait_image(input int number, input real limit_us);
    real deadline;
    deadline = limit_us * 1000.0;
    while ($realtime < deadline &&
           !(lines_seen.exists(number) && lines_seen[number][0] == IMAGE_LINES && lines_seen[number][1] == IMAGE_LINES))
      #1000;
  endtask

  task automatic wait_lines(input int number, input int count, input real limit_us);
    real deadline;
    deadline = limit_us * 1000.0;
    while ($realtime < deadline && !(lines_seen.exists(number) && lines_seen[number][0] >= count)) #100;
  endtask


  // motion records

  // The feeder sends one record a sweep through the record window, each
  // record_lead sweeps ahead on the trigger grid, so that at most
  // record_lead + 1 records are held. Scenarios change single records by
  // block number and sweep (record_key) before the feeder reaches them.
  bit  feed_records = 0;
  int  record_lead = 56;
  bit  feed_block_off [int];                    // block numbers sent no records
  bit  record_skip [int];                       // record not sent
  logic [159:0] record_replace [int];           // five words sent in place of the model's
  logic [159:0] record_xor [int];               // bits flipped in the five words
  real record_delay [int];                      // ns added to the send time
  int  record_copies [int];                     // times sent, 2 for a duplicate
  int  record_words [int];                      // words sent, below 5 for a cut record
  logic [159:0] record_before [int];            // a frame sent just before the record
  int  record_before_words [int];               // its words
  int  record_vector [int];                     // vector block of each fed block number
  int  record_tag_number [4];                   // fed block number of each tag
  int  records_sent [int];
  real record_sent_at [int];                    // time each record's frame ended, by record_key
  int  records_late = 0;
  int  records_timed = 0;
  real record_margin_min = 1.0e12;
  bit  feeding = 0;
  bit  queue_sampled = 0;
  logic [31:0] queue_mid_block;                 // MOTION_QUEUE halfway through the first fed block

  function automatic int record_key(input int number, input int sweep);
    return number * N_A + sweep;
  endfunction

  function automatic logic [159:0] record_frame(input int number, input int sweep, input record_words_t words);
    return {8'd0, words[119:112], words[79:72], words[39:32], words[111:80], words[71:40], words[31:0],
            6'd0, 10'(sweep), 16'(number)};
  endfunction

  // last sample pair of the sweep's window taken by the range unit, at its latest
  function automatic real record_deadline(input int k);
    return trigger_time(k) + WORD_NS * real'(2 * (int'(vec_window[0]) + N_R)) + 9.0 * 40.0 / 3.0 + 60.0;
  endfunction

  task automatic send_record(input int number, input int sweep, input int stream_sweep, input int vector);
    logic [159:0] record;
    logic [31:0]  values[$];
    int           key, words;
    real          margin;
    key = record_key(number, sweep);
    // A conditional operator that picks between an associative array
    // element and a function call returns zeros in Verilator 5.046, so use if.
    if (record_replace.exists(key)) record = record_replace[key];
    else                            record = record_frame(number, sweep, vec_records[vector][sweep]);
    if (record_xor.exists(key)) record ^= record_xor[key];
    words = record_words.exists(key) ? record_words[key] : 5;
    for (int w = 0; w < words; w++) values.push_back(record[32 * w +: 32]);
    reg_write_burst(A_RECORD_WINDOW, values);
    records_sent[number] = records_sent.exists(number) ? records_sent[number] + 1 : 1;
    record_sent_at[key] = $realtime;

    // judge the commit against the deadline of the interface
    if (words == 5 && !record_delay.exists(key)) begin
      margin = record_deadline(stream_sweep) - $realtime;
      records_timed++;
      if (margin < record_margin_min) record_margin_min = margin;
      if (margin < real'(RECORD_AHEAD_NS)) begin
        records_late++;
        if (records_late <= 3)
          note($sformatf("record of block %0d sweep %0d committed %0.0f ns before its deadline", number, sweep, margin));
      end
    end
  endtask

  task automatic send_before(input int key);
    logic [31:0] values[$];
    for (int w = 0; w < record_before_words[key]; w++) values.push_back(record_before[key][32 * w +: 32]);
    reg_write_burst(A_RECORD_WINDOW, values);
  endtask

  // send a block's records earlier, where the port cannot keep the lead
  function automatic void send_early(input int number, input int sweeps);
    for (int m = 0; m < N_A; m++) record_delay[record_key(number, m)] = -real'(sweeps) * SWEEP_NS;
  endfunction

  task automatic feed_block(input int number, input int vector, input int first_sweep);
    if (!vec_has_records[vector]) $fatal(1, "vector block %0d has no records, generate it with --motion", vector);
    record_vector[number] = vector;
    record_tag_number[number % 4] = number;
    for (int m = 0; m < N_A; m++) begin
      int  key;
      real at;
      key = record_key(number, m);
      if (record_skip.exists(key)) continue;
      at = trigger_time(first_sweep + m - record_lead) + (record_delay.exists(key) ? record_delay[key] : 0.0);
      if (at > $realtime) #(at - $realtime);
      if (record_before.exists(key)) send_before(key);
      repeat (record_copies.exists(key) ? record_copies[key] : 1) send_record(number, m, first_sweep + m, vector);

      // sample the queue and the limit once, halfway through the first block
      if (!queue_sampled && m == N_A / 2) begin
        reg_read(A_MOTION_QUEUE, queue_mid_block);
        queue_sampled = 1;
        note($sformatf("MOTION_QUEUE %08x at sweep %0d of block %0d", queue_mid_block, m, number));
      end
    end
    note($sformatf("records of block %0d sent", number));
  endtask

  task automatic feed_blocks(input int first, input int vectors[$], input int first_sweep);
    feeding = 1;
    foreach (vectors[i])
      if (!feed_block_off.exists(first + i)) feed_block(first + i, vectors[i], first_sweep + i * N_A);
    feeding = 0;
  endtask

`ifndef NETLIST
  // Check every sum entry that the motion unit writes against the model's
  // sums of the block and sweep that it names.
  int sum_checked [int];
  int sum_errors [int];
  int sum_unexpected = 0;
  bit sum_seen [int];
  bit sum_wrong_record = 0;                     // plant: expect the sums of the next sweep
  logic [2 + AZ_LOG2 + 3 * COEF_W:0] sum_last [2];

  always @(posedge dut.clk_proc) if (!dut.rst_proc && feed_records) begin
    for (int e = 0; e < 2; e++) begin
      logic [2 + AZ_LOG2 + 3 * COEF_W:0] now;
      now = {dut.sum_valid[e], dut.sum_block[e], dut.sum_line[e], dut.sum_words[e]};
      if (now != sum_last[e] && dut.sum_valid[e]) judge_sum(int'(dut.sum_block[e]), int'(dut.sum_line[e]), dut.sum_words[e]);
      sum_last[e] = now;
    end
  end

  function automatic void judge_sum(input int tag, input int sweep, input record_words_t got);
    int number, vector, line;
    record_words_t want;
    number = record_tag_number[tag];
    if (!record_vector.exists(number) || !rvp_motion.exists(number) || !rvp_motion[number]) begin
      sum_unexpected++;
      note($sformatf("sum entry of tag %0d sweep %0d, which names no compensated block", tag, sweep));
      return;
    end
    vector = record_vector[number];
    line = sum_wrong_record ? (sweep + 1) % N_A : sweep;
    want = vec_sums[vector][line];
    if (!sum_checked.exists(number)) begin
      sum_checked[number] = 0;
      sum_errors[number] = 0;
    end
    sum_checked[number]++;
    sum_seen[record_key(number, sweep)] = 1;
    if (got !== want) begin
      if (sum_errors[number] < 3)
        note($sformatf("block %0d sweep %0d sums %030x, expected %030x", number, sweep, got, want));
      sum_errors[number]++;
    end
  endfunction
`endif

  // Plain runs expect every record of a compensated block used and every
  // record of a block without compensation dropped as such. Fault
  // scenarios clear motion_plain and check their own counts.
  bit motion_plain = 1;

  task automatic motion_checks();
    logic [31:0] regs[$], events;
    int          used, not_compensated, compensated_blocks;
    real         deadline;

    deadline = $realtime + 1.0e6;
    while (feeding && $realtime < deadline) #(SWEEP_NS);
    check("records of every fed block sent", !feeding);
    check("records committed 1,024 clocks before their deadlines", records_late == 0 && records_timed != 0,
          $sformatf("%0d of %0d late, least margin %0.2f us", records_late, records_timed, record_margin_min / 1000.0));
    check("frames within 1,024 words while the limit is in force", limited_over == limited_over_planned,
          $sformatf("%0d frames, the longest %0d words, %0d over", limited_frames, limited_largest, limited_over));

    used = 0;
    not_compensated = 0;
    compensated_blocks = 0;
    foreach (records_sent[n])
      if (rvp_motion.exists(n) && rvp_motion[n]) begin
        used += records_sent[n];
        compensated_blocks++;
      end else begin
        not_compensated += records_sent[n];
      end
    check("frame limit in force exactly while compensation is committed",
          queue_sampled && queue_mid_block[MQ_LIMIT] == (compensated_blocks != 0),
          $sformatf("MOTION_QUEUE %08x", queue_mid_block));
    if (!motion_plain) return;

    reg_read_burst(A_MOTION_QUEUE, 7, regs);
    reg_read(A_EVENTS, events);
    note($sformatf("motion registers %08x %08x %08x %08x %08x %08x %08x, events %03x",
                   regs[0], regs[1], regs[2], regs[3], regs[4], regs[5], regs[6], events[11:0]));
    check("records used", int'(regs[0][31:16]) == used, $sformatf("%0d counted, %0d expected", regs[0][31:16], used));
    check("record queue empty", regs[0][6:0] == 0, $sformatf("%0d held", regs[0][6:0]));
    check("records of blocks without compensation counted", int'(regs[4][31:16]) == not_compensated,
          $sformatf("%0d counted, %0d sent", regs[4][31:16], not_compensated));
    check("no record void, refusal, stale record or long frame counted",
          regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[4][15:0] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("041h to 046h %08x %08x %08x %08x %08x %08x", regs[1], regs[2], regs[3], regs[4], regs[5], regs[6]));
    check("no record event", record_miss_sweep.size() == 0 && record_refusals.size() == 0,
          $sformatf("%0d kind 8, %0d kind 9", record_miss_sweep.size(), record_refusals.size()));
    check("dropped-record flag", events[EB_RECORD_DROP] == (not_compensated != 0), $sformatf("events %03x", events[11:0]));
`ifndef NETLIST
    foreach (records_sent[n]) begin
      int seen;
      if (!(rvp_motion.exists(n) && rvp_motion[n])) continue;
      seen = 0;
      for (int m = 0; m < N_A; m++) seen += sum_seen.exists(record_key(n, m));
      check($sformatf("block %0d sums match the model in every sweep", n),
            seen == N_A && sum_errors.exists(n) && sum_errors[n] == 0,
            $sformatf("%0d of %0d sweeps, %0d entries checked, %0d wrong", seen, N_A,
                      sum_checked.exists(n) ? sum_checked[n] : 0, sum_errors.exists(n) ? sum_errors[n] : 0));
    end
    check("no sum formed for a block without compensation", sum_unexpected == 0, $sformatf("%0d entries", sum_unexpected));
`endif
  endtask

  // end checks

  int first_number = 0;
  int last_number = -1;
  bit lines_allowed [int];       // a voided block whose lines may have left first
  int expect_cause [int];        // void cause, where the scenario fixes it
  bit partial_image [int];       // a block that may lose lines, checked by its scenario

  task automatic final_checks();
    logic [31:0] value;
    int          voids, refused;

    foreach (expect_block[n]) begin
      if (expect_block[n] >= 0 && partial_image.exists(n)) begin
        check($sformatf("block %0d not voided", n), !void_events.exists(n));
      end else if (expect_block[n] >= 0) begin
        for (int c = 0; c < 2; c++) begin
          int got, errors;
          got    = lines_seen.exists(n) ? lines_seen[n][c] : 0;
          errors = pixel_errors.exists(n) ? pixel_errors[n][c] : 0;
          check($sformatf("block %0d %s image matches vector block %0d", n, c == 0 ? "H" : "V", expect_block[n]),
                got == IMAGE_LINES && errors == 0,
                $sformatf("%0d of %0d lines, %0d bytes differ", got, IMAGE_LINES, errors));
        end
        check($sformatf("block %0d not voided", n), !void_events.exists(n));
      end else if (expect_block[n] == -1) begin
        check($sformatf("block %0d voided and reported", n), void_events.exists(n),
              void_events.exists(n) ? $sformatf("cause %0d", void_cause[n]) : "no event");
        if (expect_cause.exists(n) && void_events.exists(n))
          check($sformatf("block %0d void cause", n), void_cause[n] == expect_cause[n],
                $sformatf("cause %0d, expected %0d", void_cause[n], expect_cause[n]));
        if (lines_seen.exists(n) && (lines_seen[n][0] + lines_seen[n][1]) != 0)
          check($sformatf("lines of voided block %0d", n),
                lines_allowed.exists(n) && pixel_errors[n][0] == 0 && pixel_errors[n][1] == 0,
                $sformatf("%0d lines arrived", lines_seen[n][0] + lines_seen[n][1]));
      end
    end

    // voids nobody asked for, inside the blocks the scenario ran
    voids = 0;
    foreach (void_events[n]) begin
      voids += void_events[n];
      if (n >= first_number && n <= last_number && !(expect_block.exists(n) && expect_block[n] < 0))
        check($sformatf("no void of block %0d", n), 0, $sformatf("cause %0d", void_cause[n]));
    end
    check("no datagram of a block without an image", unexpected_lines == 0,
          $sformatf("%0d lines", unexpected_lines));
    check("datagram headers", header_errors == 0 && duplicate_lines == 0,
          $sformatf("%0d bad, %0d repeated lines, %0d datagrams", header_errors, duplicate_lines, datagrams));
    check("datagram numbers in sequence", sequence_errors == 0 && restarts_seen == eth_resets,
          $sformatf("%0d out of order, %0d restarts after %0d Ethernet resets", sequence_errors, restarts_seen, eth_resets));
    check("RGMII frames", frame_errors() - excused_errors == 0,
          $sformatf("%0d good, FCS %0d, symbol %0d, preamble %0d, gap %0d, timing %0d", eth.good_frames,
                    eth.fcs_errors, eth.symbol_errors, eth.preamble_errors, eth.gap_errors, eth.timing_errors));
    check("SRAM commands", sram_a0.errors + sram_a1.errors + sram_b0.errors + sram_b1.errors == 0,
          $sformatf("%0d writes, %0d reads in bank A", sram_a0.writes, sram_a0.reads));
    check("control outputs known after reset", unknown_controls == 0);
`ifndef NETLIST
    check("H and V engines in lockstep", lockstep_errors == 0, $sformatf("%0d cycles apart", lockstep_errors));
`endif
    // A void is counted at once and its datagram arrives about a microsecond
    // later. Count the datagrams between two counter reads 20 us apart, and
    // take them only when both reads agree, so that every void counted by
    // the first read has arrived and no later one has been made.
    begin
      logic [31:0] earlier;
      int          reads;
      reads = 0;
      reg_read(A_COUNT_BLOCK, value);
      do begin
        earlier = value;
        #20us;
        voids = 0;
        foreach (void_events[n]) voids += void_events[n];
        reg_read(A_COUNT_BLOCK, value);
        reads++;
      end while (value != earlier && reads < 5);
    end
    check("void counter matches the void datagrams", int'(value[15:0]) == voids - voids_before_count,
          $sformatf("counter %0d, datagrams %0d", value[15:0], voids - voids_before_count));
    if (feed_records) motion_checks();
  endtask

  // Frame errors from the start of a reset to the first good frame after it
  // are the cut frame that the reset is specified to leave.
  int excused_errors = 0;
  int excuse_mark = 0;
  bit excusing = 0;

  function automatic int frame_errors();
    return eth.fcs_errors + eth.symbol_errors + eth.preamble_errors + eth.gap_errors + eth.timing_errors;
  endfunction

  task automatic excuse_begin();
    excuse_mark = frame_errors();
    excusing = 1;
  endtask

  task automatic excuse_end();
    int frames;
    real deadline;
    frames = eth.good_frames;
    deadline = $realtime + 200000.0;
    while (eth.good_frames == frames && $realtime < deadline) #100;
    excused_errors += frame_errors() - excuse_mark;
    excusing = 0;
    note($sformatf("%0d frame errors during the reset", frame_errors() - excuse_mark));
  endtask
  int voids_before_count = 0;

  // scenarios

  int vectors_needed;

  task automatic run_blocks(input int first, input int vectors[$], input int first_sweep);
    foreach (vectors[i]) begin
      expect_block[first + i] = vectors[i];
      plan_block(first_sweep + i * N_A, vectors[i]);
    end
    if (plant == "void") expect_block[first] = -1;
    last_number = first + vectors.size() - 1;
    if (feed_records) fork feed_blocks(first, vectors, first_sweep); join_none
  endtask

  task automatic scenario_basic();
    int k0, list[$];
    for (int b = 0; b < block_count; b++) list.push_back(b);
    bring_up();
    start_blocks(list, k0);
    wait_image(FIRST_IMAGE + block_count - 1, timeout_us);
  endtask

  task automatic scenario_motion();
    int k0, list[$];
    for (int b = 0; b < block_count; b++) list.push_back(b);
    bring_up();
    start_blocks(list, k0);
    wait_image(first_image + block_count - 1, timeout_us);
  endtask

  task automatic scenario_capture_fault();
    localparam int F = FIRST_IMAGE;
    int   k0, k2, sample, fault_sweep;
    longint word;
    real  stop_ns;
    bring_up();
    start_blocks('{0, 1, 2}, k0);
    expect_block[F + 1] = -1;

    // fault at a random sample in the middle third of the second block
    fault_sweep = k0 + N_A + N_A / 3 + $urandom_range(0, N_A / 3);
    sample = $urandom_range(0, SWEEP_WORDS - 1);
    word = FIRST_RISE + 1 + longint'(fault_sweep) * SWEEP_WORDS + sample;
    if (fault_kind == 0) begin
      stop_ns = 2300.0 + real'($urandom_range(0, 600));
      note($sformatf("bit clock will stop for %0.0f ns before word %0d (sweep %0d, sample %0d)",
                     stop_ns, word, fault_sweep, sample));
      adc.stop_ns = stop_ns;
      adc.stop_word = word;
    end else begin
      note($sformatf("one bit will slip before word %0d (sweep %0d, sample %0d)", word, fault_sweep, sample));
      adc.slip_word = word;
    end
    while (adc.word_index <= word + 4) #1000;

    // the third block starts at the first trigger after its arm, which the stop may have moved
    k2 = sweep_after(trigger_time(k0 + N_A) + (real'(N_A) - 0.5) * SLOT_NS);
    for (int s = k0 + 2 * N_A - 2; s < k0 + 3 * N_A + 2; s++) begin
      sweep_block.delete(s);
      sweep_index.delete(s);
    end
    plan_block(k2, 2);
    note($sformatf("block %0d expected from sweep %0d (%0d before the fault)", F + 2, k2, k0 + 2 * N_A));
    wait_image(F + 2, timeout_us);
    check_fault_registers();
  endtask

  task automatic check_fault_registers();
    logic [31:0] value, total;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(16'(A_COUNT_FAULT + k), value);
      total += value[15:0] + value[31:16];
    end
    check("capture fault counted", total != 0, $sformatf("%0d faults", total));
    reg_read(A_EVENTS, value);
    check("void event flag set", value[EV_VOIDED] == 1'b1, $sformatf("events %02x", value[7:0]));
  endtask

  // one domain reset in mid-traffic
  string reset_domain = "capture";

  task automatic scenario_resets();
    localparam int F = FIRST_IMAGE;
    int          k0, k1;
    logic [31:0] value;
    int          lost_before, lost_after;
    if (reset_domain != "proc") bring_up();

    case (reset_domain)
      "capture": begin
        start_blocks('{0, 1, 2}, k0);
        expect_block[F + 1] = -1;
        // hold the capture domain for 5 us in the middle of the second block
        while (current_sweep() < k0 + N_A + N_A / 2) #1000;
        set_control(C_CAPTURE_RESET, 1);
        #5000;
        set_control(C_CAPTURE_RESET, 0);
        wait_image(F + 2, timeout_us);
      end

      "sram": begin
        real requested;
        start_blocks('{0, 1, 2}, k0);
        expect_block[F] = -1;
        expect_block[F + 1] = -1;
        expect_cause[F] = VC_SRAM;
        expect_cause[F + 1] = VC_SRAM;
        lines_allowed[F] = 1;

        // reset in pass 2 of the first block, while the second is captured
`ifdef NETLIST
        while (current_sweep() < k0 + N_A + N_A / 4) #1000;
`else
        do @(posedge dut.clk_proc); while (!(dut.pass_start && dut.pass_num == 2'd2 && dut.pass_block == 2'(F)));
        note($sformatf("SRAM reset requested in pass 2 of block %0d, block %0d in capture", F, F + 1));
        if (ready_skew > 0.0) route_sram_request();
`endif
        requested = $realtime;
        set_control(C_SRAM_RESET, 1);
        #3000;
        set_control(C_SRAM_RESET, 0);

        // Each bank trains its eye and then its read delay, about 28 us,
        // before sram_ready rises again.
        begin
          realtime released;
          released = $realtime;
          reg_read(A_STATUS, value);
          check("SRAM not ready at the first read after its reset, in the eye training", value[S_SRAM_READY] == 1'b0,
                $sformatf("status %08x", value));
          while (!value[S_SRAM_READY] && $realtime - released < 100000.0) reg_read(A_STATUS, value);
          check("SRAM ready within 100 us of its reset", value[S_SRAM_READY] == 1'b1,
                $sformatf("status %08x read %.1f us after the release", value, ($realtime - released) / 1000.0));
        end
`ifndef NETLIST
        check("no SRAM command while the SRAM domain is in reset", sram_commands_in_reset == 0,
              $sformatf("%0d commands", sram_commands_in_reset));
`endif
        wait_image(F + 2, timeout_us);

        // one SRAM down word, then the voids that final_checks judges
        check("SRAM reset reported by one SRAM down event (30000000h) ahead of the voids",
              sram_down_reported(requested, F, F + 1), events_since(requested));
`ifndef NETLIST
        if (ready_skew > 0.0)
          check("ready level of the sequencer and the scheduler changes only at processing clock edges",
                ready_off_edge == 0, $sformatf("%0d changes between edges, %0d split at the sequencer",
                                               ready_off_edge, ready_splits));
`endif
      end

      "eth": begin
        start_blocks('{0, 1, 2}, k0);
        lines_lost_counter(lost_before);
        // reset while the first block leaves, then expect the next line datagram whole
        wait_lines(F, IMAGE_LINES / 4, timeout_us);
        excuse_begin();
        set_control(C_ETH_RESET, 1);
        eth_resets++;
        #2000;
        begin
          int frames_before, errors_before;
          frames_before = eth.good_frames;
          errors_before = frame_errors();
          set_control(C_ETH_RESET, 0);
          while (eth.good_frames == frames_before && frame_errors() == errors_before) #100;
          check("first datagram after the Ethernet reset is whole", eth.good_frames == frames_before + 1);
          excused_errors += frame_errors() - excuse_mark;
          excusing = 0;
        end
        partial_image[F] = 1;
        wait_image(F + 2, timeout_us);
        lines_lost_counter(lost_after);
        check_dropped(F, lost_after - lost_before);
      end

      "proc", "proc_reads": begin
        if (reset_domain == "proc") probe_proc_reset();
        bring_up();
        start_blocks('{0, 1, 2}, k0);
        wait_image(F, timeout_us);

        // reset while the second block is in its passes and the third is captured
        if (reset_domain == "proc") begin
          while (current_sweep() < k0 + 2 * N_A + N_A / 4) #1000;
        end else begin
`ifndef NETLIST
          // just after a read batch of pass 1 is issued
          do @(posedge dut.clk_proc); while (!(dut.pass_start && dut.pass_num == 2'd1));
          read_seen = 0;
          wait (read_seen);
          note($sformatf("processing reset requested in pass 1 of block %0d", F + 1));
`endif
        end
        final_checks_epoch("before the processing reset", F, F);
        reset_time = $realtime;
        geometry_stop = 1;
        excuse_begin();
        reset_and_read();

        // everything restarts from block 0
        clear_expectations();
        program_ethernet();
        excuse_end();
        reg_write(A_WINDOW, {14'd0, 2'd1, 4'd0, vec_window[0]});
        reg_write(A_IRQ_ENABLE, 32'(1 << EV_VOIDED));
        // one table set to load, so block 2 is the first with an image
        foreach (held_valid[i, j]) held_valid[i][j] = 0;
        first_image = 2;
        start_blocks('{2}, k1);
        wait_image(2, timeout_us);
        if (plant == "report") reset_time = 0.0;
        check("blocks in flight at the processing reset reported by the reset event alone",
              proc_reset_losses_reported(F + 1, F + 2), events_after_reset());
`ifndef NETLIST
        if (reset_domain == "proc_reads")
          check("reads in flight when the processing reset asserted", reads_in_flight_at_reset,
                $sformatf("last read %0.0f ns before it", reset_read_gap));
`endif
      end

      default: $fatal(1, "unknown reset domain %s", reset_domain);
    endcase
  endtask

  real reset_time = 0.0;

  // Expected report of the losses at a processing reset: the reset voids
  // every block in flight without a void event, so exactly one reset event
  // is the first status datagram after it, and no void or done event names
  // a block in flight later. The numbers after the reset start again at 0
  // and stay below first in this scenario.
  function automatic bit proc_reset_losses_reported(input int first, input int last);
    int first_kind, resets, named;
    first_kind = -1;
    resets = 0;
    named = 0;
    foreach (event_log[i]) if (event_log[i].at > reset_time) begin
      if (first_kind < 0) first_kind = event_log[i].kind;
      if (event_log[i].kind == EV_RESET) resets++;
      if ((event_log[i].kind == EV_VOIDED || event_log[i].kind == EV_DONE) &&
          event_log[i].number >= first && event_log[i].number <= last)
        named++;
    end
    return first_kind == EV_RESET && resets == 1 && named == 0;
  endfunction

  function automatic string events_after_reset();
    return events_since(reset_time);
  endfunction

  function automatic string events_since(input real since);
    string text;
    text = "";
    foreach (event_log[i]) if (event_log[i].at > since)
      text = {text, $sformatf(" kind %0d block %0d,", event_log[i].kind, event_log[i].number)};
    return text == "" ? "no event after the reset" : {"events after the reset:", text.substr(0, text.len() - 2)};
  endfunction

  // Expected report of an SRAM reset: exactly one SRAM down word after the
  // request, sent ahead of the voids of the blocks in flight.
  function automatic bit sram_down_reported(input real since, input int first, input int last);
    int downs, voids_ahead;
    logic [31:0] word;
    downs = 0;
    voids_ahead = 0;
    word = '0;
    foreach (event_log[i]) if (event_log[i].at > since) begin
      if (event_log[i].kind == EV_SRAM_DOWN) begin
        downs++;
        word = event_log[i].word;
      end
      if (event_log[i].kind == EV_VOIDED && downs == 0 &&
          event_log[i].number >= first && event_log[i].number <= last)
        voids_ahead++;
    end
    return downs == 1 && word == 32'h3000_0000 && voids_ahead == 0;
  endfunction

`ifndef NETLIST
  // SRAM reads at the pins, for the processing reset in flight
  bit  read_seen = 0;
  real last_read_time = -1.0e9;
  bit  reads_in_flight_at_reset = 0;
  real reset_read_gap = 0.0;
  int  sram_commands_in_reset = 0;

  // A command launched in the cycle before the reset asserts reaches the
  // chips at the first edge after it, so only later edges count.
  bit sram_reset_held_a = 0;
  bit sram_reset_held_b = 0;

  always @(posedge sa_clk_board[0]) begin
    if (!sa_ce_n && sa_we_n) begin
      read_seen = 1;
      last_read_time = $realtime;
    end
    if (!sa_ce_n && dut.rst_sram && sram_reset_held_a) sram_commands_in_reset++;
    sram_reset_held_a = dut.rst_sram;
  end
  always @(posedge sb_clk_board[0]) begin
    if (!sb_ce_n && sb_we_n) begin
      read_seen = 1;
      last_read_time = $realtime;
    end
    if (!sb_ce_n && dut.rst_sram && sram_reset_held_b) sram_commands_in_reset++;
    sram_reset_held_b = dut.rst_sram;
  end

  // Read data returns 8 to 24 SRAM cycles after the command. Move the reset
  // time to the reset itself, which asserts a register write after the
  // scenario takes its time.
  always @(posedge dut.rst_proc) if (after_reset) begin
    reset_time = $realtime;
    reset_read_gap = $realtime - last_read_time;
    reads_in_flight_at_reset = reset_read_gap < 24 * 6.25;
  end

  // routed SRAM reset request

  // The SRAM reset request is an asynchronous path across the device with
  // no timing check, so it may reach the SRAM domain at any phase of the
  // processing clock. Route it here to arrive half the skew before the
  // processing edge that follows the CONTROL write. Any level that follows
  // the request without a synchronizer then falls just before that edge.
  real  proc_edge = 0.0;
  real  proc_period = 10.0;
  bit   request_routed = 0;
  logic request_late = 1'b0;

  always @(posedge dut.clk_proc) begin
    proc_period = $realtime - proc_edge;
    proc_edge = $realtime;
  end

  task automatic route_sram_request();
    if (dut.u_ctrl.control[2] !== 1'b0) $fatal(1, "SRAM reset request routed while it is set");
    force dut.sram_reset = 1'b0;
    request_routed = 1;
  endtask

  // delay both edges of the request
  always @(dut.u_ctrl.control[2]) if (request_routed) begin
    logic level;
    level = dut.u_ctrl.control[2];
    #(proc_edge + proc_period - ready_skew / 2.0 - $realtime);
    request_late = level;
    note($sformatf("SRAM reset request %0d reaches the SRAM domain %.2f ns before a processing edge",
                   level, proc_edge + proc_period - $realtime));
  end

  // Force from the routed level in a process of its own. Verilator folds
  // the two forces into one force of the variable tested, and while any
  // force of the request is on, the request follows that variable.
  always @(request_late) if (request_routed) begin
    if (request_late) force dut.sram_reset = 1'b1;
    else              force dut.sram_reset = 1'b0;
  end

  // ready level skewed between the sequencer's flops

  // A routed design can deliver a level that changes between processing
  // edges to sram_ready_last before an edge and to the pending SRAM down
  // flag after it. Take such a fall the skew late into the pending flag by
  // undoing the set it made at that edge. A level from a processing clock
  // flop changes just after an edge, so it is never split.
  real ready_fell = -1.0e9;
  int  ready_splits = 0;
  int  ready_off_edge = 0;

  always @(negedge dut.sram_ready) ready_fell = $realtime;

  always @(posedge dut.clk_proc)
    if (ready_skew > 0.0 && $realtime > ready_fell && $realtime - ready_fell < ready_skew) begin
      logic pending;
      pending = dut.u_ctrl.u_seq.p_sram_down;
      #0.01;
      if (!pending && dut.u_ctrl.u_seq.p_sram_down) begin
        dut.u_ctrl.u_seq.p_sram_down = 1'b0;
        ready_splits++;
        note($sformatf("sram_ready fell %.2f ns before a processing edge, the pending SRAM down flag takes it late",
                       proc_edge - ready_fell));
      end
    end

  // count level changes away from the processing edges
  always @(dut.sram_ready or dut.u_sram.u_sched.sram_down)
    if (request_routed && $realtime - proc_edge > 0.001) begin
      ready_off_edge++;
      note($sformatf("SRAM ready level changes %.2f ns after a processing edge", $realtime - proc_edge));
    end
`endif

  // Expected count of the lines lost at an Ethernet reset: the lines that the
  // unit dropped (ETH_COUNTS) and the lines lost at domain resets (ETH_LOSSES).
  task automatic lines_lost_counter(output int value);
    logic [31:0] counts, losses;
    reg_read(A_ETH_COUNT, counts);
    reg_read(A_ETH_LOSSES, losses);
    value = int'(counts[31:16]) + int'(losses[15:0]);
  endtask

  // The lines lost to an Ethernet reset form one run in each channel, and
  // every one of them is counted.
  task automatic check_dropped(input int number, input int dropped);
    int missing, runs;
    bit previous;
    missing = 0;
    runs = 0;
    for (int c = 0; c < 2; c++) begin
      previous = 1;
      for (int j = 0; j < IMAGE_LINES; j++) begin
        if (!line_got[number][c][j]) missing++;
        if (!line_got[number][c][j] && previous) runs++;
        previous = line_got[number][c][j];
      end
    end
    check($sformatf("lines of block %0d across the Ethernet reset", number),
          pixel_errors[number][0] == 0 && pixel_errors[number][1] == 0 && runs <= 2 && missing > 0,
          $sformatf("%0d missing in %0d runs", missing, runs));
    check("every line lost at the Ethernet reset counted", missing == dropped,
          $sformatf("%0d missing, %0d counted", missing, dropped));
  endtask

  // Find by bisection the first frame start, 10 ns apart, at which an ID
  // read after a processing reset is answered. The read just before it must
  // be ignored (all zeros) and the one at it correct, so a frame that begins
  // in the first cycle out of reset is taken.
  task automatic reset_then_read(input real delay, output logic [31:0] value);
    // start on an oscillator edge, because the reset is stretched on that clock
    @(posedge osc_25m);
    reg_write(A_CONTROL, 32'(1 << C_PROC_RESET));
    #(delay);
    reg_read(A_ID, value);
  endtask

  task automatic probe_proc_reset();
    logic [31:0] value, held, taken;
    real         low, high, middle;
    int          wrong;
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    low = 500.0;
    high = 6000.0;
    wrong = 0;
    reset_then_read(low, held);
    reset_then_read(high, taken);
    if (held != 0 || taken != ID_VALUE) wrong++;
    while (high - low > 10.0) begin
      middle = 10.0 * $floor((low + high) / 20.0);
      if (middle <= low) middle = low + 10.0;
      reset_then_read(middle, value);
      if (value == ID_VALUE) high = middle;
      else if (value == 0) low = middle;
      else begin
        wrong++;
        low = middle;
      end
    end
    reset_then_read(low, held);
    reset_then_read(high, taken);
    check("read in the first cycle after the processing reset",
          wrong == 0 && held == 0 && taken == ID_VALUE,
          $sformatf("frame at %0.0f ns read %08x, at %0.0f ns read %08x, %0d wrong", low, held, high, taken, wrong));
    while (frames_done != frames_queued || spi.serving != spi.next_ticket) #100;
    #10000;
  endtask

  // processing reset, then reads that start right after it
  task automatic reset_and_read();
    logic [31:0] value;
    int          zeros, good, bad;
    reg_write(A_CONTROL, control_value | 32'(1 << C_PROC_RESET));
    zeros = 0;
    good = 0;
    bad = 0;
    for (int i = 0; i < 12; i++) begin
      reg_read(A_ID, value);
      if (value == ID_VALUE) good++;
      else if (value == 0 && good == 0) zeros++;
      else bad++;
    end
    check("ID reads across the processing reset", bad == 0 && good >= 8 && zeros >= 1,
          $sformatf("%0d held, %0d good, %0d wrong", zeros, good, bad));
    reg_read(A_CONTROL, value);
    check("control register back at its reset value", value == 32'h20, $sformatf("read %08x", value));
    control_value = value;
  endtask

  function automatic void clear_expectations();
    expect_block.delete();
    lines_seen.delete();
    pixel_errors.delete();
    line_got.delete();
    void_events.delete();
    void_cause.delete();
    lines_allowed.delete();
    partial_image.delete();
    expect_cause.delete();
    sweep_block.delete();
    sweep_index.delete();
  endfunction

  task automatic final_checks_epoch(input string label, input int first, input int last);
    for (int n = first; n <= last; n++)
      for (int c = 0; c < 2; c++)
        check($sformatf("block %0d %s image %s", n, c == 0 ? "H" : "V", label),
              lines_seen.exists(n) && lines_seen[n][c] == IMAGE_LINES && pixel_errors[n][c] == 0);
  endtask

  // sweep trigger faults in block F, then a good block

  string trigger_kind = "missing";

  task automatic scenario_trigger();
    localparam int F = FIRST_IMAGE;
    int          k0, k;
    logic [31:0] value;
    bring_up();
    if (trigger_kind == "moved") reg_write(A_WINDOW, {14'd0, 2'd2, 4'd0, vec_window[0]});
    start_blocks('{0, 1}, k0);
    k = k0 + N_A / 2;
    case (trigger_kind)
      "missing": begin
        adc.drop_sweep = k;
        expect_block[F] = -1;
        expect_cause[F] = VC_CAPTURE + 3;
      end
      "early", "late": begin
        adc.shift_sweep = k;
        adc.shift_words = trigger_kind == "early" ? -3 : 3;
        expect_block[F] = -1;
        expect_cause[F] = VC_CAPTURE + 4;
      end
      "moved": begin
        adc.shift_sweep = k;
        adc.shift_words = 1;
      end
      default: $fatal(1, "unknown trigger fault %s", trigger_kind);
    endcase
    note($sformatf("trigger of stream sweep %0d %s", k, trigger_kind));
    wait_image(F + 1, timeout_us);

    reg_read(16'(A_COUNT_FAULT + 1), value);
    begin
      logic [31:0] value_54;
      reg_read(16'(A_COUNT_FAULT + 2), value_54);
      case (trigger_kind)
        "missing": check("missing trigger counted as cause 3", value[31:16] == 1 && value_54[15:0] == 0,
                         $sformatf("FAULTS_3_2 %08x, FAULTS_5_4 %08x", value, value_54));
        "moved":   check("no capture fault counted", value == 0 && value_54 == 0,
                         $sformatf("FAULTS_3_2 %08x, FAULTS_5_4 %08x", value, value_54));
        default:   check("early or late trigger counted as cause 4", value_54[15:0] == 1 && value[31:16] == 0,
                         $sformatf("FAULTS_3_2 %08x, FAULTS_5_4 %08x", value, value_54));
      endcase
    end
  endtask

  // rises in bits 0 and 5 of a word, then in bit 0 of the next word

  task automatic scenario_trigger_bits();
    localparam int F = FIRST_IMAGE;
    int k0;
    bring_up();
    reg_write(A_WINDOW, {14'd0, 2'd2, 4'd0, vec_window[0]});
    adc.rise_bit = 0;
    start_blocks('{0, 1, 2}, k0);
    move_rise(k0 + N_A, 5);
    move_rise(k0 + 2 * N_A, 6);
    wait_image(F + 2, timeout_us);
  endtask

  // Set rise_bit a quarter sweep before the trigger of stream sweep k, after
  // the last trigger check of the block before. A rise that moves into the
  // next word moves sample 0 by one word, so one filler word goes ahead of
  // sweep k's samples to keep its vector block on sample 0.
  task automatic move_rise(input int k, input int position);
    if (position / 6 != adc.rise_bit / 6) begin
      while (next_sweep < k) #100;
      if (next_sweep != k) $fatal(1, "stream sweep %0d queued before its filler word", k);
      adc.push(12'h000, 12'h000);
    end
    while (adc.word_index < longint'(FIRST_RISE + k * SWEEP_WORDS - SWEEP_WORDS / 4)) #100;
    adc.rise_bit = position;
    note($sformatf("triggers from stream sweep %0d on rise in bit time %0d of their word", k, position));
  endtask

  // Watch the ADC pins at the model's sampling instant: the bit of each word
  // from the rise of the frame (a slip's extra bit is bit 6), the latest
  // trigger rise, and the samples of the last 64 words.
  bit          probe_anchor = 0;
  int          anchors_judged = 0;
  longint      rise_word = -1;
  int          rise_position = -1, bit_count = 0;
  logic        frame_last = 1'b0, trigger_last = 1'b0;
  logic [11:0] word_h, word_v;
  longint      recent_word [64];
  logic [11:0] recent_h [64], recent_v [64];

  always @(adc.dco_source) if (probe_anchor) begin
    bit_count = adc_fco && !frame_last ? 0 : bit_count + 1;
    if (adc_trig_pin && !trigger_last) begin
      rise_word     = adc.word_index;
      rise_position = bit_count;
    end
    if (bit_count < 6) begin
      word_h[11 - bit_count] = adc_d[0];
      word_h[5 - bit_count]  = adc_d[1];
      word_v[11 - bit_count] = adc_d[2];
      word_v[5 - bit_count]  = adc_d[3];
    end
    if (bit_count == 5) begin
      recent_word[int'(adc.word_index % 64)] = adc.word_index;
      recent_h[int'(adc.word_index % 64)]    = word_h;
      recent_v[int'(adc.word_index % 64)]    = word_v;
    end
    frame_last   = adc_fco;
    trigger_last = adc_trig_pin;
  end

  // Find the word whose samples the down-converter took as sample 0, from
  // four words in a row, and judge it against the rise before it.
  logic [11:0] first_h [4], first_v [4];
  int          first_phase;

  function automatic void judge_anchor();
    int     sweep, found;
    longint taken, expected;
    sweep = int'((rise_word - FIRST_RISE) / SWEEP_WORDS);
    if (!sweep_index.exists(sweep) || sweep_index[sweep] != 0) begin
      note($sformatf("block start after the rise in word %0d is no planned block, not judged", rise_word));
      return;
    end
    found = 0;
    taken = -1;
    for (longint w = rise_word - 3; w <= rise_word + 5; w++) begin
      bit same;
      same = 1;
      for (int i = 0; i < 4; i++)
        if (recent_word[int'((w + i) % 64)] != w + i || recent_h[int'((w + i) % 64)] != first_h[i] ||
            recent_v[int'((w + i) % 64)] != first_v[i]) same = 0;
      if (same) begin
        found++;
        taken = w;
      end
    end
    expected = rise_word + (plant == "anchor_word" ? 2 : 1);
    anchors_judged++;
    check("sample 0 is the word after the word of the trigger's rise",
          found == 1 && taken == expected && first_phase == 0 && rise_position == adc.rise_bit % 6,
          $sformatf("stream sweep %0d, vector block %0d: rise in bit %0d of word %0d (rise_bit %0d), %s, expected word %0d",
                    sweep, sweep_block[sweep], rise_position, rise_word, adc.rise_bit,
                    found == 1 ? $sformatf("sample 0 is word %0d at phase %0d", taken, first_phase)
                                 : $sformatf("%0d words carry sample 0", found), expected));
  endfunction

`ifndef NETLIST
  // the first four words of each block at the down-converter's input
  int taking = 0;

  always @(posedge dut.clk_capture) if (probe_anchor) begin
    if (dut.u_capture.u_core.u_framer.block_started) taking = 4;
    if (taking != 0 && dut.u_capture.u_core.u_framer.ddc_valid) begin
      if (taking == 4) first_phase = int'(dut.u_capture.u_core.u_framer.ddc_phase);
      first_h[4 - taking] = dut.u_capture.u_core.u_framer.ddc_sample[0];
      first_v[4 - taking] = dut.u_capture.u_core.u_framer.ddc_sample[1];
      taking--;
      if (taking == 0) judge_anchor();
    end
  end
`endif

  // geometry committed late, and parts left by a voided block

  string geometry_case = "late";

  task automatic scenario_geometry();
    localparam int F = FIRST_IMAGE;
    int k0, k;
    bring_up();
    if (geometry_case == "late") begin
      // the RVP part of block F+1 is committed two sweeps after its arm point
      rvp_hold = F + 1;
      start_blocks('{0, 1, 2}, k0);
      expect_block[F + 1] = -1;
      expect_cause[F + 1] = VC_NO_RVP;
      while (current_sweep() < k0 + N_A + 2) #1000;
      rvp_hold = -1;
      while (rvp_next <= F + 1) #1000;
      #(2 * SWEEP_NS);
      check("late RVP commit refused", refused_cause.exists(F + 1) && refused_cause[F + 1] == 1,
            refused_cause.exists(F + 1) ? $sformatf("cause %0d", refused_cause[F + 1]) : "no event");
      wait_image(F + 2, timeout_us);
    end else begin
      // Both parts of block F+1 are committed, then a missing trigger voids
      // it. Blocks F+2 and F+3 must bind their own parts.
      start_blocks('{0, 1, 2, 3}, k0);
      expect_block[F + 1] = -1;
      expect_cause[F + 1] = VC_CAPTURE + 3;
      while (!(rvp_next > F + 1 && table_next > F + 1) && current_sweep() < k0 + 2 * N_A - 4) #1000;
      check("parts of block F+1 committed before its void", rvp_next > F + 1 && table_next > F + 1,
            $sformatf("next RVP %0d, next tables %0d", rvp_next, table_next));
      k = current_sweep() + 2;
      if (k < k0 + N_A + 1) k = k0 + N_A + 1;
      if (k > k0 + 2 * N_A - 1) k = k0 + 2 * N_A - 1;
      adc.drop_sweep = k;
      note($sformatf("trigger of stream sweep %0d left out", k));
      wait_image(F + 3, timeout_us);
      check("no commit refused", refused_cause.size() == 0, $sformatf("%0d refused", refused_cause.size()));
    end
  endtask

  // parity error planted in a word that capture wrote and pass 1 will read

  int parity_target = -1;
  int parity_bank = -1;

  always @(posedge sa_clk_board[0])
    if (parity_target >= 0 && parity_bank < 0 && !sa_ce_n && !sa_we_n && int'(sa_a) == parity_target) parity_bank = 0;
  always @(posedge sb_clk_board[0])
    if (parity_target >= 0 && parity_bank < 0 && !sb_ce_n && !sb_we_n && int'(sb_a) == parity_target) parity_bank = 1;

  task automatic scenario_parity();
    localparam int F = FIRST_IMAGE;
    localparam int TARGET = 9 * N_R + 37;
    int          k0;
    logic [31:0] parity_a, parity_b;
    bring_up();
    start_blocks('{0, 1}, k0);
    parity_target = TARGET;
    wait (parity_bank >= 0);
    #50;
    if (parity_bank == 0) sram_a0.mem[TARGET][32] = ~sram_a0.mem[TARGET][32];
    else                  sram_b0.mem[TARGET][32] = ~sram_b0.mem[TARGET][32];
    note($sformatf("parity bit of byte 0 flipped in bank %s chip 0 at %0d", parity_bank == 0 ? "A" : "B", TARGET));
    wait_image(F + 1, timeout_us);
    reg_read(A_PARITY_A, parity_a);
    reg_read(A_PARITY_B, parity_b);
    check("one parity error counted on the chip that holds it",
          (parity_bank == 0 && parity_a == 32'h1 && parity_b == 0) ||
          (parity_bank == 1 && parity_b == 32'h1 && parity_a == 0),
          $sformatf("PARITY_A %08x, PARITY_B %08x", parity_a, parity_b));
  endtask

  // Two blocks at a returned clock insertion delay and a chip 1 skew other
  // than the default, with every lane's eye training result read over SPI.
  task automatic scenario_sram_eye();
    localparam int F = FIRST_IMAGE;
    int          k0, n, bad;
    logic [31:0] status_value, lanes[16];
    string       table_text;
    bring_up();

    // The registers read 0 until both banks have trained.
    n = 0;
    do begin
      reg_read(A_EYE_A0, lanes[0]);
      reg_read(A_EYE_B0, lanes[8]);
      n++;
    end while (!(lanes[0][31] && lanes[8][31]) && n < 100);
    check("eye training results valid in both banks", lanes[0][31] && lanes[8][31],
          $sformatf("EYE_A0 %08x, EYE_B0 %08x after %0d reads", lanes[0], lanes[8], n));
    reg_read(A_STATUS, status_value);
    check("no SRAM bank reports a failed eye training", !status_value[S_EYE_FAILED_A] && !status_value[S_EYE_FAILED_B],
          $sformatf("STATUS %08x", status_value));
    for (int i = 0; i < 16; i++) reg_read(A_EYE_A0 + 16'(i), lanes[i]);
    bad = 0;
    table_text = "";
    for (int i = 0; i < 16; i++) begin
      if (!lanes[i][31] || lanes[i][30] || lanes[i][29] || lanes[i][15:8] < 60 ||
          lanes[i][19:16] < 6 || lanes[i][19:16] > 13 || lanes[i][28:21] != 0) bad++;
      table_text = {table_text, $sformatf(" %s%0d %s%0d w%0d L%0d", i < 8 ? "A" : "B", i % 8, lanes[i][7] ? "R" : "F",
                                          lanes[i][6:0], lanes[i][15:8], lanes[i][19:16])};
      if (lanes[i][20]) table_text = {table_text, " late"};
    end
    note($sformatf("eye at insertion %.2f ns, duty %.0f%%, chip 1 skew %.2f ns:%s", return_insertion, return_duty,
                   sram_a1.skew, table_text));
    check("every lane valid, passed, at least 60 taps wide, latency 6 to 13", bad == 0, $sformatf("%0d lanes wrong", bad));
`ifndef NETLIST
    // The plant compares each register with the other chip's lane.
    bad = 0;
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < 8; l++) begin
        int r;
        r = (plant == "eye") ? (l + 4) % 8 : l;
        if (lanes[8 * b + l] != {1'b1, 1'b0, dut.u_sram.lane_failed[b][r], 8'd0, dut.u_sram.lane_late[b][r],
                                 dut.u_sram.lane_latency[b][r], dut.u_sram.lane_width[b][r], dut.u_sram.lane_edge[b][r],
                                 dut.u_sram.lane_delay[b][r]})
          bad++;
      end
    check("EYE registers equal the SRAM domain results", bad == 0, $sformatf("%0d lanes differ", bad));
`endif
    start_blocks('{0, 1}, k0);
    wait_image(F + 1, timeout_us);
  endtask

`ifndef NETLIST
  // Pass 3 of block F is held past the arm point of F+2, whose bank it
  // holds, by stopping the azimuth engines' output to detection.
  task automatic scenario_overrun();
    localparam int F = FIRST_IMAGE;
    int k0, writes_a, writes_b;
    bring_up();
    start_blocks('{0, 1, 2}, k0);
    expect_block[F + 2] = -1;
    expect_cause[F + 2] = VC_BANK_BUSY;
    do @(posedge dut.clk_proc); while (!(dut.pass_start && dut.pass_num == 2'd3));
    @(posedge dut.clk_proc);
    force dut.image_both_ready = 1'b0;
    writes_a = sram_a0.writes;
    writes_b = sram_b0.writes;
    note($sformatf("pass 3 of block %0d held from stream sweep %0d", F, current_sweep()));
    while (current_sweep() < k0 + 2 * N_A + 2) #1000;
    check("no write into the bank held by pass 3", dut.pass_bank ? sram_b0.writes == writes_b : sram_a0.writes == writes_a,
          $sformatf("%0d writes in bank A, %0d in bank B", sram_a0.writes - writes_a, sram_b0.writes - writes_b));
    release dut.image_both_ready;
    wait_image(F + 1, timeout_us);
  endtask
`endif

  // PHY held in reset while block F leaves, released in its middle

  int   phy_lost_frames = 0;
  bit   phy_counting = 0;
  logic tx_ctl_last = 1'b0;

  // frame starts while the PHY is in reset, sampled on TXC
  always @(posedge rgmii_txc) begin
    if (rgmii_tx_ctl && !tx_ctl_last && !phy_rst_n && phy_counting) phy_lost_frames++;
    tx_ctl_last = rgmii_tx_ctl;
  end

  task automatic scenario_phy_reset();
    localparam int F = FIRST_IMAGE;
    int          k0, frames_before;
    logic [31:0] value;
    bring_up();
    start_blocks('{0, 1}, k0);

    // hold the PHY from the last void before F until half of F's lines left
    wait (void_events.exists(F - 1));
    phy_counting = 1;
    set_control(C_PHY_RESET, 1);
    #1000;
    check("phy_rst_n low while CONTROL bit 5 is set", phy_rst_n == 1'b0);
    partial_image[F] = 1;
    reg_read(A_ETH_COUNT, value);
    frames_before = int'(value[15:0]);
    do begin
      #(SWEEP_NS);
      reg_read(A_ETH_COUNT, value);
    end while (int'(value[15:0]) - frames_before < IMAGE_LINES / 2 && $realtime < timeout_us * 1000.0);
    excuse_begin();
    set_control(C_PHY_RESET, 0);
    check("phy_rst_n high after the release", phy_rst_n == 1'b1);
    excuse_end();
    note($sformatf("%0d frames sent while the PHY was in reset", phy_lost_frames));
    wait_image(F + 1, timeout_us);
    #(4 * SWEEP_NS);
    reg_read(A_ETH_COUNT, value);
    check("frames sent = frames received + frames lost in the PHY reset",
          int'(value[15:0]) - (datagrams + phy_lost_frames) inside {[0:1]},
          $sformatf("%0d sent, %0d received, %0d lost", value[15:0], datagrams, phy_lost_frames));
    begin
      int missing;
      missing = 0;
      for (int c = 0; c < 2; c++)
        for (int j = 0; j < IMAGE_LINES; j++) if (!line_got[F][c][j]) missing++;
      check($sformatf("lines of block %0d lost in the PHY reset", F),
            missing > 0 && missing <= phy_lost_frames && pixel_errors[F][0] == 0 && pixel_errors[F][1] == 0,
            $sformatf("%0d missing, %0d frames lost", missing, phy_lost_frames));
    end
  endtask

  // PHY management

  task automatic mdio_wait(output logic [31:0] value);
    real deadline;
    deadline = $realtime + 200000.0;
    do begin
      #2000;
      reg_read(A_MDIO, value);
    end while (value[31] && $realtime < deadline);
  endtask

  task automatic scenario_mdio();
    logic [31:0] value, status_value;
    stop_adc();
    while ($realtime < 20000.0) #100;
    after_reset = 1;

    reg_write(A_MDIO, {1'b1, 4'd0, 1'b1, PHY_ADDRESS, 5'd4, 16'h1DE1});
    reg_read(A_MDIO, value);
    reg_read(A_STATUS, status_value);
    check("MDIO busy shown in MDIO and STATUS", value[31] && status_value[S_MDIO_BUSY],
          $sformatf("MDIO %08x, STATUS %08x", value, status_value));
    mdio_wait(value);
    check("MDIO write reaches the PHY", !value[31] && mdio_writes == 1 && phy_registers[4] == 16'h1DE1,
          $sformatf("%0d writes, register 4 %04x", mdio_writes, phy_registers[4]));

    reg_write(A_MDIO, {1'b1, 4'd0, 1'b0, PHY_ADDRESS, 5'd2, 16'h0});
    mdio_wait(value);
    check("MDIO read returns the PHY register", !value[31] && value[15:0] == 16'h0141 && mdio_reads == 1,
          $sformatf("MDIO %08x", value));
    reg_write(A_MDIO, {1'b1, 4'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'h0});
    mdio_wait(value);
    check("MDIO read back of the written register", value[15:0] == 16'h1DE1, $sformatf("MDIO %08x", value));

    // a start while busy is ignored
    reg_write(A_MDIO, {1'b1, 4'd0, 1'b1, PHY_ADDRESS, 5'd5, 16'hAAAA});
    reg_write(A_MDIO, {1'b1, 4'd0, 1'b1, PHY_ADDRESS, 5'd6, 16'h5555});
    mdio_wait(value);
    #40000;
    check("MDIO start while busy is ignored",
          phy_registers[5] == 16'hAAAA && phy_registers[6] == 16'h1006 && mdio_writes == 2,
          $sformatf("registers 5 %04x, 6 %04x, %0d writes", phy_registers[5], phy_registers[6], mdio_writes));
    check("MDC at 2 MHz", mdc_period_min > 499.0 && mdc_period_max < 501.0,
          $sformatf("period %0.1f to %0.1f ns", mdc_period_min, mdc_period_max));
    check("MDIO frames well formed", mdio_bad == 0, $sformatf("%0d bad", mdio_bad));
  endtask

  // ADC control port and sync

  task automatic adc_wait(output logic [31:0] value);
    real deadline;
    deadline = $realtime + 50000.0;
    do begin
      #1000;
      reg_read(A_ADC_SPI, value);
    end while (value[31] && $realtime < deadline);
  endtask

  task automatic scenario_adc_port();
    logic [31:0] value, status_value;
    stop_adc();
    while ($realtime < 20000.0) #100;
    after_reset = 1;

    // A frame lasts 1.9 us, shorter than one register read, so busy is read
    // once in each register.
    reg_write(A_ADC_SPI, 32'h0000_0000);
    reg_read(A_STATUS, status_value);
    adc_wait(value);
    adc_frames.delete();
    reg_write(A_ADC_SPI, 32'h00A5_C33C);
    reg_read(A_ADC_SPI, value);
    check("ADC port busy shown in ADC_SPI and STATUS", value[31] && status_value[S_ADC_BUSY],
          $sformatf("ADC_SPI %08x, STATUS %08x", value, status_value));
    adc_wait(value);
    check("ADC frame of 24 bits sent MSB first",
          adc_frames.size() == 1 && adc_frames[0] == {8'd24, 24'hA5_C33C},
          adc_frames.size() == 0 ? "no frame" : $sformatf("%0d frames, first %08x", adc_frames.size(), adc_frames[0]));
    check("ADC_SPI reads the last frame", value == 32'h00A5_C33C, $sformatf("read %08x", value));
    check("ADC port SCLK at 12.5 MHz", adc_sclk_min > 79.0, $sformatf("shortest period %0.1f ns", adc_sclk_min));

    // Back to back writes each send their frame, because a write frame at
    // 25 MHz outlasts an ADC frame, so a frame while busy cannot be made here.
    adc_frames.delete();
    reg_write(A_ADC_SPI, 32'h0011_1111);
    reg_write(A_ADC_SPI, 32'h0022_2222);
    adc_wait(value);
    check("back to back ADC frames both sent",
          adc_frames.size() == 2 && adc_frames[0] == {8'd24, 24'h11_1111} && adc_frames[1] == {8'd24, 24'h22_2222},
          $sformatf("%0d frames", adc_frames.size()));

    set_control(C_ADC_SYNC, 1);
    #100;
    check("adc_sync high with CONTROL bit 6", adc_sync == 1'b1);
    set_control(C_ADC_SYNC, 0);
    #100;
    check("adc_sync low again", adc_sync == 1'b0);
  endtask

  // flash update through the register port

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc ^= 32'(data);
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  task automatic flash_command(input logic [2:0] command, output logic [31:0] value);
    real deadline;
    reg_write(A_FLASH_CMD, 32'(command));
    deadline = $realtime + 3000000.0;
    do begin
      #2000;
      reg_read(A_FLASH_CMD, value);
    end while (value[31] && $realtime < deadline);
  endtask

  task automatic scenario_flash();
    localparam logic [23:0] MARK_ADDR = UPDATE_BASE + UPDATE_SIZE - 24'd256;
    logic [7:0]  image [512];
    logic [31:0] value, crc, words[$], back[$];
    int          erases, programs, refused, wrong;

    stop_adc();
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    for (int i = 0; i < 512; i++) image[i] = 8'(i * 7 + 3);
    for (int i = 0; i < 4096; i++) flash.mem[i] = 8'(i ^ 8'h5A);

    flash_command(3'd6, value);
    check("flash status read through the engine", value[7:0] == 8'hA4, $sformatf("FLASH_CMD %08x", value));
    flash_command(3'd5, value);
    check("mark without a verify refused", value[30], $sformatf("FLASH_CMD %08x", value));

    // erase the update region and program two pages
    reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE));
    flash_command(3'd1, value);
    check("update sector erased", !value[30] && flash.erases == 1, $sformatf("FLASH_CMD %08x", value));
    for (int p = 0; p < 2; p++) begin
      words.delete();
      for (int w = 0; w < 64; w++)
        words.push_back({image[256 * p + 4 * w], image[256 * p + 4 * w + 1], image[256 * p + 4 * w + 2],
                         image[256 * p + 4 * w + 3]});
      reg_write_burst(A_PAGE, words);
      reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE + 24'(256 * p)));
      flash_command(3'd2, value);
    end
    check("image pages programmed", !value[30] && flash.programs == 2, $sformatf("%0d programs", flash.programs));

    // read the first page back through PAGE
    reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE));
    flash_command(3'd3, value);
    reg_read_burst(A_PAGE, 64, back);
    wrong = 0;
    for (int w = 0; w < 64; w++)
      if (back[w] != {image[4 * w], image[4 * w + 1], image[4 * w + 2], image[4 * w + 3]}) wrong++;
    check("first page read back", wrong == 0, $sformatf("%0d words differ", wrong));

    // verify the region less its last page, then mark
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < int'(UPDATE_SIZE) - 256; i++) crc = crc32_byte(crc, i < 512 ? image[i] : 8'hFF);
    crc = ~crc;
    reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE));
    reg_write(A_FLASH_LENGTH, 32'(UPDATE_SIZE - 24'd256));
    reg_write(A_FLASH_EXPECT, crc);
    flash_command(3'd4, value);
    reg_read(A_FLASH_CRC, back[0]);
    check("verify passes with the image CRC", !value[30] && value[29] && back[0] == crc,
          $sformatf("FLASH_CMD %08x, FLASH_CRC %08x, expected %08x", value, back[0], crc));
    flash_command(3'd5, value);
    check("image marked bootable", !value[30] && value[28], $sformatf("FLASH_CMD %08x", value));

    // The payload computer reads the marker before it pulses PROGRAMN.
    reg_write(A_FLASH_ADDR, 32'(MARK_ADDR));
    flash_command(3'd3, value);
    reg_read_burst(A_PAGE, 2, back);
    check("boot marker read back", back[0] == 32'h5341_5242 && back[1] == crc,
          $sformatf("%08x %08x", back[0], back[1]));

    // the engine refuses the golden region, an unaligned page and an empty verify
    erases = flash.erases;
    programs = flash.programs;
    refused = flash.refused;
    wrong = 0;
    reg_write(A_FLASH_ADDR, 32'h0);
    flash_command(3'd1, value);
    if (!value[30]) wrong++;
    reg_write(A_FLASH_ADDR, 32'h100);
    flash_command(3'd2, value);
    if (!value[30]) wrong++;
    reg_write(A_FLASH_ADDR, 32'(GOLDEN_END - 24'd256));
    flash_command(3'd2, value);
    if (!value[30]) wrong++;
    reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE + 24'h10));
    flash_command(3'd2, value);
    if (!value[30]) wrong++;
    reg_write(A_FLASH_ADDR, 32'(UPDATE_BASE));
    reg_write(A_FLASH_LENGTH, 32'h0);
    flash_command(3'd4, value);
    if (!value[30]) wrong++;
    check("engine refuses golden, unaligned and empty commands without touching the flash",
          wrong == 0 && flash.erases == erases && flash.programs == programs && flash.refused == refused,
          $sformatf("%0d not refused, flash saw %0d erases, %0d programs, %0d refusals", wrong,
                    flash.erases - erases, flash.programs - programs, flash.refused - refused));

`ifndef NETLIST
    // with the engine's guard forced open, the protect bits refuse the erase
    force dut.u_ctrl.u_flash.sector_base = 24'hFF0000;
    reg_write(A_FLASH_ADDR, 32'h0);
    flash_command(3'd1, value);
    release dut.u_ctrl.u_flash.sector_base;
    check("flash protect bits refuse a golden erase", flash.refused == refused + 1 && flash.erases == erases,
          $sformatf("%0d refusals, %0d erases", flash.refused - refused, flash.erases - erases));
`endif
    wrong = 0;
    for (int i = 0; i < 4096; i++) if (flash.mem[i] != 8'(i ^ 8'h5A)) wrong++;
    check("golden region unchanged", wrong == 0, $sformatf("%0d bytes differ", wrong));
    reg_read(A_EVENTS, value);
    check("EVENTS bit 0 set by the flash commands", value[0], $sformatf("EVENTS %08x", value));
  endtask

  // trigger outage of two blocks, then a block on the original boundary

  task automatic wait_trigger_low();
    while (((adc.word_index - FIRST_RISE - 1) % SWEEP_WORDS) < 20 ||
           ((adc.word_index - FIRST_RISE - 1) % SWEEP_WORDS) > SWEEP_WORDS - 20) #100;
  endtask

  task automatic scenario_trigger_outage();
    localparam int F = FIRST_IMAGE;
    int k0;
    bring_up();
    start_blocks('{0, 1, 2, 3, 4}, k0);
    expect_block[F + 1] = -1;
    expect_cause[F + 1] = VC_CAPTURE + 3;
    expect_block[F + 2] = -1;
    expect_block[F + 3] = -1;
    while (current_sweep() < k0 + N_A + N_A / 2) #1000;
    wait_trigger_low();
    trigger_blocked = 1'b1;
    note($sformatf("trigger outage from stream sweep %0d", current_sweep()));
    while (current_sweep() < k0 + 3 * N_A + N_A / 2) #1000;
    wait_trigger_low();
    trigger_blocked = 1'b0;
    note($sformatf("trigger back at stream sweep %0d", current_sweep()));
    wait_image(F + 4, timeout_us);
  endtask

  // One fault in the last half sweep of block F, after block F+1 was armed,
  // or a clock loss that ends there. Each must void block F alone, and
  // blocks F+1 and F+2 must match the model.
  string after_arm_case = "slip";
  bit    watch_irq = 0;
  real   irq_rise = -1.0;
  real   reset_rise = -1.0, reset_fall = -1.0, arm_next = -1.0;

  always @(posedge spi_irq) if (watch_irq && irq_rise < 0.0) irq_rise = $realtime;

  task automatic scenario_after_arm();
    localparam int F = FIRST_IMAGE;
    int          k0, last;
    longint      start_word;
    real         t_boundary;
    logic [31:0] value;
    bit          reanchor;

    bring_up();
    start_blocks('{0, 1, 2}, k0);
    expect_block[F] = -1;
    last = k0 + N_A - 1;
    start_word = FIRST_RISE + 1 + longint'(last) * SWEEP_WORDS;
    t_boundary = trigger_time(last + 1);
    reanchor = after_arm_case == "clock_loss" || after_arm_case == "capture_reset";

    // interrupt on the re-anchor event alone
    reg_write(A_IRQ_ENABLE, 32'(1 << EB_REANCHORED));
    reg_write(A_EVENTS, 32'h1FFF);
    watch_irq = 1;
    if (plant == "reanchor_irq") reg_write(A_IRQ_ENABLE, 32'(1 << EV_VOIDED));

    case (after_arm_case)
      // one extra bit 40 words after the arm point, realigned within a microsecond
      "slip": begin
        expect_cause[F] = VC_CAPTURE + 2;
        adc.slip_word = start_word + SWEEP_WORDS / 2 + 40;
        note($sformatf("one bit slips before word %0d, block %0d's last window sample is word %0d",
                       adc.slip_word, F, start_word + 2 * (vec_window[0] + N_R - 1) + 1));
      end

      // A trigger pulse 40 words after the arm point, before block F's last
      // window sample and far outside the tolerance of the next boundary.
      "spurious": begin
        expect_cause[F] = VC_CAPTURE + 4;
        while (adc.word_index < start_word + SWEEP_WORDS / 2 + 30) #100;
        wait (adc.word_index == start_word + SWEEP_WORDS / 2 + 40);
        trigger_extra = 1'b1;
        note($sformatf("spurious trigger in word %0d", adc.word_index));
        wait (adc.word_index == start_word + SWEEP_WORDS / 2 + 48);
        trigger_extra = 1'b0;
      end

      // Stop the bit clock 10 words after the arm point of the sweep before
      // the last one, for exactly one sweep of ADC time. Block F is voided
      // when the loss is seen, the clock comes back 10 words after block
      // F+1's arm point, and the trigger after the stop is block F+1's
      // boundary, so its samples start a stream sweep early.
      "clock_loss": begin
        expect_cause[F] = VC_CAPTURE + 1;
        for (int k = last; k < k0 + 3 * N_A + 1; k++) begin
          sweep_block.delete(k);
          sweep_index.delete(k);
        end
        plan_block(last, 1);
        plan_block(last + N_A, 2);
        adc.stop_word = start_word - SWEEP_WORDS / 2 + 10;
        adc.stop_ns = SWEEP_NS * (1.0 + adc.ppm * 1.0e-6);
        note($sformatf("bit clock stops for %0.0f ns before word %0d, blocks %0d and %0d from stream sweeps %0d and %0d",
                       adc.stop_ns, adc.stop_word, F + 1, F + 2, last, last + N_A));
      end

      // Hold capture in reset for 500 ns, 200 ns after block F+1's arm. Two
      // CONTROL writes would hold it for a whole frame (2.3 us), which leaves
      // too little of the 2.7 us from the arm to the boundary to realign, so
      // the line from the register file is forced instead.
      "capture_reset": begin
        expect_cause[F] = VC_CAPTURE + 6;
`ifndef NETLIST
        while (current_sweep() < last) #1000;
        arm_next = -1.0;
        while (arm_next < 0.0 && $realtime < t_boundary) #20;
        #200;
        force dut.capture_reset = 1'b1;
        #500;
        release dut.capture_reset;
        note($sformatf("capture reset from %0.0f to %0.0f ns before block %0d's boundary",
                       t_boundary - reset_rise, t_boundary - $realtime, F + 1));
`else
        $fatal(1, "the capture reset case needs the RTL");
`endif
      end

      default: $fatal(1, "unknown case %s", after_arm_case);
    endcase
    wait_image(F + 2, timeout_us);

`ifndef NETLIST
    // check the fault came after the arm and left time to realign
    if (after_arm_case == "capture_reset")
      check("capture reset after block F+1's arm and over before its boundary",
            arm_next > 0.0 && reset_rise > arm_next && reset_fall > reset_rise && reset_fall < t_boundary,
            $sformatf("arm %0.0f ns, reset %0.0f to %0.0f ns before the boundary",
                      t_boundary - arm_next, t_boundary - reset_rise, t_boundary - reset_fall));
`endif

    // check the re-anchor event, its EVENTS bit and the interrupt
    reg_read(A_EVENTS, value);
    if (reanchor) begin
      check("grid re-anchored by block F+1 alone", reanchor_numbers.size() == 1 && reanchor_numbers[0] == F + 1,
            $sformatf("%0d kind 7 events, first for block %0d", reanchor_numbers.size(),
                      reanchor_numbers.size() != 0 ? reanchor_numbers[0] : -1));
      check("EVENTS bit 12 set by the re-anchor", value[EB_REANCHORED] == 1'b1, $sformatf("EVENTS %08x", value));
      // the interrupt rises with the event word, 1 to 2 us before its datagram
      check("interrupt on the re-anchor event",
            reanchor_times.size() != 0 && irq_rise > reanchor_times[0] - 5000.0 && irq_rise < reanchor_times[0] && spi_irq,
            $sformatf("raised %0.0f ns before the event datagram, now %b",
                      reanchor_times.size() != 0 ? reanchor_times[0] - irq_rise : -1.0, spi_irq));
      reg_write(A_EVENTS, 32'(1 << EB_REANCHORED));
      reg_read(A_EVENTS, value);
      check("interrupt cleared with EVENTS bit 12", !value[EB_REANCHORED] && !spi_irq, $sformatf("EVENTS %08x", value));
    end else begin
      check("grid kept, no re-anchor", reanchor_numbers.size() == 0 && !value[EB_REANCHORED] && irq_rise < 0.0,
            $sformatf("%0d kind 7 events, EVENTS %08x", reanchor_numbers.size(), value));
    end
    check_fault_registers();
  endtask

`ifndef NETLIST
  // times of block F+1's arm and of the capture reset, for the setup check
  always @(posedge dut.clk_proc) if (scenario == "after_arm" && !dut.rst_proc) begin
    if (dut.arm && dut.arm_block == 2'(FIRST_IMAGE + 1) && arm_next < 0.0) arm_next = $realtime;
    if (dut.capture_reset && reset_rise < 0.0) reset_rise = $realtime;
    if (!dut.capture_reset && reset_rise > 0.0 && reset_fall < 0.0) reset_fall = $realtime;
  end
`endif

  // ADC clock lost for one block period with the ADC 100 ppm slow

  task automatic scenario_clock_loss();
    localparam int F = FIRST_IMAGE;
    int     k0, stop_sweep;
    longint word;
    adc.ppm = 100.0;
    bring_up();
    start_blocks('{0, 1, 2, 3}, k0);
    expect_block[F + 1] = -1;
    expect_cause[F + 1] = VC_CAPTURE + 1;
    expect_block[F + 2] = -1;

    // Stop for exactly N_A sweeps of ADC time, so that the trigger grid goes
    // on where it would have been. Block F+3 then starts N_A stream sweeps
    // early in the stream.
    stop_sweep = k0 + N_A + N_A / 2;
    word = FIRST_RISE + 1 + longint'(stop_sweep) * SWEEP_WORDS + SWEEP_WORDS / 2;
    for (int s = stop_sweep; s < k0 + 4 * N_A; s++) begin
      sweep_block.delete(s);
      sweep_index.delete(s);
    end
    plan_block(k0 + 2 * N_A, 3);
    adc.stop_ns = real'(N_A) * SWEEP_NS * (1.0 + adc.ppm * 1.0e-6);
    adc.stop_word = word;
    note($sformatf("bit clock stops for %0.0f ns before word %0d, block %0d from stream sweep %0d",
                   adc.stop_ns, word, F + 3, k0 + 2 * N_A));
    wait_image(F + 3, timeout_us);
  endtask

  task automatic scenario_drift();
    int k0;
    adc.ppm = ppm;
    note($sformatf("ADC bit clock at %0.0f ppm", ppm));
    bring_up();
    start_blocks('{0, 1}, k0);
    wait_image(FIRST_IMAGE + 1, timeout_us);
    begin
      logic [31:0] value;
      reg_read(A_STATUS, value);
      check("capture clock and alignment held", value[S_CLOCK_OK] && value[S_ALIGNED], $sformatf("status %08x", value));
    end
  endtask

  // register port

  // Unmapped addresses read as 0 and ignore writes.
  localparam logic [31:0] UNMAPPED_READ = 32'h0;

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
  } rw_register_t;

  rw_register_t rw_registers[$] = '{
    '{A_LOG, 32'h00FF_03FF}, '{A_IRQ_ENABLE, 32'h0000_1FFF},
    '{A_SRC_MAC_LO, 32'hFFFF_FFFF}, '{A_SRC_MAC_HI, 32'h0000_FFFF},
    '{A_DST_MAC_LO, 32'hFFFF_FFFF}, '{A_DST_MAC_HI, 32'h0000_FFFF},
    '{A_SRC_IP, 32'hFFFF_FFFF}, '{A_DST_IP, 32'hFFFF_FFFF}, '{A_PORTS, 32'hFFFF_FFFF},
    '{A_FLASH_ADDR, 32'h00FF_FFFF}, '{A_FLASH_LENGTH, 32'h00FF_FFFF}, '{A_FLASH_EXPECT, 32'hFFFF_FFFF}
  };

  logic [15:0] unmapped[$] = '{16'h00B, 16'h00F, 16'h019, 16'h01F, 16'h02A, 16'h02F, 16'h032,
                               16'h037, 16'h03D, 16'h03F, 16'h0FF, 16'h300, 16'h3FFF, 16'hFFFF};

  // read a frame of any length through raw_frame
  task automatic raw_read(input logic [15:0] address, input int count, input real sck_ns,
                          output logic [31:0] values[$]);
    logic [255:0] bits, sampled;
    bits = '0;
    bits[32 + 32 * count - 1 -: 24] = {SPI_READ, address};
    raw_frame(bits, 32 + 32 * count, sck_ns, sampled);
    values.delete();
    for (int k = count - 1; k >= 0; k--) values.push_back(sampled[32 * k +: 32]);
  endtask

  task automatic snapshot_rw(output logic [31:0] values[$]);
    logic [31:0] value;
    values.delete();
    foreach (rw_registers[i]) begin
      reg_read(rw_registers[i].address, value);
      values.push_back(value);
    end
    reg_read(A_WINDOW, value);
    values.push_back(value);
    reg_read(A_CONTROL, value);
    values.push_back(value);
  endtask

  task automatic stop_adc();
    adc.stop_word = adc.word_index + 2;
    adc.stop_ns = 1.0e9;
  endtask

  task automatic scenario_registers();
    logic [31:0] value, held_value, values[$], reference[$];
    logic [255:0] sampled;
    int          wrong;
    string       detail;

    // The trigger plant leaves the ADC running, so the sequencer finds a grid.
    if (plant != "trigger") stop_adc();
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    reg_read(A_ID, value);
    check("register port answers with the ID", value == expected_id, $sformatf("read %08x", value));

    // reset values, read in bursts
    begin
      logic [31:0] want[int];
      want[A_CONTROL] = 32'h20;
      want[A_WINDOW] = 32'h0001_0010;
      want[A_LOG] = 32'h0010_0000;
      want[A_IRQ_ENABLE] = 0;
      want[A_EVENTS] = 32'h20;
      want[A_BLOCK] = 32'h0000_FFFF;
      for (int a = 16'h010; a <= 16'h016; a++) want[a] = 0;
      for (int a = 16'h020; a <= 16'h024; a++) want[a] = 0;
      for (int a = 16'h038; a <= 16'h03C; a++) want[a] = 0;
      wrong = 0;
      detail = "";
      foreach (want[a]) begin
        reg_read(16'(a), value);
        if (value != want[a]) begin
          wrong++;
          detail = {detail, $sformatf(" %03x=%08x", a, value)};
        end
      end
      check("registers at their reset values", wrong == 0, wrong == 0 ? "" : {"differ:", detail});
    end

    // RW, all ones and alternating patterns
    wrong = 0;
    detail = "";
    foreach (rw_registers[i])
      for (int k = 0; k < 3; k++) begin
        logic [31:0] pattern;
        pattern = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
        reg_write(rw_registers[i].address, pattern);
        reg_read(rw_registers[i].address, value);
        if (value != (pattern & rw_registers[i].mask)) begin
          wrong++;
          detail = {detail, $sformatf(" %03x wrote %08x read %08x", rw_registers[i].address, pattern, value)};
        end
      end
    check("RW registers read back what was written", wrong == 0, detail);
    reg_write(A_IRQ_ENABLE, 0);

    // Queue one motion record, then read 040h to 046h in one burst. A read
    // path a clock too slow or too fast shifts the count to 03Fh or 041h.
    begin
      logic [31:0] record[$], motion[$];
      record = '{32'h0000_0007, 32'h1, 32'h2, 32'h3, 32'h0};
      reg_write_burst(16'h140, record);
      reg_read_burst(16'h040, 7, motion);
      check("motion registers read in one burst, one record held",
            motion.size() == 7 && (motion[0] & ~32'h100) == 32'h1 && motion[1] == 0 && motion[2] == 0
            && motion[3] == 0 && motion[4] == 0 && motion[5] == 0 && motion[6] == 0, $sformatf("read %p", motion));
    end

    // WINDOW with legal offsets, CONTROL without the reset bits
    wrong = 0;
    reg_write(A_WINDOW, 32'hFFFC_F000 | 32'h0002_0020);
    reg_read(A_WINDOW, value);
    if (value != 32'h0002_0020) wrong++;
    reg_write(A_WINDOW, 32'h0003_0011);
    reg_read(A_WINDOW, held_value);
    if (held_value != 32'h0003_0011) wrong++;
    reg_write(A_WINDOW, 32'h0001_0010);
    check("WINDOW reads back", wrong == 0, $sformatf("read %08x and %08x", value, held_value));
    reg_write(A_CONTROL, 32'hFFFF_FE70);
    reg_read(A_CONTROL, value);
    check("CONTROL reads back its defined bits", value == 32'h70, $sformatf("read %08x", value));
    check("adc_sync follows CONTROL bit 6", adc_sync == 1'b1);
    reg_write(A_CONTROL, 32'h20);
    reg_read(A_CONTROL, value);
    check("CONTROL back at 20h", value == 32'h20 && adc_sync == 1'b0, $sformatf("read %08x", value));

    // page buffer, 64 words in one burst each way
    begin
      logic [31:0] page[$], back[$];
      for (int i = 0; i < 64; i++) page.push_back(32'h0101_0101 * i ^ 32'hC0DE_0000);
      reg_write_burst(A_PAGE, page);
      reg_read_burst(A_PAGE, 64, back);
      wrong = 0;
      foreach (page[i]) if (back[i] != page[i]) wrong++;
      check("PAGE written and read in bursts of 64", wrong == 0, $sformatf("%0d words differ", wrong));
    end

    // W1C events and the interrupt
    reg_read(A_EVENTS, value);
    check("EVENTS bit 5 set by the reset event", value[7:0] == 8'h20, $sformatf("read %08x", value));
    reg_write(A_IRQ_ENABLE, 32'h20);
    #200;
    check("irq high while an enabled event is set", spi_irq == 1'b1);
    reg_write(A_EVENTS, 32'hFFFF_FF00 | 32'h1F);
    reg_read(A_EVENTS, value);
    check("EVENTS keeps bits not written with 1", value[7:0] == 8'h20, $sformatf("read %08x", value));
    reg_write(A_EVENTS, 32'h20);
    #100;
    check("irq low after the write that clears the last enabled event", spi_irq == 1'b0);
    reg_read(A_EVENTS, value);
    check("EVENTS cleared by writing 1", value == 0, $sformatf("read %08x", value));
    reg_write(A_IRQ_ENABLE, 0);

    // RO registers ignore writes
    wrong = 0;
    detail = "";
    for (int i = 0; i < 9; i++) begin
      logic [15:0] address;
      address = i == 0 ? A_ID : i == 1 ? A_STATUS : i == 2 ? A_BLOCK : i == 3 ? A_LAST_EVENT :
                i == 8 ? 16'h03C : 16'(16'h025 + i - 4);
      reg_read(address, held_value);
      reg_write(address, ~held_value);
      reg_read(address, value);
      if (value != held_value) begin
        wrong++;
        detail = {detail, $sformatf(" %03x %08x to %08x", address, held_value, value)};
      end
    end
    check("RO registers ignore writes", wrong == 0, detail);

    // WO registers and windows read 0
    wrong = 0;
    reg_write(A_RVP_WINDOW, 32'h1234_5678);
    for (int i = 0; i < 5; i++) begin
      logic [15:0] address;
      address = i == 0 ? A_COMMIT_RVP : i == 1 ? A_COMMIT_TABLES : i == 2 ? A_RVP_WINDOW :
                i == 3 ? A_BLOCK_WINDOW : A_LINE_WINDOW;
      reg_read(address, value);
      if (value != 0) wrong++;
    end
    check("WO registers and windows read 0", wrong == 0, $sformatf("%0d nonzero", wrong));

    // unmapped addresses
    snapshot_rw(reference);
    wrong = 0;
    detail = "";
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], value);
      if (value != UNMAPPED_READ) begin
        wrong++;
        detail = {detail, $sformatf(" %04x=%08x", unmapped[i], value)};
      end
    end
    check("unmapped addresses read 0 after a write", wrong == 0, detail);
    snapshot_rw(values);
    wrong = 0;
    foreach (values[i]) if (values[i] != reference[i]) wrong++;
    check("writes to unmapped addresses change no register", wrong == 0, $sformatf("%0d changed", wrong));

    // malformed frames
    reg_read(A_WINDOW, held_value);
    raw_frame({200'd0, 8'h05, A_WINDOW, 32'h0003_0018}, 56, 40.0, sampled);
    reg_read(A_WINDOW, value);
    check("a frame with an unknown command is ignored", value == held_value, $sformatf("WINDOW %08x", value));

    reg_write(A_LOG, 32'h0010_0000);
    reg_write(A_IRQ_ENABLE, 32'h0);
    raw_frame({180'd0, SPI_WRITE, A_LOG, 32'h0033_0155, 20'hFFFFF}, 76, 40.0, sampled);
    reg_read(A_LOG, value);
    reg_read(A_IRQ_ENABLE, held_value);
    check("a word cut short is discarded and the words before it stand",
          value == 32'h0033_0155 && held_value == 0, $sformatf("LOG %08x, IRQ_ENABLE %08x", value, held_value));

    raw_frame({246'd0, SPI_WRITE, 2'b00}, 10, 40.0, sampled);
    raw_frame({232'd0, SPI_READ, A_ID}, 24, 50.0, sampled);
    raw_frame({208'd0, SPI_READ, A_ID, 8'h00, 16'h0}, 48, 50.0, sampled);
    reg_read(A_ID, value);
    check("the frame after cut headers and a cut read is read correctly", value == ID_VALUE,
          $sformatf("read %08x", value));
    reg_write(A_LOG, 32'h0010_0000);

    // Without a sweep trigger since power-up the capture domain has no block
    // grid, so the enabled sequencer finds no arm point and voids nothing.
    reg_write(A_CONTROL, 32'h21);
    #(real'(N_A + 8) * SLOT_NS);
    reg_read(A_COUNT_BLOCK, value);
    check("no arm point before the first sweep trigger", value[15:0] == 0, $sformatf("read %08x", value));

    // a counter of the CW class counts a void and clears on any write
    adc.resume = 1'b1;
    note("ADC restarted, the first arm point voids its block for want of an RVP part");
    begin
      real deadline;
      deadline = $realtime + real'(2 * N_A + 8) * SLOT_NS;
      do begin
        #(20 * SLOT_NS);
        reg_read(A_COUNT_BLOCK, value);
      end while (value[15:0] == 0 && $realtime < deadline);
    end
    reg_write(A_CONTROL, 32'h20);
    check("void counted in BLOCK_COUNTS", value[15:0] != 0, $sformatf("read %08x", value));
    reg_write(A_COUNT_BLOCK, 32'h0);
    reg_read(A_COUNT_BLOCK, value);
    check("BLOCK_COUNTS cleared by a write of 0", value[15:0] == 0, $sformatf("read %08x", value));
  endtask

  // Register reads at the 25 MHz SCK that the specification allows, each
  // frame started at a random phase of the processing clock.
  task automatic scenario_registers_fast();
    logic [31:0] value, values[$];
    logic [31:0] page[$];
    int          wrong, reads;

    stop_adc();
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    wrong = 0;
    reads = 0;
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(0, 99) * 0.1);
      raw_read(A_ID, 1, 40.0, values);
      reads++;
      if (values[0] != ID_VALUE) wrong++;
    end
    check("ID read at 25 MHz from every clock phase", wrong == 0, $sformatf("%0d of %0d wrong", wrong, reads));

    for (int i = 0; i < 7; i++) page.push_back(32'h1357_9BDF ^ (32'h1111_1111 * i));
    reg_write_burst(A_SRC_MAC_LO, page);
    wrong = 0;
    for (int i = 0; i < 10; i++) begin
      #($urandom_range(0, 99) * 0.1);
      raw_read(A_SRC_MAC_LO, 7, 40.0, values);
      foreach (values[k])
        if (values[k] != (page[k] & (k == 1 || k == 3 ? 32'h0000_FFFF : 32'hFFFF_FFFF))) wrong++;
    end
    check("burst reads at 25 MHz", wrong == 0, $sformatf("%0d of 70 words wrong", wrong));
  endtask

  task automatic scenario_xcheck();
    logic [31:0] value;
    xcheck_plant = $test$plusargs("plant_xcheck");
    begin
      string dump_path;
      if ($value$plusargs("dump=%s", dump_path)) dump_fd = $fopen(dump_path, "w");
    end
    while ($realtime < 20000.0) #100;
    after_reset = 1;
    signing = 1;
    program_ethernet();
    reg_read(A_ID, value);
    reg_read(A_STATUS, value);
    while ($realtime < 100000.0) #100;
    signing = 0;
    $display("control signature %08x", control_signature);
    check("control outputs known after reset", unknown_controls == 0);
  endtask

  // motion compensation faults

  task automatic read_motion(output logic [31:0] regs[$]);
    reg_read_burst(A_MOTION_QUEUE, 7, regs);
    note($sformatf("motion registers %08x %08x %08x %08x %08x %08x %08x",
                   regs[0], regs[1], regs[2], regs[3], regs[4], regs[5], regs[6]));
  endtask

  // sums of sweeps 0 to sweeps - 1 seen and right, none after them
  function automatic void check_sums(input int number, input int sweeps);
`ifndef NETLIST
    int seen, after;
    seen = 0;
    after = 0;
    for (int m = 0; m < N_A; m++)
      if (sum_seen.exists(record_key(number, m))) begin
        if (m < sweeps) seen++;
        else after++;
      end
    check($sformatf("block %0d sums match the model in sweeps 0 to %0d and no later", number, sweeps - 1),
          seen == sweeps && after == 0 && sum_errors.exists(number) && sum_errors[number] == 0,
          $sformatf("%0d of %0d sweeps, %0d later, %0d wrong", seen, sweeps, after,
                    sum_errors.exists(number) ? sum_errors[number] : 0));
`endif
  endfunction

  function automatic int refusals_of(input int cause, input int number);
    int count;
    count = 0;
    foreach (record_refusals[i])
      if (record_refusals[i][27:24] == 4'(cause) && record_refusals[i][16] && record_refusals[i][15:0] == 16'(number))
        count++;
    return count;
  endfunction

  // Trigger fault in the middle of a compensated block, with the queue as
  // far ahead as the port allows. The records of F are sent early, because
  // at the reduced size a record frame outlasts a sweep.
  task automatic scenario_mc_trigger_fault();
    int          k0, fault, F;
    logic [31:0] queue, events, regs[$];
    F = first_image;
    motion_plain = 0;
    send_early(F, 20);
    if (plant == "fault_drop") record_skip[record_key(F, 40)] = 1;
    bring_up();
    start_blocks('{0, 1}, k0);
    expect_block[F] = -1;
    expect_cause[F] = VC_CAPTURE + 3;
    fault = k0 + N_A / 2;
    adc.drop_sweep = fault;
    note($sformatf("trigger of stream sweep %0d (sweep %0d of block %0d) left out", fault, N_A / 2, F));

    while (current_sweep() < fault - 1) #100;
    reg_read(A_MOTION_QUEUE, queue);
    check("queue at least 56 records ahead at the trigger fault", queue[6:0] >= 56,
          $sformatf("%0d held in sweep %0d", queue[6:0], current_sweep() - k0));
    wait_image(F + 1, timeout_us);

    read_motion(regs);
    reg_read(A_EVENTS, events);
    check("records of the voided block dropped and counted",
          regs[4] == 32'(N_A / 2) && events[EB_RECORD_DROP], $sformatf("MOTION_UNUSED %08x, events %03x", regs[4], events[11:0]));
    check("records used before the fault and in the next block", int'(regs[0][31:16]) == N_A / 2 + N_A,
          $sformatf("%0d used", regs[0][31:16]));
    check("record queue empty", regs[0][6:0] == 0, $sformatf("%0d held", regs[0][6:0]));
    check("no record void, refusal, stale record or long frame counted",
          regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("041h to 046h %08x %08x %08x %08x %08x %08x", regs[1], regs[2], regs[3], regs[4], regs[5], regs[6]));
    check("no record event", record_miss_sweep.size() == 0 && record_refusals.size() == 0,
          $sformatf("%0d kind 8, %0d kind 9", record_miss_sweep.size(), record_refusals.size()));
    check_sums(F, N_A / 2);
    check_sums(F + 1, N_A);
  endtask

  // A whole table set in 16-line bursts between the records of block F,
  // before F starts, since the records alone fill the port at this size.
  int  burst_records = 0;
  real burst_start = 0.0, burst_end = 0.0;

  task automatic load_beside_records(input int number);
    logic [31:0] value;
    int          sent_first;
    while (!records_sent.exists(number - 1)) #1000;
    do begin
      reg_read(A_STATUS, value);
      if (!value[S_TABLE_FREE]) #(SWEEP_NS);
    end while (!value[S_TABLE_FREE]);
    table_fill = int'(value[S_TABLE_FILL]);
    sent_first = records_sent[number - 1];
    burst_start = $realtime;
    load_tables(number, geometry_vector[number], 1);
    burst_end = $realtime;
    burst_records = records_sent[number - 1] - sent_first;
    table_next = number + 1;
    table_hold = -1;
  endtask

  task automatic scenario_mc_tables_burst();
    int          k0, F;
    logic [31:0] regs[$];
    F = first_image;
    motion_plain = 0;
    table_hold = F + 1;
    send_early(F, 240);
    bring_up();
    fork load_beside_records(F + 1); join_none
    start_blocks('{0, 1}, k0);
    wait_image(F + 1, timeout_us);

    check($sformatf("table set of block %0d loaded in %0d-word bursts between records", F + 1, 4 * table_burst_lines),
          burst_end > burst_start && burst_records >= TABLE_LINES / table_burst_lines - 1,
          $sformatf("%0.1f us, %0d records of block %0d between its bursts, longest frame %0d words",
                    (burst_end - burst_start) / 1000.0, burst_records, F, limited_largest));
    read_motion(regs);
    check("every record used", int'(regs[0][31:16]) == 2 * N_A && regs[0][6:0] == 0,
          $sformatf("%0d used, %0d held", regs[0][31:16], regs[0][6:0]));
    check("no record void, refusal, stale record or long frame counted",
          regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[4] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("041h to 046h %08x %08x %08x %08x %08x %08x", regs[1], regs[2], regs[3], regs[4], regs[5], regs[6]));
    check("no record event", record_miss_sweep.size() == 0 && record_refusals.size() == 0,
          $sformatf("%0d kind 8, %0d kind 9", record_miss_sweep.size(), record_refusals.size()));
    check_sums(F, N_A);
    check_sums(F + 1, N_A);
  endtask

  // Frames around the 1,024-word limit, without blocks. A read from FC00h
  // wraps to ID at its 1,025th word, which shows whether the frame was cut.
  task automatic scenario_mc_frame_limit();
    logic [31:0] value, rx[$], regs[$];
    stop_adc();
    bring_up();
    reg_read(A_MOTION_QUEUE, value);
    check("no frame limit without compensation", value[MQ_LIMIT] == 1'b0, $sformatf("MOTION_QUEUE %08x", value));
    reg_read_burst(16'hFC00, FRAME_LIMIT + 1, rx);
    check("1,025-word frame whole without the limit", rx.size() == FRAME_LIMIT + 1 && rx[FRAME_LIMIT] == ID_VALUE,
          $sformatf("last word %08x", rx[rx.size() - 1]));

    // an RVP part committed with compensation sets the limit
    rvp_motion[3] = 1;
    load_rvp(3, 0);
    reg_read(A_MOTION_QUEUE, value);
    check("frame limit in force with a compensated part committed", value[MQ_LIMIT] == 1'b1,
          $sformatf("MOTION_QUEUE %08x", value));
    reg_read_burst(16'hFC01, FRAME_LIMIT, rx);
    check("1,024-word frame whole under the limit", rx.size() == FRAME_LIMIT && rx[FRAME_LIMIT - 1] == ID_VALUE,
          $sformatf("last word %08x", rx[rx.size() - 1]));
    reg_read_burst(16'hFC00, plant == "frame_limit" ? FRAME_LIMIT : FRAME_LIMIT + 1, rx);
    #20us;
    reg_read(A_LAST_EVENT, value);
    check("1,025-word frame cut and reported",
          rx.size() == FRAME_LIMIT + 1 && rx[FRAME_LIMIT] == 0 && value == {4'(EV_RECORD_REFUSED), 4'd3, 8'd0, 16'hFC00}
          && record_refusals.size() == 1 && record_refusals[0] == value,
          $sformatf("%0d words, last %08x, LAST_EVENT %08x, %0d kind 9 datagrams", rx.size(), rx[rx.size() - 1], value,
                    record_refusals.size()));
    reg_read(A_ID, value);
    check("next frame taken after the cut", value == ID_VALUE, $sformatf("read %08x", value));
    read_motion(regs);
    check("frame over the limit counted", regs[5] == 1 && regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[4] == 0,
          $sformatf("041h to 045h %08x %08x %08x %08x %08x", regs[1], regs[2], regs[3], regs[4], regs[5]));
  endtask

  // compensation on, off and on again, records sent for every block
  task automatic scenario_mc_toggle();
    int k0, F;
    F = first_image;
    send_early(F, 20);
    bring_up();
    start_blocks('{0, 1, 2}, k0);
    wait_image(F + 2, timeout_us);
  endtask

  // A record missing in F, F+1 good, and an s2 sum out of range in F+2 at
  // sweep 62 with no record behind it, so that nothing else is dropped.
  task automatic scenario_mc_faults_void();
    int            k0, F, miss;
    logic [31:0]   events, regs[$];
    logic [39:0]   b2;
    record_words_t words;
    real           deadline;
    F = first_image;
    motion_plain = 0;
    send_early(F, 20);
    miss = plant == "miss_sweep" ? 19 : 20;
    record_skip[record_key(F, miss)] = 1;
    b2 = vec_rvp[2][2 * COEF_W +: COEF_W];
    if (b2 == 0) $fatal(1, "b2 of vector block 2 is 0, no r2 can take the sum out of range");
    words = vec_records[2][62];
    words[2 * COEF_W +: COEF_W] = b2[39] ? 40'h80_0000_0000 : 40'h7F_FFFF_FFFF;
    record_replace[record_key(F + 2, 62)] = record_frame(F + 2, 62, words);
    record_skip[record_key(F + 2, 63)] = 1;
    bring_up();
    start_blocks('{0, 1, 2}, k0);
    expect_block[F] = -1;
    expect_cause[F] = VC_RECORD;
    expect_block[F + 2] = -1;
    expect_cause[F + 2] = VC_RECORD;

    // clear the dropped-record flag of F's records once F+2 runs
    while (current_sweep() < k0 + 2 * N_A + 4) #1000;
    reg_write(A_EVENTS, 32'(1 << EB_RECORD_DROP));
    wait_image(F + 1, timeout_us);
    deadline = $realtime + 1.0e6;
    while (!record_miss_sweep.exists(F + 2) && $realtime < deadline) #1000;
    reg_read(A_EVENTS, events);
    read_motion(regs);

    check($sformatf("kind 8 word of block %0d names sweep 20", F),
          record_miss_sweep.exists(F) && record_miss_sweep[F] == 20,
          record_miss_sweep.exists(F) ? $sformatf("sweep %0d", record_miss_sweep[F]) : "no kind 8 word");
    check($sformatf("kind 8 word of block %0d names sweep 62", F + 2),
          record_miss_sweep.exists(F + 2) && record_miss_sweep[F + 2] == 62,
          record_miss_sweep.exists(F + 2) ? $sformatf("sweep %0d", record_miss_sweep[F + 2]) : "no kind 8 word");
    check("blocks voided at a record deadline counted, one for the s2 sum", regs[1] == {16'd1, 16'd2},
          $sformatf("MOTION_VOIDS %08x", regs[1]));
    check("last record void names the s2 sum", regs[6] == {1'b1, 5'd0, 10'd62, 16'(F + 2)},
          $sformatf("MOTION_LAST %08x", regs[6]));
    check("records of the voided block dropped and counted", regs[4] == 32'(N_A - 21),
          $sformatf("MOTION_UNUSED %08x", regs[4]));
    check("s2 record sets no dropped-record flag", events[EB_RECORD_DROP] == 1'b0, $sformatf("events %03x", events[11:0]));
    check("records used", int'(regs[0][31:16]) == 20 + N_A + 62 && regs[0][6:0] == 0,
          $sformatf("%0d used, %0d held", regs[0][31:16], regs[0][6:0]));
    check("no stale, refused or long frame counted", regs[2] == 0 && regs[3] == 0 && regs[5] == 0,
          $sformatf("042h %08x, 043h %08x, 045h %08x", regs[2], regs[3], regs[5]));
    check("no kind 9 word", record_refusals.size() == 0, $sformatf("%0d", record_refusals.size()));
    check_sums(F, 20);
    check_sums(F + 1, N_A);
    check_sums(F + 2, 62);
  endtask

  // The record of sweep 20 of F scheduled three sweeps after its sweep's
  // trigger, after its deadline (the check prints by how much, since the
  // feeder may already trail its schedule), and F's later records not sent,
  // as from a payload computer that stalled:
  // at the reduced size a record frame (7.5 us) outlasts a sweep (6.4 us), so
  // a backlog of F's records would also make F+1's late. F is voided at the
  // deadline of sweep 20, the late record is dropped as a record of a voided
  // block, and F+1 is compensated and good. The feeder then trails its
  // schedule by 22 sweeps and loses 1.1 us a record, so a third block's
  // records would be late too.
  task automatic scenario_mc_record_late();
    int          k0, F, late_key;
    logic [31:0] events, regs[$];
    real         due;
    F = first_image;
    motion_plain = 0;
    send_early(F, 20);
    late_key = record_key(F, 20);
    // the feeder sends record m of F at the trigger of stream sweep
    // m - record_lead - 20 plus its delay
    if (plant != "record_late") record_delay[late_key] = real'(record_lead + 20 + 3) * SWEEP_NS;
    for (int m = 21; m < N_A; m++) record_skip[record_key(F, m)] = 1;
    bring_up();
    start_blocks('{0, 1}, k0);
    expect_block[F] = -1;
    expect_cause[F] = VC_RECORD;
    wait_image(F + 1, timeout_us);

    due = record_deadline(k0 + 20);
    check($sformatf("record of block %0d sweep 20 sent after its deadline", F),
          record_sent_at.exists(late_key) && record_sent_at[late_key] > due,
          record_sent_at.exists(late_key) ? $sformatf("frame ended %0.2f us after the deadline",
                                                      (record_sent_at[late_key] - due) / 1000.0) : "not sent");
    read_motion(regs);
    reg_read(A_EVENTS, events);
    check($sformatf("kind 8 word of block %0d names sweep 20", F),
          record_miss_sweep.exists(F) && record_miss_sweep[F] == 20,
          record_miss_sweep.exists(F) ? $sformatf("sweep %0d", record_miss_sweep[F]) : "no kind 8 word");
    check("one block voided at a record deadline", regs[1] == {16'd0, 16'd1}, $sformatf("MOTION_VOIDS %08x", regs[1]));
    check("last record void names the block and sweep", regs[6] == {1'b0, 5'd0, 10'd20, 16'(F)},
          $sformatf("MOTION_LAST %08x", regs[6]));
    check("late record dropped as a record of a voided block",
          regs[4] == 32'd1 && events[EB_RECORD_DROP], $sformatf("MOTION_UNUSED %08x, events %03x", regs[4], events[11:0]));
    check("records used", int'(regs[0][31:16]) == 20 + N_A && regs[0][6:0] == 0,
          $sformatf("%0d used, %0d held", regs[0][31:16], regs[0][6:0]));
    check("no stale, refused or long frame counted", regs[2] == 0 && regs[3] == 0 && regs[5] == 0,
          $sformatf("042h %08x, 043h %08x, 045h %08x", regs[2], regs[3], regs[5]));
    check("no kind 9 word", record_refusals.size() == 0, $sformatf("%0d", record_refusals.size()));
    check_sums(F, 20);
    check_sums(F + 1, N_A);
  endtask

  // F with a duplicate, a stale and a cut record, F+1 plain and sent no
  // records, and F+2's records queued during F+1 until one is refused.
  task automatic scenario_mc_faults_queue();
    int          k0, F;
    logic [31:0] events, regs[$], during[$];
    real         deadline;
    int          sweep_seen;
    F = first_image;
    motion_plain = 0;
    if (plant != "duplicate") record_copies[record_key(F, 10)] = 2;
    record_before[record_key(F, 30)] = record_frame(F, 3, vec_records[0][3]);
    record_before_words[record_key(F, 30)] = 5;
    record_before[record_key(F, 40)] = record_frame(F, 40, vec_records[0][40]);
    record_before_words[record_key(F, 40)] = 3;
    feed_block_off[F + 1] = 1;
    send_early(F + 2, 35);
    record_copies[record_key(F + 2, N_A - 1)] = 2;
    bring_up();
    start_blocks('{0, 1, 2}, k0);

    // the queue while F+1 runs, after the refusal
    deadline = $realtime + 3.0e6;
    while (!(records_sent.exists(F + 2) && records_sent[F + 2] == N_A + 1) && $realtime < deadline) #1000;
    sweep_seen = current_sweep() - k0;
    read_motion(during);
    check($sformatf("records of block %0d held while block %0d runs", F + 2, F + 1),
          during[0][6:0] == N_A && during[4] == 0 && sweep_seen >= N_A && sweep_seen < 2 * N_A,
          $sformatf("%0d held in stream sweep %0d of the blocks, MOTION_UNUSED %08x", during[0][6:0], sweep_seen, during[4]));
    wait_image(F + 2, timeout_us);

    read_motion(regs);
    reg_read(A_EVENTS, events);
    check("duplicate and stale records counted", regs[3] == {16'd1, 16'd1}, $sformatf("MOTION_STALE %08x", regs[3]));
    check("cut record and refused record counted", regs[2] == {16'd1, 16'd1}, $sformatf("MOTION_REFUSED %08x", regs[2]));
    check($sformatf("kind 9 word for the cut record of block %0d", F), refusals_of(2, F) == 1,
          $sformatf("%0d kind 9 words", record_refusals.size()));
    check($sformatf("kind 9 word for the refused record of block %0d", F + 2), refusals_of(1, F + 2) == 1,
          $sformatf("%0d kind 9 words", record_refusals.size()));
    check("no other kind 9 word", record_refusals.size() == 2, $sformatf("%0d", record_refusals.size()));
    check("records used", int'(regs[0][31:16]) == 2 * N_A && regs[0][6:0] == 0,
          $sformatf("%0d used, %0d held", regs[0][31:16], regs[0][6:0]));
    check("no record void, unused record or long frame counted", regs[1] == 0 && regs[4] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("041h %08x, 044h %08x, 045h %08x, 046h %08x", regs[1], regs[4], regs[5], regs[6]));
    check("dropped-record flag", events[EB_RECORD_DROP] == 1'b1, $sformatf("events %03x", events[11:0]));
    check("no kind 8 word", record_miss_sweep.size() == 0, $sformatf("%0d", record_miss_sweep.size()));
    check_sums(F, N_A);
    check_sums(F + 2, N_A);
`ifndef NETLIST
    check("no sum formed for the block without compensation", sum_unexpected == 0, $sformatf("%0d entries", sum_unexpected));
`endif
  endtask

`ifndef NETLIST
  // A processing reset at a time of the testbench's choosing, entered where
  // the CONTROL request enters the oscillator stretch, so that it can meet
  // an open record frame. A frame cannot carry both.
  real pulse_time = 0.0;
  real release_time = 0.0;

  real cs_fall_time = 0.0;

  always @(negedge dut.rst_proc) release_time = $realtime;
  always @(negedge spi_cs_n_pin) cs_fall_time = $realtime;

  task automatic pulse_proc_reset();
    @(negedge osc_25m);
    pulse_time = $realtime;
    force dut.u_clock_reset.proc_request = 1'b1;
    @(negedge osc_25m);
    release dut.u_clock_reset.proc_request;
  endtask

  // one record frame on the pins, CS falling at the call
  task automatic raw_record(input int number, input int sweep, input int vector, output real cs_time);
    logic [255:0] bits, sampled;
    logic [159:0] record;
    record = record_frame(number, sweep, vec_records[vector][sweep]);
    bits = '0;
    bits[183:0] = {SPI_WRITE, A_RECORD_WINDOW, record[31:0], record[63:32], record[95:64], record[127:96],
                   record[159:128]};
    raw_frame(bits, 184, 40.0, sampled);
    cs_time = cs_fall_time;
  endtask

  task automatic scenario_mc_reset();
    int          k1, length_ns;
    real         cs_time, hold_ns;
    logic [31:0] value, regs[$];
    logic [159:0] record;
    motion_plain = 0;
    bring_up();

    // block 1 compensated, with all its records queued
    rvp_motion[1] = 1;
    record_vector[1] = 0;
    record_tag_number[1] = 1;
    load_rvp(1, 0);
    set_control(C_ENABLE, 1);
    for (int m = 0; m < N_A; m++) begin
      logic [31:0] values[$];
      record = record_frame(1, m, vec_records[0][m]);
      values.delete();
      for (int w = 0; w < 5; w++) values.push_back(record[32 * w +: 32]);
      reg_write_burst(A_RECORD_WINDOW, values);
    end
    do @(posedge dut.clk_proc); while (!(dut.slot && dut.slot_number == 16'd1 && dut.slot_armed));
    #(10 * SWEEP_NS);
    reg_read(A_MOTION_QUEUE, value);
    check("block 1 compensated with records queued before the reset",
          value[31:16] >= 8 && value[6:0] >= 48 && sum_errors.exists(1) && sum_errors[1] == 0,
          $sformatf("MOTION_QUEUE %08x, %0d sums checked", value, sum_checked.exists(1) ? sum_checked[1] : 0));

    // reset in the middle of a record frame
    geometry_stop = 1;
    excuse_begin();
    fork
      raw_record(1, 60, 0, cs_time);
      begin
        #3000;
        pulse_proc_reset();
      end
    join
    hold_ns = release_time - pulse_time;
    note($sformatf("processing reset held %0.0f ns from the request, record frame from %0.0f ns before it to %0.0f ns after",
                   hold_ns, pulse_time - cs_time, cs_time + 7440.0 - release_time));
    read_motion(regs);
    check("reset in a record frame empties the queue and commits nothing",
          regs[0] == 0 && regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[4] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("040h to 046h %08x %08x %08x %08x %08x %08x %08x", regs[0], regs[1], regs[2], regs[3], regs[4],
                    regs[5], regs[6]));

    // a record frame that begins in the reset, its first SCK edge after it
    pulse_proc_reset();
    #(pulse_time + hold_ns - 30.0 - $realtime);
    raw_record(4, 0, 1, cs_time);
    read_motion(regs);
    check("record frame begun in the processing reset ignored",
          cs_time < release_time && regs[0] == 0 && regs[2] == 0,
          $sformatf("CS fell %0.0f ns before the reset ended, MOTION_QUEUE %08x, MOTION_REFUSED %08x",
                    release_time - cs_time, regs[0], regs[2]));

    // the record of sweep 0 of the next compensated block, in the first cycle after the reset
    pulse_proc_reset();
    #(pulse_time + hold_ns + (plant == "reset_record" ? -1000.0 : 1.0) - $realtime);
    raw_record(4, 0, 1, cs_time);
    read_motion(regs);
    check("record written in the first cycle after the reset taken",
          cs_time >= release_time && cs_time < release_time + 10.0 && regs[0] == 32'd1 && regs[2] == 0,
          $sformatf("CS fell %0.0f ns after the reset ended, MOTION_QUEUE %08x, MOTION_REFUSED %08x",
                    cs_time - release_time, regs[0], regs[2]));

    // start again from block 0, block 4 compensated from that record on
    clear_expectations();
    program_ethernet();
    excuse_end();
    reg_write(A_WINDOW, {14'd0, 2'd1, 4'd0, vec_window[0]});
    reg_write(A_IRQ_ENABLE, 32'(1 << EV_VOIDED));
    foreach (held_valid[i, j]) held_valid[i][j] = 0;
    first_image = 4;
    record_skip[record_key(4, 0)] = 1;
    start_blocks('{1}, k1);
    wait_image(4, timeout_us);

    read_motion(regs);
    check("every record of block 4 used, the first-cycle one too", int'(regs[0][31:16]) == N_A && regs[0][6:0] == 0,
          $sformatf("%0d used, %0d held", regs[0][31:16], regs[0][6:0]));
    check("no record fault counted after the reset",
          regs[1] == 0 && regs[2] == 0 && regs[3] == 0 && regs[4] == 0 && regs[5] == 0 && regs[6] == 0,
          $sformatf("041h to 046h %08x %08x %08x %08x %08x %08x", regs[1], regs[2], regs[3], regs[4], regs[5], regs[6]));
    check("no record event", record_miss_sweep.size() == 0 && record_refusals.size() == 0,
          $sformatf("%0d kind 8, %0d kind 9", record_miss_sweep.size(), record_refusals.size()));
    check_sums(4, N_A);
  endtask
`endif

`ifdef SRAM_IDLE
  `include "sram_idle.svh"

`endif
  // main

  initial begin
    real start_wall;
    int  rise;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("blocks=%d", block_count));
    void'($value$plusargs("fault=%d", fault_kind));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("domain=%s", reset_domain));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("ready_skew_ns=%f", ready_skew));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("trigger=%s", trigger_kind));
    void'($value$plusargs("geometry=%s", geometry_case));
    void'($value$plusargs("case=%s", after_arm_case));
    probe_anchor = $test$plusargs("probe_anchor");
    void'($value$plusargs("first_image=%d", first_image));
    feed_records = scenario == "motion" || $test$plusargs("feed_records");
    void'($value$plusargs("record_lead=%d", record_lead));
    begin
      int words;
      if ($value$plusargs("table_burst=%d", words)) table_burst_lines = words / 4;
    end
    // Poll STATUS at most every 50 us beside the records, because a poll
    // every reduced sweep takes 40% of the port.
    if (feed_records && geometry_poll_ns < 50000.0) geometry_poll_ns = 50000.0;
    // A rise in the next word moves sample 0 and the samples behind it.
    if ($value$plusargs("rise_bit=%d", rise)) begin
      adc.rise_bit = rise;
      repeat (rise / 6) adc.push(12'h000, 12'h000);
    end
`ifndef NETLIST
    trace = $test$plusargs("trace");
`endif
    void'($urandom(seed));
    $display("scenario %s, vectors %s, seed %0d", scenario, vector_dir, seed);

    case (scenario)
      "basic", "motion":                         vectors_needed = block_count;
      "drift", "trigger", "parity", "phy_reset", "sram_eye": vectors_needed = 2;
      "xcheck", "registers", "registers_fast", "mdio", "adc_port", "flash", "mc_frame_limit": vectors_needed = 0;
      "resets", "geometry", "clock_loss":        vectors_needed = 4;
      "trigger_outage":                          vectors_needed = 5;
      default:                                   vectors_needed = 3;
    endcase
    if (block_count > MAX_BLOCKS - 1) $fatal(1, "at most %0d blocks", MAX_BLOCKS - 1);
    for (int b = 0; b < vectors_needed; b++) begin
      if (!file_exists(block_path(b, "image_h.hex"))) begin
        $display("FAIL vectors: %s missing", block_path(b, "image_h.hex"));
        $display("0 passed, 1 failed");
        $finish;
      end
      load_vectors(b);
    end
    if (vectors_needed > 0) note($sformatf("%0d vector blocks loaded", vectors_needed));

    // plants that show each check can fail
    if (plant == "image") image_corrupt = FIRST_IMAGE;
    if (plant == "header") expected_port = DST_PORT + 1;
    if (plant == "id") expected_id = ID_VALUE ^ 32'h1;
    if (plant == "counter") voids_before_count = -1;
    if (plant == "record") record_xor[record_key(first_image, N_A / 2)] = 160'(1) << 63;
`ifndef NETLIST
    if (plant == "sum") sum_wrong_record = 1;
`endif
`ifndef NETLIST
    if (plant == "lockstep") fork begin #60us; plant_lockstep(); end join_none
`endif

    case (scenario)
      "basic":         scenario_basic();
      "capture_fault": scenario_capture_fault();
      "resets":        scenario_resets();
      "drift":          scenario_drift();
      "xcheck":         scenario_xcheck();
      "registers":      scenario_registers();
      "registers_fast": scenario_registers_fast();
      "trigger":        scenario_trigger();
      "geometry":       scenario_geometry();
      "parity":         scenario_parity();
      "sram_eye":       scenario_sram_eye();
`ifndef NETLIST
      "overrun":        scenario_overrun();
`endif
      "phy_reset":      scenario_phy_reset();
      "mdio":           scenario_mdio();
      "adc_port":       scenario_adc_port();
      "flash":          scenario_flash();
      "trigger_outage": scenario_trigger_outage();
      "clock_loss":     scenario_clock_loss();
      "after_arm":      scenario_after_arm();
      "trigger_bits":   scenario_trigger_bits();
      "motion":         scenario_motion();
      "mc_trigger_fault": scenario_mc_trigger_fault();
      "mc_tables_burst":  scenario_mc_tables_burst();
      "mc_frame_limit":   scenario_mc_frame_limit();
      "mc_toggle":        scenario_mc_toggle();
      "mc_faults_void":   scenario_mc_faults_void();
      "mc_record_late":   scenario_mc_record_late();
      "mc_faults_queue":  scenario_mc_faults_queue();
`ifndef NETLIST
      "mc_reset":         scenario_mc_reset();
`endif
      default:         $fatal(1, "unknown scenario %s", scenario);
    endcase
    if (probe_anchor)
      check("sample 0 judged at every planned block start", anchors_judged == vectors_needed,
            $sformatf("%0d judged, %0d planned", anchors_judged, vectors_needed));
    finish_run();
  end

  // end the run on the watchdog as well
  initial begin
    #1ns;
    #(timeout_us * 1000.0 + 100000.0);
    note("scenario timed out");
    finish_run();
  end

  bit finishing = 0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    if (!(scenario inside {"xcheck", "registers", "registers_fast", "mdio", "adc_port", "flash", "mc_frame_limit"})) begin
      // let trailing events arrive
      #(4 * SWEEP_NS);
      geometry_stop = 1;
      final_checks();
    end
`ifdef SRAM_IDLE
    idle_final();
`endif
    if ($test$plusargs("fail_check")) check("planted failure for the run script", 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
