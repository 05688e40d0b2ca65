// ADC capture and down-conversion

module capture
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2    = 11,
  parameter int AZ_LOG2       = 10,
  parameter int SWEEP_SAMPLES = 2500
) (
  // ADC pins after the LVDS input buffers
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [3:0]  adc_data,       // {V1, V0, H1, H0}
  input  logic        adc_trigger,

  // processing domain
  input  logic        clk_proc,
  input  logic        rst_proc,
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
  output logic        fault,          // pulse
  output logic [2:0]  fault_cause,
  output logic [1:0]  fault_block,
  output logic        clock_ok,
  output logic        aligned,
  output logic        clk_capture
);

  assign out_valid     = 1'b0;
  assign out_h         = '0;
  assign out_v         = '0;
  assign out_tag       = '0;
  assign block_started = 1'b0;
  assign sweep_seen    = 1'b0;
  assign fault         = 1'b0;
  assign fault_cause   = '0;
  assign fault_block   = '0;
  assign clock_ok      = 1'b0;
  assign aligned       = 1'b0;
  assign clk_capture   = adc_dco;

endmodule
