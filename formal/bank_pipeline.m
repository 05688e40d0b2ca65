-- Bank controller pipeline

-- One rule firing is one SRAM clock. The block is 2 lines of 2 samples, the
-- smallest size at which a pass reads one line while it writes the previous
-- one. Queues hold two entries and the batching threshold is two accesses.

const
  LINES     : 2;
  SAMPLES   : 2;
  WORDS     : 4;   -- LINES * SAMPLES
  READ_DEPTH  : 2; -- read command queue
  WRITE_DEPTH : 2; -- write command queue
  RETURN_DEPTH: 2; -- read data queue, sets the read credits
  RUN_LEN   : 2;   -- batching threshold
  WRAP_LINE : 1;   -- pass 3 starts here

type
  addr_t    : 0..WORDS-1;
  version_t : 0..3;          -- capture 0, pass 1 writes 1, pass 2 writes 2
  pass_t    : 0..3;          -- 0 is capture
  count_t   : 0..WORDS;
  kind_t    : enum { IDLE, RD, WR };
  owner_t   : enum { NOBODY, FPGA, CHIP };

  command_t : record
    kind  : kind_t;
    addr  : addr_t;
    value : version_t;
    mark  : boolean;
  end;

  read_entry_t : record
    addr : addr_t;
  end;

  return_entry_t : record
    addr  : addr_t;          -- for the order check only, the RTL drops it
    value : version_t;
  end;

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

  -- pin pipeline: output register, address latched, data slot, capture
  io_cmd   : command_t;
  latched  : command_t;
  slot     : command_t;
  captured : command_t;
  last_owner : owner_t;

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

function pass_complete() : boolean;
begin
  if has_writes(pass) then
    return write_done;
  else
    return reads_used = SAMPLES * LINES;
  endif;
end;

-- One SRAM clock with the stalls of both engines and an abort chosen freely
ruleset issue_read : boolean; take_read : boolean; emit_write : boolean; abort : boolean do
rule "clock"
  true
==>
var
  issue  : command_t;
  owner  : owner_t;
  other  : 0..WRITE_DEPTH;
  mine   : 0..WRITE_DEPTH;
  idle   : boolean;
  expect : version_t;
  length : count_t;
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

  -- push last capture into the read data queue
  if captured.kind = RD then
    assert return_n < RETURN_DEPTH "read data queue overflow";
    return_q[return_n].addr := captured.addr;
    return_q[return_n].value := captured.value;
    return_n := return_n + 1;
  endif;
  clear_command(captured);

  -- complete the data slot
  if slot.kind = WR then
    if slot.value = 0 then expect := 2; else expect := slot.value - 1; endif;
    assert relaxed | mem[slot.addr] = expect "write not once per pass";
    mem[slot.addr] := slot.value;
    if slot.mark then write_done := true; endif;
  elsif slot.kind = RD then
    captured := slot;
    captured.value := mem[slot.addr];
  endif;

  -- shift the pin pipeline
  slot := latched;
  latched := io_cmd;

  -- choose the next command
  clear_command(issue);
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
  io_cmd := issue;

  length := line_length(pass);

  -- abort the pass, the engine stops and drops its lines
  if abort & has_reads(pass) & !draining & !pass_complete() then
    draining := true;
    in_pos := 0;
    out_full := false;
    undefine out_line;
    out_pos := 0;
  endif;

  -- drop read data while draining
  if draining & return_n > 0 then
    for i := 0 to RETURN_DEPTH-2 do return_q[i] := return_q[i+1]; endfor;
    undefine return_q[RETURN_DEPTH-1];
    return_n := return_n - 1;
    credits := credits + 1;
  endif;

  -- engine takes read data in order
  if !draining & take_read & return_n > 0 & in_pos < length & in_line < lines_in_pass(pass) then
    assert return_q[0].addr = read_addr(pass, reads_used) "read data out of order";
    expect := pass - 1;
    assert return_q[0].value = expect "stale read data";
    for i := 0 to RETURN_DEPTH-2 do return_q[i] := return_q[i+1]; endfor;
    undefine return_q[RETURN_DEPTH-1];
    return_n := return_n - 1;
    credits := credits + 1;
    reads_used := reads_used + 1;
    in_pos := in_pos + 1;
  endif;

  -- engine hands a finished line to its output side
  if !draining & has_reads(pass) & in_pos = length & !out_full then
    if has_writes(pass) then
      out_full := true;
      out_line := in_line;
      out_pos := 0;
    endif;
    in_line := in_line + 1;
    in_pos := 0;
  endif;

  -- engine writes one output sample
  if !draining & emit_write & out_full & write_n < WRITE_DEPTH then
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
  if !draining & issue_read & has_reads(pass) & reads_sent < WORDS & credits > 0 & read_n < READ_DEPTH then
    read_q[read_n].addr := read_addr(pass, reads_sent);
    read_n := read_n + 1;
    reads_sent := reads_sent + 1;
    credits := credits - 1;
  endif;

  -- end the drain with every credit back and no marked write in flight,
  -- then capture the next block over whatever the aborted pass left
  if draining & credits = RETURN_DEPTH & (!mark_sent | write_done) then
    start_pass(0);
    relaxed := true;
    boundary := true;
  endif;

  -- close the pass at the barrier and start the next one
  if !draining & pass_complete() then
    assert read_n = 0 & write_n = 0 & return_n = 0 "pass ends with work queued";
    assert credits = RETURN_DEPTH "credits lost";
    if pass = 3 then
      assert latched.kind = IDLE & slot.kind = IDLE & captured.kind = IDLE "reads in flight at block end";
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
  for i := 0 to READ_DEPTH-1 do undefine read_q[i]; endfor;
  read_n := 0;
  for i := 0 to WRITE_DEPTH-1 do clear_command(write_q[i]); endfor;
  write_n := 0;
  for i := 0 to RETURN_DEPTH-1 do undefine return_q[i]; endfor;
  return_n := 0;
  writing := false;
  run := 0;
  clear_command(io_cmd);
  clear_command(latched);
  clear_command(slot);
  clear_command(captured);
  last_owner := NOBODY;
  relaxed := false;
  start_pass(0);
end;

-- every pass can still end from any reachable state
liveness "pass ends" boundary;

invariant "credits cover the read data in flight"
  credits + read_n + return_n
    + (io_cmd.kind = RD ? 1 : 0) + (latched.kind = RD ? 1 : 0)
    + (slot.kind = RD ? 1 : 0) + (captured.kind = RD ? 1 : 0)
  = RETURN_DEPTH;
