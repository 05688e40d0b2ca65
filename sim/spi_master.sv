// Payload computer SPI master

`timescale 1ns / 1ps

module spi_master #(
  parameter real WRITE_SCK_NS  = 40.0,  // 25 MHz
  parameter real READ_SCK_NS   = 40.0,  // 25 MHz
  parameter real MISO_DELAY_NS = 15.0   // SCK input, MISO output, board both ways, master setup
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // knobs, set before or during a run
  real write_sck_ns = WRITE_SCK_NS;
  real read_sck_ns  = READ_SCK_NS;
  real sck_ns       = WRITE_SCK_NS;
  real cs_lead_ns = 20.0;     // select to first edge
  real cs_lag_ns  = 20.0;     // last edge to deselect
  real cs_idle_ns = 60.0;     // deselected time between frames

  // progress
  int  frames = 0;

  // frames from several processes go out in call order
  int  next_ticket = 0;
  int  serving = 0;

  // sample MISO as late as the interface budget allows
  logic miso_late;
  assign #(MISO_DELAY_NS) miso_late = miso;

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Mode 0: drive MOSI while SCK is low, sample MISO on the rising edge.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    mosi = out_bit;
    #(sck_ns / 2.0);
    sck = 1'b1;
    in_bit = miso_late;
    #(sck_ns / 2.0);
    sck = 1'b0;
  endtask

  task automatic shift_word(input logic [31:0] out_word, input int bits, output logic [31:0] in_word);
    logic in_bit;
    in_word = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      shift_bit(out_word[i], in_bit);
      in_word = {in_word[30:0], in_bit};
    end
  endtask

  // One frame: a header of header_bits, dummy_bits, then 32-bit words. Words
  // are sent from tx_words and every word read is pushed onto rx_words. A
  // frame with dummy bits is a read and runs at the read rate.
  task automatic frame(input logic [31:0] header, input int header_bits, input int dummy_bits,
                       input logic [31:0] tx_words[$], input int word_count,
                       output logic [31:0] rx_words[$]);
    logic [31:0] value;
    int          ticket;
    ticket = next_ticket++;
    wait (serving == ticket);
    sck_ns = dummy_bits > 0 ? read_sck_ns : write_sck_ns;
    rx_words.delete();
    cs_n = 1'b0;
    #(cs_lead_ns);
    shift_word(header, header_bits, value);
    if (dummy_bits > 0) shift_word('0, dummy_bits, value);
    for (int k = 0; k < word_count; k++) begin
      shift_word(k < tx_words.size() ? tx_words[k] : 32'h0, 32, value);
      rx_words.push_back(value);
    end
    mosi = 1'b0;
    #(cs_lag_ns);
    cs_n = 1'b1;
    #(cs_idle_ns);
    frames++;
    serving++;
  endtask

endmodule
