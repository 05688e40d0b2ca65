// RGMII transmit pins

module eth_rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       rst,

  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // low nibble and TX_EN on the rising half, high nibble and TX_EN xor TX_ER on the falling half
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk), .RST(rst), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_tx_ctl (.SCLK(clk), .RST(rst), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));

  // Forward the 90 degree clock so that TXC rises in the middle of each nibble.
  ODDRX1F u_txc (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
