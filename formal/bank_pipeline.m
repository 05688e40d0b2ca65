-- Bank controller pipeline

-- One rule firing is one SRAM clock. The block is 2 lines of 2 samples, the
-- smallest size at which a pass reads one line while it writes the previous
-- one. Queues hold two entries and the batching threshold is two accesses.
-- Read data returns through a capture path whose length changes by one
-- cycle between starts, and the controller trains its capture point after
-- every start. A released data bus keeps the last level driven on it. Either
-- domain can be reset at any cycle.

const
  LINES     : 2;
  SAMPLES   : 2;
  WORDS     : 4;   -- LINES * SAMPLES
  READ_DEPTH  : 2; -- read command queue
  WRITE_DEPTH : 2; -- write command queue
  RETURN_DEPTH: 2; -- read data queue, sets the read credits
  RUN_LEN   : 2;   -- batching threshold
  WRAP_LINE : 1;   -- pass 3 starts here
  FLUSH     : true; -- drop reads in flight at a processing reset
  TRAIN_ADDR: 0;   -- word overwritten by the training pattern
  PATTERN   : 4;   -- training value, never written by a pass
  SECOND    : 5;   -- second training value at TRAIN_ADDR + 1, never written by a pass
  QUIET     : 3;   -- idle cycles after a start, pipeline depth and turnaround
  GAP       : 5;   -- idle cycles between the second training write and the read
  BASE      : 4;   -- training count of the shorter capture path
  WAIT_MAX  : 6;   -- training read given up after this many cycles

type
  addr_t    : 0..WORDS-1;
  version_t : 0..5;          -- capture 0, pass 1 writes 1, pass 2 writes 2
  pass_t    : 0..3;          -- 0 is capture
  count_t   : 0..WORDS;
  kind_t    : enum { IDLE, RD, WR };
  owner_t   : enum { NOBODY, FPGA, CHIP };
  train_t   : enum { T_QUIET, T_WRITE, T_CLEAR, T_GAP, T_READ, T_WAIT, T_READY };

  command_t : record
    kind  : kind_t;
    addr  : addr_t;
    value : version_t;
    mark  : boolean;
  end;

  read_entry_t : record
    addr : addr_t;
  end;

  -- one bus cycle as the capture path sees it
  bus_t : record
    kind  : kind_t;          -- for the checks only, the RTL sees data alone
    addr  : addr_t;
    value : version_t;
  end;

  return_entry_t : bus_t;

var
  -- SRAM array
  mem : array [addr_t] of version_t;

  -- pass and scheduler, processing domain
  pass       : pass_t;
  reads_sent : count_t;      -- read commands pushed this pass
  reads_used : count_t;      -- read data taken by the engine this pass
  credits    : 0..RETURN_DEPTH;
  write_done : boolean;      -- marked write has reached the array
  draining   : boolean;      -- pass aborted, read data in flight is dropped
  relaxed    : boolean;      -- capture after an abort, old contents unknown
  mark_sent  : boolean;      -- marked write of this pass left the engine
  boundary   : boolean;      -- a pass ended in the last step

  -- engine
  in_line    : 0..WORDS;     -- line being received, also counts lines
  in_pos     : 0..WORDS;
  out_full   : boolean;      -- one finished line waiting to be written
  out_line   : 0..WORDS-1;
  out_pos    : 0..WORDS;
  writes_sent: count_t;

  -- command queues, SRAM side
  read_q   : array [0..READ_DEPTH-1] of read_entry_t;
  read_n   : 0..READ_DEPTH;
  write_q  : array [0..WRITE_DEPTH-1] of command_t;
  write_n  : 0..WRITE_DEPTH;

  -- batching state
  writing  : boolean;
  run      : 0..RUN_LEN;

  -- pin pipeline: output register, address latched, data slot
  io_cmd   : command_t;
  latched  : command_t;
  slot     : command_t;
  last_owner : owner_t;

  -- capture path, one cycle longer after a late start
  ret      : array [0..1] of bus_t;
  skew     : 0..1;
  held     : version_t;      -- level kept on the released bus

  -- controller's read flags beside the pin pipeline and capture path
  flag_io, flag_latched, flag_slot : boolean;
  flags    : array [0..1] of boolean;

  -- training and flushing
  train    : train_t;
  count    : 0..7;
  trained  : 0..1;
  flushing : boolean;        -- processing reset, reads in flight dropped

  -- read data queue, processing domain
  return_q : array [0..RETURN_DEPTH-1] of return_entry_t;
  return_n : 0..RETURN_DEPTH;

-- Line length in the read order of each pass
function line_length(p : pass_t) : count_t;
begin
  if p = 1 | p = 3 then return LINES; else return SAMPLES; endif;
end;

function lines_in_pass(p : pass_t) : count_t;
begin
  if p = 2 then return LINES; else return SAMPLES; endif;
end;

function has_writes(p : pass_t) : boolean;
begin
  return p != 3;
end;

function has_reads(p : pass_t) : boolean;
begin
  return p != 0;
end;

-- Read address of the k-th read in a pass
function read_addr(p : pass_t; k : count_t) : addr_t;
var line : 0..WORDS; pos : 0..WORDS;
begin
  if p = 2 then
    return k;                                  -- row a, sample q
  elsif p = 1 then
    line := k / LINES; pos := k % LINES;       -- column r, sweep q
    return pos * SAMPLES + line;
  else
    line := k / LINES; pos := k % LINES;       -- column p from the wrap line
    return ((WRAP_LINE + pos) % LINES) * SAMPLES + line;
  endif;
end;

-- Write address of output position q of line l; bitrev of one bit is q
function write_addr(p : pass_t; l : count_t; q : count_t) : addr_t;
begin
  if p = 1 then
    return q * SAMPLES + l;
  else
    return l * SAMPLES + q;
  endif;
end;

procedure clear_bus(var b : bus_t);
begin
  b.kind := IDLE;
  undefine b.addr;
  undefine b.value;
end;

procedure clear_command(var c : command_t);
begin
  c.kind := IDLE;
  undefine c.addr;
  undefine c.value;
  c.mark := false;
end;

procedure start_pass(p : pass_t);
begin
  pass := p;
  draining := false;
  mark_sent := false;
  if p = 1 then relaxed := false; endif;
  reads_sent := 0;
  reads_used := 0;
  write_done := false;
  writes_sent := 0;
  in_line := 0;
  in_pos := 0;
  out_full := false;
  undefine out_line;
  out_pos := 0;
  -- capture has no reads, so its writer starts with a full line waiting
  if p = 0 then
    out_full := true;
    out_line := 0;
  endif;
end;

procedure clear_queues();
begin
  for i := 0 to READ_DEPTH-1 do undefine read_q[i]; endfor;
  read_n := 0;
  for i := 0 to WRITE_DEPTH-1 do clear_command(write_q[i]); endfor;
  write_n := 0;
  for i := 0 to RETURN_DEPTH-1 do clear_bus(return_q[i]); endfor;
  return_n := 0;
  credits := RETURN_DEPTH;
end;

function pass_complete() : boolean;
begin
  if has_writes(pass) then
    return write_done;
  else
    return reads_used = SAMPLES * LINES;
  endif;
end;

-- One SRAM clock with the stalls of both engines, an abort and the resets
-- of either domain chosen freely
ruleset issue_read : boolean; take_read : boolean; emit_write : boolean; abort : boolean;
        sram_reset : boolean; proc_reset : boolean; late : boolean do
rule "clock"
  !(sram_reset & proc_reset)
==>
var
  issue  : command_t;
  owner  : owner_t;
  other  : 0..WRITE_DEPTH;
  mine   : 0..WRITE_DEPTH;
  idle   : boolean;
  expect : version_t;
  length : count_t;
  image  : bus_t;
  up     : boolean;
begin
  boundary := false;

  -- check bus ownership of the data slot
  if slot.kind = WR then owner := FPGA;
  elsif slot.kind = RD then owner := CHIP;
  else owner := NOBODY;
  endif;
  assert !(owner = FPGA & last_owner = CHIP) "chip to FPGA without turnaround";
  assert !(owner = CHIP & last_owner = FPGA) "FPGA to chip without turnaround";
  last_owner := owner;

  -- take the capture path's word at the trained point
  if flags[trained] & !flushing then
    assert return_n < RETURN_DEPTH "read data queue overflow";
    return_q[return_n] := ret[skew];
    return_n := return_n + 1;
  endif;

  -- measure the training read on the data alone
  if train = T_WAIT then
    count := count + 1;
    if ret[skew].value = PATTERN then
      if count >= BASE & count <= BASE + 1 then
        trained := count - BASE;
        train := T_READY;
      else
        train := T_WRITE;
      endif;
    endif;
    if train = T_WAIT & count = WAIT_MAX then train := T_WRITE; endif;

    -- Report a restart of the write instead of looping. The modelled chips
    -- and bus never need one, so a start with no further reset must reach
    -- ready within a fixed number of cycles.
    assert train != T_WRITE "training read not in the window after a start";
  endif;

  -- complete the data slot, every cycle enters the capture path
  clear_bus(image);
  if slot.kind = WR then
    if slot.value != PATTERN & slot.value != SECOND then
      if slot.value = 0 then expect := 2; else expect := slot.value - 1; endif;
      assert relaxed | mem[slot.addr] = expect
             | (slot.value = 0 & (mem[slot.addr] = PATTERN | mem[slot.addr] = SECOND))
        "write not once per pass";
    endif;
    mem[slot.addr] := slot.value;
    if slot.mark & !flushing then write_done := true; endif;
    image.kind := WR;
    image.addr := slot.addr;
    image.value := slot.value;
  elsif slot.kind = RD then
    image.kind := RD;
    image.addr := slot.addr;
    image.value := mem[slot.addr];
  elsif !isundefined(held) then
    image.value := held;
  endif;

  -- keep the last driven level
  if slot.kind != IDLE then held := image.value; endif;
  ret[1] := ret[0];
  ret[0] := image;
  flags[1] := flags[0];
  flags[0] := flag_slot;
  flag_slot := flag_latched;
  flag_latched := flag_io;

  -- shift the pin pipeline
  slot := latched;
  latched := io_cmd;

  -- choose the next command
  clear_command(issue);
  if sram_reset then
    -- the command register is cleared, the I/O register already loaded
  elsif train = T_QUIET then
    count := count + 1;
    if count = QUIET then train := T_WRITE; count := 0; endif;
  elsif train = T_WRITE then
    issue.kind := WR;
    issue.addr := TRAIN_ADDR;
    issue.value := PATTERN;
    train := T_CLEAR;
    count := 0;
  elsif train = T_CLEAR then
    issue.kind := WR;
    issue.addr := TRAIN_ADDR + 1;
    issue.value := SECOND;
    train := T_GAP;
  elsif train = T_GAP then
    count := count + 1;
    if count = GAP then train := T_READ; count := 0; endif;
  elsif train = T_READ then
    issue.kind := RD;
    issue.addr := TRAIN_ADDR;
    train := T_WAIT;
    count := 0;
  elsif train = T_READY & !flushing then
    if writing then mine := write_n; other := read_n;
    else mine := read_n; other := write_n;
    endif;
    -- switch direction with one idle cycle on the bus
    idle := false;
    if (mine = 0 & other > 0) | (run = RUN_LEN & other >= RUN_LEN) then
      writing := !writing;
      run := 0;
      idle := true;
    endif;

    -- issue from the head of the queue in the current direction
    if writing then mine := write_n; else mine := read_n; endif;
    if !idle & mine > 0 then
      if writing then
        issue := write_q[0];
        for i := 0 to WRITE_DEPTH-2 do write_q[i] := write_q[i+1]; endfor;
        clear_command(write_q[WRITE_DEPTH-1]);
        write_n := write_n - 1;
      else
        issue.kind := RD;
        issue.addr := read_q[0].addr;
        for i := 0 to READ_DEPTH-2 do read_q[i] := read_q[i+1]; endfor;
        undefine read_q[READ_DEPTH-1];
        read_n := read_n - 1;
      endif;
      if run < RUN_LEN then run := run + 1; endif;
    endif;
  endif;
  io_cmd := issue;
  flag_io := (issue.kind = RD) & train = T_READY;

  -- End the flush when no read of the old pass is left before its capture
  -- and no marked write of it can still signal done.
  if flushing & !flag_io & !flag_latched & !flag_slot & !flags[0] & (trained = 0 | !flags[1])
     & !io_cmd.mark & !latched.mark & !slot.mark then
    flushing := false;
  endif;

  -- An SRAM reset clears the controller and every queue and stops the pass.
  -- The chips and the capture path run on, and the path may come back a
  -- cycle longer.
  if sram_reset then
    clear_queues();
    flag_io := false;
    flag_latched := false;
    flag_slot := false;
    flags[0] := false;
    flags[1] := false;
    -- the mark pipeline is reset, the writes themselves still reach the chip
    io_cmd.mark := false;
    latched.mark := false;
    slot.mark := false;
    writing := false;
    run := 0;
    flushing := false;
    train := T_QUIET;
    count := 0;
    trained := 0;
    if late then skew := 1; else skew := 0; endif;
    start_pass(0);
    relaxed := true;
  endif;

  -- A processing reset drops every queued command and stops the pass. The
  -- bank keeps its training and drops the reads already issued.
  if proc_reset then
    clear_queues();
    if FLUSH then flushing := true; endif;
    start_pass(0);
    relaxed := true;
  endif;

  up := train = T_READY & !flushing & !sram_reset & !proc_reset;
  length := line_length(pass);

  -- abort the pass, the engine stops and drops its lines
  if up & abort & has_reads(pass) & !draining & !pass_complete() then
    draining := true;
    in_pos := 0;
    out_full := false;
    undefine out_line;
    out_pos := 0;
  endif;

  -- drop read data while draining
  if draining & return_n > 0 then
    for i := 0 to RETURN_DEPTH-2 do return_q[i] := return_q[i+1]; endfor;
    clear_bus(return_q[RETURN_DEPTH-1]);
    return_n := return_n - 1;
    credits := credits + 1;
  endif;

  -- engine takes read data in order
  if up & !draining & take_read & return_n > 0 & in_pos < length & in_line < lines_in_pass(pass) then
    assert return_q[0].kind = RD "read data taken from a cycle that is not a read";
    assert return_q[0].addr = read_addr(pass, reads_used) "read data out of order";
    expect := pass - 1;
    assert return_q[0].value = expect "stale read data";
    for i := 0 to RETURN_DEPTH-2 do return_q[i] := return_q[i+1]; endfor;
    clear_bus(return_q[RETURN_DEPTH-1]);
    return_n := return_n - 1;
    credits := credits + 1;
    reads_used := reads_used + 1;
    in_pos := in_pos + 1;
  endif;

  -- engine hands a finished line to its output side
  if up & !draining & has_reads(pass) & in_pos = length & !out_full then
    if has_writes(pass) then
      out_full := true;
      out_line := in_line;
      out_pos := 0;
    endif;
    in_line := in_line + 1;
    in_pos := 0;
  endif;

  -- engine writes one output sample
  if up & !draining & emit_write & out_full & write_n < WRITE_DEPTH then
    write_q[write_n].kind := WR;
    write_q[write_n].addr := write_addr(pass, out_line, out_pos);
    write_q[write_n].value := pass;
    writes_sent := writes_sent + 1;
    write_q[write_n].mark := (writes_sent = WORDS);
    if writes_sent = WORDS then mark_sent := true; endif;
    write_n := write_n + 1;
    out_pos := out_pos + 1;
    if out_pos = length then
      out_full := false;
      undefine out_line;
      out_pos := 0;
      -- capture writes line after line with no reads
      if pass = 0 & writes_sent < WORDS then
        out_full := true;
        out_line := writes_sent / SAMPLES;
      endif;
    endif;
  endif;

  -- scheduler issues one read against a credit
  if up & !draining & issue_read & has_reads(pass) & reads_sent < WORDS & credits > 0 & read_n < READ_DEPTH then
    read_q[read_n].addr := read_addr(pass, reads_sent);
    read_n := read_n + 1;
    reads_sent := reads_sent + 1;
    credits := credits - 1;
  endif;

  -- end the drain with every credit back and no marked write in flight,
  -- then capture the next block over whatever the aborted pass left
  if up & draining & credits = RETURN_DEPTH & (!mark_sent | write_done) then
    start_pass(0);
    relaxed := true;
    boundary := true;
  endif;

  -- close the pass at the barrier and start the next one
  if up & !draining & pass_complete() then
    assert read_n = 0 & write_n = 0 & return_n = 0 "pass ends with work queued";
    assert credits = RETURN_DEPTH "credits lost";
    if pass = 3 then
      assert !flag_io & !flag_latched & !flag_slot & !flags[0] & !(flags[1] & trained = 1)
        "reads in flight at block end";
      start_pass(0);
    else
      start_pass(pass + 1);
    endif;
    boundary := true;
  endif;
end;
endruleset;

startstate "reset"
begin
  for a : addr_t do mem[a] := 2; endfor;
  credits := RETURN_DEPTH;
  boundary := false;
  clear_queues();
  writing := false;
  run := 0;
  clear_command(io_cmd);
  clear_command(latched);
  clear_command(slot);
  last_owner := NOBODY;
  for i := 0 to 1 do clear_bus(ret[i]); flags[i] := false; endfor;
  undefine held;
  flag_io := false;
  flag_latched := false;
  flag_slot := false;
  skew := 0;
  trained := 0;
  train := T_QUIET;
  count := 0;
  flushing := false;
  relaxed := false;
  start_pass(0);
end;

-- every pass can still end from any reachable state
liveness "pass ends" boundary;

invariant "credits cover the read data in flight"
  flushing | train != T_READY |
  credits + read_n + return_n
    + (flag_io ? 1 : 0) + (flag_latched ? 1 : 0) + (flag_slot ? 1 : 0)
    + (flags[0] ? 1 : 0) + (flags[1] & trained = 1 ? 1 : 0)
  = RETURN_DEPTH;
