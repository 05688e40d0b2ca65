// Phase-locked loop

`timescale 1ns / 1ps

// Accept every parameter and pin of the primitive, used or not.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// The first edge of an output may coincide with the start edge.
// verilator lint_off ZERODLY

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback divider and phase of the output that closes the loop
  localparam integer FB_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam real FB_PHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                            CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;

  reg        running = 1'b0;
  reg        locked = 1'b0;
  integer    epoch = 0;
  integer    stable = 0;
  realtime   last_edge = -1.0;
  realtime   ref_period = 0.0;
  realtime   vco_period = 0.0;

  // measure the reference and start the outputs on a steady edge
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      running <= 1'b0;
      locked <= 1'b0;
      stable = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0 && ref_period > 0.0 &&
          ($realtime - last_edge) > 0.999 * ref_period && ($realtime - last_edge) < 1.001 * ref_period) begin
        if (stable < PLL_LOCK_DELAY) stable = stable + 1;
      end else begin
        stable = 0;
        running <= 1'b0;
        locked <= 1'b0;
      end
      if (last_edge >= 0.0) ref_period = $realtime - last_edge;
      last_edge = $realtime;
      if (stable == 2 && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
`ifdef PLANT_EHXPLLL
        vco_period = vco_period * 1.01;
`endif
        epoch = epoch + 1;
        running <= 1'b1;
      end
      if (stable >= PLL_LOCK_DELAY) locked <= 1'b1;
    end

  // offset of an output's first rising edge after the start edge
  function real first_edge(input integer div, input integer cphase, input integer fphase);
    real period, offset;
    begin
      period = vco_period * div;
      offset = (cphase + fphase / 8.0 - FB_PHASE) * vco_period;
      first_edge = offset - period * $floor(offset / period);
    end
  endfunction

  reg op = 1'b0;
  reg os = 1'b0;
  reg os2 = 1'b0;
  reg os3 = 1'b0;
  integer op_epoch, os_epoch, os2_epoch, os3_epoch;

  // Output dividers. A disabled output never toggles, so that its edges add
  // no time steps to a simulation.
  always begin
    op = 1'b0;
    wait (running);
    op_epoch = epoch;
    #(first_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running && epoch == op_epoch) begin
      op = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      op = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  always begin
    os = 1'b0;
    wait (running);
    os_epoch = epoch;
    #(first_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    while (running && epoch == os_epoch) begin
      os = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      os = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  if (CLKOS2_ENABLE == "ENABLED") begin : g_os2
    always begin
      os2 = 1'b0;
      wait (running);
      os2_epoch = epoch;
      #(first_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      while (running && epoch == os2_epoch) begin
        os2 = 1'b1;
        #(vco_period * CLKOS2_DIV / 2.0);
        os2 = 1'b0;
        #(vco_period * CLKOS2_DIV / 2.0);
      end
    end
  end

  if (CLKOS3_ENABLE == "ENABLED") begin : g_os3
    always begin
      os3 = 1'b0;
      wait (running);
      os3_epoch = epoch;
      #(first_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      while (running && epoch == os3_epoch) begin
        os3 = 1'b1;
        #(vco_period * CLKOS3_DIV / 2.0);
        os3 = 1'b0;
        #(vco_period * CLKOS3_DIV / 2.0);
      end
    end
  end

  assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") & op;
  assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") & os;
  assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") & os2;
  assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") & os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FB_DIV == CLKOP_DIV) ? op : os;

endmodule

// verilator lint_on ZERODLY
