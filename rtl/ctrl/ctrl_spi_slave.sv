// Register port SPI slave

module ctrl_spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        wr_en,
  output logic        rd_en,
  output logic [15:0] addr,
  output logic [31:0] wr_data,
  input  logic [31:0] rd_data,    // valid three cycles after rd_en

  // frames, for the record window and the frame limit
  input  logic        frame_limit,   // judged when CS falls
  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_over,
  output logic [15:0] frame_address
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  localparam logic [1:0] PH_CMD = 2'd0, PH_ADDR = 2'd1, PH_DUMMY = 2'd2, PH_DATA = 2'd3;

  logic cs_s, mosi_s;
  logic sck_sample, sck_s, sck_last;

  // sample the pins, SCK is data here
  sync_bit #(.WIDTH(2), .RESET_VALUE(2'b10)) u_sync (
    .clk(clk), .rst(rst),
    .in({spi_cs_n, spi_mosi}),
    .out({cs_s, mosi_s})
  );

  // SCK has a chain of its own, because its first stage also steers MISO
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck_sample <= 1'b0;
      sck_s      <= 1'b0;
      sck_last   <= 1'b0;
    end else begin
      sck_sample <= spi_sck;
      sck_s      <= sck_sample;
      sck_last   <= sck_s;
    end

  // ignore a frame that began in reset, wait for chip select high first
  logic idle_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) idle_seen <= 1'b0;
    else if (cs_s) idle_seen <= 1'b1;

  // A limited frame is cut at the first SCK rising edge after its
  // 1,024th data word, and the port ignores it from there until CS rises.
  logic cs_last, in_frame, limited, cut, zero_next;
  logic [10:0] data_words;

  wire rise = sck_s & ~sck_last & ~cs_s & idle_seen & ~cut;

  logic [4:0]  count;
  logic [1:0]  phase;
  logic [7:0]  command;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] read_word;
  logic [2:0]  read_delay;
  logic        advance;

  wire [31:0] next_in   = {shift_in[30:0], mosi_s};
  wire        is_read   = command == CMD_READ;
  wire        counted   = limited && (is_read || command == CMD_WRITE);
  wire        over      = counted && phase == PH_DATA && data_words[10];
  wire        field_end = (phase == PH_CMD   && count == 5'd7)
                       || (phase == PH_ADDR  && count == 5'd15)
                       || (phase == PH_DUMMY && count == 5'd7)
                       || (phase == PH_DATA  && count == 5'd31);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count      <= '0;
      phase      <= PH_CMD;
      command    <= '0;
      shift_in   <= '0;
      shift_out  <= '0;
      read_word  <= '0;
      read_delay <= '0;
      advance    <= 1'b0;
      addr       <= '0;
      wr_en      <= 1'b0;
      rd_en      <= 1'b0;
      wr_data    <= '0;
    end else begin
      wr_en      <= 1'b0;
      rd_en      <= 1'b0;
      advance    <= 1'b0;
      read_delay <= {read_delay[1:0], rd_en};

      // catch the register value for the next read word
      if (read_delay[2]) read_word <= rd_data;

      // step the address after each word, then fetch the next read word
      if (wr_en) addr <= addr + 16'd1;
      if (advance) begin
        addr  <= addr + 16'd1;
        rd_en <= 1'b1;
      end

      if (cs_s) begin
        count     <= '0;
        phase     <= PH_CMD;
        shift_out <= '0;
      end else if (rise) begin
        shift_in <= next_in[30:0];
        count    <= field_end ? 5'd0 : count + 5'd1;

        shift_out <= {shift_out[30:0], 1'b0};

        case (phase)
          PH_CMD:
            if (field_end) begin
              command <= next_in[7:0];
              phase   <= PH_ADDR;
            end
          PH_ADDR:
            if (field_end) begin
              addr  <= next_in[15:0];
              rd_en <= is_read;
              phase <= is_read ? PH_DUMMY : PH_DATA;
            end
          PH_DUMMY:
            if (field_end) begin
              shift_out <= read_word;
              advance   <= 1'b1;
              phase     <= PH_DATA;
            end
          default:
            if (field_end) begin
              if (command == CMD_WRITE) begin
                wr_en   <= 1'b1;
                wr_data <= next_in;
              end
              // Zero only bits 31 and 30 of the word after the 1,024th.
              // The cut comes on the next rising edge and holds MISO low
              // before bit 29 can reach it.
              if (is_read) begin
                shift_out <= {read_word[31:30] & ~{2{zero_next}}, read_word[29:0]};
                advance   <= 1'b1;
              end
            end
        endcase
      end
    end

  // frame boundaries and the data word count
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cs_last       <= 1'b1;
      in_frame      <= 1'b0;
      limited       <= 1'b0;
      cut           <= 1'b0;
      zero_next     <= 1'b0;
      data_words    <= '0;
      frame_start   <= 1'b0;
      frame_end     <= 1'b0;
      frame_over    <= 1'b0;
      frame_address <= '0;
    end else begin
      cs_last     <= cs_s;
      zero_next   <= counted && &data_words[9:0];
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      frame_over  <= 1'b0;
      if (cs_last && !cs_s && idle_seen) begin
        frame_start <= 1'b1;
        in_frame    <= 1'b1;
        limited     <= frame_limit;
        data_words  <= '0;
      end
      if (!cs_last && cs_s) begin
        cut       <= 1'b0;
        in_frame  <= 1'b0;
        frame_end <= in_frame;
      end
      if (rise && phase == PH_ADDR && field_end) frame_address <= next_in[15:0];
      if (rise && phase == PH_DATA && field_end && !data_words[10]) data_words <= data_words + 11'd1;
      if (rise && over) begin
        cut        <= 1'b1;
        in_frame   <= 1'b0;
        frame_end  <= 1'b1;
        frame_over <= 1'b1;
      end
    end

  // Steer MISO from the first SCK stage, so the next bit leaves one cycle
  // after the rising edge is sampled instead of three. A rising edge is
  // pending while sck_sample has it and the bit count does not. Only the MISO
  // register reads sck_sample besides the chain, and the master samples MISO
  // a period later, so a metastable sample only delays the bit by a cycle.
  logic miso_q;

  wire pending   = (sck_sample & ~sck_s) | (sck_s & ~sck_last);
  wire word_last = (phase == PH_DUMMY && count == 5'd7) || (phase == PH_DATA && count == 5'd31 && is_read);
  wire bit_next  = word_last ? read_word[31] & ~zero_next : shift_out[30];

  always_ff @(posedge clk or posedge rst)
    if (rst) miso_q <= 1'b0;
    else miso_q <= ~cs_s & ~cut & (pending ? bit_next : shift_out[31]);

  assign spi_miso = miso_q;

endmodule
