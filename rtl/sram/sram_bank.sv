// SRAM bank controller

module sram_bank #(
  parameter int ADDR_W      = 21,
  parameter int LEVEL_W     = 6,   // width of the queue levels
  parameter int RUN_LEN     = 16,  // accesses before the direction may turn
  parameter int READ_DELAY  = 6,   // command register to fabric capture register
  parameter bit TURN_IDLE   = 1'b1 // idle bus cycle at every change of direction
) (
  input  logic               clk,
  input  logic               rst,

  // read commands
  input  logic               read_valid,
  output logic               read_ready,
  input  logic [ADDR_W-1:0]  read_addr,
  input  logic [LEVEL_W-1:0] read_level,

  // write commands, mark[0] ends a capture block and mark[1] a pass
  input  logic               write_valid,
  output logic               write_ready,
  input  logic [ADDR_W-1:0]  write_addr,
  input  logic [63:0]        write_data,
  input  logic [1:0]         write_mark,
  input  logic [LEVEL_W-1:0] write_level,

  // read data, {error per chip, chip 1 data, chip 0 data}
  output logic               return_valid,
  output logic [65:0]        return_data,

  output logic [1:0]         mark_done,    // pulse when a marked write's data is on the pins
  output logic               access,       // pulse per bus access

  // I/O register inputs
  output logic [ADDR_W-1:0]  io_addr,
  output logic               io_ce_n,
  output logic               io_we_n,
  output logic [71:0]        io_dq_out,
  output logic               io_dq_tristate,
  input  logic [71:0]        io_dq_in
);

  import sar_pkg::byte_parity;

  // Stage each queue head in a stream register, so that the choice below
  // never reaches back into the queue's read pointer logic.
  logic              rq_valid, rq_pop, wq_valid, wq_pop, rq_next, wq_next;
  logic [ADDR_W-1:0] rq_addr, wq_addr;
  logic [63:0]       wq_data;
  logic [1:0]        wq_mark;

  sram_skid #(.WIDTH(ADDR_W)) u_read_head (
    .clk (clk), .rst (rst), .clear (1'b0),
    .in_valid (read_valid), .in_ready (read_ready), .in_data (read_addr),
    .out_valid (rq_valid), .out_ready (rq_pop), .out_data (rq_addr), .next_valid (rq_next)
  );

  sram_skid #(.WIDTH(ADDR_W + 66)) u_write_head (
    .clk (clk), .rst (rst), .clear (1'b0),
    .in_valid (write_valid), .in_ready (write_ready), .in_data ({write_mark, write_addr, write_data}),
    .out_valid (wq_valid), .out_ready (wq_pop), .out_data ({wq_mark, wq_addr, wq_data}),
    .next_valid (wq_next)
  );

  // Choose each access one cycle ahead, from the heads as they will be after
  // this edge, and pop on the next edge. That keeps the wide head registers
  // off the choice logic.
  localparam int RUN_W = $clog2(RUN_LEN + 1);

  logic                          writing;
  logic [RUN_W-1:0]              run;
  logic                          read_enough, write_enough;
  logic                          mine_valid, other_valid, other_enough, run_full;
  logic                          turn, issue;

  assign mine_valid   = writing ? wq_next : rq_next;
  assign other_valid  = writing ? rq_next : wq_next;
  assign other_enough = writing ? read_enough : write_enough;
  assign run_full     = (run == RUN_W'(RUN_LEN));

  // Turn when this direction runs dry or after a full run with a full run
  // waiting. The turn cycle issues nothing, which is the bus turnaround.
  logic next_writing;

  assign turn         = (~mine_valid & other_valid) | (run_full & other_enough);
  assign next_writing = writing ^ turn;
  assign issue        = TURN_IDLE ? (~turn & mine_valid) : (turn ? other_valid : mine_valid);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rq_pop <= 1'b0;
      wq_pop <= 1'b0;
    end else begin
      rq_pop <= issue & ~next_writing;
      wq_pop <= issue & next_writing;
    end

  // Register the level checks. A level read one cycle late, and without the
  // staged heads, only understates the queue that is not being served, so
  // the run floor still holds.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_enough  <= 1'b0;
      write_enough <= 1'b0;
    end else begin
      read_enough  <= (read_level  >= LEVEL_W'(RUN_LEN));
      write_enough <= (write_level >= LEVEL_W'(RUN_LEN));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing <= 1'b0;
      run     <= '0;
    end else if (turn) begin
      writing <= ~writing;
      run     <= RUN_W'(issue);
    end else if (issue && !run_full) begin
      run <= run + 1'b1;
    end

  // command register
  logic              cmd_valid, cmd_write;
  logic [1:0]        cmd_mark;
  logic [ADDR_W-1:0] cmd_addr;
  logic [63:0]       cmd_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_mark  <= '0;
    end else begin
      cmd_valid <= rq_pop | wq_pop;
      cmd_write <= wq_pop;
      cmd_mark  <= wq_pop ? wq_mark : 2'b00;
    end

  always_ff @(posedge clk) begin
    cmd_addr <= wq_pop ? wq_addr : rq_addr;
    cmd_data <= wq_data;
  end

  assign io_addr = cmd_addr;
  assign io_ce_n = ~cmd_valid;
  assign io_we_n = ~cmd_write;
  assign access  = cmd_valid;

  // write data, two cycles behind its address
  logic        data_write_1, data_write_2;
  logic [1:0]  data_mark_1, data_mark_2;
  logic [63:0] data_1;
  logic [71:0] data_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_write_1 <= 1'b0;
      data_write_2 <= 1'b0;
      data_mark_1  <= '0;
      data_mark_2  <= '0;
    end else begin
      data_write_1 <= cmd_write;
      data_write_2 <= data_write_1;
      data_mark_1  <= cmd_mark;
      data_mark_2  <= data_mark_1;
    end

  // add odd parity per byte
  always_ff @(posedge clk) begin
    data_1 <= cmd_data;
    data_2 <= {byte_parity(data_1[63:32]), data_1[63:32], byte_parity(data_1[31:0]), data_1[31:0]};
  end

  assign io_dq_out      = data_2;
  assign io_dq_tristate = ~data_write_2;

  // The marked write's data is loaded into the pins on the next edge, and
  // every earlier access is ahead of it on the bus.
  always_ff @(posedge clk or posedge rst)
    if (rst) mark_done <= '0;
    else     mark_done <= data_mark_2;

  // read capture
  logic [READ_DELAY-1:0] read_pipe;
  logic [71:0]           captured;
  logic                  captured_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[READ_DELAY-2:0], cmd_valid & ~cmd_write};

  assign captured_valid = read_pipe[READ_DELAY-1];

  always_ff @(posedge clk)
    captured <= io_dq_in;

  // check parity and pass the data on
  logic [1:0] parity_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) return_valid <= 1'b0;
    else     return_valid <= captured_valid;

  always_comb begin
    parity_error[0] = (byte_parity(captured[31:0])  != captured[35:32]);
    parity_error[1] = (byte_parity(captured[67:36]) != captured[71:68]);
  end

  always_ff @(posedge clk)
    return_data <= {parity_error, captured[67:36], captured[31:0]};

`ifndef SYNTHESIS
  // a pop always finds its head, as the choice predicted
  always @(posedge clk)
    if ((rq_pop && !rq_valid) || (wq_pop && !wq_valid))
      $error("pop of an empty queue head");
`endif

endmodule
