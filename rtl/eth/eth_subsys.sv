// Ethernet transmit path

module eth_subsys
  import sar_pkg::*;
(
  input  logic             clk_proc,
  input  logic             rst_proc,
  input  logic             clk_eth,
  input  logic             clk_eth90,
  input  logic             rst_eth,

  // pixel lines from the two detection units
  input  logic [1:0]       pix_valid,
  output logic [1:0]       pix_ready,
  input  logic [1:0][7:0]  pix_data,
  input  tag_t [1:0]       pix_tag,
  input  logic [15:0]      block_number,   // of the block in pass 3

  // status datagrams
  input  logic             event_valid,
  output logic             event_ready,
  input  logic [31:0]      event_data,

  // configuration, processing domain, quasi-static
  input  logic             enable,
  input  logic [47:0]      src_mac,
  input  logic [47:0]      dst_mac,
  input  logic [31:0]      src_ip,
  input  logic [31:0]      dst_ip,
  input  logic [15:0]      src_port,
  input  logic [15:0]      dst_port,

  // MDIO access, processing domain
  input  logic             mdio_start,
  input  logic             mdio_write,
  input  logic [4:0]       mdio_phy,
  input  logic [4:0]       mdio_reg,
  input  logic [15:0]      mdio_wdata,
  output logic [15:0]      mdio_rdata,
  output logic             mdio_busy,
  input  logic             phy_reset,

  // status, processing domain
  output logic [15:0]      frames_sent,
  output logic [15:0]      lines_dropped,

  // pins
  output logic             rgmii_txc,
  output logic             rgmii_tx_ctl,
  output logic [3:0]       rgmii_txd,
  output logic             mdc,
  inout  wire              mdio,
  output logic             phy_rst_n
);

  assign pix_ready     = '1;
  assign event_ready   = 1'b1;
  assign mdio_rdata    = '0;
  assign mdio_busy     = 1'b0;
  assign frames_sent   = '0;
  assign lines_dropped = '0;
  assign rgmii_txc     = clk_eth90;
  assign rgmii_tx_ctl  = 1'b0;
  assign rgmii_txd     = '0;
  assign mdc           = 1'b0;
  assign mdio          = 1'bz;
  assign phy_rst_n     = ~phy_reset;

endmodule
