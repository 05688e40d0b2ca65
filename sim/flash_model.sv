// SPI NOR flash model

module flash_model #(
  parameter int         SIZE_LOG2   = 18,
  parameter logic [7:0] INIT_STATUS = 8'h00,   // SRWD, -, TB, BP2..BP0, WEL, WIP
  parameter int         BUSY_POLLS  = 3        // status reads that see WIP after a write
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  input  logic wp_n,
  output logic miso
);

  localparam int SIZE = 1 << SIZE_LOG2;

  logic [7:0]  mem [SIZE];
  logic [7:0]  status;
  logic [7:0]  page [256];
  logic [7:0]  in_byte, out_byte, command;
  logic [23:0] addr;
  int          bit_count, byte_count, out_bit, busy, page_bytes;

  // counters for testbenches
  int erases, programs, refused, status_writes;

  initial begin
    for (int i = 0; i < SIZE; i++) mem[i] = 8'hFF;
    status = INIT_STATUS & 8'hFC;
    miso = 1'b0;
    busy = 0;
    erases = 0; programs = 0; refused = 0; status_writes = 0;
  end

  // bottom or top share of the array under BP2..BP0, 64 KB doubled per step
  function automatic bit is_protected(input logic [23:0] a);
    int unsigned span;
    if (status[4:2] == 3'd0) return 0;
    span = 32'h10000 << (status[4:2] - 1);
    if (span >= SIZE) return 1;
    return status[5] ? (a < span) : (a >= SIZE - span);
  endfunction

  always @(negedge cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    out_bit    = 8;
    page_bytes = 0;
  end

  // sample MOSI on the rising edge
  always @(posedge sck) if (!cs_n) begin
    in_byte = {in_byte[6:0], mosi};
    bit_count++;
    if (bit_count == 8) begin
      bit_count = 0;
      if (byte_count == 0) command = in_byte;
      else if (byte_count <= 3) addr = {addr[15:0], in_byte};
      case (command)
        8'h05: begin
          if (byte_count > 0 && busy > 0) begin
            busy--;
            if (busy == 0) status[1:0] = 2'b00;
          end
          out_byte = status;
          out_bit  = 0;
        end
        8'h03:
          if (byte_count >= 3) begin
            if (byte_count > 3) addr = addr + 24'd1;
            out_byte = mem[addr[SIZE_LOG2-1:0]];
            out_bit  = 0;
          end
        8'h02:
          if (byte_count >= 4 && page_bytes < 256) begin
            page[page_bytes] = in_byte;
            page_bytes++;
          end
        default: ;
      endcase
      byte_count++;
    end
  end

  // shift MISO on the falling edge
  always @(negedge sck) if (!cs_n) begin
    if (out_bit < 8) begin
      miso = out_byte[7 - out_bit];
      out_bit++;
    end
  end

  // act when the command ends
  always @(posedge cs_n) begin
    miso = 1'b0;
    if (status[0] && command != 8'h05) begin
      // busy, ignore
    end else
      case (command)
        8'h06: if (byte_count == 1) status[1] = 1'b1;
        8'h04: if (byte_count == 1) status[1] = 1'b0;
        8'h01:
          if (byte_count == 2 && status[1]) begin
            if (status[7] && !wp_n) refused++;
            else begin
              status = {in_byte[7:2], status[1:0]};
              status_writes++;
            end
            status[1] = 1'b0;
          end
        8'h02:
          if (byte_count >= 5 && status[1]) begin
            if (is_protected(addr)) refused++;
            else begin
              for (int i = 0; i < page_bytes; i++)
                mem[{addr[SIZE_LOG2-1:8], 8'(addr[7:0] + i)}] &= page[i];
              programs++;
              status[0] = 1'b1;
              busy = BUSY_POLLS;
            end
            status[1] = status[0];
          end
        8'h20, 8'hD8:
          if (byte_count == 4 && status[1]) begin
            int unsigned span;
            logic [23:0] base;
            span = command == 8'h20 ? 32'h1000 : 32'h10000;
            base = addr & ~24'(span - 1);
            if (is_protected(base) || is_protected(base + 24'(span - 1))) refused++;
            else begin
              for (int unsigned i = 0; i < span; i++) mem[base + 24'(i)] = 8'hFF;
              erases++;
              status[0] = 1'b1;
              busy = BUSY_POLLS;
            end
            status[1] = status[0];
          end
        default: ;
      endcase
  end

endmodule
