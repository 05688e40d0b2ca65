// Motion compensation records

module motion_comp
  import sar_pkg::*;
#(
  parameter int AZ_LOG2 = 10
) (
  input  logic                    clk,            // processing clock
  input  logic                    rst,

  // record window of the register port
  input  logic                    record_valid,
  input  logic [2:0]              record_index,
  input  logic [31:0]             record_data,
  input  logic                    frame_start,
  input  logic                    frame_end,

  // registers 040h to 046h and their reports
  input  logic [2:0]              read_select,
  output logic [31:0]             read_value,
  input  logic [4:0]              counter_clear,
  input  logic                    frame_over,
  input  logic [15:0]             frame_address,
  output logic                    refuse_valid,
  input  logic                    refuse_ready,
  output logic [31:0]             refuse_data,
  output logic                    dropped,

  // sequencer
  input  logic                    slot,
  input  logic [15:0]             slot_number,
  input  logic                    slot_armed,
  input  logic                    slot_compensated,
  input  logic                    void_valid,
  input  logic [15:0]             void_number,
  output logic                    miss,
  input  logic                    miss_ready,
  output logic [15:0]             miss_number,
  output logic [AZ_LOG2-1:0]      miss_sweep,
  output logic                    miss_range,

  // range unit
  input  logic                    sweep_end,
  input  tag_t                    sweep_end_tag,
  input  block_coef_t [1:0]       rvp_coef,
  input  logic [1:0][1:0]         rvp_block,
  input  logic [1:0]              rvp_valid,
  output line_coef_t [1:0]        sum_words,
  output logic [1:0][1:0]         sum_block,
  output logic [1:0][AZ_LOG2-1:0] sum_line,
  output logic [1:0]              sum_valid,
  input  logic                    abort,
  input  logic [1:0]              abort_block
);

  localparam int SLOTS_LOG2 = 6;
  localparam int SLOTS      = 1 << SLOTS_LOG2;

  // Queue, 512 x 32 in one block RAM, record k in rows 8k to 8k + 4
  logic [SLOTS_LOG2-1:0] write_slot, head_slot;
  logic [SLOTS_LOG2:0]   held_count;
  logic [8:0]            read_row;
  logic [31:0]           read_word, read_data;
  logic                  queue_write, commit, queue_empty;

  (* ram_style = "block", no_rw_check *) logic [31:0] queue [8 * SLOTS];

  // Register the read data once more, because the block RAM's own output
  // is late in the clock.
  always_ff @(posedge clk) begin
    if (queue_write) queue[{write_slot, record_index}] <= record_data;
    read_word <= queue[read_row];
    read_data <= read_word;
  end

  // Record window
  // Words are written as they arrive and word 4 only moves the write slot.
  // A record that finds the queue full at word 0 writes nothing, because
  // its slot is the head's.
  logic [2:0]  next_index;
  logic        record_open, record_broken, record_full, record_numbered;
  logic [15:0] record_block;
  logic        refuse_full, refuse_cut;

  wire in_order   = record_valid && !record_broken && record_index == next_index;
  wire queue_full = held_count == (SLOTS_LOG2 + 1)'(SLOTS);
  wire last_word  = in_order && record_index == 3'd4;
  wire open_next  = (record_open || record_valid) && !last_word;

  assign queue_write = in_order && !(record_index == 3'd0 ? queue_full : record_full);
  assign commit      = last_word && !record_full;
  assign refuse_full = last_word && record_full;
  assign refuse_cut  = frame_end && open_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_index      <= '0;
      record_open     <= 1'b0;
      record_broken   <= 1'b0;
      record_full     <= 1'b0;
      record_numbered <= 1'b0;
      record_block    <= '0;
      write_slot      <= '0;
    end else begin
      if (record_valid) begin
        if (in_order) next_index <= next_index + 3'd1;
        else record_broken <= 1'b1;
      end
      if (in_order && record_index == 3'd0) begin
        record_full     <= queue_full;
        record_numbered <= 1'b1;
        record_block    <= record_data[15:0];
      end
      record_open <= open_next;
      if (commit) write_slot <= write_slot + 1'b1;

      // start every frame afresh
      if (frame_start || frame_end) begin
        next_index      <= '0;
        record_open     <= 1'b0;
        record_broken   <= 1'b0;
        record_numbered <= 1'b0;
      end
    end

  // Blocks of the last two arm points, [1] the later
  typedef struct packed {
    logic               valid;
    logic               compensated;   // armed with compensation
    logic               voided;        // at its arm point or later
    logic [15:0]        number;
    logic [AZ_LOG2:0]   last_sweep;    // decided last, -1 before the first
  } block_t;

  block_t [1:0] held;

  // Head engine states, the engine itself below
  localparam logic [2:0] E_IDLE = 3'd0, E_FETCH = 3'd1, E_READ = 3'd2, E_LOAD = 3'd3, E_HEAD = 3'd4,
                         E_WORDS = 3'd5;

  logic [2:0]  engine;

  // Head record classes
  localparam logic [2:0] DROP_NONE = 3'd0, DROP_STALE = 3'd1, DROP_DUPLICATE = 3'd2,
                         DROP_VOIDED = 3'd3, DROP_OFF = 3'd4;

  logic [15:0]        head_block;
  logic [AZ_LOG2-1:0] head_sweep;
  logic [1:0]         head_hit;
  logic [2:0]         head_class;
  logic               head_older;
  logic [1:0]         sweep_same, sweep_behind;
  block_t [1:0]       held_next;

  // Which held block the head record belongs to, and whether it is older
  // than both, are taken into flops from the next head block and the held
  // blocks' next numbers, so that the 16-bit compares stand outside the
  // class and deadline logic. The flops equal the compares of the head
  // record against the held blocks in every clock.
  logic [15:0] head_block_next, ahead_next;

  assign head_block_next = (engine == E_LOAD) ? read_data[15:0] : head_block;
  assign ahead_next      = head_block_next - held_next[1].number;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_hit     <= '0;
      head_older   <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) head_hit[i] <= held_next[i].valid && held_next[i].number == head_block_next;
      head_older   <= held_next[1].valid && ahead_next[15];
    end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sweep_same[i]   = (AZ_LOG2 + 1)'(head_sweep) == held[i].last_sweep;
      sweep_behind[i] = $signed({1'b0, head_sweep}) < $signed(held[i].last_sweep);
    end
    head_class = DROP_NONE;
    for (int i = 1; i >= 0; i--)
      if (head_hit[i] && head_class == DROP_NONE) begin
        if (held[i].voided)            head_class = DROP_VOIDED;
        else if (!held[i].compensated) head_class = DROP_OFF;
        else if (sweep_same[i])        head_class = DROP_DUPLICATE;
        else if (sweep_behind[i])      head_class = DROP_STALE;
      end
    // a block older than both held blocks
    if (!(|head_hit) && head_older) head_class = DROP_STALE;
  end

`ifndef SYNTHESIS
  // The head flops equal the compares of the held blocks whenever they are used.
  always @(posedge clk)
    if (!rst) begin
      for (int i = 0; i < 2; i++)
        if (head_hit[i] != (held[i].valid && held[i].number == head_block))
          $error("motion_comp: head_hit[%0d] differs from its compare", i);
      if (head_older != (held[1].valid && 16'(head_block - held[1].number) >= 16'h8000))
        $error("motion_comp: head_older differs from its compare");
    end
`endif

  // Deadline of a sweep of a compensated block
  logic               deadline, deadline_live;
  logic [1:0]         deadline_tag;
  logic [AZ_LOG2-1:0] deadline_sweep;
  logic [1:0]         deadline_hit;
  logic               deadline_index, deadline_match;
  logic               end_live;
  logic               deadline_late;
  logic [SLOTS_LOG2-1:0] late_slot;

  always_comb begin
    end_live = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (held[i].valid && held[i].number[1:0] == sweep_end_tag.block
          && held[i].compensated && !held[i].voided)
        end_live = 1'b1;
      deadline_hit[i] = held[i].valid && held[i].number[1:0] == deadline_tag
                        && held[i].compensated && !held[i].voided;
    end
    deadline_live  = |deadline_hit;
    deadline_index = deadline_hit[1];
    deadline_match = head_hit[deadline_index] && head_sweep == deadline_sweep
                     && !(deadline_late && head_slot == late_slot);
  end

  // Head engine
  // A head record takes six clocks from its first read to a drop, and a
  // deadline reads words 4, 1, 2 and 3 and adds all three on the last.
  logic [2:0]  word_step;
  logic [23:0] record_high;
  logic [31:0] record_r0, record_r1;
  logic        buffer_pick;
  logic        sum_fits;
  logic        entry;
  logic [2:0]  drop_class, head_class_q;
  logic        head_ready, range_drop, used, retire_q;

  assign entry = deadline_sweep[0];

  // Decide a deadline where it is taken. A pending miss holds the next
  // deadline back, which the sweep period leaves ample time for. A drop
  // follows the head's class of the clock before, which is safe because a
  // record that is to be dropped never becomes one to keep.
  logic deadline_turn, deadline_start, miss_head, miss_empty, finish, used_now, miss_now, drop_now;

  always_comb begin
    deadline_turn  = deadline && !miss && deadline_live;
    deadline_start = engine == E_HEAD && deadline_turn && deadline_match;
    miss_head      = engine == E_HEAD && deadline_turn && !deadline_match;
    miss_empty     = engine == E_IDLE && deadline_turn && queue_empty;
    finish         = engine == E_WORDS && word_step == 3'd6 && deadline_live;
    used_now       = finish && sum_fits;
    miss_now       = miss_head || miss_empty || finish && !sum_fits;
    drop_now       = engine == E_HEAD && head_ready && !deadline_turn && head_class_q != DROP_NONE;
  end

  // Count a record out a clock after it leaves, from flops.
  assign retire_q    = drop_class != DROP_NONE || range_drop || used;
  assign queue_empty = held_count == (SLOTS_LOG2 + 1)'(retire_q);

  // Add the three record words to the block words in three carry chains.
  // Each chain's cells also pick the RVP buffer of the deadline's block,
  // so that no multiplexer stands in front of the adders.
  localparam logic [15:0] ADD_PICKED = 16'h569A;   // a + (b ? d : c)

  logic [2:0][COEF_W-1:0] add_record, add_sum;
  logic                   add_over, block_sign;

  assign add_record[0] = {record_high[7:0],   record_r0};
  assign add_record[1] = {record_high[15:8],  record_r1};
  assign add_record[2] = {record_high[23:16], read_data};

  for (genvar k = 0; k < 3; k++) begin : g_add
    carry_chain #(.WIDTH(COEF_W), .INIT(ADD_PICKED)) u_add (
      .a(add_record[k]), .b({COEF_W{buffer_pick}}),
      .c(rvp_coef[0][k*COEF_W +: COEF_W]), .d(rvp_coef[1][k*COEF_W +: COEF_W]),
      .carry_in(1'b0), .sum(add_sum[k])
    );
  end

  assign block_sign = buffer_pick ? rvp_coef[1].b2[COEF_W-1] : rvp_coef[0].b2[COEF_W-1];
  assign add_over   = block_sign == add_record[2][COEF_W-1] && add_sum[2][COEF_W-1] != block_sign;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      engine         <= E_IDLE;
      word_step      <= '0;
      read_row       <= '0;
      head_slot      <= '0;
      head_block     <= '0;
      head_sweep     <= '0;
      record_high    <= '0;
      record_r0      <= '0;
      record_r1      <= '0;
      buffer_pick    <= 1'b0;
      sum_fits       <= 1'b0;
      deadline       <= 1'b0;
      deadline_tag   <= '0;
      deadline_sweep <= '0;
      deadline_late  <= 1'b0;
      late_slot      <= '0;
      drop_class     <= DROP_NONE;
      head_class_q   <= DROP_NONE;
      head_ready     <= 1'b0;
      range_drop     <= 1'b0;
      used           <= 1'b0;
      sum_words      <= '0;
      sum_block      <= '0;
      sum_line       <= '0;
      sum_valid      <= '0;
    end else begin
      drop_class   <= drop_now ? head_class_q : DROP_NONE;
      head_class_q <= head_class;
      head_ready   <= engine == E_HEAD && !drop_now;
      range_drop   <= finish && !sum_fits;
      used         <= used_now;
      buffer_pick  <= rvp_valid[1] && rvp_block[1] == deadline_tag;

      // forget a deadline whose block was voided meanwhile, or that was decided
      if (deadline && !deadline_live && engine != E_WORDS || miss_now || used_now) deadline <= 1'b0;
      // Mark a record committed in the deadline's own clock, because the
      // deadline is handled first and must not use it.
      if (sweep_end && end_live) begin
        deadline       <= 1'b1;
        deadline_tag   <= sweep_end_tag.block;
        deadline_sweep <= AZ_LOG2'(sweep_end_tag.line);
        deadline_late  <= commit;
        late_slot      <= write_slot;
      end

      case (engine)
        E_IDLE: begin
          read_row <= {head_slot, 3'd0};
          if (!queue_empty) engine <= E_FETCH;
        end

        E_FETCH: engine <= E_READ;

        E_READ: engine <= E_LOAD;

        E_LOAD: begin
          head_block <= read_data[15:0];
          head_sweep <= read_data[16 +: AZ_LOG2];
          engine     <= E_HEAD;
        end

        E_HEAD:
          if (deadline_start) begin
            read_row         <= {head_slot, 3'd4};
            word_step        <= '0;
            sum_valid[entry] <= 1'b0;
            engine           <= E_WORDS;
          end else if (drop_now) begin
            head_slot <= head_slot + 1'b1;
            engine    <= E_IDLE;
          end

        // Leave the head in place when its block was voided during the
        // reads, so that it is dropped and counted as such.
        default: begin
          word_step <= word_step + 3'd1;
          read_row  <= {head_slot, word_step == 3'd0 ? 3'd1 : word_step == 3'd1 ? 3'd2 : 3'd3};
          if (word_step == 3'd2) record_high <= read_data[23:0];
          if (word_step == 3'd3) record_r0 <= read_data;
          if (word_step == 3'd4) record_r1 <= read_data;
          if (word_step == 3'd5) begin
            sum_words[entry] <= add_sum;
            sum_fits         <= !add_over;
          end
          if (word_step == 3'd6) begin
            engine <= deadline_live ? E_IDLE : E_HEAD;
            if (finish) head_slot <= head_slot + 1'b1;
            if (used_now) begin
              sum_valid[entry] <= 1'b1;
              sum_block[entry] <= deadline_tag;
              sum_line[entry]  <= deadline_sweep;
            end
          end
        end
      endcase

      // clear the entries of an aborted block, and of the block four back at an arm point
      for (int e = 0; e < 2; e++)
        if (abort && sum_block[e] == abort_block || slot && sum_block[e] == slot_number[1:0])
          sum_valid[e] <= 1'b0;
    end

  // Held blocks
  // A miss voids its block here at once, the sequencer's void follows.

  always_comb begin
    held_next = held;
    for (int i = 0; i < 2; i++) begin
      if (void_valid && held[i].valid && held[i].number == void_number) held_next[i].voided = 1'b1;
      if (deadline_hit[i] && (miss_now || used_now))
        held_next[i].last_sweep = (AZ_LOG2 + 1)'(deadline_sweep);
      if (deadline_hit[i] && miss_now) held_next[i].voided = 1'b1;
    end
    if (slot) begin
      held_next[0] = held_next[1];
      held_next[1] = '{valid: 1'b1, compensated: slot_armed && slot_compensated, voided: !slot_armed,
                       number: slot_number, last_sweep: '1};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) held <= '0;
    else     held <= held_next;

  // Miss towards the sequencer, withdrawn if its block is voided first
  logic [15:0] miss_number_next;

  always_comb begin
    miss_number_next = held[0].number;
    if (deadline_hit[1]) miss_number_next = held[1].number;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      miss        <= 1'b0;
      miss_number <= '0;
      miss_sweep  <= '0;
      miss_range  <= 1'b0;
    end else begin
      if (miss && miss_ready) miss <= 1'b0;
      else if (miss && void_valid && void_number == miss_number) miss <= 1'b0;
      if (miss_now) begin
        miss        <= 1'b1;
        miss_number <= miss_number_next;
        miss_sweep  <= deadline_sweep;
        miss_range  <= finish;
      end
    end

  // Queue fill
  always_ff @(posedge clk or posedge rst)
    if (rst) held_count <= '0;
    else     held_count <= held_count + (SLOTS_LOG2 + 1)'(commit) - (SLOTS_LOG2 + 1)'(retire_q);

  // Refusals, one word of each source held until taken
  logic        frame_held, record_held, record_flag;
  logic [1:0]  record_cause;
  logic [15:0] frame_held_address, record_number;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_held         <= 1'b0;
      record_held        <= 1'b0;
      record_flag        <= 1'b0;
      record_cause       <= '0;
      frame_held_address <= '0;
      record_number      <= '0;
    end else begin
      if (refuse_ready && frame_held) frame_held <= 1'b0;
      else if (refuse_ready) record_held <= 1'b0;
      if (frame_over) begin
        frame_held         <= 1'b1;
        frame_held_address <= frame_address;
      end
      if (refuse_full || refuse_cut) begin
        record_held   <= 1'b1;
        record_cause  <= refuse_full ? 2'd1 : 2'd2;
        record_flag   <= record_numbered;
        record_number <= record_block;
      end
    end

  assign refuse_valid = frame_held || record_held;
  assign refuse_data  = {refuse_valid, 2'd0, refuse_valid, frame_held ? 4'd3 : {2'd0, record_cause}, 7'd0,
                         !frame_held && record_flag,
                         frame_held ? frame_held_address : record_flag ? record_number : 16'd0};

  // Counters
  // Each counter clears through the flops' synchronous reset and stops at
  // FFFFh on its incrementer's carry, so it needs no multiplexer. A count
  // that meets a clear is added on the next clock. No counter is hit on two
  // clocks in a row, so that count cannot meet another.
  localparam int COUNTERS = 9;
  localparam int C_VOIDS_MISSING = 0, C_VOIDS_RANGE = 1, C_REFUSED_FULL = 2, C_REFUSED_CUT = 3,
                 C_STALE = 4, C_DUPLICATE = 5, C_UNUSED_VOIDED = 6, C_UNUSED_OFF = 7, C_FRAMES = 8;

  // The head engine counts at most once in six clocks, so its counters
  // (the range voids, the four drop classes and the records used) share
  // one incrementer, and a count that meets a clear still has it to itself
  // on the next clock.
  localparam logic [COUNTERS-1:0] SHARED = 9'b0_1111_0010;

  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_hit, counter_late, counter_reset;
  logic [15:0]               used_count, shared_in;
  logic [16:0]               shared_next;
  logic [31:0]               last_void;
  logic                      miss_taken;

  assign miss_taken = miss && miss_ready;

  always_comb begin
    counter_hit = '0;
    counter_hit[C_VOIDS_MISSING] = miss_taken;
    counter_hit[C_VOIDS_RANGE]   = range_drop;
    counter_hit[C_REFUSED_FULL]  = refuse_full;
    counter_hit[C_REFUSED_CUT]   = refuse_cut;
    counter_hit[C_STALE]         = drop_class == DROP_STALE;
    counter_hit[C_DUPLICATE]     = drop_class == DROP_DUPLICATE;
    counter_hit[C_UNUSED_VOIDED] = drop_class == DROP_VOIDED;
    counter_hit[C_UNUSED_OFF]    = drop_class == DROP_OFF;
    counter_hit[C_FRAMES]        = frame_over;
    for (int k = 0; k < COUNTERS; k++) counter_reset[k] = counter_clear[k == C_FRAMES ? 4 : k / 2];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) counter_late <= '0;
    else     counter_late <= counter_hit & counter_reset;

  // pick the counter that the head engine counts, or the records used
  always_comb begin
    shared_in = used ? used_count : '0;
    for (int k = 0; k < COUNTERS; k++)
      if (SHARED[k] && (counter_hit[k] || counter_late[k])) shared_in |= counter[k];
  end

  assign shared_next = {1'b0, shared_in} + 17'd1;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [16:0] next;
    logic        step;

    if (SHARED[k]) begin : g_shared
      assign next = shared_next;
    end else begin : g_own
      assign next = {1'b0, counter[k]} + 17'd1;
    end

    assign step = (counter_hit[k] || counter_late[k]) && !next[16];

    always_ff @(posedge clk)
      if (rst || counter_reset[k]) counter[k] <= '0;
      else if (step)                counter[k] <= next[15:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used_count <= '0;
      last_void  <= '0;
      dropped    <= 1'b0;
    end else begin
      if (used) used_count <= shared_next[15:0];
      if (miss_taken) last_void <= {miss_range, 5'd0, 10'(miss_sweep), miss_number};
      dropped <= drop_class != DROP_NONE;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(|(counter_hit & counter_late))) else $error("motion_comp: a counter hit on two clocks in a row");
      assert ($countones({used, counter_hit & SHARED, counter_late & SHARED}) <= 1)
        else $error("motion_comp: two counts at the shared incrementer");
    end
`endif

  // Registers 040h to 046h
  // Read them through one registered multiplexer. Its flops reset
  // asynchronously, so a read returns 0 from the first cycle of a reset,
  // although the counters clear only on the reset's first clock edge.
  logic [6:0][31:0] registers;
  logic [31:0]      read_next;

  assign registers[0] = {used_count, 9'd0, held_count};
  assign registers[1] = {counter[C_VOIDS_RANGE], counter[C_VOIDS_MISSING]};
  assign registers[2] = {counter[C_REFUSED_CUT], counter[C_REFUSED_FULL]};
  assign registers[3] = {counter[C_DUPLICATE], counter[C_STALE]};
  assign registers[4] = {counter[C_UNUSED_OFF], counter[C_UNUSED_VOIDED]};
  assign registers[5] = {16'd0, counter[C_FRAMES]};
  assign registers[6] = last_void;

  always_comb begin
    read_next = '0;
    for (int k = 0; k < 7; k++)
      if (read_select == 3'(k)) read_next = registers[k];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) read_value <= '0;
    else     read_value <= read_next;

`ifndef SYNTHESIS
  // A sweep's deadline must be handled before the next sweep ends.
  always_ff @(posedge clk)
    if (sweep_end && end_live)
      assert (!deadline) else $error("motion_comp: a deadline arrived with another one pending");
`endif

endmodule
