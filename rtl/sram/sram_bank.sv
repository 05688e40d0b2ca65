// SRAM bank controller

module sram_bank #(
  parameter int ADDR_W      = 21,
  parameter int LEVEL_W     = 6,   // width of the queue levels
  parameter int RUN_LEN     = 16,  // accesses before the direction may turn
  parameter int DELAY_MAX   = 16,  // longest trainable read delay, a power of two
  parameter bit TURN_IDLE   = 1'b1, // idle bus cycle at every change of direction
  parameter int SEAM_TAPS   = 35,   // eye training, delays after a seam that add no width
  parameter int EYE_MIN_WIDTH = 60  // eye training, least width of a lane's run in taps
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [7:0]         rst_enable,   // copies of rst that leave reset on the same edge
  input  logic               flush,        // processing domain in reset, synchronized
  input  logic               capture_started,
  output logic               ready,        // trained and no flush in progress
  output logic [$clog2(DELAY_MAX)-1:0] read_delay,

  // eye training, controls per byte lane and results
  output logic [7:0]         lane_edge,
  output logic [7:0]         lane_late,
  output logic [7:0]         delay_load_n,
  output logic [7:0]         delay_move,
  output logic [7:0][6:0]    lane_delay,
  output logic [7:0][7:0]    lane_width,
  output logic [7:0][3:0]    lane_latency,
  output logic [7:0]         lane_failed,
  output logic               train_done,
  output logic               train_failed,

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
  output logic [71:0]        io_dq_tristate,
  input  logic [71:0]        io_dq_in
);

  import sar_pkg::byte_parity;

  // held for training or a flush, clears the queue heads
  logic hold;

  // Stage each queue head in a stream register, so that the choice below
  // never reaches back into the queue's read pointer logic.
  logic              rq_valid, rq_pop, wq_valid, wq_pop, rq_next, wq_next;
  logic [ADDR_W-1:0] rq_addr, wq_addr;
  logic [63:0]       wq_data;
  logic [1:0]        wq_mark;

  sram_skid #(.WIDTH(ADDR_W)) u_read_head (
    .clk (clk), .rst (rst), .clear (hold),
    .in_valid (read_valid), .in_ready (read_ready), .in_data (read_addr),
    .out_valid (rq_valid), .out_ready (rq_pop), .out_data (rq_addr), .next_valid (rq_next)
  );

  sram_skid #(.WIDTH(ADDR_W + 66)) u_write_head (
    .clk (clk), .rst (rst), .clear (hold),
    .in_valid (write_valid), .in_ready (write_ready), .in_data ({write_mark, write_addr, write_data}),
    .out_valid (wq_valid), .out_ready (wq_pop), .out_data ({wq_mark, wq_addr, wq_data}),
    .next_valid (wq_next)
  );

  // Choose each access one cycle ahead, from the heads as they will be after
  // this edge, and pop on the next edge. That keeps the wide head registers
  // off the choice logic.
  localparam int RUN_W = $clog2(RUN_LEN + 1);

  logic read_enough, write_enough;
  logic writing, run_full, run_almost;
  logic mine_valid, other_valid, other_enough;
  logic dry, full, turn, issue;

  assign mine_valid   = writing ? wq_next : rq_next;
  assign other_valid  = writing ? rq_next : wq_next;
  assign other_enough = writing ? read_enough : write_enough;

  // Turn when this direction runs dry or after a full run with a full run
  // waiting. The turn cycle issues nothing, which is the bus turnaround.
  // Issue nothing while held for training or a flush. The hold also
  // clears the heads on the next edge, so no choice predicts a head that
  // the clear removes.
  assign dry          = ~mine_valid & other_valid;
  assign full         = run_full & other_enough;
  assign turn         = ~hold & (dry | full);

  // A valid head of this direction never turns it dry, so with the idle
  // turn an issue needs only the head, the hold and the full-run check,
  // and it keeps the direction. Each pop is written from its own head so
  // that it does not wait for the other one.
  if (TURN_IDLE) begin : g_issue_idle
    assign issue = ~hold & mine_valid & ~full;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        rq_pop <= 1'b0;
        wq_pop <= 1'b0;
      end else begin
        rq_pop <= ~hold & ~writing & rq_next & ~full;
        wq_pop <= ~hold & writing & wq_next & ~full;
      end
  end else begin : g_issue_turning
    logic next_writing;

    assign next_writing = writing ^ turn;
    assign issue        = ~hold & (turn ? other_valid : mine_valid);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        rq_pop <= 1'b0;
        wq_pop <= 1'b0;
      end else begin
        rq_pop <= issue & ~next_writing;
        wq_pop <= issue & next_writing;
      end
  end

  // Register the level checks. The queues register their levels too, so a
  // check is two edges behind the queue. A late level, taken without the
  // staged heads, only understates the queue that is not being served, so
  // the run floor still holds. The levels only choose when to turn, and an
  // access still needs its head valid, so a late level can cost a turn but
  // never issue a wrong access.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_enough  <= 1'b0;
      write_enough <= 1'b0;
    end else begin
      read_enough  <= (read_level  >= LEVEL_W'(RUN_LEN));
      write_enough <= (write_level >= LEVEL_W'(RUN_LEN));
    end

  // Keep run_full in a flop, equal to the run reaching RUN_LEN, so that no
  // compare sits in front of the turn. A turn clears it, and an issue
  // without a turn advances the run. The next value is written per case of
  // the hold and run_full, which lets synthesis map it in three LUT levels
  // from the flops.
  logic run_full_next;

  always_comb
    if (hold)          run_full_next = run_full;
    else if (run_full) run_full_next = ~(dry | other_enough);
    else               run_full_next = mine_valid & run_almost;

  always_ff @(posedge clk or posedge rst)
    if (rst)       writing <= 1'b0;
    else if (turn) writing <= ~writing;

  always_ff @(posedge clk or posedge rst)
    if (rst) run_full <= 1'b0;
    else     run_full <= run_full_next;

  // Count the run one edge late, from the registered issue and turn, so
  // that the counter sits behind flops instead of behind the turn. While
  // run_full is low every issue since the turn has advanced the run, so
  // the run is the late count plus the issue of the last edge, or that
  // issue alone right after a turn. The late count can wrap once run_full
  // is set, when it is not used.
  logic             issued, turned;
  logic [RUN_W-1:0] run_late;
  logic             late_last, late_second_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued           <= 1'b0;
      turned           <= 1'b0;
      run_late         <= '0;
      late_last        <= 1'b0;
      late_second_last <= 1'b0;
    end else begin
      issued   <= issue;
      turned   <= turn;
      run_late <= (turned ? RUN_W'(0) : run_late) + RUN_W'(issued);
      if (turned) begin
        late_last        <= (RUN_W'(issued) == RUN_W'(RUN_LEN - 1));
        late_second_last <= (RUN_W'(issued) == RUN_W'(RUN_LEN - 2));
      end else begin
        late_last        <= (run_late == RUN_W'(RUN_LEN - 1 - int'(issued)));
        late_second_last <= (run_late == RUN_W'(RUN_LEN - 2 - int'(issued)));
      end
    end

  assign run_almost = turned ? (RUN_W'(issued) == RUN_W'(RUN_LEN - 1))
                             : (issued ? late_second_last : late_last);

  if (RUN_LEN < 2) begin : g_run_len_check
    $error("RUN_LEN must be at least 2");
  end

  // Train the eye of every byte lane and then the read delay after every
  // start. The controller waits until nothing of an earlier access can
  // still be on the bus or in the capture path, trains the eye on a burst at
  // addresses 0 to 3, then writes the pattern to address 0 and the burst's
  // second word to address 1, waits the same again so that the writes' own
  // image on the bus has passed the capture path, reads the pattern back and
  // counts the cycles until it arrives. The second write leaves a word other
  // than the pattern on the bus, because a released bus can hold the last
  // level driven on it until the read data arrives.
  // Training words have every parity bit wrong, so no word written by a pass
  // can match them. The words they overwrite belong to blocks that the SRAM
  // reset voids.
  localparam int DELAY_W = $clog2(DELAY_MAX);
  localparam int COUNT_W = DELAY_W + 2;
  localparam logic [3:0][63:0] BURST = {64'h1991_A4D7_0A5E_C327, 64'hFC2D_93A8_FE81_3DD6,
                                        64'h4352_6D5C_21F8_5E68, 64'h3CA5_96C3_5A0F_E187};
  localparam logic [63:0] PATTERN = BURST[0];
  localparam logic [71:0] PATTERN_WORD = {~sar_pkg::byte_parity(PATTERN[63:32]), PATTERN[63:32],
                                          ~sar_pkg::byte_parity(PATTERN[31:0]), PATTERN[31:0]};

  typedef enum logic [2:0] { T_QUIET, T_EYE, T_WRITE, T_CLEAR, T_GAP, T_READ, T_WAIT, T_READY } train_t;

  train_t             train;
  logic [COUNT_W-1:0] train_count;
  logic               train_write, train_read, pattern_seen, in_window;
  logic               eye_write, eye_read;
  logic [1:0]         eye_addr;

  assign train_write = (train == T_WRITE) || (train == T_CLEAR);
  assign train_read  = (train == T_READ);

  sram_eye #(
    .BURST         (BURST),
    .SEAM_TAPS     (SEAM_TAPS),
    .EYE_MIN_WIDTH (EYE_MIN_WIDTH)
  ) u_eye (
    .clk          (clk),
    .rst          (rst),
    .start        (train == T_EYE),
    .clear_next   (train == T_WRITE),
    .access_write (eye_write),
    .access_read  (eye_read),
    .access_addr  (eye_addr),
    .dq_in        (io_dq_in),
    .lane_edge    (lane_edge),
    .lane_late    (lane_late),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .lane_delay   (lane_delay),
    .lane_width   (lane_width),
    .lane_latency (lane_latency),
    .lane_failed  (lane_failed),
    .train_done   (train_done),
    .train_failed (train_failed)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      train       <= T_QUIET;
      train_count <= '0;
      read_delay  <= '0;
    end else begin
      case (train)
        T_QUIET, T_GAP: begin
          if (train_count != COUNT_W'(DELAY_MAX)) train_count <= train_count + 1'b1;
          if (train_count == COUNT_W'(DELAY_MAX) && capture_started) begin
            train       <= (train == T_QUIET) ? T_EYE : T_READ;
            train_count <= '0;
          end
        end
        // A failed eye training holds the bank here until the next reset.
        T_EYE:   if (train_done) train <= T_WRITE;
        T_WRITE: train <= T_CLEAR;
        T_CLEAR: train <= T_GAP;
        T_READ:  train <= T_WAIT;
        T_WAIT: begin
          train_count <= train_count + 1'b1;
          // The match is three edges behind the capture register and the
          // delay counts from the first read flag, hence the 4.
          if (pattern_seen && in_window) begin
            train      <= T_READY;
            read_delay <= DELAY_W'(train_count - 4);
          end else if (pattern_seen || train_count == COUNT_W'(DELAY_MAX + 4)) begin
            train       <= T_WRITE;
            train_count <= '0;
          end
        end
        default: ;
      endcase
    end

  // Flag the accepted counts, 4 to DELAY_MAX + 3, one edge ahead, so that
  // no magnitude compare sits in front of the training state.
  always_ff @(posedge clk or posedge rst)
    if (rst)                 in_window <= 1'b0;
    else if (train != T_WAIT) in_window <= 1'b0;
    else                     in_window <= (train_count == COUNT_W'(3))
                                        | (in_window & (train_count != COUNT_W'(DELAY_MAX + 3)));

  // flush the reads and marks of a processing reset
  logic flushing, in_flight;

  always_ff @(posedge clk or posedge rst)
    if (rst)            flushing <= 1'b0;
    else if (flush)     flushing <= 1'b1;
    else if (!in_flight) flushing <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold  <= 1'b1;
      ready <= 1'b0;
    end else begin
      hold  <= (train != T_READY) | flush | flushing;
      ready <= (train == T_READY) & ~flush & ~flushing;
    end

  // command register
  logic              cmd_valid, cmd_write, cmd_train, cmd_read;
  logic [1:0]        cmd_mark;
  logic [ADDR_W-1:0] cmd_addr;
  logic [63:0]       cmd_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_train <= 1'b0;
      cmd_read  <= 1'b0;
      cmd_mark  <= '0;
    end else begin
      cmd_valid <= rq_pop | wq_pop | train_write | train_read | eye_write | eye_read;
      cmd_write <= wq_pop | train_write | eye_write;
      cmd_train <= train_write | train_read | eye_write | eye_read;
      cmd_read  <= rq_pop;
      cmd_mark  <= wq_pop ? wq_mark : 2'b00;
    end

  always_ff @(posedge clk) begin
    cmd_addr <= (train_write | train_read | eye_write | eye_read) ? ADDR_W'(eye_addr) : (wq_pop ? wq_addr : rq_addr);
    cmd_data <= (train_write | eye_write) ? BURST[eye_addr] : wq_data;
  end

  assign io_addr = cmd_addr;
  assign io_ce_n = ~cmd_valid;
  assign io_we_n = ~cmd_write;
  assign access  = cmd_valid & ~cmd_train;

  // write data, two cycles behind its address
  logic [1:0]  data_mark_1, data_mark_2, data_mark_3;
  logic [63:0] data_1;
  logic [71:0] data_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_mark_1  <= '0;
      data_mark_2  <= '0;
      data_mark_3  <= '0;
    end else begin
      data_mark_1  <= cmd_mark;
      data_mark_2  <= data_mark_1;
      data_mark_3  <= data_mark_2;
    end

  // Add odd parity per byte, inverted for the training pattern. Each byte
  // lane takes its own kept copy of the training flag, because one flop
  // reaching the parity of all eight lanes along the pin run took 5.1 ns
  // of routing.
  (* keep *) logic [7:0] data_train_1;

  always_ff @(posedge clk) begin
    data_train_1 <= {8{cmd_train}};
    data_1       <= cmd_data;
    data_2       <= {byte_parity(data_1[63:32]) ^ data_train_1[7:4], data_1[63:32],
                     byte_parity(data_1[31:0]) ^ data_train_1[3:0], data_1[31:0]};
  end

  assign io_dq_out = data_2;

  // Fan the output enable out in two register steps, one flop per group of
  // nine pins and then one per pin, because a single enable net across a
  // bank's 72 pads took 4 ns of routing. The pin flops have no reset, so
  // that no reset net reaches the pads. They start high at configuration
  // and follow the reset group flops one edge later, in step with the data.
  // The copies are kept, because synthesis would merge flops with one input.
  logic [7:0]  enable_group_n;
  // verilator lint_off PROCASSINIT
  (* keep *) logic [71:0] enable_pin_n = '1;

  // Each group flop takes its own reset copy, because one reset net along
  // the whole pin run limited the SRAM clock.
  for (genvar g = 0; g < 8; g++) begin : g_enable_group
    (* keep *) logic group_n;

    always_ff @(posedge clk or posedge rst_enable[g])
      if (rst_enable[g]) group_n <= 1'b1;
      else               group_n <= ~cmd_write;

    assign enable_group_n[g] = group_n;
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 72; i++) enable_pin_n[i] <= enable_group_n[i / 9];
  // verilator lint_on PROCASSINIT

  assign io_dq_tristate = enable_pin_n;

  // Signal a marked write when its data enters the I/O registers, with
  // every earlier access ahead of it on the bus. A mark is dropped during a
  // flush, so that a write of the stopped pass never signals done to the
  // pass that follows.
  always_ff @(posedge clk or posedge rst)
    if (rst) mark_done <= '0;
    else     mark_done <= (flush | flushing) ? 2'b00 : data_mark_3;

  // Read data, delayed to the trained point. The read flags of training
  // reads stay out of the pipe.
  logic [DELAY_MAX-1:0] read_pipe, read_ahead, delay_select;
  logic [71:0]          captured;
  logic                 captured_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[DELAY_MAX-2:0], cmd_read};

  // Select the flag one edge ahead through a one-hot copy of the delay, so
  // that the select takes three LUT levels in a cycle of its own. The copy
  // follows the delay one edge late, which is harmless because no read is
  // in flight when training sets the delay. The flag flop always equals
  // read_pipe[read_delay], so in_flight still covers it.
  assign read_ahead = {read_pipe[DELAY_MAX-2:0], cmd_read};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_select   <= '0;
      captured_valid <= 1'b0;
    end else begin
      delay_select   <= DELAY_MAX'(1) << read_delay;
      captured_valid <= |(read_ahead & delay_select);
    end

  always_ff @(posedge clk)
    captured <= io_dq_in;

  // Compare with the pattern in four steps, the first beside the capture
  // register, so that the match is three edges behind that register. The
  // six groups lie along the whole pin run, so they are joined in adjacent
  // pairs first and no path crosses the run through more than one LUT.
  logic [17:0] pattern_part;
  logic [5:0]  pattern_group;
  logic [2:0]  pattern_pair;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 18; i++) pattern_part[i] <= (io_dq_in[4*i +: 4] == PATTERN_WORD[4*i +: 4]);
    for (int i = 0; i < 6; i++) pattern_group[i] <= &pattern_part[3*i +: 3];
    for (int i = 0; i < 3; i++) pattern_pair[i] <= &pattern_group[2*i +: 2];
    pattern_seen <= &pattern_pair;
  end

  assign in_flight = (|read_pipe) | (cmd_valid & ~cmd_write) | rq_pop | wq_pop
                   | (|cmd_mark) | (|data_mark_1) | (|data_mark_2) | (|data_mark_3);

  // Check parity per byte lane and then per chip, one register step each,
  // because the captured word lies along the whole pin run. Pass the data
  // on, never a read of a flushed pass. The steps come after the capture
  // register, so the trained read delay does not change.
  logic        checked_valid;
  logic [7:0]  lane_error;
  logic [63:0] checked_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      checked_valid <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      checked_valid <= captured_valid & ~flush & ~flushing;
      return_valid  <= checked_valid;
    end

  always_ff @(posedge clk) begin
    lane_error   <= {byte_parity(captured[67:36]) ^ captured[71:68], byte_parity(captured[31:0]) ^ captured[35:32]};
    checked_data <= {captured[67:36], captured[31:0]};
    return_data  <= {|lane_error[7:4], |lane_error[3:0], checked_data};
  end

`ifndef SYNTHESIS
  // a pop always finds its head, as the choice predicted
  always @(posedge clk)
    if ((rq_pop && !rq_valid) || (wq_pop && !wq_valid))
      $error("pop of an empty queue head");
`endif

endmodule
