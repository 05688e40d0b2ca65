// Capture unit testbench

module tb_capture;
  import sar_pkg::*;

  parameter int RANGE_LOG2    = 7;
  parameter int AZ_LOG2       = 6;
  parameter int SWEEP_SAMPLES = 160;

  localparam int N_R         = 1 << RANGE_LOG2;
  localparam int N_A         = 1 << AZ_LOG2;
  localparam int SWEEP_WORDS = 2 * SWEEP_SAMPLES;
  localparam int SWEEP_CLOCKS = 3 * SWEEP_SAMPLES;
  localparam int FIRST_RISE  = 200;
  localparam real WORD_NS    = 20.0;
  localparam real CAPTURE_NS = WORD_NS / 1.5;
  localparam real SWEEP_NS   = SWEEP_WORDS * WORD_NS;

  logic        adc_dco, adc_fco, adc_trigger;
  logic [3:0]  adc_data;
  logic        clk_proc = 1'b0, rst_proc = 1'b1, rst_power = 1'b1;
  logic        capture_reset = 1'b0, arm = 1'b0, out_ready = 1'b0;
  logic [1:0]  arm_block = '0, trigger_tolerance = 2'd2;
  logic [11:0] window_offset = 12'd16;
  logic        out_valid, block_started, sweep_seen, fault, clock_ok, aligned, clk_capture;
  logic        boundary, reanchored;
  cplx16_t     out_h, out_v;
  tag_t        out_tag;
  logic [2:0]  fault_cause;
  logic [1:0]  fault_block;

  always #5 clk_proc = ~clk_proc;

  adc_source #(.SWEEP_WORDS(SWEEP_WORDS), .FIRST_RISE(FIRST_RISE)) adc (
    .dco(adc_dco), .fco(adc_fco), .data(adc_data), .trigger(adc_trigger)
  );

  capture #(.RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SWEEP_SAMPLES(SWEEP_SAMPLES)) dut (.*);

  // log every transfer and event
  int     log_fd, ready_percent = 70, errors = 0;
  int     done_blocks [4] = '{0, 0, 0, 0};
  int     lines_seen  [4] = '{0, 0, 0, 0};
  int     faults = 0;
  string  scenario;

  // Sample the resets mid-cycle, so that a reset driven on a clock edge is
  // judged from the next edge on.
  logic held = 1'b1;

  always @(negedge clk_proc) held <= rst_proc || dut.u_core.capture_hold;

  always @(posedge clk_proc) begin
    if (out_valid && out_ready) begin
      $fdisplay(log_fd, "D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_tag.block, out_tag.sob,
                out_tag.eob, out_tag.sol, out_tag.eol, out_tag.line,
                out_h.re, out_h.im, out_v.re, out_v.im);
      if (out_tag.eol) lines_seen[out_tag.block]++;
      if (out_tag.eol && out_tag.eob) done_blocks[out_tag.block]++;
      if (held) begin
        $fdisplay(log_fd, "E transfer during reset at %0t", $time);
        errors++;
      end
    end
    if (fault) begin
      $fdisplay(log_fd, "F %0d %0d", fault_cause, fault_block);
      $display("fault cause %0d block %0d near word %0d", fault_cause, fault_block, adc.word_index);
      faults++;
    end
    if (block_started) begin
      $fdisplay(log_fd, "S %0d %0d", adc.last_rise, dut.u_core.u_framer.block);
      $display("block %0d started on the rise in word %0d", dut.u_core.u_framer.block, adc.last_rise);
    end
    if (boundary) $fdisplay(log_fd, "B %0d %0d %0d", adc.word_index, dut.u_core.anchored_sync, clock_ok);
    if (reanchored) $fdisplay(log_fd, "R %0d", adc.last_rise);
    out_ready <= ($urandom % 100) < ready_percent;
  end

  // The down-converter reads its odd-sample line for three clocks after each
  // odd sample, so those samples must be three clocks apart during a block.
  int since_odd = 0, odd_gap = 3;

  initial void'($value$plusargs("odd_gap=%d", odd_gap));

  always @(posedge dut.clk_capture) begin
    if (dut.u_core.u_ddc.start) begin
      if (dut.u_core.u_framer.running && since_odd < odd_gap) begin
        $fdisplay(log_fd, "E odd samples %0d clocks apart at %0t", since_odd, $time);
        errors++;
      end
      since_odd = 0;
    end
    if (since_odd < 100) since_odd++;
  end

  always @(clock_ok) $fdisplay(log_fd, "C %0d %0t", clock_ok, $time);

  // report triggers off the counted grid
  always @(posedge dut.clk_capture)
    if (dut.u_core.u_framer.edge_seen && dut.u_core.u_framer.anchored) begin
      int off;
      off = int'(dut.u_core.u_framer.clocks);
      if (off > SWEEP_CLOCKS / 2) off -= SWEEP_CLOCKS;
      if (off > int'(trigger_tolerance) || off < -int'(trigger_tolerance))
        $display("trigger %0d clocks from the start of counted sweep %0d, near word %0d",
                 off, dut.u_core.u_framer.grid_sweep + (off < 0), adc.word_index);
    end

  // Time each short stop from the restart. A stop of three capture clocks
  // or more must be reported within six, and no word from after the stop may
  // reach the framer in that time, so that any report in time comes first.
  localparam int REPORT_CLOCKS = 6;

  realtime     capture_edge = 0.0, stopped_ns = 0.0;
  int          since_restart = -1, reported = -1, settle_words = 0;
  logic [11:0] next_h = '0, next_v = '0;

  // take the first samples from after the stop
  always @(adc.word_index)
    if (adc.word_index == adc.lose_word && adc.queue_h.size() > adc.lose_words) begin
      next_h = adc.queue_h[adc.lose_words];
      next_v = adc.queue_v[adc.lose_words];
    end else if (adc.word_index == adc.stop_word && adc.queue_h.size() != 0) begin
      next_h = adc.queue_h[0];
      next_v = adc.queue_v[0];
    end

  always @(posedge dut.clk_capture) begin
    logic after_stop, must_report;
    if (capture_edge > 0.0 && $realtime - capture_edge > 1.9 * CAPTURE_NS && clock_ok) begin
      stopped_ns    = $realtime - capture_edge - CAPTURE_NS;
      since_restart = 0;
      reported      = -1;
      $display("capture clock stopped %0.2f ns, restarting near word %0d", stopped_ns, adc.word_index);
    end else if (since_restart >= 0) since_restart++;
    capture_edge = $realtime;

    // A cut or slipped word breaks the frame, so the first word from after
    // such a stop is the first bad one.
    must_report = stopped_ns > 39.0;
    after_stop  = dut.u_core.u_framer.bad_word || (dut.u_core.u_framer.word_valid
                 && dut.u_core.u_framer.ddc_sample[0] == next_h && dut.u_core.u_framer.ddc_sample[1] == next_v);

    // fail a report outside a timed stop, whose words would go uncounted
    if (dut.u_core.u_framer.short_stop && since_restart < 0) begin
      $fdisplay(log_fd, "E stop report near word %0d with no stop being timed", adc.word_index);
      errors++;
    end

    // Count the good words at the framer after the report's clock, up to the
    // first word from after the stop. The framer holds the report against
    // triggers on the grid for SETTLE_WORDS of them, and that word must be
    // one of them.
    if (since_restart >= 0) begin
      if (reported >= 0 && dut.u_core.u_framer.good_word) settle_words++;
      if (dut.u_core.short_stop && reported < 0) begin
        reported     = since_restart;
        settle_words = 0;
        $display("short stop reported %0d clocks after the restart", reported);
      end
      if (must_report && reported < 0 && since_restart == REPORT_CLOCKS + 1) begin
        $fdisplay(log_fd, "E stop of %0.2f ns not reported within %0d clocks", stopped_ns, REPORT_CLOCKS);
        errors++;
      end
      if (after_stop) begin
        $display("first word from after the stop at the framer %0d clocks after the restart", since_restart);
        if (must_report && since_restart <= REPORT_CLOCKS) begin
          $fdisplay(log_fd, "E first word from after a stop of %0.2f ns at the framer %0d clocks after the restart",
                    stopped_ns, since_restart);
          errors++;
        end
        if (reported >= 0) begin
          $display("%0d good words at the framer from the report to the first word from after the stop",
                   settle_words);
          if (settle_words > dut.u_core.u_framer.SETTLE_WORDS) begin
            $fdisplay(log_fd, "E %0d good words from the stop report to the first word from after the stop, over %0d",
                      settle_words, dut.u_core.u_framer.SETTLE_WORDS);
            errors++;
          end
        end
        since_restart = -1;
      end else if (since_restart > 100) begin
        if (must_report) begin
          $fdisplay(log_fd, "E no word from after the stop of %0.2f ns found", stopped_ns);
          errors++;
        end
        since_restart = -1;
      end
    end
  end

  // Watch the pins at the model's own sampling instant, which the lane delay
  // gives the gearboxes too. A bit is counted from the rise of the frame, so
  // the extra bit of a slip counts as bit 6.
  longint rise_word = -1;
  int     rise_position = -1, bit_count = 0;
  logic   frame_last = 1'b0, trigger_last = 1'b0;

  always @(adc.dco_source) begin
    bit_count = adc_fco && !frame_last ? 0 : bit_count + 1;
    if (adc_trigger && !trigger_last) begin
      rise_word     = adc.word_index;
      rise_position = bit_count;
    end
    frame_last   = adc_fco;
    trigger_last = adc_trigger;
  end

  // Take the first four words of each block at the down-converter's input,
  // with the rise seen at the pins before them. The word after block_started
  // is sample 0.
  int          taking = 0;
  int          first_phase;
  logic [11:0] first_h [4], first_v [4];

  always @(posedge dut.clk_capture) begin
    if (dut.u_core.u_framer.block_started) taking = 4;
    if (taking != 0 && dut.u_core.u_framer.ddc_valid) begin
      if (taking == 4) first_phase = int'(dut.u_core.u_framer.ddc_phase);
      first_h[4 - taking] = dut.u_core.u_framer.ddc_sample[0];
      first_v[4 - taking] = dut.u_core.u_framer.ddc_sample[1];
      taking--;
      if (taking == 0)
        $fdisplay(log_fd, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", rise_word, rise_position,
                  sweep_rise_bit(rise_word), first_phase, first_h[0], first_v[0], first_h[1], first_v[1],
                  first_h[2], first_v[2], first_h[3], first_v[3]);
    end
  end

  // Give the rise bit of the sweep whose trigger rose in that word, counted
  // from the word of an unmoved rise, so a jumped trigger gives a negative one.
  function automatic int sweep_rise_bit(input longint word);
    longint sweep;
    sweep = (word - FIRST_RISE + SWEEP_WORDS / 2) / SWEEP_WORDS;
    return adc.rise_bit - (adc.jumped(sweep) ? adc.jump_bits : 0);
  endfunction

  // stimulus helpers
  // Drive the arm between clock edges, so that every register of the unit
  // sees it in the same cycle.
  task automatic arm_now(input int tag);
    @(negedge clk_proc);
    arm       <= 1'b1;
    arm_block <= 2'(tag);
    $fdisplay(log_fd, "A %0d", tag);
    @(negedge clk_proc);
    arm <= 1'b0;
  endtask

  task automatic arm_when_ready(input int tag);
    @(posedge clk_proc iff (clock_ok && aligned));
    arm_now(tag);
  endtask

  task automatic wait_started;
    @(posedge clk_proc iff block_started);
  endtask

  task automatic wait_done(input int tag);
    @(posedge clk_proc iff done_blocks[tag] != 0);
  endtask

  task automatic wait_another(input int tag);
    int earlier;
    earlier = done_blocks[tag];
    @(posedge clk_proc iff done_blocks[tag] > earlier);
  endtask

  task automatic wait_fault;
    int earlier;
    earlier = faults;
    @(posedge clk_proc iff faults != earlier);
  endtask

  // global sweep number of the latest trigger
  function automatic int trigger_sweep;
    return int'((adc.last_rise - FIRST_RISE) / SWEEP_WORDS);
  endfunction

  task automatic sweeps(input real count);
    #(count * SWEEP_NS);
  endtask

  // arm a block at every arm point, as the sequencer does
  int next_tag = 0, starts = 0;

  always @(posedge clk_proc) if (block_started) starts++;

  task automatic auto_arm();
    forever begin
      @(posedge clk_proc iff boundary);
      arm_now(next_tag);
      next_tag = (next_tag + 1) % 4;
    end
  endtask

  initial begin
    string path;
    real   ppm;
    int    seed, offset, pulse_bits;
    bit    no_fault;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (!$value$plusargs("log=%s", path)) path = "capture.log";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    log_fd = $fopen(path, "w");
    if ($value$plusargs("adc=%s", path)) adc.load(path);
    if ($value$plusargs("ppm=%f", ppm)) adc.ppm = ppm;
    if ($value$plusargs("window_offset=%d", offset)) window_offset = 12'(offset);
    if ($value$plusargs("trigger_bits=%d", pulse_bits)) adc.trigger_bits = pulse_bits;
    no_fault = $test$plusargs("no_fault");

    // sample the lanes through the edge clock's insertion, in an eye of 1.33 ns
    adc.clock_lag_ns = 0.70;
    adc.unsettled_ns = 1.0;
    $display("scenario %s", scenario);

    #100;
    @(posedge clk_proc);
    rst_proc  <= 1'b0;
    rst_power <= 1'b0;

    case (scenario)
      "basic", "drift": begin
        arm_when_ready(0);
        wait_started();
        arm_now(1);
        adc.shift_sweep = trigger_sweep() + 3;
        adc.shift_words = 1;
        wait_done(0);
        if (scenario == "basic") wait_done(1);
      end
      "clock_stop": begin
        arm_when_ready(0);
        wait_started();
        sweeps(20.3);
        adc.stop_ns   = 5000.0;
        if (!no_fault) adc.stop_word = adc.word_index + 2;
        wait_fault();
        @(posedge clk_proc iff !dut.u_core.capture_hold);
        arm_now(1);
        wait_done(1);
      end
      "slip", "short_slip": begin
        arm_when_ready(0);
        wait_started();
        sweeps(12.6);
        if (scenario == "short_slip" && !no_fault) begin
          adc.stop_ns   = 1000.0;
          adc.stop_word = adc.word_index + 2;
        end
        if (!no_fault) adc.slip_word = adc.word_index + 2;
        wait_fault();
        arm_now(1);
        wait_done(1);
      end
      "rise_bits": begin
        // Rise in every bit from 0 to 6 under four gearbox alignments. The
        // last block of each round takes a slip, which moves the word
        // boundaries by one bit against the capture clock. Change rise_bit
        // half a sweep into a block's last sweep, after its last trigger
        // check, so only the next block's first trigger moves.
        adc.rise_bit = 0;
        arm_when_ready(0);
        wait_started();
        for (int b = 0; b < 28; b++) begin
          longint change;
          change = adc.last_rise + longint'((N_A - 1) * SWEEP_WORDS + SWEEP_WORDS / 2);
          arm_now((b + 1) % 4);
          if (b % 7 == 6 && !no_fault) begin
            sweeps(2.5);
            adc.slip_word = adc.word_index + 2;
            wait_fault();
          end
          while (adc.word_index < change) #100;
          adc.rise_bit = b == 27 ? 3 : (b + 1) % 7;
          wait_started();
        end
        wait_another(0);
      end
      "anchor": begin
        // Rise in the first and last bit of a word, each after a slip that
        // moves the word boundaries against the capture clock.
        adc.rise_bit = 6;
        arm_when_ready(0);
        wait_started();
        for (int tag = 1; tag <= 2; tag++) begin
          sweeps(6.6);
          if (!no_fault) adc.slip_word = adc.word_index + 2;
          wait_fault();
          adc.rise_bit = tag == 1 ? 5 : 6;
          arm_now(tag);
          wait_started();
        end
        wait_done(2);
      end
      "missing", "early", "late": begin
        arm_when_ready(0);
        wait_started();
        if (no_fault) ;
        else if (scenario == "missing") adc.drop_sweep = trigger_sweep() + 5;
        else begin
          adc.shift_sweep = trigger_sweep() + 7;
          adc.shift_words = scenario == "early" ? -3 : 3;
        end
        wait_fault();
        arm_now(1);
        wait_done(1);
      end
      "overflow": begin
        ready_percent = no_fault ? 70 : 0;
        arm_when_ready(0);
        wait_fault();
        ready_percent = 70;
        arm_now(1);
        wait_done(1);
      end
      "capture_reset": begin
        arm_when_ready(0);
        wait_started();
        sweeps(9.45);
        @(posedge clk_proc);
        capture_reset <= 1'b1;
        #2000;
        @(posedge clk_proc);
        capture_reset <= 1'b0;
        ready_percent = 100;
        arm_now(1);
        ready_percent = 70;
        wait_done(1);
      end
      "reset_after_arm", "slip_after_arm": begin
        // a fault 40 words after block 1's arm point, in block 0's last window
        arm_when_ready(0);
        wait_started();
        @(posedge clk_proc iff boundary);
        arm_now(1);
        while (adc.word_index < adc.last_rise + longint'(SWEEP_WORDS / 2 + 40)) #20;
        if (no_fault) ;
        else if (scenario == "slip_after_arm") adc.slip_word = adc.word_index + 2;
        else begin
          @(posedge clk_proc);
          capture_reset <= 1'b1;
          #500;
          @(posedge clk_proc);
          capture_reset <= 1'b0;
        end
        wait_done(1);
      end
      "proc_reset": begin
        arm_when_ready(0);
        wait_started();
        sweeps(9.45);
        @(posedge clk_proc);
        rst_proc <= 1'b1;
        #200;
        @(posedge clk_proc);
        rst_proc <= 1'b0;
        ready_percent = 100;
        arm_now(1);
        ready_percent = 70;
        wait_done(1);
      end
      "outage": begin
        // triggers missing for three block boundaries, starting mid-block
        fork auto_arm(); join_none
        @(posedge clk_proc iff starts == 1);
        if (!no_fault) begin
          adc.drop_sweep = trigger_sweep() + N_A / 2;
          adc.drop_until = trigger_sweep() + 3 * N_A + N_A / 2;
        end
        @(posedge clk_proc iff starts == 2);
        wait_another(next_tag == 0 ? 3 : next_tag - 1);
      end
      "clock_loss": begin
        // lose the clock for six block periods once the grid period is known
        fork auto_arm(); join_none
        @(posedge clk_proc iff starts == 3);
        sweeps(20.0);
        if (!no_fault) begin
          adc.lose_words = longint'(6.3 * N_A * SWEEP_WORDS);
          adc.lose_word  = adc.word_index + 2;
        end
        @(posedge clk_proc iff starts == 4);
        wait_another(next_tag == 0 ? 3 : next_tag - 1);
      end
      "short_stop", "extra_trigger", "jump": begin
        int stop_sweep = 20, stop_at = 120, stop_words = 75, stop_bits = 0;
        int extra_sweep = 63, extra_words = 13, rise_bit = 3, after_bits = -1, before_bits = -1;
        int tolerance = 3, jump_sweep = -1, jump_bits = 6, drop_sweep = -1, drop_until = -1, word_sweep = -1;
        bit sweep_given;
        void'($value$plusargs("stop_sweep=%d", stop_sweep));
        void'($value$plusargs("stop_at=%d", stop_at));
        void'($value$plusargs("stop_words=%d", stop_words));
        void'($value$plusargs("stop_bits=%d", stop_bits));
        sweep_given = $value$plusargs("extra_sweep=%d", extra_sweep) != 0;
        void'($value$plusargs("extra_words=%d", extra_words));
        void'($value$plusargs("rise_bit=%d", rise_bit));
        void'($value$plusargs("extra_after_bits=%d", after_bits));
        void'($value$plusargs("extra_before_bits=%d", before_bits));
        void'($value$plusargs("tolerance=%d", tolerance));
        void'($value$plusargs("jump_sweep=%d", jump_sweep));
        void'($value$plusargs("jump_bits=%d", jump_bits));
        void'($value$plusargs("drop_sweep=%d", drop_sweep));
        void'($value$plusargs("drop_until=%d", drop_until));
        void'($value$plusargs("word_sweep=%d", word_sweep));
        adc.rise_bit = rise_bit;

        // arm block 0 at the first arm point
        trigger_tolerance = 2'(tolerance);
        @(posedge clk_proc iff boundary);
        arm_now(0);
        wait_started();

        if (no_fault) ;
        else if (scenario == "jump") begin
          // move the trigger timebase earlier for good, with the clock running
          if (jump_sweep >= 0) begin
            adc.jump_bits  = jump_bits;
            adc.jump_sweep = trigger_sweep() + jump_sweep;
            $display("every trigger from sweep %0d on %0d bit times earlier", jump_sweep, jump_bits);
          end
        end else begin
          // By default, stop the bit clock for 1.5 us (75 words) in sweep 20
          // of block 0, under the watchdog. The triggers and the sample
          // count run on, so the capture clock count falls about 112 clocks
          // behind the triggers without a capture reset.
          if (scenario == "short_stop") begin
            adc.lose_words = stop_words;
            adc.lose_bits  = stop_bits;
            adc.lose_word  = adc.last_rise + longint'(stop_sweep * SWEEP_WORDS + stop_at);
            $display("stop %0d words %0d bits at word %0d of sweep %0d", stop_words, stop_bits, stop_at, stop_sweep);
          end

          // leave out the triggers of some sweeps
          if (drop_sweep >= 0) begin
            if (drop_until < drop_sweep) drop_until = drop_sweep;
            adc.drop_sweep = trigger_sweep() + drop_sweep;
            adc.drop_until = trigger_sweep() + drop_until;
            $display("no trigger in sweeps %0d to %0d", drop_sweep, drop_until);
          end

          // one more pulse, a number of bit times from the rise of that sweep's trigger
          if (after_bits >= 0 || before_bits >= 0) begin
            adc.extra_sweep = trigger_sweep() + extra_sweep;
            adc.extra_bits  = after_bits >= 0 ? longint'(after_bits) : -longint'(before_bits);
            $display("extra trigger %0d bit times from the rise of sweep %0d, %0d bit times high",
                     adc.extra_bits, extra_sweep, adc.trigger_bits);
          end

          // One more pulse, extra_words before the trigger of that sweep. A
          // word_sweep places it beside the pulse above. A short stop gets
          // this pulse only when extra_sweep is given.
          if (word_sweep >= 0
              || (after_bits < 0 && before_bits < 0 && (scenario == "extra_trigger" || sweep_given))) begin
            if (word_sweep < 0) word_sweep = extra_sweep;
            adc.extra_word = adc.last_rise - longint'(rise_bit / 6) + longint'(word_sweep * SWEEP_WORDS - extra_words);
            $display("extra trigger %0d words before sweep %0d", extra_words, word_sweep);
          end
        end

        // arm blocks 1 and 2 at their arm points
        for (int tag = 1; tag <= 2; tag++) begin
          @(posedge clk_proc iff boundary);
          arm_now(tag);
        end

        // end with block 2, or soon after it was due
        begin
          real limit;
          limit = $realtime + (real'(N_A) + 2.0) * SWEEP_NS;
          while (done_blocks[2] == 0 && $realtime < limit) @(posedge clk_proc);
        end
      end
      "full": begin
        arm_when_ready(0);
        wait_started();
        @(posedge clk_proc iff lines_seen[0] >= 4);
      end
      default: $fdisplay(log_fd, "E unknown scenario %s", scenario);
    endcase

    sweeps(1.0);
    $fdisplay(log_fd, "END %0d", errors);
    $fclose(log_fd);
    $finish;
  end

  // give up on a hung scenario, sized to what the scenario needs
  initial begin
    #1;
    #((scenario == "full" ? 24.0 : scenario == "outage" || scenario == "clock_loss" ? 14.0 * N_A :
       scenario == "rise_bits" ? 31.0 * N_A : 4.0 * N_A)
      * SWEEP_NS + 400000.0);
    $fdisplay(log_fd, "E timeout");
    $fclose(log_fd);
    $finish;
  end

endmodule
