// EHXPLLL testbench

`timescale 1ns / 1ps

module tb_ehxplll;

  logic clki;
  logic rst;
  int   errors = 0;
  int   checks = 0;

  initial begin
    clki = 1'b0;
    rst = 1'b1;
  end

  always #20 clki = ~clki;

  // processing and SRAM clocks
  wire a_op, a_os, a_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"), .PLL_LOCK_DELAY(20),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0))
    pll_a (.CLKI(clki), .CLKFB(a_op), .CLKOP(a_op), .CLKOS(a_os), .CLKOS2(), .CLKOS3(),
           .LOCK(a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(rst), .STDBY(1'b0),
           .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
           .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
           .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // Ethernet clock and its 90 degree copy
  wire b_op, b_os, b_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .PLL_LOCK_DELAY(20),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2))
    pll_b (.CLKI(clki), .CLKFB(b_op), .CLKOP(b_op), .CLKOS(b_os), .CLKOS2(), .CLKOS3(),
           .LOCK(b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(rst), .STDBY(1'b0),
           .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
           .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
           .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // third output with a fine phase step
  wire c_op, c_os2, c_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"), .PLL_LOCK_DELAY(20),
            .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
            .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(4))
    pll_c (.CLKI(clki), .CLKFB(c_op), .CLKOP(c_op), .CLKOS(), .CLKOS2(c_os2), .CLKOS3(),
           .LOCK(c_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(), .RST(rst), .STDBY(1'b0),
           .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
           .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
           .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // last rising edge of every clock
  realtime t_clki, t_a_op, t_b_op, t_b_os, t_c_op, t_c_os2;
  realtime t_reset;
  always @(posedge clki) t_clki <= $realtime;
  always @(posedge a_op) t_a_op <= $realtime;
  always @(posedge b_op) t_b_op <= $realtime;
  always @(posedge b_os) t_b_os <= $realtime;
  always @(posedge c_op) t_c_op <= $realtime;
  always @(posedge c_os2) t_c_os2 <= $realtime;

  task automatic near(input string what, input real value, input real expected);
    checks++;
    if (value < expected - 0.002 || value > expected + 0.002) begin
      errors++;
      $display("  %s = %.4f ns, expected %.4f ns  MISMATCH", what, value, expected);
    end else
      $display("  %s = %.4f ns", what, value);
  endtask

  // average period over 100 rising edges
  task automatic period_of(input int which, output real period);
    realtime first;
    case (which)
      0: begin @(posedge a_op); first = $realtime; repeat (100) @(posedge a_op); end
      1: begin @(posedge a_os); first = $realtime; repeat (100) @(posedge a_os); end
      2: begin @(posedge b_op); first = $realtime; repeat (100) @(posedge b_op); end
      3: begin @(posedge b_os); first = $realtime; repeat (100) @(posedge b_os); end
      default: begin @(posedge c_os2); first = $realtime; repeat (100) @(posedge c_os2); end
    endcase
    period = ($realtime - first) / 100.0;
  endtask

  // phase of edge b after edge a, folded into one period
  function automatic real lag(input realtime a, input realtime b, input real period);
    real d;
    d = b - a;
    d = d - period * $floor(d / period);
    if (period - d < 0.002) d = 0.0;
    return d;
  endfunction

  task automatic measure;
    real p;
    period_of(0, p); near("PLL A CLKOP period", p, 10.0);
    period_of(1, p); near("PLL A CLKOS period", p, 6.25);
    period_of(2, p); near("PLL B CLKOP period", p, 8.0);
    period_of(3, p); near("PLL B CLKOS period", p, 8.0);
    period_of(4, p); near("PLL C CLKOS2 period", p, 10.0);
    @(posedge clki);
    #1;
    near("PLL A CLKOP after CLKI", lag(t_clki, t_a_op, 10.0), 0.0);
    near("PLL B CLKOP after CLKI", lag(t_clki, t_b_op, 8.0), 0.0);
    #10;
    near("PLL B CLKOS after CLKOP (90 degrees)", lag(t_b_op, t_b_os, 8.0), 2.0);
    #10;
    near("PLL C CLKOS2 after CLKOP (2.5 VCO periods)", lag(t_c_op, t_c_os2, 10.0), 3.125);
  endtask

  task automatic expect_lock(input logic value, input string what);
    checks++;
    if ({a_lock, b_lock, c_lock} !== {3{value}}) begin
      errors++;
      $display("  LOCK %b%b%b %s, expected %b  MISMATCH", a_lock, b_lock, c_lock, what, value);
    end else
      $display("  LOCK %b %s", value, what);
  endtask

  initial begin
    $display("EHXPLLL: lock, periods and phases");
    #100 rst = 1'b0;
    repeat (10) @(posedge clki);
    expect_lock(1'b0, "10 reference cycles after reset");
    repeat (20) @(posedge clki);
    #1 expect_lock(1'b1, "30 reference cycles after reset");
    measure();

    $display("EHXPLLL: reset and relock");
    @(posedge clki);
    #13 rst = 1'b1;
    t_reset = $realtime;
    #1 expect_lock(1'b0, "in reset");
    #400;
    checks++;
    if (t_a_op > t_reset || t_b_os > t_reset || t_c_os2 > t_reset) begin
      errors++;
      $display("  output edge in reset  MISMATCH");
    end else
      $display("  no output edge in reset");
    rst = 1'b0;
    repeat (30) @(posedge clki);
    #1 expect_lock(1'b1, "after the second reset");
    measure();

    $display("EHXPLLL: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
