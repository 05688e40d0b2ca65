// SRAM bank I/O cells

module sram_pins #(
  parameter int ADDR_W = 21,
  parameter int DQ_W   = 72
) (
  input  logic              clk,
  input  logic              rst,

  // fabric side, loaded into the I/O registers on the next edge
  input  logic [ADDR_W-1:0] addr,
  input  logic              ce_n,
  input  logic              we_n,
  input  logic [DQ_W-1:0]   dq_out,
  input  logic              dq_tristate,
  output logic [DQ_W-1:0]   dq_in,       // sampled on the rising edge, one cycle later

  // pins
  output logic [ADDR_W-1:0] pin_a,
  inout  wire  [DQ_W-1:0]   pin_dq,
  output logic [1:0]        pin_clk,
  output logic              pin_ce_n,
  output logic              pin_we_n,
  output logic              pin_adv
);

  // address and control registers
  for (genvar i = 0; i < ADDR_W; i++) begin : g_addr
    ODDRX1F u_reg (.SCLK(clk), .RST(1'b0), .D0(addr[i]), .D1(addr[i]), .Q(pin_a[i]));
  end

  ODDRX1F u_ce  (.SCLK(clk), .RST(1'b0), .D0(ce_n), .D1(ce_n), .Q(pin_ce_n));
  ODDRX1F u_we  (.SCLK(clk), .RST(1'b0), .D0(we_n), .D1(we_n), .Q(pin_we_n));
  ODDRX1F u_adv (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(pin_adv));

  // Forward an inverted clock so that each chip samples in the middle of the
  // output data eye. The clock keeps running through reset, so the chips see
  // deselect cycles while the controller is held.
  for (genvar c = 0; c < 2; c++) begin : g_clk
    ODDRX1F u_reg (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pin_clk[c]));
  end

  // Data pins. The cells of one pin share a reset in the I/O logic, so all
  // three take the controller reset.
  for (genvar i = 0; i < DQ_W; i++) begin : g_dq
    logic out_bit, tristate_bit, in_bit, unused_fall;

    ODDRX1F u_out (.SCLK(clk), .RST(rst), .D0(dq_out[i]), .D1(dq_out[i]), .Q(out_bit));

    // Preset the enable register on reset so that a pin never drives while
    // the controller is held, whatever the fabric register holds.
    OFS1P3BX u_tristate (.SCLK(clk), .SP(1'b1), .PD(rst), .D(dq_tristate), .Q(tristate_bit));

    // Instantiate the buffer so that the enable register drives T directly
    // and can be placed in the I/O cell.
    BB u_buffer (.I(out_bit), .T(tristate_bit), .O(in_bit), .B(pin_dq[i]));

    IDDRX1F u_in (.SCLK(clk), .RST(rst), .D(in_bit), .Q0(dq_in[i]), .Q1(unused_fall));
  end

endmodule
