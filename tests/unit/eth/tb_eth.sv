// Ethernet unit testbench

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET

module tb_eth
  import sar_pkg::*;
#(
  parameter int AZ_LOG2   = 6,
  parameter int FIFO_LOG2 = 6,
  parameter int LINES     = 12
);

  localparam int LINE_PIXELS = 2 ** (AZ_LOG2 - 1);
  localparam logic [47:0] SRC_MAC = 48'h02_00_5A_00_00_01;
  localparam logic [47:0] DST_MAC = 48'h02_00_5A_00_00_02;
  localparam logic [31:0] SRC_IP  = 32'hC0A8_0A01;
  localparam logic [31:0] DST_IP  = 32'hC0A8_0A02;
  localparam logic [15:0] SRC_PORT = 16'd5001;
  localparam logic [15:0] DST_PORT = 16'd5002;
  localparam logic [4:0]  PHY_ADDR = 5'd1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  %0t ns: FAIL %s", $time / 1000, what);
    end
  endtask

  // clocks, the Ethernet pair 90 degrees apart
  logic clk_proc = 1'b0, clk_eth = 1'b0, clk_eth90 = 1'b0;
  always #5 clk_proc = ~clk_proc;
  always #4 clk_eth = ~clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end

  // resets, asserted at once and released on their own clocks
  logic proc_reset_request = 1'b1, eth_reset_request = 1'b1;
  logic rst_proc, rst_eth;
  reset_sync u_proc_reset (.clk(clk_proc), .arst(proc_reset_request), .rst(rst_proc));
  reset_sync u_eth_reset (.clk(clk_eth), .arst(eth_reset_request), .rst(rst_eth));

  // unit under test
  logic [1:0]      pix_valid = '0;
  logic [1:0]      pix_ready;
  logic [1:0][7:0] pix_data = '0;
  tag_t [1:0]      pix_tag = '0;
  logic [15:0]     block_number = 16'd0;
  logic            event_valid = 1'b0;
  logic            event_ready;
  logic [31:0]     event_data = '0;
  logic            enable = 1'b0;
  logic            mdio_start = 1'b0, mdio_write = 1'b0;
  logic [4:0]      mdio_phy = '0, mdio_reg = '0;
  logic [15:0]     mdio_wdata = '0, mdio_rdata;
  logic            mdio_busy, phy_reset = 1'b0;
  logic [15:0]     frames_sent, lines_dropped, lines_lost, events_lost;
  logic            rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n;
  logic [3:0]      rgmii_txd;
  wire             mdio;

  eth_subsys #(.AZ_LOG2(AZ_LOG2), .FIFO_LOG2(FIFO_LOG2), .MDC_HALF(25)) dut (
    .clk_proc, .rst_proc, .clk_eth, .clk_eth90, .rst_eth,
    .pix_valid, .pix_ready, .pix_data, .pix_tag, .block_number,
    .event_valid, .event_ready, .event_data,
    .enable, .src_mac(SRC_MAC), .dst_mac(DST_MAC), .src_ip(SRC_IP), .dst_ip(DST_IP),
    .src_port(SRC_PORT), .dst_port(DST_PORT),
    .mdio_start, .mdio_write, .mdio_phy, .mdio_reg, .mdio_wdata, .mdio_rdata, .mdio_busy, .phy_reset,
    .frames_sent, .lines_dropped, .lines_lost, .events_lost,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .mdc, .mdio, .phy_rst_n
  );

  rgmii_sink u_sink (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge clk_proc) begin
    if (rst_proc && (pix_ready != 2'b00 || event_ready)) begin
      errors++;
      $display("  %0t ns: FAIL port ready in processing reset", $time / 1000);
    end
    if (rst_eth && event_ready) begin
      errors++;
      $display("  %0t ns: FAIL event port ready in Ethernet reset", $time / 1000);
    end
  end

  // ------------------------------------------------------------------
  // PHY management model

  logic [15:0] phy_regs [32];
  logic        phy_drive = 1'b0, phy_bit = 1'b0;
  int          phy_ones = 0, phy_pos = -1, phy_writes = 0;
  logic [1:0]  phy_op;
  logic [4:0]  phy_addr, phy_regnum;
  logic [15:0] phy_data;
  realtime     mdc_last_rise = 0.0, mdc_min_period = 1.0e9;

  assign mdio = phy_drive ? phy_bit : 1'bz;
  pullup (mdio);

  initial for (int r = 0; r < 32; r++) phy_regs[r] = 16'h1000 + 16'(r);

  always @(posedge mdc) begin
    logic b;
    b = mdio;
    if (mdc_last_rise > 0.0 && $realtime - mdc_last_rise < mdc_min_period) mdc_min_period = $realtime - mdc_last_rise;
    mdc_last_rise = $realtime;
    if (phy_pos < 0) begin
      if (b) phy_ones++;
      else begin
        if (phy_ones >= 32) phy_pos = 32;
        phy_ones = 0;
      end
    end else begin
      phy_pos++;
      case (phy_pos)
        34, 35:         phy_op = {phy_op[0], b};
        36, 37, 38, 39, 40: phy_addr = {phy_addr[3:0], b};
        41, 42, 43, 44, 45: phy_regnum = {phy_regnum[3:0], b};
        default: if (phy_pos >= 48) phy_data = {phy_data[14:0], b};
      endcase
      // drive the turnaround zero and the data after each rising edge
      if (phy_op == 2'b10 && phy_addr == PHY_ADDR && phy_pos >= 46 && phy_pos <= 62) begin
        phy_data = phy_regs[phy_regnum];
        #100;
        phy_drive = 1'b1;
        phy_bit   = (phy_pos == 46) ? 1'b0 : phy_data[62 - phy_pos];
      end
      if (phy_pos == 63) begin
        #100 phy_drive = 1'b0;
        if (phy_op == 2'b01 && phy_addr == PHY_ADDR) begin
          phy_regs[phy_regnum] = phy_data;
          phy_writes++;
        end
        phy_pos = -1;
      end
    end
  end

  task automatic mdio_access(input bit write, input logic [4:0] register, input logic [15:0] data,
                             input bit first_cycle);
    if (!first_cycle) @(negedge clk_proc);
    mdio_start = 1'b1;
    mdio_write = write;
    mdio_phy   = PHY_ADDR;
    mdio_reg   = register;
    mdio_wdata = data;
    @(posedge clk_proc);
    @(negedge clk_proc);
    mdio_start = 1'b0;
    check(mdio_busy, "MDIO busy after start");
    wait (!mdio_busy);
    @(negedge clk_proc);
  endtask

  // ------------------------------------------------------------------
  // pixel line sources

  typedef struct {
    int          channel;
    int          line;
    int          block;
    logic [1:0]  tag_block;
    bit          sob;
    bit          eob;
    logic [7:0]  pixels[$];
    bit          aborted;
    bit          received;
  } line_t;

  typedef struct {
    int  line;
    bit  sob;
    bit  eob;
    int  idle_percent;
  } request_t;

  request_t todo[2][$];
  line_t    offered[2][$];
  int       next_line[2] = '{0, 0};
  bit       source_busy[2] = '{0, 0};
  bit       first_cycle_line[2] = '{0, 0};

  function automatic logic [7:0] pixel_value(int channel, int block, int line, int q);
    return 8'((channel * 131) ^ (block * 29) ^ (line * 37) ^ (q * 11) ^ (q >> 3));
  endfunction

  task automatic drive_channel(input int c);
    request_t request;
    line_t    record;
    tag_t     tag;
    bit       started;
    forever begin
      wait (todo[c].size() > 0);
      request = todo[c].pop_front();
      source_busy[c] = 1'b1;
      started = 1'b0;
      record.channel   = c;
      record.line      = request.line;
      record.block     = int'(block_number);
      record.tag_block = 2'(block_number);
      record.sob       = request.sob;
      record.eob       = request.eob;
      record.pixels.delete();
      record.aborted   = 1'b0;
      record.received  = 1'b0;
      if (!first_cycle_line[c]) @(negedge clk_proc);
      first_cycle_line[c] = 1'b0;
      for (int q = 0; q < LINE_PIXELS; q++) begin
        while ($urandom_range(99) < request.idle_percent) begin
          pix_valid[c] = 1'b0;
          @(negedge clk_proc);
        end
        tag       = '0;
        tag.sol   = (q == 0);
        tag.eol   = (q == LINE_PIXELS - 1);
        tag.sob   = request.sob;
        tag.eob   = request.eob;
        tag.block = 2'(block_number);
        tag.line  = LINE_W'(request.line);
        pix_valid[c] = 1'b1;
        pix_data[c]  = pixel_value(c, int'(block_number), request.line, q);
        pix_tag[c]   = tag;
        do @(posedge clk_proc); while (!pix_ready[c] && !rst_proc);
        // the detection unit shares the processing reset and drops its line
        if (rst_proc) begin
          record.aborted = 1'b1;
          break;
        end
        record.pixels.push_back(pix_data[c]);
        if (q == 0) started = 1'b1;
        @(negedge clk_proc);
      end
      pix_valid[c] = 1'b0;
      if (started) offered[c].push_back(record);
      if (rst_proc) todo[c].delete();
      source_busy[c] = 1'b0;
    end
  endtask

  initial drive_channel(0);
  initial drive_channel(1);

  task automatic queue_lines(input int count, input int idle_percent);
    for (int k = 0; k < count; k++)
      for (int c = 0; c < 2; c++) begin
        todo[c].push_back('{line: next_line[c], sob: (next_line[c] == 0), eob: (k == count - 1),
                            idle_percent: idle_percent});
        next_line[c]++;
      end
  endtask

  // ------------------------------------------------------------------
  // events

  logic [47:0] events_sent[$];

  task automatic send_event(input logic [31:0] word);
    @(negedge clk_proc);
    event_valid = 1'b1;
    event_data  = word;
    do @(posedge clk_proc); while (!event_ready);
    events_sent.push_back({block_number, word});
    @(negedge clk_proc);
    event_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // datagram checker

  typedef logic [7:0] frame_t[$];

  int image_frames = 0, status_frames = 0, last_datagram = -1;
  int good_at_eth_reset = 0;

  function automatic int get16(input frame_t f, input int i);
    return int'({f[i], f[i + 1]});
  endfunction

  function automatic logic [31:0] get32(input frame_t f, input int i);
    return {f[i], f[i + 1], f[i + 2], f[i + 3]};
  endfunction

  task automatic check_frame(input frame_t f);
    int    sum, ip_len, udp_len, kind, datagram, block, channel, flags, line, count, found;
    string where;
    where = $sformatf("datagram %0d", image_frames + status_frames);
    if (f.size() < 58) begin
      check(0, {where, " shorter than its headers"});
      return;
    end

    // Ethernet, IPv4 and UDP headers
    check({f[0], f[1], f[2], f[3], f[4], f[5]} == DST_MAC, {where, " destination MAC"});
    check({f[6], f[7], f[8], f[9], f[10], f[11]} == SRC_MAC, {where, " source MAC"});
    check(get16(f, 12) == 'h0800, {where, " EtherType"});
    check(f[14] == 8'h45 && f[15] == 8'h00, {where, " IPv4 version and length"});
    ip_len = get16(f, 16);
    check(get16(f, 20) == 'h4000 && f[22] == 8'd64 && f[23] == 8'd17, {where, " IPv4 flags, TTL, protocol"});
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += get16(f, i);
    while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
    check(sum == 'hFFFF, {where, $sformatf(" IPv4 header checksum (sum %04x)", sum)});
    check(get32(f, 26) == SRC_IP && get32(f, 30) == DST_IP, {where, " IPv4 addresses"});
    check(get16(f, 34) == SRC_PORT && get16(f, 36) == DST_PORT, {where, " UDP ports"});
    udp_len = get16(f, 38);
    check(get16(f, 40) == 0, {where, " UDP checksum unused"});
    check(ip_len == udp_len + 20, {where, " IPv4 and UDP lengths agree"});
    check(f.size() >= 14 + ip_len && f.size() <= 60 && ip_len <= 46 || f.size() == 14 + ip_len,
          {where, $sformatf(" frame length %0d for IPv4 length %0d", f.size(), ip_len)});

    // payload header
    check(get16(f, 42) == 16'h5346 && f[44] == 8'd1, {where, " magic and version"});
    kind     = int'(f[45]);
    datagram = int'(get32(f, 46));
    block    = get16(f, 50);
    channel  = int'(f[52]);
    flags    = int'(f[53]);
    line     = get16(f, 54);
    count    = get16(f, 56);
    check(get16(f, 18) == (datagram & 'hFFFF), {where, " IPv4 identification follows the datagram number"});
    check(datagram > last_datagram, {where, $sformatf(" datagram number %0d after %0d", datagram, last_datagram)});
    last_datagram = datagram;

    if (kind == 1) begin
      image_frames++;
      check(count == LINE_PIXELS && udp_len == 8 + 16 + LINE_PIXELS, {where, " pixel count"});
      check(channel < 2, {where, " channel"});
      if (channel >= 2) return;
      found = -1;
      foreach (offered[channel][k])
        if (!offered[channel][k].received && !offered[channel][k].aborted && offered[channel][k].line == line) begin
          found = k;
          break;
        end
      check(found >= 0, {where, $sformatf(" line %0d of channel %0d was never offered", line, channel)});
      if (found < 0) return;
      begin
        line_t expected;
        bit same;
        expected = offered[channel][found];
        offered[channel][found].received = 1'b1;
        check(block == expected.block, {where, " block number"});
        check(flags == {expected.tag_block, expected.eob, expected.sob}, {where, $sformatf(" flags %02x", flags)});
        same = (expected.pixels.size() == LINE_PIXELS);
        for (int q = 0; q < LINE_PIXELS && same; q++) same = (f[58 + q] == expected.pixels[q]);
        check(same, {where, $sformatf(" pixels of line %0d, channel %0d", line, channel)});
      end
      // lines of one channel arrive in order
      for (int k = 0; k < found; k++)
        if (offered[channel][k].received && offered[channel][k].line > line)
          check(0, {where, " out of order"});
    end else if (kind == 2) begin
      logic [47:0] expected;
      status_frames++;
      check(count == 1 && udp_len == 8 + 16 + 4, {where, " status length"});
      check(events_sent.size() > 0, {where, " status datagram without an event"});
      if (events_sent.size() == 0) return;
      expected = events_sent.pop_front();
      check(block == int'(expected[47:32]) && get32(f, 58) == expected[31:0],
            {where, $sformatf(" event %08x of block %0d", get32(f, 58), block)});
      check(get16(f, 52) == int'(events_lost) && line == int'(lines_lost),
            {where, $sformatf(" reset losses %0d events and %0d lines, registers say %0d and %0d",
                              get16(f, 52), line, events_lost, lines_lost)});
    end else
      check(0, {where, $sformatf(" unknown type %0d", kind)});
  endtask

  always @(posedge clk_eth)
    while (u_sink.frames.size() > 0) check_frame(u_sink.frames.pop_front());

  // ------------------------------------------------------------------
  // phases

  int dropped_at_start, received_at_start;

  function automatic int missing_lines();
    int n;
    n = 0;
    for (int c = 0; c < 2; c++)
      foreach (offered[c][k]) if (!offered[c][k].received && !offered[c][k].aborted) n++;
    return n;
  endfunction

  task automatic forget_lines();
    for (int c = 0; c < 2; c++) offered[c].delete();
  endtask

  // wait until the sources are done and the link has been idle for a while
  task automatic settle();
    int quiet;
    wait (todo[0].size() == 0 && todo[1].size() == 0 && !source_busy[0] && !source_busy[1]);
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk_eth);
      if (rgmii_tx_ctl || dut.line_rd_valid != 2'b00 || dut.line_valid != 2'b00 || dut.event_rd_valid) quiet = 0;
      else quiet++;
    end
    repeat (10) @(posedge clk_proc);
  endtask

  task automatic expect_counts(input string phase, input bit exact);
    int missing, dropped;
    missing = missing_lines();
    dropped = int'(lines_dropped) - dropped_at_start;
    $display("  %s: %0d image and %0d status datagrams in all, %0d lines missing, %0d counted as dropped",
             phase, image_frames, status_frames, missing, dropped);
    if (exact) check(missing == dropped, {phase, ": every missing line is counted"});
    else check(missing >= dropped, {phase, ": no more lines counted than missing"});
    check(int'(frames_sent) == u_sink.good_frames - good_at_eth_reset, {phase, $sformatf(
          ": frames_sent %0d against %0d good frames", frames_sent, u_sink.good_frames - good_at_eth_reset)});
  endtask

  task automatic begin_phase(input string name);
    $display("%s", name);
    forget_lines();
    dropped_at_start = int'(lines_dropped);
  endtask

  int errors_before, bad_before, dropped_mid;
  int lines_lost_before, events_lost_before, drops_before, missing_before;

  // count the writers' drops in the testbench, because a processing reset clears the counter
  int drop_pulses = 0;
  always @(posedge clk_proc) drop_pulses += int'(dut.line_dropped[0]) + int'(dut.line_dropped[1]);

  // compare the events that never arrived with the count lost at the reset
  task automatic expect_lost_events(input string phase);
    int lost;
    lost = int'(events_lost) - events_lost_before;
    $display("  %s: %0d events missing, %0d counted as lost at the reset", phase, events_sent.size(), lost);
    check(lost == events_sent.size() && lost > 0, {phase, ": every event lost at the reset is counted"});
    events_sent.delete();
  endtask

  initial begin
    $display("Ethernet unit, %0d pixels a line, frame FIFO of %0d words", LINE_PIXELS, 2 ** FIFO_LOG2);

    // release both domains
    #100 proc_reset_request = 1'b0;
    eth_reset_request = 1'b0;
    repeat (5) @(posedge clk_proc);

    begin_phase("phase 1: lines and events at a moderate rate");
    enable = 1'b1;
    block_number = 16'd7;
    repeat (20) @(posedge clk_proc);
    queue_lines(LINES, 85);
    send_event(32'hA5A5_0001);
    send_event(32'h0000_0102);
    settle();
    expect_counts("phase 1", 1'b1);
    check(missing_lines() == 0, "phase 1: every line arrives");
    check(events_sent.size() == 0, "phase 1: every event arrives");
    check(u_sink.timing_errors == 0, $sformatf("phase 1: %0d TXD or TX_CTL changes near a TXC edge", u_sink.timing_errors));
    check(u_sink.fcs_errors + u_sink.symbol_errors + u_sink.preamble_errors + u_sink.gap_errors == 0,
          "phase 1: no bad frame and every gap at least 12 bytes");

    begin_phase("phase 2: lines at full rate, more than the link carries");
    block_number = 16'd8;
    queue_lines(3 * LINES, 0);
    settle();
    expect_counts("phase 2", 1'b1);
    check(int'(lines_dropped) - dropped_at_start > 0, "phase 2: lines are dropped when the FIFO is full");
    check(u_sink.fcs_errors + u_sink.symbol_errors + u_sink.gap_errors == 0, "phase 2: no bad frame");

    begin_phase("phase 3: disabled");
    enable = 1'b0;
    queue_lines(2, 0);
    settle();
    check(missing_lines() == 2 * 2 && int'(lines_dropped) == dropped_at_start,
          "phase 3: lines are discarded without being counted while disabled");
    forget_lines();
    enable = 1'b1;

    begin_phase("phase 4: Ethernet domain reset in mid-frame");
    block_number = 16'd9;
    bad_before = u_sink.fcs_errors + u_sink.symbol_errors;
    queue_lines(LINES, 20);
    lines_lost_before  = int'(lines_lost);
    events_lost_before = int'(events_lost);
    do @(posedge clk_eth); while (!(u_sink.active && u_sink.current.size() > 40));
    // queue events that the frame in flight holds back
    for (int k = 0; k < 3; k++) send_event(32'hE400_0000 + 32'(k));
    eth_reset_request = 1'b1;
    repeat (3) @(posedge clk_proc);
    check(!event_ready, "phase 4: event port not ready in Ethernet reset");
    dropped_mid = int'(lines_dropped);
    repeat (3 * LINE_PIXELS + 200) @(posedge clk_proc);
    check(int'(lines_dropped) > dropped_mid, "phase 4: lines arriving in the reset are dropped and counted");
    // offer a line in the first cycle after the reset ends
    wait (todo[0].size() == 0 && todo[1].size() == 0 && !source_busy[0] && !source_busy[1]);
    @(negedge clk_eth);
    eth_reset_request = 1'b0;
    @(negedge rst_eth);
    @(negedge clk_proc);
    first_cycle_line = '{1, 1};
    good_at_eth_reset = u_sink.good_frames;
    last_datagram = -1;
    queue_lines(1, 0);
    repeat (50) @(posedge clk_proc);
    queue_lines(3, 0);
    settle();
    expect_counts("phase 4", 1'b0);
    $display("  phase 4: %0d lines counted as lost at the reset", int'(lines_lost) - lines_lost_before);
    check(missing_lines() == int'(lines_dropped) - dropped_at_start + int'(lines_lost) - lines_lost_before
          && int'(lines_lost) > lines_lost_before, "phase 4: every missing line is dropped or lost at the reset");
    expect_lost_events("phase 4");
    send_event(32'hE400_0010);
    settle();
    check(events_sent.size() == 0, "phase 4: the event after the reset arrives with the loss counts");
    check(u_sink.fcs_errors + u_sink.symbol_errors > bad_before, "phase 4: the frame in flight is dropped");
    check(offered[0][offered[0].size() - 1].received && offered[1][offered[1].size() - 1].received,
          "phase 4: lines after the reset arrive");

    begin_phase("phase 5: processing domain reset in mid-frame");
    block_number = 16'd10;
    bad_before = u_sink.fcs_errors + u_sink.symbol_errors;
    queue_lines(LINES, 20);
    lines_lost_before  = int'(lines_lost);
    events_lost_before = int'(events_lost);
    drops_before       = drop_pulses;
    do @(posedge clk_eth); while (!(u_sink.active && u_sink.current.size() > 80));
    for (int k = 0; k < 3; k++) send_event(32'hE500_0000 + 32'(k));
    proc_reset_request = 1'b1;
    repeat (20) @(posedge clk_proc);
    // start an MDIO access and a line in the first cycle after the reset ends
    wait (todo[0].size() == 0 && todo[1].size() == 0 && !source_busy[0] && !source_busy[1]);
    @(negedge clk_proc);
    proc_reset_request = 1'b0;
    @(negedge rst_proc);
    #0.1;
    missing_before = missing_lines();
    drops_before   = drop_pulses - drops_before;
    first_cycle_line = '{1, 1};
    forget_lines();
    dropped_at_start = 0;
    queue_lines(2, 0);
    mdio_access(1'b1, 5'd4, 16'h01E1, 1'b1);
    check(phy_regs[4] == 16'h01E1, "phase 5: MDIO write in the first cycle after reset");
    settle();
    expect_counts("phase 5", 1'b1);
    check(missing_lines() == 0, "phase 5: lines after the reset arrive");
    check(u_sink.fcs_errors + u_sink.symbol_errors - bad_before <= 1, "phase 5: at most the frame in flight is lost");
    $display("  phase 5: %0d lines missing from before the reset, %0d dropped, %0d counted as lost at the reset",
             missing_before, drops_before, int'(lines_lost) - lines_lost_before);
    check(missing_before == drops_before + int'(lines_lost) - lines_lost_before && int'(lines_lost) > lines_lost_before,
          "phase 5: every line missing from before the reset is dropped or lost at the reset");
    expect_lost_events("phase 5");
    send_event(32'hE500_0010);
    settle();
    check(events_sent.size() == 0, "phase 5: the event after the reset arrives with the loss counts");

    $display("phase 6: PHY management");
    mdio_access(1'b0, 5'd2, 16'h0000, 1'b0);
    check(mdio_rdata == 16'h1002, $sformatf("phase 6: MDIO read of register 2 gives %04x", mdio_rdata));
    mdio_access(1'b1, 5'd9, 16'hBEEF, 1'b0);
    mdio_access(1'b0, 5'd9, 16'h0000, 1'b0);
    check(mdio_rdata == 16'hBEEF, $sformatf("phase 6: MDIO read back gives %04x", mdio_rdata));
    check(mdc_min_period >= 400.0, $sformatf("phase 6: MDC period %.0f ns", mdc_min_period));
    phy_reset = 1'b1;
    repeat (2) @(posedge clk_proc);
    check(!phy_rst_n, "phase 6: PHY reset follows its register");
    phy_reset = 1'b0;
    repeat (2) @(posedge clk_proc);
    check(phy_rst_n, "phase 6: PHY reset released");

    $display("sink: %0d good frames, %0d FCS errors, %0d error symbols, %0d preamble errors, %0d short gaps",
             u_sink.good_frames, u_sink.fcs_errors, u_sink.symbol_errors, u_sink.preamble_errors, u_sink.gap_errors);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
