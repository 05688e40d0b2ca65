// RGMII receiver for testbenches

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off PROCASSINIT

module rgmii_sink #(
  parameter real   SETUP_NS = 1.0,   // data stable before each TXC edge
  parameter real   HOLD_NS  = 1.0,   // and after it
  parameter string LOG_FILE = ""     // hex dump of good frames when set
) (
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  typedef logic [7:0] frame_t[$];

  // good frames, FCS removed, in arrival order
  frame_t frames[$];

  int good_frames = 0;
  int fcs_errors = 0;
  int symbol_errors = 0;
  int preamble_errors = 0;
  int gap_errors = 0;
  int timing_errors = 0;
  int idle_bytes = 0;

  logic [3:0] low_nibble;
  logic       rise_ctl;
  logic       active = 1'b0;
  logic       errored;
  frame_t     current;
  int         fd = 0;
  bit         verbose = 1'b0;

  function automatic logic [31:0] crc32(input frame_t data, input int length);
    logic [31:0] c;
    c = '1;
    for (int i = 0; i < length; i++) begin
      c = c ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    end
    return ~c;
  endfunction

  initial begin
    if (LOG_FILE != "") fd = $fopen(LOG_FILE, "w");
    verbose = $test$plusargs("sink_verbose");
  end

  // check the pins against the forwarded clock
  realtime last_pin_change = 0.0;
  realtime last_clock_edge = -100.0;

  always @(txd or tx_ctl) begin
    if ($realtime - last_clock_edge < HOLD_NS && $realtime > 0.0) timing_errors++;
    last_pin_change = $realtime;
  end

  always @(txc) begin
    if ($realtime - last_pin_change < SETUP_NS && $realtime > 0.0) timing_errors++;
    last_clock_edge = $realtime;
  end

  // take the low nibble and TX_EN as TXC rises
  always @(posedge txc) begin
    low_nibble = txd;
    rise_ctl   = tx_ctl;
  end

  // complete the byte as TXC falls
  always @(negedge txc) begin
    logic [7:0] value;
    logic       enable, error;
    value  = {txd, low_nibble};
    enable = rise_ctl;
    error  = rise_ctl ^ tx_ctl;
    if (enable) begin
      if (!active) begin
        if (idle_bytes < 12 && (good_frames + fcs_errors + symbol_errors + preamble_errors) > 0) gap_errors++;
        active  = 1'b1;
        errored = 1'b0;
        current.delete();
      end
      if (error) errored = 1'b1;
      current.push_back(value);
    end else begin
      if (active) finish_frame();
      active = 1'b0;
      idle_bytes++;
    end
    if (enable) idle_bytes = 0;
  end

  task automatic finish_frame();
    frame_t body;
    int     length;
    logic [31:0] fcs;
    if (errored) begin
      if (verbose) $display("  %0t ns: rgmii_sink frame with an error symbol after %0d bytes", $time / 1000, current.size());
      symbol_errors++;
      return;
    end
    if (current.size() < 8 + 64) begin
      // runt or truncated frame
      if (verbose) $display("  %0t ns: rgmii_sink frame of %0d bytes is too short", $time / 1000, current.size());
      fcs_errors++;
      return;
    end
    for (int i = 0; i < 7; i++)
      if (current[i] != 8'h55) begin
        preamble_errors++;
        return;
      end
    if (current[7] != 8'hD5) begin
      preamble_errors++;
      return;
    end
    for (int i = 8; i < current.size(); i++) body.push_back(current[i]);
    length = body.size() - 4;
    fcs = crc32(body, length);
    if ({body[length + 3], body[length + 2], body[length + 1], body[length]} != fcs) begin
      if (verbose) $display("  %0t ns: rgmii_sink FCS error in a frame of %0d bytes", $time / 1000, current.size());
      fcs_errors++;
      return;
    end
    for (int i = 0; i < 4; i++) void'(body.pop_back());
    good_frames++;
    frames.push_back(body);
    if (fd != 0) begin
      foreach (body[i]) $fwrite(fd, "%02x", body[i]);
      $fwrite(fd, "\n");
    end
  endtask

endmodule
