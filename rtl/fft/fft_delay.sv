// Step-gated delay line

module fft_delay #(
  parameter int WIDTH     = 36,
  parameter int DEPTH     = 8,
  parameter int BLOCK_MIN = 65
) (
  input  logic             clk,
  input  logic             step,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH <= 2) begin : g_regs
    logic [WIDTH-1:0] line [DEPTH];
    always_ff @(posedge clk)
      if (step) begin
        line[0] <= d;
        for (int i = 1; i < DEPTH; i++) line[i] <= line[i-1];
      end
    assign q = line[DEPTH-1];

  end else begin : g_ram
    // Registers around the RAM count towards the delay, so the read address
    // runs ahead of the write address by the RAM size less the remainder.
    localparam bit BLOCK = DEPTH >= BLOCK_MIN;
    localparam int EXTRA = BLOCK ? 3 : 2;
    localparam int ALOG2 = $clog2(DEPTH);
    localparam int SIZE  = 1 << ALOG2;
    localparam logic [ALOG2-1:0] LEAD = ALOG2'(SIZE - DEPTH + EXTRA);

    logic [ALOG2-1:0] write_addr, read_addr;
    logic [WIDTH-1:0] write_data, read_data;

    // Only the distance between the pointers matters, so they start from
    // their power-up values instead of a reset.
    initial begin
      write_addr = '0;
      read_addr  = LEAD;
    end

    always_ff @(posedge clk)
      if (step) begin
        write_data <= d;
        write_addr <= write_addr + 1'b1;
        read_addr  <= read_addr + 1'b1;
      end

    // The pointers never meet, so no read-during-write bypass is built.
    if (BLOCK) begin : g_block
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [SIZE];
      always_ff @(posedge clk)
        if (step) begin
          mem[write_addr] <= write_data;
          read_data <= mem[read_addr];
          q <= read_data;
        end
    end else begin : g_lut
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] mem [SIZE];
      always_ff @(posedge clk)
        if (step) begin
          mem[write_addr] <= write_data;
          read_data <= mem[read_addr];
        end
      assign q = read_data;
    end
  end

endmodule
