// Transpose scheduler

module sram_sched
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2   = 11,
  parameter int AZ_LOG2      = 10,
  parameter int CREDITS      = 64   // read data queue depth per bank
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sram_down,     // SRAM domain down or training, synchronized
  input  logic               sram_closed,   // the same, asserted at once, for the ports

  // capture bank writes
  input  logic               cap_valid,
  output logic               cap_ready,
  input  cplx16_t            cap_h,
  input  cplx16_t            cap_v,
  input  tag_t               cap_tag,
  input  logic [3:0]         cap_bank,
  input  logic [3:0]         cap_accept,
  output logic               cap_done,
  output logic [1:0]         cap_done_block,

  // pass control
  input  logic               pass_start,
  input  logic [1:0]         pass_num,
  input  logic               pass_bank,
  input  logic [1:0]         pass_block,
  input  logic [AZ_LOG2-1:0] wrap_line,
  input  logic               pass_abort,
  output logic               pass_done,

  // engines
  output logic               rd_valid,
  input  logic               rd_ready,
  output cplx16_t            rd_h,
  output cplx16_t            rd_v,
  output tag_t               rd_tag,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  cplx16_t            wr_h,
  input  cplx16_t            wr_v,

  output logic [3:0][15:0]   parity_errors,

  // bank queues, index is the bank
  output logic [1:0]         rcmd_valid,
  input  logic [1:0]         rcmd_ready,
  output logic [ADDR_W-1:0]  rcmd_addr,
  output logic [1:0]         wcmd_valid,
  input  logic [1:0]         wcmd_ready,
  output logic [1:0][86:0]   wcmd_data,     // {mark, addr, v, h}
  input  logic [1:0]         ret_valid,
  output logic [1:0]         ret_ready,
  input  logic [1:0][65:0]   ret_data,      // {error, v, h}
  input  logic [1:0]         cap_mark_done,
  input  logic [1:0]         pass_mark_done
);

  localparam int N_R     = 2**RANGE_LOG2;
  localparam int N_A     = 2**AZ_LOG2;
  localparam int CNT_W   = (RANGE_LOG2 > AZ_LOG2) ? RANGE_LOG2 : AZ_LOG2;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  typedef enum logic [1:0] { IDLE, RUN, DRAIN } state_t;

  state_t                state;
  logic [1:0]            num;
  logic                  bank;
  logic [1:0]            block;
  logic [AZ_LOG2-1:0]    wrap;
  logic                  row_order;     // pass 2 reads and writes rows

  function automatic logic [ADDR_W-1:0] word_addr(input logic [AZ_LOG2-1:0] line, input logic [RANGE_LOG2-1:0] sample);
    word_addr = '0;
    word_addr[RANGE_LOG2 +: AZ_LOG2] = line;
    word_addr[RANGE_LOG2-1:0]        = sample;
  endfunction

  // line lengths of the current pass
  logic [CNT_W-1:0] inner_last, outer_last;
  assign inner_last = row_order ? CNT_W'(N_R - 1) : CNT_W'(N_A - 1);
  assign outer_last = row_order ? CNT_W'(N_A - 1) : CNT_W'(N_R - 1);

  // pass control
  logic start, abort, finish, drained;
  logic reads_all, delivered_all, writes_all;
  logic [CREDIT_W-1:0] credits;
  logic pass_mark_pending;

  // A start that arrives while an aborted pass drains is held until the
  // drain ends, so the next pass never sees the old pass's read data.
  logic               held;
  logic [1:0]         held_num, held_block, start_num;
  logic               held_bank;
  logic [AZ_LOG2-1:0] held_wrap;

  assign start     = (state == IDLE) && (pass_start || held) && !sram_down;
  assign start_num = held ? held_num : pass_num;
  assign abort     = (state == RUN) && pass_abort;
  assign finish    = (state == RUN) && !pass_abort && delivered_all && writes_all && !pass_mark_pending;
  assign drained   = (state == DRAIN) && (credits == CREDIT_W'(CREDITS)) && !pass_mark_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      pass_done <= 1'b0;
    end else if (sram_down) begin
      state     <= IDLE;
      pass_done <= 1'b0;
    end else begin
      pass_done <= finish;
      case (state)
        IDLE:    if (start) state <= RUN;
        RUN:     if (abort) state <= DRAIN; else if (finish) state <= IDLE;
        default: if (drained) state <= IDLE;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) held <= 1'b0;
    else if (sram_down || start) held <= 1'b0;
    else if (pass_start && state == DRAIN) held <= 1'b1;

  always_ff @(posedge clk)
    if (pass_start && state == DRAIN) begin
      held_num   <= pass_num;
      held_bank  <= pass_bank;
      held_block <= pass_block;
      held_wrap  <= wrap_line;
    end

  always_ff @(posedge clk)
    if (start) begin
      num       <= start_num;
      bank      <= held ? held_bank : pass_bank;
      block     <= held ? held_block : pass_block;
      wrap      <= held ? held_wrap : wrap_line;
      row_order <= (start_num == 2'd2);
    end

  // read commands
  logic [CNT_W-1:0] read_inner, read_outer;
  logic             read_fire;
  logic [CNT_W-1:0] read_line, read_sample;

  assign rcmd_valid = {2{(state == RUN) && !reads_all && (credits != 0)}} & {bank, ~bank};
  assign read_fire  = |(rcmd_valid & rcmd_ready);

  always_comb begin
    if (row_order) begin
      read_line   = read_outer;
      read_sample = read_inner;
    end else begin
      read_line   = CNT_W'(AZ_LOG2'(read_inner[AZ_LOG2-1:0] + (num == 2'd3 ? wrap : '0)));
      read_sample = read_outer;
    end
  end

  assign rcmd_addr = word_addr(read_line[AZ_LOG2-1:0], read_sample[RANGE_LOG2-1:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_inner <= '0;
      read_outer <= '0;
      reads_all  <= 1'b0;
    end else if (start) begin
      read_inner <= '0;
      read_outer <= '0;
      reads_all  <= (start_num != 2'd1) && (start_num != 2'd2) && (start_num != 2'd3);
    end else if (read_fire) begin
      read_inner <= (read_inner == inner_last) ? '0 : read_inner + 1'b1;
      if (read_inner == inner_last) begin
        read_outer <= read_outer + 1'b1;
        if (read_outer == outer_last) reads_all <= 1'b1;
      end
    end

  // read data to the engines, tags from the delivery count
  logic [CNT_W-1:0] give_inner, give_outer;
  logic             give_fire, take_fire;

  // Register the read data queue output of the pass bank, whose block RAM
  // output has no register of its own. The register is emptied on an SRAM
  // reset together with the queues. Entries carry their bank for the counts.
  logic        head_valid, head_ready, head_in_ready, head_next;
  logic [66:0] head;

  sram_skid #(.WIDTH(67)) u_return_head (
    .clk (clk), .rst (rst), .clear (sram_down),
    .in_valid (ret_valid[bank]), .in_ready (head_in_ready), .in_data ({bank, ret_data[bank]}),
    .out_valid (head_valid), .out_ready (head_ready), .out_data (head), .next_valid (head_next)
  );

  assign rd_valid  = (state == RUN) && head_valid && !sram_closed;
  assign rd_h      = head[31:0];
  assign rd_v      = head[63:32];
  assign give_fire = rd_valid && rd_ready;

  always_comb begin
    rd_tag       = '0;
    rd_tag.sol   = (give_inner == '0);
    rd_tag.eol   = (give_inner == inner_last);
    rd_tag.sob   = (give_outer == '0);
    rd_tag.eob   = (give_outer == outer_last);
    rd_tag.block = block;
    rd_tag.line  = LINE_W'(give_outer);
  end

  // Drop read data outside a running pass, so that a drained or stray entry
  // never reaches an engine. The other bank's queue is drained at once.
  assign head_ready = (state == RUN) ? rd_ready : 1'b1;

  always_comb begin
    ret_ready       = 2'b11;
    ret_ready[bank] = head_in_ready;
  end

  assign take_fire = head_valid && head_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      give_inner    <= '0;
      give_outer    <= '0;
      delivered_all <= 1'b0;
    end else if (start) begin
      give_inner    <= '0;
      give_outer    <= '0;
      delivered_all <= (start_num != 2'd1) && (start_num != 2'd2) && (start_num != 2'd3);
    end else if (give_fire) begin
      give_inner <= (give_inner == inner_last) ? '0 : give_inner + 1'b1;
      if (give_inner == inner_last) begin
        give_outer <= give_outer + 1'b1;
        if (give_outer == outer_last) delivered_all <= 1'b1;
      end
    end

  // Keep one credit per read data entry, so the SRAM side never finds the
  // queue full. A credit returns when its entry leaves the queue.
  always_ff @(posedge clk or posedge rst)
    if (rst) credits <= CREDIT_W'(CREDITS);
    else if (sram_down) credits <= CREDIT_W'(CREDITS);
    else credits <= credits - CREDIT_W'(read_fire) + CREDIT_W'(take_fire);

  // pass writes from the engines
  logic [CNT_W-1:0] write_inner, write_outer;
  logic             pass_write_open, pass_write_fire, pass_last_write;
  logic [CNT_W-1:0] write_line, write_sample;

  assign pass_write_open = (state == RUN) && !writes_all;
  assign pass_last_write = (write_inner == inner_last) && (write_outer == outer_last);

  always_comb begin
    if (row_order) begin
      write_line   = write_outer;
      write_sample = write_inner;
    end else begin
      write_line   = CNT_W'(bitrev(ADDR_W'(write_inner), AZ_LOG2));
      write_sample = write_outer;
    end
  end

  // capture writes
  logic             cap_target, cap_take, cap_conflict, cap_push, cap_fire, cap_last;
  logic [CNT_W-1:0] cap_pos, cap_sample;

  // Copy the sequencer's bank and accept flags beside the scheduler. The
  // lookup by the sample's tag otherwise lands beside the sequencer and the
  // path crosses the device twice. A void then drops samples one cycle
  // later, which is harmless because a freed bank is written whole by its
  // next block before any pass reads it.
  (* keep *) logic [3:0] bank_copy, accept_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_copy   <= '0;
      accept_copy <= '0;
    end else begin
      bank_copy   <= cap_bank;
      accept_copy <= cap_accept;
    end

  assign cap_target   = bank_copy[cap_tag.block];
  assign cap_take     = accept_copy[cap_tag.block];
  assign cap_conflict = pass_write_open && wr_valid && (bank == cap_target);
  assign cap_push     = cap_valid && cap_take && !cap_conflict;
  assign cap_sample   = CNT_W'(bitrev(ADDR_W'(cap_tag.sol ? '0 : cap_pos), RANGE_LOG2));
  assign cap_last     = cap_tag.eob && cap_tag.eol;

  // Drop samples of a block that is not accepted, but never while the
  // SRAM domain is in reset.
  assign cap_ready = !sram_closed && (cap_take ? (wcmd_ready[cap_target] && !cap_conflict) : 1'b1);
  assign cap_fire  = cap_valid && cap_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) cap_pos <= '0;
    else if (cap_fire) cap_pos <= cap_tag.sol ? CNT_W'(1) : cap_pos + 1'b1;

  // bank write queues, pass writes first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (pass_write_open && (bank == b[0])) begin
        wcmd_valid[b] = wr_valid || (cap_push && cap_target == b[0]);
        wcmd_data[b]  = wr_valid ? {pass_last_write, 1'b0, word_addr(write_line[AZ_LOG2-1:0], write_sample[RANGE_LOG2-1:0]), wr_v, wr_h}
                                 : {1'b0, cap_last, word_addr(cap_tag.line[AZ_LOG2-1:0], cap_sample[RANGE_LOG2-1:0]), cap_v, cap_h};
      end else begin
        wcmd_valid[b] = cap_push && (cap_target == b[0]);
        wcmd_data[b]  = {1'b0, cap_last, word_addr(cap_tag.line[AZ_LOG2-1:0], cap_sample[RANGE_LOG2-1:0]), cap_v, cap_h};
      end
    end
  end

  assign wr_ready        = pass_write_open ? wcmd_ready[bank] : !sram_closed;
  assign pass_write_fire = pass_write_open && wr_valid && wcmd_ready[bank];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_inner <= '0;
      write_outer <= '0;
      writes_all  <= 1'b1;
    end else if (start) begin
      write_inner <= '0;
      write_outer <= '0;
      writes_all  <= (start_num != 2'd1) && (start_num != 2'd2);
    end else if (pass_write_fire) begin
      write_inner <= (write_inner == inner_last) ? '0 : write_inner + 1'b1;
      if (write_inner == inner_last) write_outer <= write_outer + 1'b1;
      if (pass_last_write) writes_all <= 1'b1;
    end

  // marked writes in flight
  always_ff @(posedge clk or posedge rst)
    if (rst) pass_mark_pending <= 1'b0;
    else if (sram_down) pass_mark_pending <= 1'b0;
    else if (pass_write_fire && pass_last_write) pass_mark_pending <= 1'b1;
    else if (|pass_mark_done) pass_mark_pending <= 1'b0;

  logic [1:0]      cap_pending;
  logic [1:0][1:0] cap_pending_block;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cap_pending    <= '0;
      cap_done       <= 1'b0;
      cap_done_block <= '0;
    end else begin
      cap_done <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (sram_down) begin
          cap_pending[b] <= 1'b0;
        end else if (cap_push && cap_last && cap_target == b[0] && wcmd_ready[b]) begin
          cap_pending[b]       <= 1'b1;
          cap_pending_block[b] <= cap_tag.block;
        end else if (cap_mark_done[b] && cap_pending[b]) begin
          cap_pending[b] <= 1'b0;
          cap_done       <= 1'b1;
          cap_done_block <= cap_pending_block[b];
        end
      end
    end

  // parity error counts, saturating
  always_ff @(posedge clk or posedge rst)
    if (rst) parity_errors <= '0;
    else
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < 2; c++)
          if (take_fire && head[66] == b[0] && head[64 + c] && parity_errors[2*b + c] != 16'hFFFF)
            parity_errors[2*b + c] <= parity_errors[2*b + c] + 1'b1;

  // lines may be wider than the address
  logic unused_bits;
  assign unused_bits = ^{cap_tag.sob, read_line, write_line, head_next};

endmodule
