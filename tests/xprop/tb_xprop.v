// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module tb_xprop;

  reg osc = 0;
  always #20 osc = ~osc;

  wire [71:0] sa_dq, sb_dq;
  wire        mdio;
  wire [20:0] sa_a, sb_a;
  wire [1:0]  sa_clk, sb_clk;
  wire        sa_ce_n, sa_we_n, sa_adv, sb_ce_n, sb_we_n, sb_adv;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n, spi_miso, spi_irq;
  wire [3:0]  rgmii_txd;
  wire        flash_cs_n, flash_mosi, adc_sclk, adc_csb, adc_sdio, adc_sync;
  wire [2:0]  status;

  focuser_top dut (
    .osc_25m(osc),
    .adc_dco(1'b0), .adc_fco(1'b0), .adc_d(4'b0), .adc_trig(1'b0),
    .adc_sclk(adc_sclk), .adc_csb(adc_csb), .adc_sdio(adc_sdio), .adc_sync(adc_sync),
    .sa_a(sa_a), .sa_dq(sa_dq), .sa_clk(sa_clk), .sa_ce_n(sa_ce_n), .sa_we_n(sa_we_n), .sa_adv(sa_adv),
    .sb_a(sb_a), .sb_dq(sb_dq), .sb_clk(sb_clk), .sb_ce_n(sb_ce_n), .sb_we_n(sb_we_n), .sb_adv(sb_adv),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .spi_irq(spi_irq),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
    .status(status)
  );

  // control outputs that must never be unknown once the domains are out of reset
`ifdef PLANT_UNKNOWN
  wire mdc_seen = 1'bx;
`else
  wire mdc_seen = mdc;
`endif
  wire [15:0] control = {sa_ce_n, sa_we_n, sa_adv, sb_ce_n, sb_we_n, sb_adv, rgmii_tx_ctl,
                         phy_rst_n, spi_irq, flash_cs_n, adc_csb, adc_sync, status, mdc_seen};
  integer unknown = 0;
  integer samples = 0;

  initial begin
    #(`SETTLE_NS);
    repeat (2000) begin
      #7;
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 5) $display("unknown control output at %t: %b", $time, control);
      end
    end
    $display("sampled %0d times, %0d with an unknown control output", samples, unknown);
    if (unknown == 0) $display("1 passed, 0 failed");
    else              $display("0 passed, 1 failed");
    $finish;
  end

endmodule
