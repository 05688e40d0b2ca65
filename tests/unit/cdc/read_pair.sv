// Read capture crossing test design

module read_pair (
  input  logic       osc_25m,
  input  logic       clk_ret,
  input  logic [7:0] in_dq,
  output logic [7:0] out_data,
  output logic       out_started
);

  // PLL, 160 MHz on CLKOS
  logic clk_feedback, clk_sram, locked;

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
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_25m), .CLKFB(clk_feedback),
    .CLKOP(clk_feedback), .CLKOS(clk_sram), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(locked), .INTLOCK(), .REFCLK()
  );

  logic rst_sram;

  reset_sync u_rst (.clk(clk_sram), .arst(~locked), .rst(rst_sram));

  // capture flops, named as in sram_pins
  logic [7:0] captured;

  for (genvar i = 0; i < 8; i++) begin : g_dq
    (* keep *) logic read_capture;

    always_ff @(negedge clk_ret)
      read_capture <= in_dq[i];

    assign captured[i] = read_capture;
  end

  sram_read_fifo #(.WIDTH(8), .GROUP_W(4)) u_read_fifo (
    .clk_return(clk_ret), .in_data(captured),
    .clk(clk_sram), .rst(rst_sram), .read_data(out_data), .started(out_started)
  );

endmodule
