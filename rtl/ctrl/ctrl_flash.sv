// Flash update engine

module ctrl_flash #(
  parameter int          HALF_CLOCKS  = 2,            // processing clocks per SCK half period
  parameter logic [23:0] GOLDEN_END   = 24'h400000,   // golden image below this address
  parameter logic [23:0] UPDATE_BASE  = 24'h400000,
  parameter logic [23:0] UPDATE_SIZE  = 24'h400000,
  parameter int          SECTOR_LOG2  = 16            // erase unit, 64 KB
) (
  input  logic        clk,
  input  logic        rst,

  // commands from the register file
  input  logic        op_start,
  input  logic [2:0]  op,
  input  logic [23:0] op_addr,
  input  logic [23:0] op_length,
  input  logic [31:0] expect_crc,

  // page buffer port for the register file, held off while busy
  input  logic        buf_wr_en,
  input  logic [5:0]  buf_addr,
  input  logic [31:0] buf_wr_data,
  output logic [31:0] buf_rd_data,

  output logic        busy,
  output logic        refused,       // sticky until the next command
  output logic        verified,
  output logic        marked,
  output logic [7:0]  flash_status,
  output logic [31:0] crc,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [2:0] OP_ERASE = 3'd1, OP_PROGRAM = 3'd2, OP_READ = 3'd3, OP_CRC = 3'd4,
                         OP_MARK = 3'd5, OP_STATUS = 3'd6;
  localparam logic [7:0] F_WREN = 8'h06, F_RDSR = 8'h05, F_READ = 8'h03, F_PP = 8'h02, F_BE = 8'hD8;
  localparam logic [23:0] MARK_ADDR   = UPDATE_BASE + UPDATE_SIZE - 24'd256;
  localparam logic [23:0] VERIFY_SIZE = UPDATE_SIZE - 24'd256;
  localparam logic [31:0] MARK_WORD   = 32'h53415242;

  // byte shifter, mode 0
  logic       shift_go, shift_done, shifting;
  logic [7:0] shift_tx, shift_reg, shift_rx;
  logic [2:0] bit_count;
  logic [$clog2(HALF_CLOCKS+1)-1:0] half;
  logic       sck_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shifting <= 1'b0; shift_done <= 1'b0; shift_reg <= '0; shift_rx <= '0;
      bit_count <= '0; half <= '0; sck_high <= 1'b0;
    end else begin
      shift_done <= 1'b0;
      if (shift_go) begin
        shifting  <= 1'b1;
        shift_reg <= shift_tx;
        bit_count <= '0;
        half      <= '0;
        sck_high  <= 1'b0;
      end else if (shifting) begin
        if (32'(half) == HALF_CLOCKS - 1) begin
          half     <= '0;
          sck_high <= ~sck_high;
          if (!sck_high) begin
            // rising edge, the flash samples MOSI and we sample MISO
            shift_rx <= {shift_rx[6:0], flash_miso};
          end else begin
            shift_reg <= {shift_reg[6:0], 1'b0};
            bit_count <= bit_count + 3'd1;
            if (bit_count == 3'd7) begin
              shifting   <= 1'b0;
              shift_done <= 1'b1;
            end
          end
        end else begin
          half <= half + 1'b1;
        end
      end
    end

  assign flash_sck  = sck_high;
  assign flash_mosi = shift_reg[7];

  // page buffer, the engine owns it while busy
  logic [31:0] page [64];
  logic [5:0]  eng_buf_addr;
  logic        eng_buf_we;
  logic [31:0] eng_buf_data;

  wire [5:0] page_addr = busy ? eng_buf_addr : buf_addr;

  // register the block RAM output too, its clock-to-output delay is long
  logic [31:0] page_q;

  always_ff @(posedge clk) begin
    if (busy ? eng_buf_we : buf_wr_en) page[page_addr] <= busy ? eng_buf_data : buf_wr_data;
    page_q      <= page[page_addr];
    buf_rd_data <= page_q;
  end

  // reflected CRC-32 of one byte
  function automatic logic [31:0] crc_byte(input logic [31:0] c, input logic [7:0] d);
    logic [31:0] x;
    x = c ^ {24'd0, d};
    for (int i = 0; i < 8; i++) x = (x >> 1) ^ (32'hEDB88320 & {32{x[0]}});
    return x;
  endfunction

  // engine sequence
  typedef enum logic [3:0] {
    E_IDLE, E_WREN, E_WREN_END, E_HEADER, E_DATA, E_END, E_POLL, E_POLL_READ, E_POLL_END, E_GAP
  } engine_state_t;

  engine_state_t state;
  logic [2:0]  cur_op;
  logic [23:0] addr;
  logic [23:0] count;        // data bytes left
  logic [1:0]  header_index;
  logic [7:0]  command;
  logic [4:0]  gap;
  logic [31:0] crc_reg;
  logic        crc_region;
  logic [23:0] word;
  logic [7:0]  byte_index;
  logic        issue;

  wire [23:0] sector_base = op_addr & ~((24'd1 << SECTOR_LOG2) - 24'd1);
  wire        needs_write = cur_op == OP_ERASE || cur_op == OP_PROGRAM || cur_op == OP_MARK;

  // data byte to send, from the page buffer or the marker
  wire [1:0] lane = byte_index[1:0];
  wire [7:0] page_byte = buf_rd_data[31 - 8 * lane -: 8];
  wire [63:0] mark_bytes = {MARK_WORD, crc_reg};
  wire [7:0] mark_byte = mark_bytes[63 - 8 * byte_index[2:0] -: 8];

  assign crc = crc_reg;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= E_IDLE; cur_op <= '0; addr <= '0; count <= '0; header_index <= '0; command <= '0;
      gap <= '0; crc_reg <= '0; crc_region <= 1'b0; word <= '0; byte_index <= '0; issue <= 1'b0;
      busy <= 1'b0; refused <= 1'b0; verified <= 1'b0; marked <= 1'b0; flash_status <= '0;
      flash_cs_n <= 1'b1; shift_go <= 1'b0; shift_tx <= '0;
      eng_buf_addr <= '0; eng_buf_we <= 1'b0; eng_buf_data <= '0;
    end else begin
      shift_go   <= 1'b0;
      eng_buf_we <= 1'b0;
      issue      <= 1'b0;

      case (state)
        E_IDLE:
          if (op_start) begin
            refused <= 1'b0;
            cur_op  <= op;
            addr    <= op == OP_MARK ? MARK_ADDR : op_addr;
            // second guard besides the block-protect bits
            if ((op == OP_ERASE && sector_base < GOLDEN_END) ||
                (op == OP_PROGRAM && (op_addr < GOLDEN_END || op_addr[7:0] != 8'd0)) ||
                (op == OP_MARK && !verified) ||
                (op == OP_CRC && op_length == 24'd0) ||
                op == 3'd0 || op == 3'd7) begin
              refused <= 1'b1;
            end else begin
              busy <= 1'b1;
              if (op == OP_CRC) begin
                crc_reg    <= 32'hFFFFFFFF;
                verified   <= 1'b0;
                crc_region <= op_addr == UPDATE_BASE && op_length == VERIFY_SIZE;
              end
              if (op == OP_ERASE || op == OP_PROGRAM) begin
                verified <= 1'b0;
                marked   <= 1'b0;
              end
              case (op)
                OP_ERASE:   begin command <= F_BE;   count <= '0; end
                OP_PROGRAM: begin command <= F_PP;   count <= 24'd256; end
                OP_READ:    begin command <= F_READ; count <= 24'd256; end
                OP_CRC:     begin command <= F_READ; count <= op_length; end
                OP_MARK:    begin command <= F_PP;   count <= 24'd8; end
                default:    begin command <= F_RDSR; count <= '0; end
              endcase
              state <= (op == OP_ERASE || op == OP_PROGRAM || op == OP_MARK) ? E_WREN
                     : (op == OP_STATUS) ? E_POLL : E_HEADER;
              issue <= 1'b1;
              header_index <= '0;
              byte_index   <= '0;
              eng_buf_addr <= '0;
            end
          end

        // write enable
        E_WREN:
          if (issue) begin
            flash_cs_n <= 1'b0;
            shift_tx   <= F_WREN;
            shift_go   <= 1'b1;
          end else if (shift_done) begin
            state <= E_WREN_END;
          end
        E_WREN_END: begin
          flash_cs_n <= 1'b1;
          gap        <= '1;
          state      <= E_GAP;
        end
        E_GAP:
          if (gap != 0) gap <= gap - 5'd1;
          else begin
            state <= E_HEADER;
            issue <= 1'b1;
          end

        // command and address
        E_HEADER:
          if (issue) begin
            flash_cs_n <= 1'b0;
            shift_go   <= 1'b1;
            case (header_index)
              2'd0: shift_tx <= command;
              2'd1: shift_tx <= addr[23:16];
              2'd2: shift_tx <= addr[15:8];
              default: shift_tx <= addr[7:0];
            endcase
          end else if (shift_done) begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              state <= count == 0 ? E_END : E_DATA;
            end
            issue <= 1'b1;
          end

        // data bytes
        E_DATA:
          if (issue) begin
            shift_go <= 1'b1;
            shift_tx <= cur_op == OP_MARK ? mark_byte : page_byte;
            // fetch the next page word while this byte shifts out
            if (cur_op == OP_PROGRAM && lane == 2'd3) eng_buf_addr <= byte_index[7:2] + 6'd1;
          end else if (shift_done) begin
            count      <= count - 24'd1;
            byte_index <= byte_index + 8'd1;
            if (cur_op == OP_CRC) crc_reg <= crc_byte(crc_reg, shift_rx);
            if (cur_op == OP_READ) begin
              word <= {word[15:0], shift_rx};
              if (lane == 2'd3) begin
                eng_buf_we   <= 1'b1;
                eng_buf_addr <= byte_index[7:2];
                eng_buf_data <= {word[23:0], shift_rx};
              end
            end
            if (count == 24'd1) state <= E_END;
            else issue <= 1'b1;
          end

        E_END: begin
          flash_cs_n <= 1'b1;
          if (cur_op == OP_CRC) begin
            crc_reg  <= ~crc_reg;
            verified <= crc_region && ~crc_reg == expect_crc;
          end
          if (needs_write) begin
            gap   <= '1;
            state <= E_POLL;
          end else begin
            busy  <= 1'b0;
            state <= E_IDLE;
          end
          if (cur_op == OP_MARK) marked <= 1'b1;
        end

        // poll the status register until the write ends
        E_POLL:
          if (gap != 0) gap <= gap - 5'd1;
          else begin
            flash_cs_n <= 1'b0;
            shift_tx   <= F_RDSR;
            shift_go   <= 1'b1;
            state      <= E_POLL_READ;
            header_index <= '0;
          end
        E_POLL_READ:
          if (shift_done) begin
            if (header_index == 2'd0) begin
              header_index <= 2'd1;
              shift_tx     <= 8'h00;
              shift_go     <= 1'b1;
            end else begin
              flash_status <= shift_rx;
              state        <= E_POLL_END;
            end
          end
        default: begin
          flash_cs_n <= 1'b1;
          if (flash_status[0] && cur_op != OP_STATUS) begin
            gap   <= '1;
            state <= E_POLL;
          end else begin
            busy  <= 1'b0;
            state <= E_IDLE;
          end
        end
      endcase
    end

endmodule
