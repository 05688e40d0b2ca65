// Store conversion output stage

module fft_store
  import sar_pkg::*;
  import fft_pkg::*;
#(
  parameter int STORE_SHIFT = 2
) (
  input  logic    clk,
  input  logic    rst,

  input  logic    in_valid,
  output logic    in_ready,
  input  cplx18_t in_data,
  input  tag_t    in_tag,

  output logic    out_valid,
  input  logic    out_ready,
  output cplx16_t out_store,
  output cplx18_t out_image,
  output tag_t    out_tag,

  input  logic    abort,
  input  logic [1:0] abort_block,
  output logic    sat
);

  typedef struct packed {
    logic    sat;
    tag_t    tag;
    cplx16_t store;
    cplx18_t image;
  } entry_t;

  entry_t      entry, head;
  logic [16:0] store_re, store_im;
  logic [2:0]  level;
  logic        held, running;
  cplx18_t     held_data;
  tag_t        held_tag;

  // Clear running as soon as reset asserts, so the port closes without rst
  // in its logic.
  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // hold each sample for a clock ahead of the conversion
  assign in_ready = running && 3'(level) + 3'(held) <= 3'd2;

  always_ff @(posedge clk) begin
    held      <= !rst && in_valid && in_ready && !(abort && in_tag.block == abort_block);
    held_data <= in_data;
    held_tag  <= in_tag;
  end

  assign store_re = store16(held_data.re, STORE_SHIFT);
  assign store_im = store16(held_data.im, STORE_SHIFT);
  assign entry    = {store_re[16] || store_im[16], held_tag, store_re[15:0], store_im[15:0],
                     held_data};

  fft_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(2)) buffer (
    .clk(clk), .rst(rst),
    .push(held), .push_data(entry), .push_block(held_tag.block), .level(level),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(head),
    .kill(abort), .kill_block(abort_block)
  );

  assign out_store = head.store;
  assign out_image = head.image;
  assign out_tag   = head.tag;

  always_ff @(posedge clk)
    sat <= !rst && out_valid && out_ready && head.sat;

endmodule
