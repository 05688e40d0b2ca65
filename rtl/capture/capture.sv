// ADC capture and down-conversion

module capture
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2    = 11,
  parameter int AZ_LOG2       = 10,
  parameter int SWEEP_SAMPLES = 2500,
  // The FIFO must hold the forward transform's zero frame after a block's
  // last line (2 * 2**RANGE_LOG2 clocks, a pair every four), which the
  // next block's first window can meet. 512 entries at the reduced size.
  parameter int FIFO_DEPTH_LOG2 = (RANGE_LOG2 - 1 > 9) ? RANGE_LOG2 - 1 : 9,
  parameter int TIMEOUT_CYCLES = 200,
  parameter int LANE_DELAY = 28        // DELAYG taps on every lane
) (
  // ADC pins after the LVDS input buffers
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [3:0]  adc_data,       // {V1, V0, H1, H0}
  input  logic        adc_trigger,

  // processing domain
  input  logic        clk_proc,
  input  logic        rst_proc,
  input  logic        rst_power,      // power-up only, keeps the watchdog and block grid
  input  logic        capture_reset,  // level, holds the capture domain in reset
  input  logic [11:0] window_offset,
  input  logic [1:0]  trigger_tolerance,
  input  logic        arm,            // pulse, start block arm_block at the next trigger
  input  logic [1:0]  arm_block,

  output logic        out_valid,
  input  logic        out_ready,
  output cplx16_t     out_h,
  output cplx16_t     out_v,
  output tag_t        out_tag,

  output logic        block_started,  // pulse
  output logic        sweep_seen,     // pulse per trigger
  output logic        boundary,       // pulse, arm point of the next block
  output logic        reanchored,     // pulse, block grid anchored again after a capture outage
  output logic        fault,          // pulse
  output logic [2:0]  fault_cause,
  output logic [1:0]  fault_block,
  output logic        clock_ok,
  output logic        aligned,
  output logic        clk_capture
);

  logic eclk, eclk_bridged, eclk_right, eclk_stop, divider_reset;

  // edge clock and the divided capture clock
  ECLKSYNCB u_eclk (.ECLKI(adc_dco), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_divider (
    .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_capture)
  );

  // The trigger is in bank 3, which the left edge clock cannot reach, so a
  // bridged copy of the bit clock drives a right edge clock for its gearbox.
  // Both edge clocks stop together, so the restart sequence sets the same
  // bit grouping in all six gearboxes.
  ECLKBRIDGECS u_bridge (.CLK0(adc_dco), .CLK1(adc_dco), .SEL(1'b0), .ECSOUT(eclk_bridged));

  ECLKSYNCB u_eclk_right (.ECLKI(eclk_bridged), .STOP(eclk_stop), .ECLKO(eclk_right));

  // one 1:4 gearbox per lane, the frame and the trigger
  logic [4:0]      pins, delayed;
  logic [5:0][3:0] lane_bits;

  assign pins = {adc_fco, adc_data};

  // Delay every lane by the same fixed amount, because the edge clock reaches
  // the gearboxes later than the lanes and would sample past the eye's center.
  for (genvar l = 0; l < 5; l++) begin : g_lane
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(LANE_DELAY)) u_delay (.A(pins[l]), .Z(delayed[l]));

    IDDRX2F u_iddr (
      .D(delayed[l]), .SCLK(clk_capture), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q0(lane_bits[l][3]), .Q1(lane_bits[l][2]), .Q2(lane_bits[l][1]), .Q3(lane_bits[l][0])
    );
  end

  // The trigger is asynchronous to the bit clock, and the registers of its
  // gearbox and of the word assembly behind it act as its synchronizer.
  IDDRX2F u_trigger_iddr (
    .D(adc_trigger), .SCLK(clk_capture), .ECLK(eclk_right), .RST(divider_reset), .ALIGNWD(1'b0),
    .Q0(lane_bits[5][3]), .Q1(lane_bits[5][2]), .Q2(lane_bits[5][1]), .Q3(lane_bits[5][0])
  );

  capture_core #(
    .RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES),
    .FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)
  ) u_core (
    .clk_capture(clk_capture), .lane_bits(lane_bits),
    .eclk_stop(eclk_stop), .divider_reset(divider_reset),
    .clk_proc(clk_proc), .rst_proc(rst_proc), .rst_power(rst_power), .capture_reset(capture_reset),
    .window_offset(window_offset), .trigger_tolerance(trigger_tolerance),
    .arm(arm), .arm_block(arm_block),
    .out_valid(out_valid), .out_ready(out_ready), .out_h(out_h), .out_v(out_v), .out_tag(out_tag),
    .block_started(block_started), .sweep_seen(sweep_seen), .boundary(boundary), .reanchored(reanchored),
    .fault(fault), .fault_cause(fault_cause), .fault_block(fault_block),
    .clock_ok(clock_ok), .aligned(aligned)
  );

endmodule
