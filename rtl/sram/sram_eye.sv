// SRAM read eye training

module sram_eye #(
  parameter logic [3:0][63:0] BURST = '0,  // words at addresses 0 to 3
  parameter int SEAM_TAPS        = 35,     // delays just after a seam that add no width
  parameter int EYE_MIN_WIDTH    = 60      // least width of a lane's widest run
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,        // quiet time over and capture FIFO running
  input  logic            clear_next,   // the next training write takes address 1

  // training accesses, loaded into the command register on the next edge
  output logic            access_write,
  output logic            access_read,
  output logic [1:0]      access_addr,
  input  logic [71:0]     dq_in,        // capture FIFO output

  // I/O cell controls per byte lane
  output logic [7:0]      lane_edge,
  output logic [7:0]      lane_late,
  output logic [7:0]      delay_load_n,
  output logic [7:0]      delay_move,

  // results
  output logic [7:0][6:0] lane_delay,
  output logic [7:0][7:0] lane_width,
  output logic [7:0][3:0] lane_latency,
  output logic [7:0]      lane_failed,
  output logic            train_done,
  output logic            train_failed
);

  // A lane's nine bits of a word as written, with each parity bit inverted
  function automatic logic [8:0] lane_value(input logic [63:0] data, input int lane);
    logic [71:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32 + k] = ^data[8*k +: 8];
      word[68 + k] = ^data[32 + 8*k +: 8];
    end
    word[31:0]  = data[31:0];
    word[67:36] = data[63:32];
    return word[9*lane +: 9];
  endfunction

  // The phase counts the 16 cycles of a position. The reads are decoded in
  // phases 0 to 3 and loaded into the command register at the end of phases
  // 1 to 4, so a word at lane latency L is at the FIFO output in phase
  // L + 2, in the lane's copy in phase L + 3 and its match flags in phase
  // L + 4. A pass starts at a lane latency of 6 to 13, so the check runs
  // from phase 10 to phase 4 of the next position, and its result is taken
  // in phase 5. The DELAYF steps and
  // the edge changes in phase 0, after the last word of the burst has passed
  // the capture flops and before the next burst reaches them.
  localparam logic [3:0] CHECK_FIRST  = 4'd10;
  localparam logic [3:0] CHECK_RESULT = 4'd5;

  typedef enum logic [4:0] {
    E_IDLE, E_WRITE, E_GAP, E_SWEEP, E_LAST, E_JOIN, E_BEST, E_CENTRE,
    E_LOAD, E_STEP, E_SETTLE, E_CHECK, E_MAXIMUM, E_ALIGN, E_DECIDE, E_DONE, E_FAILED
  } eye_t;

  eye_t       state;
  logic [3:0] phase;
  logic [7:0] position;      // u of the burst in flight
  logic [7:0] result_position;
  logic       result_pending;
  logic [7:0] count;         // gap, step and lane counter

  logic       sweep_read, check_read;
  logic       strobe;        // a lane result for result_position this cycle

  assign sweep_read = (state == E_SWEEP) && (phase < 4'd4);
  assign check_read = (state == E_CHECK) && (phase < 4'd4) && !result_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_write <= 1'b0;
      access_read  <= 1'b0;
      access_addr  <= 2'd0;
    end else begin
      access_write <= (state == E_WRITE);
      access_read  <= sweep_read | check_read;
      // 0 outside the eye accesses, so the pattern write and read take
      // address 0, and 1 for the write that follows the pattern
      access_addr  <= (state == E_WRITE || sweep_read || check_read) ? phase[1:0] : {1'b0, clear_next};
    end

  // take a result in the next position
  assign strobe = result_pending && (phase == CHECK_RESULT);

  // Flag the last cycle of a position one edge ahead, so that the position
  // counter and result flags load from one flop.
  logic sweep_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_step <= 1'b0;
    else     sweep_step <= (state == E_SWEEP) && (phase == 4'd14);

  // sequencer
  logic [2:0] lane_index;
  logic       track_busy;    // counting the runs of the last result
  logic [3:0] latency_maximum;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= E_IDLE;
      phase           <= '0;
      position        <= '0;
      result_position <= '0;
      result_pending  <= 1'b0;
      count           <= '0;
      lane_index      <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (strobe) result_pending <= 1'b0;

      case (state)
        E_IDLE: begin
          phase <= '0;
          if (start) state <= E_WRITE;
        end

        // Write the burst once, then wait out its image in the capture
        // path, while the run state of every lane is cleared.
        E_WRITE:
          if (phase == 4'd3) begin
            state <= E_GAP;
            count <= '0;
          end
        E_GAP: begin
          lane_index <= lane_index + 1'b1;
          if (phase == 4'd15) begin
            count <= count + 1'b1;
            if (count == 8'd1) begin
              state    <= E_SWEEP;
              position <= '0;
            end
          end
        end

        // One position every 16 cycles, in order of u. The runs are counted
        // one lane a cycle after each result.
        E_SWEEP: begin
          if (strobe) lane_index <= '0;
          else if (track_busy) lane_index <= lane_index + 1'b1;
          if (sweep_step) begin
            result_position <= position;
            result_pending  <= 1'b1;
            position        <= position + 1'b1;
            if (position == 8'd255) state <= E_LAST;
          end
        end
        E_LAST: begin
          if (strobe) lane_index <= '0;
          else if (track_busy) lane_index <= lane_index + 1'b1;
          if (phase == 4'd14) begin
            state      <= E_JOIN;
            lane_index <= '0;
          end
        end

        // join the runs across the high seam, then keep the wider, a lane a cycle
        E_JOIN: begin
          lane_index <= lane_index + 1'b1;
          if (lane_index == 3'd7) state <= E_BEST;
        end
        E_BEST: begin
          lane_index <= lane_index + 1'b1;
          if (lane_index == 3'd7) begin
            state <= E_CENTRE;
            count <= '0;
          end
        end

        // centre each lane in turn, four cycles a lane
        E_CENTRE: begin
          count <= count + 1'b1;
          if (count[1:0] == 2'd3) lane_index <= lane_index + 1'b1;
          if (count == 8'd31) begin
            state <= E_LOAD;
            count <= '0;
          end
        end

        // load every DELAYF to 0, then step each lane to its own delay
        E_LOAD: begin
          count <= count + 1'b1;
          if (count == 8'd3) begin
            state <= E_STEP;
            count <= '0;
          end
        end
        E_STEP: begin
          count <= count + 1'b1;
          if (count == 8'd255) begin
            state <= E_SETTLE;
            count <= '0;
          end
        end
        E_SETTLE:
          if (phase == 4'd15) begin
            count <= count + 1'b1;
            if (count == 8'd1) state <= E_CHECK;
          end

        // read the burst once more at the chosen positions
        E_CHECK: begin
          if (phase == 4'd15 && !result_pending) result_pending <= 1'b1;
          if (strobe) begin
            state      <= E_MAXIMUM;
            lane_index <= '0;
            count      <= '0;
          end
        end

        // Align the lanes to the largest latency. Each lane's latency is
        // taken into a register a cycle before it is compared.
        E_MAXIMUM: begin
          lane_index <= lane_index + 1'b1;
          count      <= count + 1'b1;
          if (count == 8'd9) state <= E_ALIGN;
        end
        E_ALIGN:  state <= E_DECIDE;
        E_DECIDE: state <= (|lane_failed) ? E_FAILED : E_DONE;

        default: ;
      endcase
    end

  // Set the edge for the sweep, then each lane's own. Load every DELAYF to
  // 0 before each half of the sweep and before stepping to the centres.
  // A lane steps once every two cycles while it is short of its delay.
  logic       next_falling;
  logic [7:0] moving;

  // the next position lies on the falling edge
  assign next_falling = position[7] ^ (&position[6:0]);

  // Decode the controls one cycle early and copy them per lane in a second
  // register step, because the copies sit beside their pins.
  logic [7:0] load_n_early, move_early;
  (* keep *) logic [7:0] load_n_copy, move_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_n_early <= '0;
      move_early   <= '0;
      load_n_copy  <= '0;
      move_copy    <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        load_n_early[l] <= !((state == E_GAP)
                             || (state == E_SWEEP && phase == 4'd14 && position == 8'd127)
                             || (state == E_LOAD && count < 8'd2));
        move_early[l]   <= (state == E_SWEEP && phase == 4'd14 && position != 8'd127 && position != 8'd255)
                           || (state == E_STEP && !count[0] && moving[l] && count[7:1] != lane_delay[l]);
      end
      load_n_copy <= load_n_early;
      move_copy   <= move_early;
    end

  assign delay_load_n = load_n_copy;
  assign delay_move   = move_copy;

  // per-lane checks and run counts
  logic [7:0]      check_pass, all_pass;
  logic [7:0][3:0] check_start;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    localparam logic [8:0] WORD_0 = lane_value(BURST[0], l);
    localparam logic [8:0] WORD_1 = lane_value(BURST[1], l);
    localparam logic [8:0] WORD_2 = lane_value(BURST[2], l);
    localparam logic [8:0] WORD_3 = lane_value(BURST[3], l);

    // Copy the lane's FIFO outputs into flops of the trainer, then compare
    // the copy with each word of the burst in a register step of its own,
    // because the FIFO outputs lie along the whole pin run. Then find the
    // four words on four successive cycles from phase 10 to phase 4 in a
    // chain of flops, one word a step, with no state fed back into the
    // compares: the first word must come in phase 10 or later and the last
    // in phase 4 or earlier, and the window has no gap, so the whole burst
    // lies inside it. The lane's values of the burst all differ, so the
    // burst is found wherever it starts. The first burst found is kept, and
    // check_start holds the phase of its last word.
    logic [8:0] value;
    logic [3:0] word_match;
    logic [2:0] found;          // words 0 to k found on the last cycles
    logic       pass;
    (* keep *) logic active, clear;

    always_ff @(posedge clk)
      value <= dq_in[9*l +: 9];

    always_ff @(posedge clk) begin
      word_match[0] <= (value == WORD_0);
      word_match[1] <= (value == WORD_1);
      word_match[2] <= (value == WORD_2);
      word_match[3] <= (value == WORD_3);
    end

    always_ff @(posedge clk) begin
      clear  <= (phase == CHECK_FIRST - 4'd2);
      active <= (phase >= CHECK_FIRST - 4'd1) || (phase < CHECK_RESULT - 4'd1);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        found <= '0;
      end else begin
        found[0] <= word_match[0] && active;
        found[1] <= found[0] && word_match[1];
        found[2] <= found[1] && word_match[2];
      end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pass           <= 1'b0;
        check_start[l] <= '0;
      end else if (clear) begin
        pass <= 1'b0;
      end else if (!pass && found[2] && word_match[3] && active) begin
        pass           <= 1'b1;
        check_start[l] <= phase;
      end

    assign check_pass[l] = pass;
  end

  // Count the runs of every lane in one shared step, a lane a cycle after
  // each result, with the state of the eight lanes in distributed RAM. A
  // run that has come across a seam gains no width from the positions
  // below delay SEAM_TAPS just after it, which may repeat its last ones, so
  // a seam never adds width that a gap or overlap could take away. Whether
  // the run from u = 0 came across the high seam is known only at u = 255,
  // so it counts only its positions outside those (head_net), which is the
  // width that it adds to a run that joins it across that seam.
  typedef struct packed {
    logic       run_open, run_crossed, head_open, head_exists;
    logic [7:0] run_width, run_start, head_net, best_width, best_start;
  } track_t;

  localparam track_t TRACK_START = '{run_open: 1'b0, run_crossed: 1'b0, head_open: 1'b1, head_exists: 1'b0,
                                     default: '0};

  track_t     track_state [8];
  track_t     track_read, track_held, track_write, track_result;
  logic       track_zone, track_low_seam, track_first, track_pass;
  logic [7:0] track_results, track_position;

  assign track_read = track_state[lane_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      track_busy     <= 1'b0;
      track_results  <= '0;
      track_position <= '0;
      track_zone     <= 1'b0;
      track_low_seam <= 1'b0;
      track_first    <= 1'b0;
    end else if (strobe && (state == E_SWEEP || state == E_LAST)) begin
      track_busy     <= 1'b1;
      track_results  <= check_pass;
      track_position <= result_position;
      track_zone     <= (result_position[6:0] < 7'(SEAM_TAPS));
      track_low_seam <= (result_position == 8'd128);
      track_first    <= (result_position == 8'd0);
    end else if (lane_index == 3'd7) begin
      track_busy <= 1'b0;
    end

  // Read a lane's state into a register, compare and add, work out its next
  // state and write it back, one register step each. Each lane is visited
  // once per step of the sequence, and a lane's next visit comes at least
  // four cycles after its last (eight from one step to the next, nine from
  // the last position's count to E_JOIN), so a read never finds a write of
  // its own lane still in the pipeline.
  typedef enum logic [1:0] { K_COUNT, K_CLEAR, K_JOIN, K_BEST } track_mode_t;

  track_mode_t track_mode, read_mode;
  logic        read_valid, track_valid, result_valid;
  logic [2:0]  read_lane, track_lane, result_lane;
  logic        read_pass;
  track_t      read_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid   <= 1'b0;
      track_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid   <= (state == E_GAP) || (state == E_JOIN) || (state == E_BEST) || track_busy;
      track_valid  <= read_valid;
      result_valid <= track_valid;
    end

  always_ff @(posedge clk) begin
    read_state <= track_read;
    read_lane  <= lane_index;
    read_pass  <= track_results[lane_index];
    read_mode  <= (state == E_GAP) ? K_CLEAR : (state == E_JOIN) ? K_JOIN : (state == E_BEST) ? K_BEST : K_COUNT;
  end

  // Compare and add on the read side, so that the next state needs only a
  // choice between ready values and one increment.
  // A run comes across the low seam if it was open at u = 127.
  logic       held_longer, held_not_shorter, held_empty, held_crossed, held_counted;
  logic [7:0] held_joined;

  assign held_crossed = track_low_seam ? track_held.run_open : !track_first && track_held.run_crossed;

  always_ff @(posedge clk) begin
    track_held       <= read_state;
    held_longer      <= (read_state.run_width > read_state.best_width);
    held_not_shorter <= (read_state.run_width >= read_state.best_width);
    held_empty       <= (read_state.run_width == 8'd0);
    held_joined      <= read_state.run_width + read_state.head_net;
    held_counted     <= !track_zone || !(track_low_seam ? read_state.run_open : !track_first && read_state.run_crossed);
    track_lane   <= read_lane;
    track_pass   <= read_pass;
    track_mode   <= read_mode;
    track_result <= track_write;
    result_lane  <= track_lane;
  end

  always_ff @(posedge clk)
    if (result_valid) track_state[result_lane] <= track_result;

  always_comb begin
    track_write = track_held;
    case (track_mode)
      K_CLEAR: track_write = TRACK_START;
      K_JOIN:
        // The run open at u = 255 goes on at u = 0 across the high seam.
        if (track_held.run_open && track_held.head_exists && !track_held.head_open)
          track_write.run_width = held_joined;
      K_BEST:
        if (held_longer) begin
          track_write.best_width = track_held.run_width;
          track_write.best_start = track_held.run_start;
        end
      default:
        if (track_pass) begin
          track_write.run_open    = 1'b1;
          track_write.run_crossed = held_crossed;
          if (track_first) track_write.head_exists = 1'b1;
          if (held_counted) begin
            track_write.run_width = track_held.run_width + 1'b1;
            if (held_empty) track_write.run_start = track_position;
            if (track_held.head_open && !track_zone) track_write.head_net = track_held.head_net + 1'b1;
            if (held_not_shorter) begin
              track_write.best_width = track_held.run_width + 1'b1;
              track_write.best_start = held_empty ? track_position : track_held.run_start;
            end
          end
        end else begin
          track_write.run_open    = 1'b0;
          track_write.run_crossed = 1'b0;
          track_write.run_width   = '0;
          track_write.head_open   = 1'b0;
        end
    endcase
  end

  // Centre the lane: floor(w / 2) counted positions after the run's start,
  // on the other edge past delay 127, where counting goes on at SEAM_TAPS.
  // The lane's run is selected, added, moved past the seam and written in
  // four register steps, the last in the fourth cycle of the lane.
  logic [7:0] centre_width, centre_start, centre_sum;
  logic       centre_other, centre_empty, centre_edge;
  logic [6:0] centre_delay;

  logic centre_all_pass;

  assign centre_other = centre_sum[7];

  always_ff @(posedge clk) begin
    centre_width    <= track_read.best_width;
    centre_start    <= track_read.best_start;
    centre_all_pass <= track_read.head_open;
    centre_empty    <= (track_read.best_width == 8'd0);
    centre_sum      <= {1'b0, centre_start[6:0]} + {1'b0, centre_width[7:1]};
    centre_delay    <= centre_empty ? 7'd0 : centre_other ? centre_sum[6:0] + 7'(SEAM_TAPS) : centre_sum[6:0];
    centre_edge     <= ~(centre_start[7] ^ centre_other);
  end

  logic [7:0] edge_result, verify_pass;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      edge_result <= '0;
      all_pass    <= '0;
      lane_delay  <= '0;
      lane_width  <= '0;
      moving      <= '0;
    end else begin
      if (state == E_CENTRE && count[1:0] == 2'd3) begin
        edge_result[lane_index] <= centre_edge;
        all_pass[lane_index]    <= centre_all_pass;
        lane_delay[lane_index]  <= centre_delay;
        lane_width[lane_index]  <= centre_width;
      end
      if (state == E_LOAD) moving <= '1;
      if (state == E_STEP && !count[0])
        for (int l = 0; l < 8; l++)
          if (count[7:1] == lane_delay[l]) moving[l] <= 1'b0;
    end

  // Set the edge of every lane for the sweep, one cycle ahead of the
  // position because it passes a synchronizer, and then each lane's own.
  always_ff @(posedge clk or posedge rst)
    if (rst)                                             lane_edge <= '0;
    else if (state == E_GAP)                             lane_edge <= '1;
    else if (state == E_SWEEP && phase == 4'd14)         lane_edge <= {8{~next_falling}};
    else if (state == E_LOAD)                            lane_edge <= edge_result;

  // check read, latencies and alignment
  // The lane's latency and pass flag and the scan window take flops of
  // their own and meet only after them, so the lane select and the state
  // decode do not share a path.
  logic [3:0] index_latency;
  logic       index_valid, index_pass, index_scan;

  always_ff @(posedge clk) begin
    index_latency <= lane_latency[lane_index];
    index_pass    <= verify_pass[lane_index];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) index_scan <= 1'b0;
    else     index_scan <= (state == E_MAXIMUM) && (count < 8'd8);

  assign index_valid = index_scan && index_pass;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verify_pass     <= '0;
      lane_latency    <= '0;
      latency_maximum <= '0;
    end else begin
      if (state == E_CHECK && strobe) begin
        verify_pass <= check_pass;
        for (int l = 0; l < 8; l++) lane_latency[l] <= check_start[l] - 4'd7;
      end
      if (index_valid && index_latency > latency_maximum)
        latency_maximum <= index_latency;
    end

  logic [7:0] fails;

  always_comb
    for (int l = 0; l < 8; l++)
      fails[l] = (lane_width[l] < 8'(EYE_MIN_WIDTH)) || all_pass[l] || !verify_pass[l]
                 || (lane_latency[l] + 4'd1 < latency_maximum);


  // The latencies and the maximum are final from the last cycle of
  // E_MAXIMUM, so the compares and the lane failures take a register step
  // of their own, and the alignment step loads them from a flop set on that
  // cycle, which equals state E_ALIGN (checked below). The lane flags lie
  // beside their FIFOs, away from the sequencer.
  logic [7:0] late_next, fails_next;
  (* keep *) logic align_step;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) late_next[l] <= (lane_latency[l] + 4'd1 == latency_maximum);
    fails_next <= fails;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) align_step <= 1'b0;
    else     align_step <= (state == E_MAXIMUM) && (count == 8'd9);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_late    <= '0;
      lane_failed  <= '0;
      train_done   <= 1'b0;
      train_failed <= 1'b0;
    end else if (align_step) begin
      lane_late   <= late_next;
      lane_failed <= fails_next;
    end else if (state == E_DECIDE) begin
      train_done   <= ~|lane_failed;
      train_failed <= |lane_failed;
    end

`ifndef SYNTHESIS
  // the alignment step flop stands for state E_ALIGN
  always @(posedge clk or posedge rst)
    if (!rst && align_step != (state == E_ALIGN))
      $error("sram_eye: alignment step flop %0b in state %s", align_step, state.name());

  // The burst must differ in every lane between any two words and turn
  // every DQ bit both ways between consecutive words.
  initial
    for (int l = 0; l < 8; l++)
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (lane_value(BURST[i], l) == lane_value(BURST[j], l))
            $error("sram_eye: lane %0d reads the same value in words %0d and %0d", l, i, j);

  initial
    for (int l = 0; l < 8; l++)
      for (int b = 0; b < 9; b++) begin
        logic [8:0] earlier, later;
        logic       rises, falls;
        rises = 1'b0;
        falls = 1'b0;
        for (int i = 0; i < 3; i++) begin
          earlier = lane_value(BURST[i], l);
          later   = lane_value(BURST[i+1], l);
          if (!earlier[b] && later[b]) rises = 1'b1;
          if (earlier[b] && !later[b]) falls = 1'b1;
        end
        if (!(rises && falls)) $error("sram_eye: lane %0d bit %0d does not turn both ways", l, b);
      end
`endif

endmodule
