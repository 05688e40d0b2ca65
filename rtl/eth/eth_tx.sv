// Datagram framer and MAC transmitter

module eth_tx #(
  parameter int LINE_PIXELS = 512,
  parameter int FIFO_LOG2   = 10
) (
  input  logic                      clk,
  input  logic                      rst,

  // configuration, frozen while enabled
  input  logic                      enable,
  input  logic [47:0]               src_mac,
  input  logic [47:0]               dst_mac,
  input  logic [31:0]               src_ip,
  input  logic [31:0]               dst_ip,
  input  logic [15:0]               src_port,
  input  logic [15:0]               dst_port,

  // frame FIFOs, one per channel
  input  logic [1:0]                line_valid,
  output logic [1:0]                line_ready,
  input  logic [1:0][32:0]          line_data,
  input  logic [1:0][FIFO_LOG2+1:0] line_level,

  // status events
  input  logic                      event_valid,
  output logic                      event_ready,
  input  logic [47:0]               event_data,
  input  logic [15:0]               lines_lost,     // at domain resets, for the status datagrams
  input  logic [15:0]               events_lost,

  // MAC byte stream to the RGMII stage
  output logic                      tx_en,
  output logic                      tx_er,
  output logic [7:0]                tx_data,

  output logic                      frame_done,
  output logic                      frame_line      // with frame_done, the frame carried a line
);

  localparam int WORDS       = LINE_PIXELS / 4;
  localparam int HEADER      = 58;
  localparam int MIN_FRAME   = 60;
  localparam int GAP         = 12;
  localparam int LEN_W       = 16;
  localparam logic [15:0] MAGIC   = 16'h5346;
  localparam logic [7:0]  VERSION = 8'd1;
  localparam logic [7:0]  TYPE_LINE   = 8'd1;
  localparam logic [7:0]  TYPE_STATUS = 8'd2;

  typedef enum logic [2:0] {IDLE, PRE, HDR, PAY, PAD, FCS, WAIT} phase_t;
  typedef enum logic [2:0] {K_NONE, K_PRE, K_SFD, K_DATA, K_FCS, K_ERR} kind_t;

  // configuration copy
  logic [47:0] cfg_src_mac, cfg_dst_mac;
  logic [31:0] cfg_src_ip, cfg_dst_ip;
  logic [15:0] cfg_src_port, cfg_dst_port;
  logic [19:0] cfg_sum;
  phase_t      phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_src_mac  <= '0;
      cfg_dst_mac  <= '0;
      cfg_src_ip   <= '0;
      cfg_dst_ip   <= '0;
      cfg_src_port <= '0;
      cfg_dst_port <= '0;
      cfg_sum      <= '0;
    end else begin
      if (!enable && phase == IDLE) begin
        cfg_src_mac  <= src_mac;
        cfg_dst_mac  <= dst_mac;
        cfg_src_ip   <= src_ip;
        cfg_dst_ip   <= dst_ip;
        cfg_src_port <= src_port;
        cfg_dst_port <= dst_port;
      end
      cfg_sum <= 20'h4500 + 20'h4000 + 20'h4011 + 20'(cfg_src_ip[31:16]) + 20'(cfg_src_ip[15:0])
               + 20'(cfg_dst_ip[31:16]) + 20'(cfg_dst_ip[15:0]);
    end

  // sources ready to send
  logic [2:0] ready_mask;
  logic [1:0] line_whole;

  // Trust the word counts only when no word has moved for three cycles,
  // because they run high just after a move.
  logic [1:0] hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_whole <= '0;
      hold       <= 2'd3;
    end else begin
      hold <= (line_ready != 2'b00) ? 2'd3 : hold - 2'(hold != 2'd0);
      for (int c = 0; c < 2; c++)
        line_whole[c] <= line_valid[c] & line_data[c][32] & (line_level[c] >= (FIFO_LOG2 + 2)'(WORDS + 1))
                         & (hold == 2'd0) & (line_ready == 2'b00);
    end

  assign ready_mask = {event_valid, line_whole};

  // frame state
  logic [1:0]       source, last_source;
  logic [10:0]      n;
  logic [10:0]      payload_len;
  logic [1:0]       pad_len;
  logic [31:0]      datagram_number;
  logic [15:0]      block_field, line_field, count_field;
  logic [7:0]       channel_field, flags_field, type_field;
  logic [31:0]      event_word;
  logic [LEN_W-1:0] ip_len, udp_len;
  logic [19:0]      sum_raw;
  logic [16:0]      sum_fold;
  logic [15:0]      ip_checksum;
  logic [1:0]       pick;
  logic             pick_valid, start;
  logic [31:0]      word;
  logic             word_valid;

  // Pick the next source round robin a cycle ahead, then confirm it
  // against the live FIFO outputs, which a reset may have just cleared.
  logic [1:0] pick_next;
  logic       pick_next_valid, pick_live;

  always_comb begin
    pick_next       = 2'd0;
    pick_next_valid = 1'b0;
    for (int k = 3; k >= 1; k--) begin
      logic [1:0] candidate;
      candidate = 2'((int'(last_source) + k) % 3);
      if (ready_mask[candidate]) begin
        pick_next       = candidate;
        pick_next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick       <= 2'd0;
      pick_valid <= 1'b0;
    end else begin
      pick       <= pick_next;
      pick_valid <= pick_next_valid & (phase == IDLE) & ~start;
    end

  assign pick_live = (pick == 2'd2) ? event_valid : (line_valid[pick[0]] & line_data[pick[0]][32]);
  assign start     = (phase == IDLE) & enable & pick_valid & pick_live;

  assign word       = line_data[source[0]][31:0];
  assign word_valid = line_valid[source[0]] & ~line_data[source[0]][32];

  // Send the header from a 64-bit shift register that is loaded with the
  // next eight bytes every eighth cycle, which keeps the wide mux off the
  // byte path.
  logic [63:0] header_shift;
  logic [2:0]  group;

  function automatic logic [63:0] header_group(input logic [2:0] g);
    logic [511:0] h;
    h = {cfg_dst_mac, cfg_src_mac, 16'h0800,
         8'h45, 8'h00, ip_len, datagram_number[15:0], 16'h4000, 8'd64, 8'd17, ip_checksum, cfg_src_ip, cfg_dst_ip,
         cfg_src_port, cfg_dst_port, udp_len, 16'h0000,
         MAGIC, VERSION, type_field, datagram_number, block_field, channel_field, flags_field, line_field,
         count_field, 48'd0};
    return h[(7 - int'(g)) * 64 +: 64];
  endfunction

  // next byte and its kind
  kind_t      next_kind;
  logic [7:0] next_byte;
  logic       underrun;

  always_comb begin
    next_kind = K_NONE;
    next_byte = 8'h00;
    underrun  = 1'b0;
    case (phase)
      PRE: begin
        next_kind = (n == 11'd7) ? K_SFD : K_PRE;
        next_byte = (n == 11'd7) ? 8'hD5 : 8'h55;
      end
      HDR: begin
        next_kind = K_DATA;
        next_byte = header_shift[63:56];
      end
      PAY: begin
        next_kind = K_DATA;
        if (source == 2'd2)
          next_byte = event_word[(3 - int'(n[1:0])) * 8 +: 8];
        else if (!word_valid) begin
          next_kind = K_ERR;
          underrun  = 1'b1;
        end else
          next_byte = word[n[1:0] * 8 +: 8];
      end
      PAD:
        next_kind = K_DATA;
      FCS: begin
        next_kind = K_FCS;
        next_byte = {6'd0, n[1:0]};
      end
      default: ;
    endcase
  end

  // Pop the header word or the event in the first preamble cycle, after
  // its fields were taken, and each data word after its last byte. The
  // pops are planned a cycle ahead to keep the counters off this path.
  logic [1:0] pop_header, pop_data;
  logic       pop_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_header <= '0;
      pop_data   <= '0;
      pop_event  <= 1'b0;
    end else begin
      pop_event  <= start & (pick == 2'd2);
      for (int c = 0; c < 2; c++) begin
        pop_header[c] <= start & (pick == 2'(c));
        pop_data[c]   <= (phase == PAY) & (source == 2'(c)) & (n[1:0] == 2'd2) & ~underrun;
      end
    end

  always_comb begin
    event_ready = pop_event;
    for (int c = 0; c < 2; c++)
      line_ready[c] = pop_header[c] | (pop_data[c] & line_valid[c])
                    | ((phase == IDLE) & line_valid[c] & ~line_data[c][32]);
  end

  logic [10:0] left;
  logic        last;

  // start a phase of the given length
  task automatic enter(input phase_t next, input logic [10:0] length);
    phase <= next;
    n     <= '0;
    left  <= length - 1'b1;
    last  <= (length == 11'd1);
  endtask

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= IDLE;
      n             <= '0;
      source        <= 2'd0;
      last_source   <= 2'd2;
      payload_len   <= '0;
      pad_len       <= '0;
      datagram_number <= '0;
      block_field   <= '0;
      line_field    <= '0;
      count_field   <= '0;
      channel_field <= '0;
      flags_field   <= '0;
      type_field    <= '0;
      event_word    <= '0;
      ip_len        <= '0;
      udp_len       <= '0;
      sum_raw       <= '0;
      sum_fold      <= '0;
      ip_checksum   <= '0;
      frame_done    <= 1'b0;
      frame_line    <= 1'b0;
      header_shift  <= '0;
      group         <= '0;
      left          <= '0;
      last          <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      frame_line <= 1'b0;

      // fold the IPv4 header sum while the preamble goes out
      sum_raw     <= cfg_sum + 20'(ip_len) + 20'(datagram_number[15:0]);
      sum_fold    <= {1'b0, sum_raw[15:0]} + {13'd0, sum_raw[19:16]};
      ip_checksum <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});

      // count through the phase, with a registered flag on its last cycle
      n    <= n + 1'b1;
      left <= left - 1'b1;
      last <= (left == 11'd1);

      case (phase)
        // Load the preamble count on every idle cycle, so that start only
        // steers the phase and the fields and stays off the counter muxes.
        IDLE: begin
          enter(IDLE, 11'd8);
          if (start) begin
            phase       <= PRE;
            source      <= pick;
            last_source <= pick;
            if (pick == 2'd2) begin
              type_field    <= TYPE_STATUS;
              block_field   <= event_data[47:32];
              event_word    <= event_data[31:0];
              channel_field <= events_lost[15:8];
              flags_field   <= events_lost[7:0];
              line_field    <= lines_lost;
              count_field   <= 16'd1;
              payload_len   <= 11'd4;
              ip_len        <= LEN_W'(20 + 8 + 16 + 4);
              udp_len       <= LEN_W'(8 + 16 + 4);
              pad_len       <= 2'((HEADER + 4 < MIN_FRAME) ? MIN_FRAME - HEADER - 4 : 0);
            end else begin
              type_field    <= TYPE_LINE;
              block_field   <= line_data[pick[0]][31:16];
              flags_field   <= {4'd0, line_data[pick[0]][13:12], line_data[pick[0]][14], line_data[pick[0]][15]};
              line_field    <= {5'd0, line_data[pick[0]][10:0]};
              channel_field <= {7'd0, pick[0]};
              count_field   <= 16'(LINE_PIXELS);
              payload_len   <= 11'(LINE_PIXELS);
              ip_len        <= LEN_W'(20 + 8 + 16 + LINE_PIXELS);
              udp_len       <= LEN_W'(8 + 16 + LINE_PIXELS);
              pad_len       <= 2'((HEADER + LINE_PIXELS < MIN_FRAME) ? MIN_FRAME - HEADER - LINE_PIXELS : 0);
            end
          end
        end

        PRE: begin
          if (last) begin
            enter(HDR, 11'(HEADER));
            header_shift <= header_group(3'd0);
            group        <= 3'd1;
          end
        end

        HDR: begin
          if (n[2:0] == 3'd7) begin
            header_shift <= header_group(group);
            group        <= group + 1'b1;
          end else
            header_shift <= {header_shift[55:0], 8'h00};
          if (last) enter(PAY, payload_len);
        end

        // The FIFO emptied under the frame, so end it with an error symbol.
        PAY:
          if (underrun) enter(WAIT, 11'(GAP - 1));
          else if (last) begin
            if (pad_len != 0) enter(PAD, 11'(pad_len));
            else enter(FCS, 11'd4);
          end

        PAD:
          if (last) enter(FCS, 11'd4);

        FCS:
          if (last) begin
            enter(WAIT, 11'(GAP - 1));
            frame_done <= 1'b1;
            frame_line <= source != 2'd2;
          end

        // leave the inter-frame gap, counting the idle cycle that follows
        WAIT:
          if (last) begin
            phase           <= IDLE;
            datagram_number <= datagram_number + 1'b1;
          end

        default: phase <= IDLE;
      endcase
    end

  // byte register, CRC and transmit register
  kind_t       kind_q;
  logic [7:0]  byte_q;
  logic [31:0] crc;

  function automatic logic [31:0] crc_step(input logic [31:0] c, input logic [7:0] d);
    logic [31:0] r;
    r = c ^ {24'd0, d};
    for (int b = 0; b < 8; b++) r = r[0] ? (r >> 1) ^ 32'hEDB88320 : (r >> 1);
    return r;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind_q  <= K_NONE;
      byte_q  <= '0;
      crc     <= '1;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= '0;
    end else begin
      kind_q <= next_kind;
      byte_q <= next_byte;

      if (kind_q == K_PRE || kind_q == K_SFD) crc <= '1;
      else if (kind_q == K_DATA) crc <= crc_step(crc, byte_q);

      tx_en   <= (kind_q != K_NONE);
      tx_er   <= (kind_q == K_ERR);
      tx_data <= (kind_q == K_FCS) ? ~crc[byte_q[1:0] * 8 +: 8] : byte_q;
    end

endmodule
