// TRELLIS_FF configuration values

`timescale 1ns / 1ps

module tb_trellis_ff;

  localparam int COPIES = 8;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  // Each flop's D is the inverse of its configuration value, so a load
  // before the first clock edge shows up as a wrong value.
  wire [8*COPIES-1:0] q;

  for (genvar index = 0; index < 8 * COPIES; index++) begin : g_flop
    localparam bit PRESET = index / COPIES / 4 % 2 == 1;
    localparam bit ASYNC  = index / COPIES / 2 % 2 == 1;
    localparam bit ENABLE = index / COPIES % 2 == 1;

    TRELLIS_FF #(
      .GSR(index % 2 ? "ENABLED" : "DISABLED"),
      .CEMUX(ENABLE ? "CE" : "1"),
      .CLKMUX("CLK"),
      .LSRMUX("LSR"),
      .REGSET(PRESET ? "SET" : "RESET"),
      .SRMODE(ASYNC ? "ASYNC" : "LSR_OVER_CE")
    ) dut (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(!PRESET), .M(1'b0), .Q(q[index]));
  end

  // compare every flop with its configuration value, or its D after a clock
  task automatic expect_all(input bit loaded, input string what);
    for (int group = 0; group < 8; group++) begin
      logic [COPIES-1:0] want, got;
      bit preset;
      preset = group / 4 == 1;
      want = {COPIES{loaded ? !preset : preset}};
      got = q[group * COPIES +: COPIES];
      checks++;
      if (got !== want) begin
        errors++;
        if (errors < 5)
          $display("  %s: REGSET %s, SRMODE %s, CEMUX %s: Q=%b, expected %b", what, preset ? "SET" : "RESET",
                   group / 2 % 2 ? "ASYNC" : "LSR_OVER_CE", group % 2 ? "CE" : "1", got, want);
      end
    end
  endtask

  initial begin
    $display("TRELLIS_FF: %0d flops from configuration to the first clock edge", 8 * COPIES);
    #0 expect_all(0, "time 0");
    #1 expect_all(0, "1 ns");
    #3.9 expect_all(0, "before the first edge");
    clk = 1'b1;
    #1 expect_all(1, "after the first edge");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
