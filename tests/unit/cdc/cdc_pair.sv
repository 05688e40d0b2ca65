// Two-clock crossing test design

module cdc_pair #(
  parameter int FAULT = 0
) (
  input  logic       osc_25m,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_mode,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic [3:0] out_count,
  output logic       out_event,
  output logic       out_mode,
  output logic       out_fault
);

  // PLL, 100 MHz and 160 MHz
  logic clk_a, clk_b, locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_25m), .CLKFB(clk_a),
    .CLKOP(clk_a), .CLKOS(clk_b), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(locked), .INTLOCK(), .REFCLK()
  );

  // domain resets
  logic rst_a, rst_b;

  reset_sync u_rst_a (.clk(clk_a), .arst(~locked), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(~locked), .rst(rst_b));

  // input registers, domain A
  logic       valid_a, mode_a;
  logic [7:0] data_a;
  logic [3:0] count_a;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      valid_a <= 1'b0;
      data_a  <= '0;
      mode_a  <= 1'b0;
      count_a <= '0;
    end else begin
      valid_a <= in_valid;
      data_a  <= in_data;
      mode_a  <= in_mode;
      if (in_valid) count_a <= count_a + 1'b1;
    end

  // samples from A to B
  logic fifo_ready;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(valid_a), .wr_ready(fifo_ready),
    .wr_data(data_a), .wr_level(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(out_valid), .rd_ready(1'b1),
    .rd_data(out_data), .rd_level()
  );

  // level, event and Gray count from A to B
  logic [3:0] gray_a, gray_b;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) gray_a <= '0;
    else       gray_a <= count_a ^ (count_a >> 1);

  sync_bit u_mode (.clk(clk_b), .rst(rst_b), .in(mode_a), .out(out_mode));
  sync_bit #(.WIDTH(4)) u_count (.clk(clk_b), .rst(rst_b), .in(gray_a), .out(gray_b));
  sync_pulse u_event (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(valid_a & ~fifo_ready),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(out_event)
  );

  // count snapshot from A to B, four-phase handshake
  logic       request_a, request_b, ack_a, ack_b;
  logic [3:0] held_a, taken_b;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a)                     request_a <= 1'b0;
    else if (!request_a && !ack_a) request_a <= 1'b1;
    else if (ack_a)                request_a <= 1'b0;

  always_ff @(posedge clk_a)
    if (!request_a && !ack_a) held_a <= count_a;

  sync_bit u_request (.clk(clk_b), .rst(rst_b), .in(request_a), .out(request_b));
  sync_bit u_ack (.clk(clk_a), .rst(rst_a), .in(ack_b), .out(ack_a));

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) ack_b <= 1'b0;
    else       ack_b <= request_b;

  always_ff @(posedge clk_b)
    if (request_b && !ack_b) taken_b <= held_a;

  always_ff @(posedge clk_b) out_count <= gray_b ^ taken_b;

  // local reset copy in B, asserted from a register in A
  logic rst_hold_b, rst_local_b, flag_b;

  reset_sync u_rst_hold (.clk(clk_b), .arst(mode_a), .rst(rst_hold_b));
  reset_local u_local (.clk(clk_b), .arst(mode_a), .rst_in(FAULT == 7 ? rst_b : rst_hold_b), .rst(rst_local_b));

  always_ff @(posedge clk_b or posedge rst_local_b)
    if (rst_local_b) flag_b <= 1'b0;
    else             flag_b <= 1'b1;

  // planted faults
  logic fault_b;

  if (FAULT == 1) begin : g_direct
    // data bit taken straight into B
    always_ff @(posedge clk_b) fault_b <= data_a[0];
  end else if (FAULT == 2) begin : g_config
    // quasi-static bus through a plain register
    logic [3:0] config_b;
    always_ff @(posedge clk_b) config_b <= count_a;
    assign fault_b = ^config_b;
  end else if (FAULT == 3) begin : g_logic
    // logic ahead of a synchronizer
    sync_bit u_sync (.clk(clk_b), .rst(rst_b), .in(valid_a & mode_a), .out(fault_b));
  end else if (FAULT == 4) begin : g_reset
    // reset from domain A on a domain B register
    always_ff @(posedge clk_b or posedge rst_a)
      if (rst_a) fault_b <= 1'b0;
      else       fault_b <= ~fault_b;
  end else if (FAULT == 5) begin : g_local
    // two plain registers instead of sync_bit
    logic stage;
    always_ff @(posedge clk_b) stage <= mode_a;
    always_ff @(posedge clk_b) fault_b <= stage ^ out_mode;
  end else if (FAULT == 6) begin : g_copy
    // bus copied under a synchronized enable, with no acknowledge
    logic [3:0] copy_b;
    always_ff @(posedge clk_b) if (!out_mode) copy_b <= count_a;
    assign fault_b = ^copy_b;
  end else begin : g_none
    assign fault_b = 1'b0;
  end

  assign out_fault = fault_b ^ flag_b;

endmodule
