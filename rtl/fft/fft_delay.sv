// Step-gated delay line

module fft_delay #(
  parameter int WIDTH       = 36,
  parameter int DEPTH       = 8,
  parameter int BLOCK_MIN   = 65,
  parameter bit LATE_SELECT = 1'b0
) (
  input  logic             clk,
  input  logic             step,
  input  logic             second,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,
  output logic [WIDTH-1:0] q
);

  if (DEPTH < 2) begin : g_depth_check
    $error("fft_delay: DEPTH must be 2 or more");
  end

  // Select the input ahead of the write register, or register both inputs
  // and the choice and select after them, which costs a LUT per bit unless
  // the select was a LUT of its own anyway.
  logic [WIDTH-1:0] d;

  if (LATE_SELECT) begin : g_late
    logic [WIDTH-1:0] first_hold, second_hold;
    logic             use_second;

    always_ff @(posedge clk)
      if (step) begin
        first_hold  <= first_data;
        second_hold <= second_data;
        use_second  <= second;
      end

    assign d = use_second ? second_hold : first_hold;
  end else begin : g_early
    always_ff @(posedge clk)
      if (step) d <= second ? second_data : first_data;
  end

  if (DEPTH == 2) begin : g_regs
    always_ff @(posedge clk)
      if (step) q <= d;

  end else begin : g_ram
    // Registers around the RAM count towards the delay, so the read address
    // runs ahead of the write address by the RAM size less the remainder.
    // The input registers serve as the write register.
    localparam bit BLOCK = DEPTH >= BLOCK_MIN;
    localparam int EXTRA = BLOCK ? 3 : 2;
    localparam int ALOG2 = $clog2(DEPTH);
    localparam int SIZE  = 1 << ALOG2;
    localparam logic [ALOG2-1:0] LEAD = ALOG2'(SIZE - DEPTH + EXTRA);

    logic [ALOG2-1:0] write_addr, read_addr;
    logic [WIDTH-1:0] read_data;

    // Only the distance between the pointers matters, so they start from
    // their power-up values instead of a reset.
    initial begin
      write_addr = '0;
      read_addr  = LEAD;
    end

    always_ff @(posedge clk)
      if (step) begin
        write_addr <= write_addr + 1'b1;
        read_addr  <= read_addr + 1'b1;
      end

    // The pointers never meet, so no read-during-write bypass is built.
    if (BLOCK) begin : g_block
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [SIZE];
      always_ff @(posedge clk)
        if (step) begin
          mem[write_addr] <= d;
          read_data <= mem[read_addr];
          q <= read_data;
        end
    end else begin : g_lut
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] mem [SIZE];
      always_ff @(posedge clk)
        if (step) begin
          mem[write_addr] <= d;
          read_data <= mem[read_addr];
        end
      assign q = read_data;
    end
  end

endmodule
