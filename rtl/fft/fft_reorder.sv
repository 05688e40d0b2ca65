// Bit-reversed to centered reorder buffer

module fft_reorder
  import sar_pkg::*;
#(
  parameter int LOG2N     = 11,
  parameter int CHANNELS  = 1,
  parameter int BLOCK_MIN = 65
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  cplx18_t          in_data,
  input  tag_t             in_tag,

  output logic             out_valid,
  input  logic             out_ready,
  output cplx18_t          out_data,
  output tag_t             out_tag,
  output logic [LOG2N-1:0] out_pos,
  output logic             out_chan,

  input  logic             abort,
  input  logic [1:0]       abort_block
);

  localparam int M   = LOG2N;
  localparam int CB  = CHANNELS == 2 ? 1 : 0;
  localparam int PW  = M + CB;
  localparam int NCH = 1 << PW;

  // One buffer serves both frames. Frame f is written at {s^f(q), ch} and read
  // at {s^(f+1)(q), ch}, where s(q) = bitrev(q) xor 1 is the read order. The
  // next frame fills each location as soon as it has been read.
  function automatic logic [M-1:0] permute(input logic [1:0] power, input logic [M-1:0] q);
    logic [M-1:0] r;
    for (int k = 0; k < M; k++) r[k] = q[M-1-k];
    case (power)
      2'd0: return q;
      2'd1: return r ^ M'(1);
      2'd2: return q ^ M'((1 << (M - 1)) | 1);
      default: return r ^ M'(1 << (M - 1));
    endcase
  endfunction

  function automatic logic [PW-1:0] address(input logic [1:0] power, input logic [PW-1:0] p);
    logic [PW-1:0] a;
    a = PW'(permute(power, M'(p >> CB))) << CB;
    a[0] = CB == 1 ? p[0] : a[0];
    return a;
  endfunction

  // A write never meets the read of the same location, so no bypass is built.
  (* ram_style = "block", no_rw_check *) logic [35:0] mem [NCH];

  logic [2:0]    written, read;
  logic [PW-1:0] write_pos, read_pos;
  tag_t          rec_tag [2];
  tag_t          read_tag, open_tag;
  logic [1:0]    write_block;
  logic          open_write, open_slot;
  logic          pending, accept, keep, issue, room, skip, running;

  // Clear running as soon as reset asserts, so the port closes without rst
  // in its logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  assign pending  = written != read;
  assign in_ready = running && (!pending || write_pos < read_pos);
  assign accept   = in_valid && in_ready;
  assign keep     = accept && !(abort && in_tag.block == abort_block)
                    && (write_pos != '0 || in_tag.sol);

  assign read_tag = rec_tag[read[0]];

  // write side
  always_ff @(posedge clk)
    if (keep) mem[address(written[1:0], write_pos)] <= in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      written   <= '0;
      write_pos <= '0;
    end else begin
      if (keep) begin
        write_pos <= write_pos + 1'b1;
        if (write_pos == PW'(NCH - 1)) written <= written + 1'b1;
      end
      if (abort && write_pos != '0 && write_block == abort_block)
        write_pos <= '0;
    end
  end

  // Write the frame's tag a clock after its first sample, to keep the wide
  // enable off the handshake. The reader needs it only when the frame is
  // complete, and the abort test takes the block from its own register.
  always_ff @(posedge clk) begin
    open_write <= keep && write_pos == '0;
    open_slot  <= written[0];
    open_tag   <= in_tag;
    if (keep && write_pos == '0) write_block <= in_tag.block;
    if (open_write) rec_tag[open_slot] <= open_tag;
  end

  // read side
  typedef struct packed {
    tag_t             tag;
    logic [LOG2N-1:0] pos;
    logic             chan;
  } side_t;

  side_t      side_read, side_data, side_push;
  logic [2:1] live;
  logic [2:0] out_level;
  cplx18_t    read_data, read_reg;

  assign skip  = pending && abort && read_tag.block == abort_block;
  assign room  = 3'(out_level) + 3'(live[1]) + 3'(live[2]) < 3'd4;
  assign issue = pending && room && !skip;

  always_ff @(posedge clk)
    if (issue) read_data <= mem[address(read[1:0] + 2'd1, read_pos)];

  always_comb begin
    side_read.tag     = read_tag;
    side_read.tag.sol = read_pos == '0;
    side_read.tag.eol = read_pos == PW'(NCH - 1);
    side_read.pos     = read_pos[CB +: M];
    side_read.chan    = CB == 1 ? read_pos[0] : 1'b0;
  end

  always_ff @(posedge clk) begin
    read_reg <= read_data;
    side_data  <= side_read;
    side_push  <= side_data;
    if (rst) begin
      read     <= '0;
      read_pos <= '0;
      live     <= '0;
    end else begin
      live[1] <= issue;
      live[2] <= live[1] && !(abort && side_data.tag.block == abort_block);
      if (issue) begin
        read_pos <= read_pos + 1'b1;
        if (read_pos == PW'(NCH - 1)) read <= read + 1'b1;
      end
      if (skip) begin
        read_pos <= '0;
        read     <= read + 1'b1;
      end
    end
  end

  // output buffer
  side_t side_out;

  fft_fifo #(.WIDTH($bits(side_t) + 36), .DEPTH_LOG2(2)) out_fifo (
    .clk(clk), .rst(rst),
    .push(live[2]), .push_data({side_push, read_reg}), .push_block(side_push.tag.block),
    .level(out_level), .out_valid(out_valid), .out_ready(out_ready),
    .out_data({side_out, out_data}), .kill(abort), .kill_block(abort_block)
  );

  assign out_tag  = side_out.tag;
  assign out_pos  = side_out.pos;
  assign out_chan = side_out.chan;

endmodule
