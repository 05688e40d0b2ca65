// Register port, sequencer, coefficient store and flash update

module ctrl
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2 = 11,
  parameter int AZ_LOG2    = 10
) (
  input  logic               clk,            // processing clock
  input  logic               rst,

  // SPI slave from the payload computer
  input  logic               spi_sck,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  output logic               irq,

  // configuration flash, clock through USRMCLK
  output logic               flash_sck,
  output logic               flash_cs_n,
  output logic               flash_mosi,
  input  logic               flash_miso,

  // ADC control port
  output logic               adc_sclk,
  output logic               adc_csb,
  output logic               adc_sdio,
  output logic               adc_sync,

  output logic [2:0]         status_led,

  // domain reset requests
  output logic               capture_reset,  // level
  output logic               sram_reset,     // level
  output logic               eth_reset,      // level
  output logic               proc_reset_req, // pulse, handled by the reset controller

  // capture
  output logic [11:0]        window_offset,
  output logic [1:0]         trigger_tolerance,
  output logic               arm,
  output logic [1:0]         arm_block,
  input  logic               block_started,
  input  logic               sweep_seen,
  input  logic               capture_fault,
  input  logic [2:0]         fault_cause,
  input  logic [1:0]         fault_block,
  input  logic               clock_ok,
  input  logic               aligned,

  // range unit
  output block_coef_t [1:0]  rvp_coef,
  output logic [1:0][1:0]    rvp_block,
  output logic [1:0]         rvp_valid,
  output logic               capture_abort,  // pulse, to the range unit
  output logic [1:0]         capture_abort_block,

  // SRAM subsystem
  output logic [3:0]         cap_bank,
  output logic [3:0]         cap_accept,
  input  logic               cap_done,
  input  logic [1:0]         cap_done_block,
  output logic               pass_start,
  output logic [1:0]         pass_num,
  output logic               pass_bank,
  output logic [1:0]         pass_block,
  output logic [AZ_LOG2-1:0] wrap_line,
  output logic               pass_abort,
  input  logic               pass_done,
  input  logic               sram_ready,
  input  logic [3:0][15:0]   parity_errors,

  // engines
  output logic               engine_abort,   // pulse, to the pass engines and detection
  output logic [1:0]         engine_abort_block,
  output block_coef_t        block_a,
  output block_coef_t        block_b,
  output block_coef_t        block_c,
  output logic               coef0_valid,    // pass 2 table A or pass 3 table C
  input  logic               coef0_ready,
  output line_coef_t         coef0_data,
  output logic               coef1_valid,    // pass 2 table B
  input  logic               coef1_ready,
  output line_coef_t         coef1_data,
  input  logic [15:0]        sat_count,

  // detection and Ethernet
  output logic [9:0]         log_offset,
  output logic [7:0]         log_gain,
  output logic [15:0]        block_number,
  output logic               event_valid,
  input  logic               event_ready,
  output logic [31:0]        event_data,
  output logic               eth_enable,
  output logic [47:0]        src_mac,
  output logic [47:0]        dst_mac,
  output logic [31:0]        src_ip,
  output logic [31:0]        dst_ip,
  output logic [15:0]        src_port,
  output logic [15:0]        dst_port,
  output logic               mdio_start,
  output logic               mdio_write,
  output logic [4:0]         mdio_phy,
  output logic [4:0]         mdio_reg,
  output logic [15:0]        mdio_wdata,
  input  logic [15:0]        mdio_rdata,
  input  logic               mdio_busy,
  output logic               phy_reset,
  input  logic [15:0]        frames_sent,
  input  logic [15:0]        lines_dropped
);

  assign spi_miso = 1'b0; assign irq = 1'b0;
  assign flash_sck = 1'b0; assign flash_cs_n = 1'b1; assign flash_mosi = 1'b0;
  assign adc_sclk = 1'b0; assign adc_csb = 1'b1; assign adc_sdio = 1'b0; assign adc_sync = 1'b0;
  assign status_led = '0;
  assign capture_reset = 1'b0; assign sram_reset = 1'b0; assign eth_reset = 1'b0; assign proc_reset_req = 1'b0;
  assign window_offset = 12'd16; assign trigger_tolerance = 2'd1; assign arm = 1'b0; assign arm_block = '0;
  assign rvp_coef = '0; assign rvp_block = '0; assign rvp_valid = '0;
  assign capture_abort = 1'b0; assign capture_abort_block = '0;
  assign cap_bank = '0; assign cap_accept = '0;
  assign pass_start = 1'b0; assign pass_num = '0; assign pass_bank = 1'b0; assign pass_block = '0;
  assign wrap_line = '0; assign pass_abort = 1'b0;
  assign engine_abort = 1'b0; assign engine_abort_block = '0;
  assign block_a = '0; assign block_b = '0; assign block_c = '0;
  assign coef0_valid = 1'b0; assign coef0_data = '0; assign coef1_valid = 1'b0; assign coef1_data = '0;
  assign log_offset = '0; assign log_gain = '0; assign block_number = '0;
  assign event_valid = 1'b0; assign event_data = '0; assign eth_enable = 1'b0;
  assign src_mac = '0; assign dst_mac = '0; assign src_ip = '0; assign dst_ip = '0;
  assign src_port = '0; assign dst_port = '0;
  assign mdio_start = 1'b0; assign mdio_write = 1'b0; assign mdio_phy = '0; assign mdio_reg = '0;
  assign mdio_wdata = '0; assign phy_reset = 1'b1;

endmodule
