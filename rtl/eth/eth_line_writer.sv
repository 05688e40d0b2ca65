// Pixel line admission

module eth_line_writer
  import sar_pkg::*;
#(
  parameter int LINE_PIXELS = 512,
  parameter int FIFO_LOG2   = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 enable,
  input  logic [15:0]          block_number,

  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [7:0]           pix_data,
  input  tag_t                 pix_tag,

  // frame FIFO write side
  output logic                 fifo_valid,
  input  logic                 fifo_ready,
  output logic [32:0]          fifo_data,
  input  logic [FIFO_LOG2:0]   fifo_level,

  output logic                 dropped,
  output logic                 admitted       // the last word of a line went into the FIFO, a cycle late
);

  localparam int WORDS = LINE_PIXELS / 4;
  localparam int COUNT_W = $clog2(LINE_PIXELS + 1);
  localparam int FIFO_WORDS = 2 ** FIFO_LOG2;

  typedef enum logic [1:0] {IDLE, TAKE, PAD, SKIP} state_t;

  state_t             state;
  logic [COUNT_W-1:0] count;
  logic [23:0]        pack;
  logic               take, room, last_pixel;
  logic [COUNT_W-1:0] boundary;
  logic               room_q;

  // Judge the room a cycle early to keep the level arithmetic off the
  // write path. One word written meanwhile is allowed for. The FIFO leaves
  // reset empty, so the flag starts set. The level is compared against a
  // constant rather than subtracted from the depth, which keeps one carry
  // chain off the path behind the pointer conversion.
  always_ff @(posedge clk or posedge rst)
    if (rst) room_q <= 1'b1;
    else room_q <= (fifo_level <= (FIFO_LOG2 + 1)'(FIFO_WORDS - WORDS - 2));

  assign take       = pix_valid & pix_ready;
  assign room       = fifo_ready & room_q;
  assign last_pixel = (count == COUNT_W'(LINE_PIXELS - 1));
  assign pix_ready  = ~rst & (state != PAD);
  assign boundary   = {count[COUNT_W-1:2] + 1'b1, 2'b00};

  // Number each line by its own block tag, counting back from block_number,
  // because the next block's passes start before the last pixel lines of a
  // block have left detection.
  logic [15:0] line_block;
  assign line_block = block_number - 16'(2'(block_number[1:0] - pix_tag.block));

  // header and pixel words
  always_comb begin
    fifo_valid = 1'b0;
    fifo_data  = '0;
    case (state)
      IDLE:
        if (take && pix_tag.sol && enable && room && !pix_tag.eol) begin
          fifo_valid = 1'b1;
          fifo_data  = {1'b1, line_block, pix_tag.sob, pix_tag.eob, pix_tag.block, 1'b0, pix_tag.line};
        end
      TAKE:
        if (take && (count[1:0] == 2'd3 || pix_tag.eol)) begin
          fifo_valid = 1'b1;
          case (count[1:0])
            2'd0:    fifo_data = {1'b0, 24'd0, pix_data};
            2'd1:    fifo_data = {1'b0, 16'd0, pix_data, pack[7:0]};
            2'd2:    fifo_data = {1'b0, 8'd0, pix_data, pack[15:0]};
            default: fifo_data = {1'b0, pix_data, pack};
          endcase
        end
      PAD:
        fifo_valid = 1'b1;
      default: ;
    endcase
  end

  // line state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state    <= IDLE;
      count    <= '0;
      pack     <= '0;
      dropped  <= 1'b0;
      admitted <= 1'b0;
    end else begin
      dropped  <= 1'b0;
      admitted <= 1'b0;
      case (state)
        IDLE:
          if (take && pix_tag.sol) begin
            pack[7:0] <= pix_data;
            count     <= COUNT_W'(1);
            // A one-pixel line cannot be framed and is dropped.
            if (enable && room && !pix_tag.eol) begin
              state <= TAKE;
            end else begin
              dropped <= enable;
              if (!pix_tag.eol) state <= SKIP;
            end
          end

        TAKE:
          if (!fifo_ready) begin
            // The FIFO was cleared under the line by a reset of its far side.
            dropped <= 1'b1;
            state   <= SKIP;
          end else if (take) begin
            case (count[1:0])
              2'd0: pack[7:0]   <= pix_data;
              2'd1: pack[15:8]  <= pix_data;
              2'd2: pack[23:16] <= pix_data;
              default: ;
            endcase
            count <= count + 1'b1;
            if (last_pixel) begin
              state    <= pix_tag.eol ? IDLE : SKIP;
              admitted <= 1'b1;
            end else if (pix_tag.eol) begin
              count    <= boundary;
              state    <= (boundary >= COUNT_W'(LINE_PIXELS)) ? IDLE : PAD;
              admitted <= boundary >= COUNT_W'(LINE_PIXELS);
            end
          end

        // fill a short line with zero words to keep the framing
        PAD:
          if (!fifo_ready) begin
            dropped <= 1'b1;
            state   <= IDLE;
          end else begin
            count <= count + COUNT_W'(4);
            if (count >= COUNT_W'(LINE_PIXELS - 4)) begin
              state    <= IDLE;
              admitted <= 1'b1;
            end
          end

        SKIP:
          if (take && pix_tag.eol) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
