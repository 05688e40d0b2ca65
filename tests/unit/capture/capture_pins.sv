// Capture unit on its pins

module capture_pins (
  input  logic       adc_dco,
  input  logic       adc_fco,
  input  logic [3:0] adc_d,
  input  logic       adc_trig,
  input  logic       osc_25m,
  output logic       adc_sync
);
  import sar_pkg::*;

  logic        clk_proc;
  logic [31:0] stimulus = 32'h1;
  logic [7:0]  power_count = '0;
  logic        out_valid, block_started, sweep_seen, boundary, reanchored, fault;
  logic        clock_ok, aligned, clk_capture, capture_toggle = 1'b0;
  logic [2:0]  fault_cause;
  logic [1:0]  fault_block;
  cplx16_t     out_h, out_v;
  tag_t        out_tag;

  // The oscillator pin stands in for the processing clock.
  assign clk_proc = osc_25m;

  // drive the processing side from a shift register
  always_ff @(posedge clk_proc) begin
    stimulus <= {stimulus[30:0], stimulus[31] ^ stimulus[21] ^ stimulus[1] ^ stimulus[0]};
    if (power_count != 8'hff) power_count <= power_count + 1'b1;
  end

  capture u_capture (
    .adc_dco, .adc_fco, .adc_data(adc_d), .adc_trigger(adc_trig),
    .clk_proc, .rst_proc(stimulus[3] & stimulus[9]), .rst_power(power_count != 8'hff),
    .capture_reset(stimulus[5] & stimulus[7] & stimulus[11]),
    .window_offset(stimulus[11:0]), .trigger_tolerance(stimulus[13:12]),
    .arm(stimulus[14]), .arm_block(stimulus[16:15]),
    .out_valid, .out_ready(stimulus[17]), .out_h, .out_v, .out_tag,
    .block_started, .sweep_seen, .boundary, .reanchored, .fault, .fault_cause, .fault_block,
    .clock_ok, .aligned, .clk_capture
  );

  always_ff @(posedge clk_capture) capture_toggle <= ~capture_toggle;

  // fold every output into one pin
  always_ff @(posedge clk_proc)
    adc_sync <= ^{out_valid, out_h, out_v, out_tag, block_started, sweep_seen, boundary, reanchored, fault,
                  fault_cause, fault_block, clock_ok, aligned, capture_toggle};

endmodule
