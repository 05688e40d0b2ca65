// Dual ADC at the pins, testbench model

module adc_source #(
  parameter real BIT_NS       = 10.0 / 3.0,   // 300 Mb/s per lane
  parameter int  SWEEP_WORDS  = 5000,
  parameter int  FIRST_RISE   = 100,          // word in which the first trigger rises
  parameter int  TRIGGER_HIGH = 8             // words
) (
  output logic       dco,
  output logic       fco,
  output logic [3:0] data,      // {V1, V0, H1, H0}
  output logic       trigger
);

  // knobs, set before or during a run
  real    ppm         = 0.0;
  longint stop_word   = -1;     // stop the bit clock just before this word
  real    stop_ns     = 0.0;
  bit     resume      = 1'b0;   // end a stop early
  longint slip_word   = -1;     // send one extra bit just before this word
  longint lose_word   = -1;     // stop the bit clock just before this word
  longint lose_words  = 0;      // for this many word times, whose samples are lost
  int     lose_bits   = 0;      // and this many bit times more, cut from the next word
  int     drop_sweep  = -1;     // leave out the trigger that starts this sweep
  int     drop_until  = -1;     // and those up to this sweep
  int     shift_sweep = -1;     // move the trigger of this sweep
  int     shift_words = 0;      // by this many words, later if positive
  int     jump_sweep  = -1;     // from this sweep on, every trigger rises
  int     jump_bits   = 0;      // this many bit times earlier
  longint extra_word  = -1;     // one more trigger pulse, rising in bit rise_bit of this word
  int     extra_sweep = -1;     // or one more pulse near the trigger of this sweep,
  longint extra_bits  = 0;      // rising this many bit times after its rise, before if negative
  int     trigger_bits = 6 * TRIGGER_HIGH;  // bit times that every pulse is high
  int     rise_bit    = 3;      // bit time of every rise from the start of its word
  real    clock_lag_ns = 0.0;   // bit clock edge moved later, as by edge-clock insertion
  real    unsettled_ns = 0.0;   // each side of a bit edge where a lane shows the wrong level

  // progress
  longint word_index = 0;
  longint last_rise  = -1;      // word of the latest trigger rise

  logic [11:0] queue_h [$];
  logic [11:0] queue_v [$];

  // append samples, one per channel
  task automatic push(input logic [11:0] h, input logic [11:0] v);
    queue_h.push_back(h);
    queue_v.push_back(v);
  endtask

  // read "hhh vvv" hex lines
  task automatic load(input string path);
    int fd, h, v;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "adc_source: cannot open %s", path);
    while ($fscanf(fd, "%h %h", h, v) == 2) push(12'(h), 12'(v));
    $fclose(fd);
  endtask

  // Bit time of the rise of sweep k's trigger. It rises in bit rise_bit of
  // word FIRST_RISE + k * SWEEP_WORDS, so with rise_bit from 0 to 5 the word
  // after that one is sample 0 of the sweep.
  function automatic longint sweep_rise(input longint k);
    return 6 * (FIRST_RISE + k * SWEEP_WORDS + (k == shift_sweep ? shift_words : 0)) + longint'(rise_bit)
           - longint'(jumped(k) ? jump_bits : 0);
  endfunction

  // the trigger timebase has jumped by sweep k
  function automatic bit jumped(input longint k);
    return jump_sweep >= 0 && k >= longint'(jump_sweep);
  endfunction

  // trigger level for bit b of word w
  function automatic logic trigger_bit(input longint w, input int b);
    longint nearest, rise, position;
    position = 6 * w + longint'(b);
    nearest = (w - FIRST_RISE) / SWEEP_WORDS;
    for (longint k = nearest - 1; k <= nearest + 1; k++) begin
      rise = sweep_rise(k);
      if (k >= 0 && !(k >= drop_sweep && k <= (drop_until > drop_sweep ? drop_until : drop_sweep)))
        if (position >= rise && position < rise + longint'(trigger_bits))
          return 1'b1;
    end

    // extra pulses
    rise = 6 * extra_word + longint'(rise_bit);
    if (extra_word >= 0 && position >= rise && position < rise + longint'(trigger_bits)) return 1'b1;
    rise = sweep_rise(longint'(extra_sweep)) + extra_bits;
    if (extra_sweep >= 0 && position >= rise && position < rise + longint'(trigger_bits)) return 1'b1;
    return 1'b0;
  endfunction

  // delay the bit clock as the edge clock tree would
  logic dco_source = 1'b0;

  initial dco = 1'b0;

  always @(dco_source) dco <= #(clock_lag_ns) dco_source;

  initial begin
    logic [11:0] h, v;
    logic        rose;
    int          first_bit;
    fco = 1'b0;
    data = '0;
    trigger = 1'b0;
    forever begin
      // Wait out a stop in steps of at most 1 us, so that resume can end it.
      if (word_index == stop_word) begin
        real stop_end;
        stop_end = $realtime + stop_ns;
        while (!resume && stop_end - $realtime > 0.001) #(stop_end - $realtime < 1000.0 ? stop_end - $realtime : 1000.0);
      end

      // Lose the clock but keep the sweep timing, as when the ADC clock
      // fails while the radar's trigger runs on. Lost bits of the next word
      // move the word boundary, so the frame breaks.
      first_bit = 0;
      if (word_index == lose_word) begin
        #((real'(lose_words) * 6.0 + real'(lose_bits)) * BIT_NS * (1.0 + ppm * 1.0e-6));
        first_bit = lose_bits;
        for (longint w = 0; w < lose_words; w++)
          if (queue_h.size() != 0) begin
            void'(queue_h.pop_front());
            void'(queue_v.pop_front());
          end
        word_index += lose_words;
      end
      if (word_index == slip_word) send_bit(fco, data, trigger);
      h = queue_h.size() != 0 ? queue_h.pop_front() : 12'h000;
      v = queue_v.size() != 0 ? queue_v.pop_front() : 12'h000;
      rose = 1'b0;
      for (int b = first_bit; b < 6; b++) begin
        logic t;
        t = trigger_bit(word_index, b);
        if (t && !trigger) rose = 1'b1;
        send_bit(b < 3, {v[5-b], v[11-b], h[5-b], h[11-b]}, t);
      end
      if (rose) last_rise = word_index;
      word_index++;
    end
  end

  // Drive one bit time, the bit clock edge in its middle. Around each bit
  // edge the lanes show the inverse of the new bit for unsettled_ns on each
  // side, which stands for the skew, setup and hold of the eye, so a lane
  // sampled outside its eye takes a wrong bit. The trigger is a level that
  // the design synchronizes, so it only holds its old value in that time.
  task automatic send_bit(input logic frame, input logic [3:0] lanes, input logic t);
    real half, blur;
    half = BIT_NS / 2.0 * (1.0 + ppm * 1.0e-6);
    blur = unsettled_ns;
    if (blur > 0.0) begin
      fco = ~frame;
      data = ~lanes;
      #(2.0 * blur);
    end
    fco = frame;
    data = lanes;
    trigger = t;
    #(half - blur);
    dco_source = ~dco_source;
    #(half - blur);
  endtask

endmodule
