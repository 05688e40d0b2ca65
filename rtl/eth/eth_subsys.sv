// Ethernet transmit path

module eth_subsys
  import sar_pkg::*;
#(
  parameter int AZ_LOG2    = AZ_LOG2_FULL,
  parameter int FIFO_LOG2  = 10,
  parameter int EVENT_LOG2 = 4,
  parameter int MDC_HALF   = 25
) (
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
  output logic [15:0]      lines_lost,     // at domain resets, since power-up, wraps
  output logic [15:0]      events_lost,

  // pins
  output logic             rgmii_txc,
  output logic             rgmii_tx_ctl,
  output logic [3:0]       rgmii_txd,
  output logic             mdc,
  inout  wire              mdio,
  output logic             phy_rst_n
);

  localparam int LINE_PIXELS = 2 ** (AZ_LOG2 - 1);

  // line writers and frame FIFOs
  logic [1:0]                line_wr_valid, line_wr_ready, line_dropped, line_admitted;
  logic [1:0][32:0]          line_wr_data;
  logic [1:0][FIFO_LOG2:0]   line_wr_level;
  logic [1:0]                line_rd_valid, line_rd_ready;
  logic [1:0][32:0]          line_rd_data;
  logic [1:0][FIFO_LOG2:0]   line_rd_level;
  logic [1:0]                line_valid, line_ready;
  logic [1:0][32:0]          line_data;
  logic [1:0][FIFO_LOG2+1:0] line_level;

  // Release the writers on the same edge as the FIFO write sides, which
  // resynchronize the processing reset, so that the first pixel after a
  // reset finds its FIFO ready.
  logic rst_writer;
  reset_sync u_writer_reset (.clk(clk_proc), .arst(rst_proc), .rst(rst_writer));

  // Clear the output registers whenever the FIFO read sides are cleared,
  // which is on either domain's reset.
  logic rst_buffer;
  reset_sync u_buffer_reset (.clk(clk_eth), .arst(rst_proc | rst_eth), .rst(rst_buffer));

  for (genvar c = 0; c < 2; c++) begin : g_channel
    eth_line_writer #(.LINE_PIXELS(LINE_PIXELS), .FIFO_LOG2(FIFO_LOG2)) u_writer (
      .clk(clk_proc), .rst(rst_writer), .enable, .block_number,
      .pix_valid(pix_valid[c]), .pix_ready(pix_ready[c]), .pix_data(pix_data[c]), .pix_tag(pix_tag[c]),
      .fifo_valid(line_wr_valid[c]), .fifo_ready(line_wr_ready[c]), .fifo_data(line_wr_data[c]),
      .fifo_level(line_wr_level[c]), .dropped(line_dropped[c]), .admitted(line_admitted[c])
    );

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_LOG2), .FAST_FLAGS(1)) u_fifo (
      .wr_clk(clk_proc), .wr_rst(rst_proc), .wr_valid(line_wr_valid[c]), .wr_ready(line_wr_ready[c]),
      .wr_data(line_wr_data[c]), .wr_level(line_wr_level[c]),
      .rd_clk(clk_eth), .rd_rst(rst_eth), .rd_valid(line_rd_valid[c]), .rd_ready(line_rd_ready[c]),
      .rd_data(line_rd_data[c]), .rd_level(line_rd_level[c])
    );

    eth_word_buffer #(.WIDTH(33), .FIFO_LOG2(FIFO_LOG2)) u_buffer (
      .clk(clk_eth), .rst(rst_buffer),
      .in_valid(line_rd_valid[c]), .in_ready(line_rd_ready[c]), .in_data(line_rd_data[c]),
      .in_level(line_rd_level[c]),
      .out_valid(line_valid[c]), .out_ready(line_ready[c]), .out_data(line_data[c]), .out_level(line_level[c])
    );
  end

  // count dropped lines
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) lines_dropped <= '0;
    else lines_dropped <= lines_dropped + 16'(line_dropped[0]) + 16'(line_dropped[1]);

  // event FIFO, tagged with the block in pass 3
  logic        event_rd_valid, event_rd_ready;
  logic [47:0] event_rd_data;
  logic [EVENT_LOG2:0] event_wr_level, event_rd_level;

  async_fifo #(.WIDTH(48), .DEPTH_LOG2(EVENT_LOG2), .FAST_FLAGS(1)) u_event_fifo (
    .wr_clk(clk_proc), .wr_rst(rst_proc), .wr_valid(event_valid), .wr_ready(event_ready),
    .wr_data({block_number, event_data}), .wr_level(event_wr_level),
    .rd_clk(clk_eth), .rd_rst(rst_eth), .rd_valid(event_rd_valid), .rd_ready(event_rd_ready),
    .rd_data(event_rd_data), .rd_level(event_rd_level)
  );

  // Configuration is quasi-static. It crosses through synchronizers, and the
  // enable takes two stages more, so the framer's copy, taken only while
  // disabled and idle, has settled before the first frame.
  logic         enable_eth;
  logic [191:0] config_eth;

  sync_bit #(.STAGES(4)) u_enable_sync (.clk(clk_eth), .rst(rst_eth), .in(enable), .out(enable_eth));
  sync_bit #(.WIDTH(192)) u_config_sync (
    .clk(clk_eth), .rst(rst_eth),
    .in({src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port}), .out(config_eth)
  );

  // framer and MAC
  logic       tx_en, tx_er, frame_done, frame_line;

  /* verilator lint_off PROCASSINIT */
  logic [15:0] lines_lost_eth = '0, events_lost_eth = '0;
  /* verilator lint_on PROCASSINIT */
  logic [7:0] tx_data;

  eth_tx #(.LINE_PIXELS(LINE_PIXELS), .FIFO_LOG2(FIFO_LOG2)) u_tx (
    .clk(clk_eth), .rst(rst_eth), .enable(enable_eth),
    .src_mac(config_eth[191:144]), .dst_mac(config_eth[143:96]), .src_ip(config_eth[95:64]),
    .dst_ip(config_eth[63:32]), .src_port(config_eth[31:16]), .dst_port(config_eth[15:0]),
    .line_valid, .line_ready, .line_data, .line_level,
    .event_valid(event_rd_valid), .event_ready(event_rd_ready), .event_data(event_rd_data),
    .lines_lost(lines_lost_eth), .events_lost(events_lost_eth),
    .tx_en, .tx_er, .tx_data, .frame_done, .frame_line
  );

  eth_rgmii_tx u_rgmii (
    .clk(clk_eth), .clk90(clk_eth90), .rst(rst_eth), .tx_en, .tx_er, .tx_data,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // frame counter, carried to the processing domain in Gray code
  logic [15:0] frames_eth, frames_gray, frames_gray_sync, frames_bin, frames_last;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      frames_eth  <= '0;
      frames_gray <= '0;
    end else begin
      frames_eth  <= frames_eth + 16'(frame_done);
      frames_gray <= frames_eth ^ (frames_eth >> 1);
    end

  sync_bit #(.WIDTH(16)) u_frames_sync (.clk(clk_proc), .rst(rst_proc), .in(frames_gray), .out(frames_gray_sync));

  // Decode Gray code in two registered steps, within each nibble and then
  // across them, because synthesis turns a one-step decode into a ripple of
  // about ten LUTs however it is written. After the first step, bit 4k holds
  // the parity of nibble k.
  function automatic logic [15:0] gray_nibbles(input logic [15:0] g);
    logic [15:0] b;
    for (int i = 0; i < 16; i++) b[i] = ^(g[4 * (i / 4) +: 4] >> (i % 4));
    return b;
  endfunction

  function automatic logic [15:0] gray_finish(input logic [15:0] n);
    logic [15:0] b;
    for (int i = 0; i < 16; i++) begin
      b[i] = n[i];
      for (int k = i / 4 + 1; k < 4; k++) b[i] = b[i] ^ n[4 * k];
    end
    return b;
  endfunction

  logic [15:0] frames_nibbles;

  // A reset of the Ethernet domain moves many bits at once, so take a value
  // only when two samples agree.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      frames_nibbles <= '0;
      frames_bin     <= '0;
      frames_last    <= '0;
      frames_sent    <= '0;
    end else begin
      frames_nibbles <= gray_nibbles(frames_gray_sync);
      frames_bin     <= gray_finish(frames_nibbles);
      frames_last    <= frames_bin;
      if (frames_last == frames_bin) frames_sent <= frames_bin;
    end

  // Count lines and events into the FIFOs and out as whole datagrams in
  // counters that only power-up clears. Either domain's reset empties the
  // FIFOs, so when their read sides leave reset, whatever went in and did
  // not come out was lost at that reset. The counts going in are frozen
  // while the write sides are in reset, and both resets last far longer
  // than the synchronizers and the tail of a frame in flight.
  /* verilator lint_off PROCASSINIT */
  logic [1:0][15:0] admitted_bin = '0, admitted_gray = '0;
  logic [15:0]      pushed_bin = '0, pushed_gray = '0;
  logic             pushed_q = 1'b0;
  logic             armed_proc = 1'b0, armed_eth = 1'b0;
  logic [15:0]      lines_out = '0, events_out = '0;
  logic             clear_last = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic             clear;

  // Release a cycle after the FIFO read sides, with a stage more, so that
  // synthesis does not merge it with theirs and load their reset net.
  logic proc_seen;

  reset_sync #(.STAGES(3)) u_clear (.clk(clk_eth), .arst(rst_proc | rst_eth), .rst(clear));
  reset_sync u_proc_seen (.clk(clk_proc), .arst(rst_proc), .rst(proc_seen));

  // Count only after each domain has been in reset once, because the
  // pulses counted are undefined before that.
  always_ff @(posedge clk_proc) if (proc_seen) armed_proc <= 1'b1;
  always_ff @(posedge clk_eth) if (clear) armed_eth <= 1'b1;

  // count the pushes a cycle late to keep the adder off the write path

  always_ff @(posedge clk_proc) begin
    pushed_q <= event_valid & event_ready & armed_proc;
    for (int c = 0; c < 2; c++) begin
      admitted_bin[c]  <= admitted_bin[c] + 16'(line_admitted[c] & armed_proc);
      admitted_gray[c] <= admitted_bin[c] ^ (admitted_bin[c] >> 1);
    end
    pushed_bin  <= pushed_bin + 16'(pushed_q);
    pushed_gray <= pushed_bin ^ (pushed_bin >> 1);
  end

  logic [47:0] in_gray_eth;

  sync_bit #(.WIDTH(48)) u_in_sync (
    .clk(clk_eth), .rst(1'b0), .in({admitted_gray, pushed_gray}), .out(in_gray_eth)
  );

  // decode and add the counts in over three cycles, they settle long before use
  logic [2:0][15:0] in_nibbles;
  logic [1:0][15:0] admitted_eth;
  logic [15:0]      pushed_eth, lines_in;

  wire line_sent  = armed_eth & frame_done & frame_line;
  wire event_sent = armed_eth & frame_done & ~frame_line;

  always_ff @(posedge clk_eth) begin
    for (int k = 0; k < 3; k++) in_nibbles[k] <= gray_nibbles(in_gray_eth[16 * k +: 16]);
    admitted_eth[1] <= gray_finish(in_nibbles[2]);
    admitted_eth[0] <= gray_finish(in_nibbles[1]);
    pushed_eth      <= gray_finish(in_nibbles[0]);
    lines_in        <= admitted_eth[0] + admitted_eth[1];
    lines_out       <= lines_out + 16'(line_sent);
    events_out      <= events_out + 16'(event_sent);
    clear_last      <= clear;
    if (clear_last && !clear) begin
      lines_lost_eth  <= lines_in - lines_out;
      events_lost_eth <= pushed_eth - events_out;
    end
  end

  // the counts change only at a reset, take them when two samples agree
  logic [31:0] lost_sync, lost_last;

  sync_bit #(.WIDTH(32)) u_lost_sync (
    .clk(clk_proc), .rst(rst_proc), .in({events_lost_eth, lines_lost_eth}), .out(lost_sync)
  );

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      lost_last   <= '0;
      lines_lost  <= '0;
      events_lost <= '0;
    end else begin
      lost_last <= lost_sync;
      if (lost_last == lost_sync) {events_lost, lines_lost} <= lost_sync;
    end

  // PHY management
  logic mdio_out, mdio_oe;

  eth_mdio #(.MDC_HALF(MDC_HALF)) u_mdio (
    .clk(clk_proc), .rst(rst_proc), .start(mdio_start), .write(mdio_write), .phy(mdio_phy),
    .register(mdio_reg), .wdata(mdio_wdata), .rdata(mdio_rdata), .busy(mdio_busy),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // The PHY reset follows its register only, so a reset of the processing
  // domain does not take the link down.
  always_ff @(posedge clk_proc) phy_rst_n <= ~phy_reset;

endmodule
