// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit FAST_FLAGS = 1'b0,  // flags from registered next pointers
  parameter bit LATE_LEVELS = 1'b0  // levels registered, from pointers a clock older
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Either side's reset clears both sides, so the pointers never disagree.
  logic wr_side_rst, rd_side_rst;
  reset_sync u_wr_rst (.clk(wr_clk), .arst(wr_rst | rd_rst), .rst(wr_side_rst));
  reset_sync u_rd_rst (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_side_rst));

  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
  logic [PW-1:0]    wr_bin, wr_gray, rd_gray_sync, rd_bin_at_wr;
  logic [PW-1:0]    rd_bin, rd_gray, wr_gray_sync, wr_bin_at_rd;
  logic             full, empty, fetch;

  // write side

  sync_bit #(.WIDTH(PW)) u_rd_gray (.clk(wr_clk), .rst(wr_side_rst), .in(rd_gray), .out(rd_gray_sync));

  assign rd_bin_at_wr  = from_gray(rd_gray_sync);
  assign wr_ready      = ~full & ~wr_side_rst;

  // Decode the synchronized read pointer in a stage of its own and count
  // the fill as it will be after this edge. The read pointer only grows, so
  // the older copy can overstate the fill, never the free space.
  if (LATE_LEVELS) begin : g_late_wr_level
    logic [PW-1:0] rd_bin_seen;

    always_ff @(posedge wr_clk or posedge wr_side_rst)
      if (wr_side_rst) begin
        rd_bin_seen <= '0;
        wr_level    <= '0;
      end else begin
        rd_bin_seen <= rd_bin_at_wr;
        wr_level    <= wr_bin + PW'(wr_valid & wr_ready) - rd_bin_seen;
      end
  end else begin : g_wr_level
    assign wr_level = wr_bin - rd_bin_at_wr;
  end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  // The flag compares against the read pointer as last synchronized, so it
  // can only report full too early, never too late.
  if (FAST_FLAGS) begin : g_fast_full
    // Keep the pointer one ahead in a register and compare both candidates,
    // so that no adder sits between the push and the flag.
    logic [PW-1:0] wr_bin_ahead, wr_gray_ahead, full_gray;
    logic          push;

    assign push      = wr_valid & wr_ready;
    assign full_gray = {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};

    always_ff @(posedge wr_clk or posedge wr_side_rst)
      if (wr_side_rst) begin
        wr_bin        <= '0;
        wr_gray       <= '0;
        wr_bin_ahead  <= PW'(1);
        wr_gray_ahead <= to_gray(PW'(1));
        full          <= 1'b0;
      end else begin
        full <= push ? (wr_gray_ahead == full_gray) : (wr_gray == full_gray);
        if (push) begin
          wr_bin        <= wr_bin_ahead;
          wr_gray       <= wr_gray_ahead;
          wr_bin_ahead  <= wr_bin_ahead + 1'b1;
          wr_gray_ahead <= to_gray(wr_bin_ahead + 1'b1);
        end
      end
  end else begin : g_full
    logic [PW-1:0] wr_bin_next, wr_gray_next;

    assign wr_bin_next  = wr_bin + PW'(wr_valid & wr_ready);
    assign wr_gray_next = to_gray(wr_bin_next);

    always_ff @(posedge wr_clk or posedge wr_side_rst)
      if (wr_side_rst) begin
        wr_bin  <= '0;
        wr_gray <= '0;
        full    <= 1'b0;
      end else begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_gray_next;
        full    <= (wr_gray_next == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]});
      end
  end

  // read side, one output register ahead

  sync_bit #(.WIDTH(PW)) u_wr_gray (.clk(rd_clk), .rst(rd_side_rst), .in(wr_gray), .out(wr_gray_sync));

  assign wr_bin_at_rd = from_gray(wr_gray_sync);
  assign fetch        = ~empty & (~rd_valid | rd_ready) & ~rd_side_rst;

  // Count the data as it will be after this edge. A fetch moves a word from
  // the memory to the output register, so only a held output word adds to
  // the difference of the pointers. The write pointer only grows, so the
  // older copy can understate the data, never overstate it.
  if (LATE_LEVELS) begin : g_late_rd_level
    logic [PW-1:0] wr_bin_seen;

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) begin
        wr_bin_seen <= '0;
        rd_level    <= '0;
      end else begin
        wr_bin_seen <= wr_bin_at_rd;
        rd_level    <= wr_bin_seen - rd_bin + PW'(rd_valid & !rd_ready);
      end
  end else begin : g_rd_level
    assign rd_level = (wr_bin_at_rd - rd_bin) + PW'(rd_valid);
  end

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];

  // Registered empty, from the write pointer as last synchronized, so the
  // wide output register's enable starts at a flop.
  if (FAST_FLAGS) begin : g_fast_empty
    logic [PW-1:0] rd_bin_ahead, rd_gray_ahead;

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) begin
        rd_bin        <= '0;
        rd_gray       <= '0;
        rd_bin_ahead  <= PW'(1);
        rd_gray_ahead <= to_gray(PW'(1));
        empty         <= 1'b1;
      end else begin
        empty <= fetch ? (rd_gray_ahead == wr_gray_sync) : (rd_gray == wr_gray_sync);
        if (fetch) begin
          rd_bin        <= rd_bin_ahead;
          rd_gray       <= rd_gray_ahead;
          rd_bin_ahead  <= rd_bin_ahead + 1'b1;
          rd_gray_ahead <= to_gray(rd_bin_ahead + 1'b1);
        end
      end
  end else begin : g_empty
    logic [PW-1:0] rd_bin_next, rd_gray_next;

    assign rd_bin_next  = rd_bin + PW'(fetch);
    assign rd_gray_next = to_gray(rd_bin_next);

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) begin
        rd_bin  <= '0;
        rd_gray <= '0;
        empty   <= 1'b1;
      end else begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_gray_next;
        empty   <= (rd_gray_next == wr_gray_sync);
      end
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst)   rd_valid <= 1'b0;
    else if (fetch)    rd_valid <= 1'b1;
    else if (rd_ready) rd_valid <= 1'b0;

endmodule
