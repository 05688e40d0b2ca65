// Clocks and domain resets

module clock_reset (
  input  logic osc_25m,

  // requests from the register file, processing domain
  input  logic sram_reset,
  input  logic eth_reset,
  input  logic proc_reset_req,

  output logic clk_proc,
  output logic clk_sram,
  output logic clk_eth,
  output logic clk_eth90,
  output logic rst_proc,
  output logic rst_power,       // processing clock, power-up and lock loss only
  output logic rst_sram,
  output logic rst_eth,
  output logic sram_arst,       // raw SRAM reset, for local synchronizers
  output logic proc_arst,       // raw processing reset, for local releases
  output logic plls_locked
);

  logic lock_a, lock_b;

  // PLL A, VCO 800 MHz: processing 100 MHz, SRAM 160 MHz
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
  ) u_pll_a (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_25m), .CLKFB(clk_proc),
    .CLKOP(clk_proc), .CLKOS(clk_sram), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(lock_a), .INTLOCK(), .REFCLK()
  );

  // PLL B, VCO 625 MHz: Ethernet 125 MHz and its 90 degree copy
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) u_pll_b (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_25m), .CLKFB(clk_eth),
    .CLKOP(clk_eth), .CLKOS(clk_eth90), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(lock_b), .INTLOCK(), .REFCLK()
  );

  assign plls_locked = lock_a & lock_b;

  // power-on delay on the oscillator, never reset
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic       power_on = 1'b1;
  logic [5:0] proc_stretch = '0;
  logic       proc_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_25m)
    if (power_on) begin
      power_on_count <= power_on_count + 1'b1;
      power_on       <= ~&power_on_count;
    end

  // Stretch the processing reset request on the oscillator clock, because the
  // request's own register clears as soon as the processing reset asserts.
  logic       proc_request, power_on_proc;

  reset_sync u_power_on_proc (.clk(clk_proc), .arst(power_on), .rst(power_on_proc));

  sync_pulse u_proc_request (
    .src_clk(clk_proc), .src_rst(power_on_proc), .src_pulse(proc_reset_req),
    .dst_clk(osc_25m), .dst_rst(power_on), .dst_pulse(proc_request)
  );

  always_ff @(posedge osc_25m)
    if (proc_request)        proc_stretch <= '1;
    else if (|proc_stretch)  proc_stretch <= proc_stretch - 1'b1;

  // hold the processing request in one flop, so the raw reset has no glitch
  always_ff @(posedge osc_25m)
    proc_hold <= power_on | (|proc_stretch);

  // domain resets
  assign proc_arst = proc_hold | ~lock_a;
  reset_sync u_rst_proc (.clk(clk_proc), .arst(proc_arst), .rst(rst_proc));
  reset_sync u_rst_power (.clk(clk_proc), .arst(power_on | ~lock_a), .rst(rst_power));
  assign sram_arst = power_on | ~lock_a | sram_reset;
  reset_sync u_rst_sram (.clk(clk_sram), .arst(sram_arst), .rst(rst_sram));
  reset_sync u_rst_eth  (.clk(clk_eth),  .arst(power_on | ~lock_b | eth_reset),  .rst(rst_eth));

endmodule
