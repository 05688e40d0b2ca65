-- Motion record queue: commit, head match, drop and deadline
--
-- Message-level model of the record queue of motion_comp against the
-- specification's section Motion compensation (Queue, retire and match):
-- the register port commits records in arrival order, the sequencer arms
-- blocks in order (with compensation, without, or voided at the arm point)
-- and voids blocks later, and the range unit gives the deadline of every
-- sweep in order, at most one block behind the capture. The unit holds the
-- blocks of the last two arm points and looks only at the head record.
--
-- GOOD: true models a payload computer that sends the records of every
-- block it committed with compensation, in order, each before its sweep's
-- deadline, and never into a full queue. The model then checks that no
-- deadline misses. Deadlines are taken only when the head record is not one
-- to drop: the unit drops a record every 8 processing clocks at most, so 64
-- records leave in 512 clocks, less than one sweep at either size.
-- GOOD: false models any sender (any block and sweep, a bounded number of
-- records) and one processing reset, and checks order, use and drain.
--
-- Not modelled: clock-level timing inside the engine (a record committed in
-- the deadline's own clock, the 64-clock sum hand-over, the two sum
-- entries), the s2 overflow (a miss like any other), block numbers modulo
-- 2**16, refusals and cut frames (nothing is committed), and the counters.

const
  NB: 4;              -- blocks 0..NB-1, armed in this order
  NA: 3;              -- sweeps a block
  Q: 3;               -- queue depth
  GOOD: true;
  MAX_BAD: 4;         -- records a faulty sender may send
  MAX_FAULTS: 1;      -- sequencer voids after the arm point
  MAX_RESETS: 1;      -- processing resets, faulty sender only

  -- set to false to see a counterexample
  DROP_VOIDED: true;      -- drop records of a voided held block
  DROP_OLD: true;         -- drop records of blocks older than both held blocks
  DROP_DUPLICATE: true;   -- drop a record of the sweep last decided
  VOID_ON_MISS: true;     -- a miss voids its block in the unit at once

type
  blk_t: 0..NB-1;
  blkx_t: 0..NB;          -- NB: none
  sweep_t: 0..NA-1;
  last_t: -1..NA-1;
  count_t: 0..Q;
  rec_t: record
    b: blk_t;
    s: sweep_t;
  end;
  held_t: record
    valid: boolean;
    comp: boolean;
    voided: boolean;
    num: blk_t;
    last: last_t;
  end;
  class_t: enum { KEEP, STALE, DUPLICATE, VOIDED, OFF };

var
  -- what the payload computer committed each block with
  plan_comp: array[blk_t] of boolean;
  plan_arm_void: array[blk_t] of boolean;

  -- queue, q[0] the head
  q: array[0..Q-1] of rec_t;
  count: count_t;

  -- unit
  held: array[0..1] of held_t;   -- [1] the later arm point
  uses: array[blk_t] of 0..NA;
  voided_by_unit: array[blk_t] of boolean;

  -- sequencer, capture and range unit
  next_arm: blkx_t;
  cap_sweep: 0..NA;               -- sweeps captured of the latest armed block
  dl_blk: blkx_t;                 -- block of the next deadline, NB before the first arm
  dl_sweep: 0..NA;
  faults_left: 0..MAX_FAULTS;
  resets_left: 0..MAX_RESETS;
  lost: array[blk_t] of boolean;  -- in flight at a processing reset
  seq_voided: array[blk_t] of boolean;

  -- sender
  send_b: blkx_t;
  send_s: sweep_t;
  bad_left: 0..MAX_BAD;

-- helpers

function bit(x: 0..15; k: blk_t): boolean;
var y: 0..15;
begin
  y := x;
  for j: blk_t do
    if j < k then y := y / 2; endif;
  endfor;
  return y % 2 = 1;
end;

function hit(b: blk_t): 0..2;   -- index of the held block numbered b, 2 if none
begin
  if held[1].valid & held[1].num = b then return 1; endif;
  if held[0].valid & held[0].num = b then return 0; endif;
  return 2;
end;

function head_class(): class_t;
var i: 0..2;
begin
  i := hit(q[0].b);
  if i != 2 then
    if held[i].voided then
      if DROP_VOIDED then return VOIDED; else return KEEP; endif;
    endif;
    if !held[i].comp then return OFF; endif;
    if q[0].s = held[i].last then
      if DROP_DUPLICATE then return DUPLICATE; else return KEEP; endif;
    endif;
    if q[0].s < held[i].last then return STALE; endif;
    return KEEP;
  endif;
  if held[1].valid & q[0].b < held[1].num then
    if DROP_OLD then return STALE; else return KEEP; endif;
  endif;
  return KEEP;
end;

function droppable(): boolean;
begin
  return count > 0 & head_class() != KEEP;
end;

procedure pop();
begin
  for k: 0..Q-2 do q[k] := q[k+1]; endfor;
  undefine q[Q-1];
  count := count - 1;
  -- an empty queue keeps no stale head
  if count = 0 then undefine q[0]; endif;
end;

procedure push(b: blk_t; s: sweep_t);
begin
  q[count].b := b;
  q[count].s := s;
  count := count + 1;
end;

-- the sender's record (send_b, send_s) has been sent once send_b passes b,
-- or equals it with send_s past s
function sent(b: blk_t; s: sweep_t): boolean;
begin
  return send_b > b | (send_b = b & send_s > s);
end;

-- the good sender's next block with compensation, from b on
function next_comp(b: blkx_t): blkx_t;
begin
  for k: blk_t do
    if k >= b & plan_comp[k] then return k; endif;
  endfor;
  return NB;
end;

function finished(): boolean;
begin
  return next_arm = NB & dl_blk = NB - 1 & dl_sweep = NA & cap_sweep = NA
         & (GOOD -> send_b = NB) & (!GOOD -> bad_left = 0);
end;

-- start: every plan of compensation and arm-point voids (NB = 4 bits each)

ruleset c: 0..15; v: 0..15 do
  startstate "plan"
    for k: blk_t do
      plan_comp[k] := bit(c, k);
      plan_arm_void[k] := bit(v, k);
    endfor;
    undefine q;
    count := 0;
    for i: 0..1 do
      held[i].valid := false;
      held[i].comp := false;
      held[i].voided := false;
      held[i].num := 0;
      held[i].last := -1;
    endfor;
    for k: blk_t do
      uses[k] := 0;
      voided_by_unit[k] := false;
      lost[k] := false;
      seq_voided[k] := false;
    endfor;
    next_arm := 0;
    cap_sweep := NA;
    dl_blk := NB;
    dl_sweep := NA;
    faults_left := MAX_FAULTS;
    resets_left := MAX_RESETS;
    send_b := next_comp(0);
    send_s := 0;
    bad_left := MAX_BAD;
  endstartstate;
endruleset;

-- sequencer: arm the next block once the capture of the last one ended and
-- the range unit has taken every sweep of the one before it

rule "arm"
  next_arm < NB & cap_sweep = NA
  & (next_arm < 2 | dl_blk = NB | dl_blk >= next_arm - 1)
==>
  held[0] := held[1];
  held[1].valid := true;
  held[1].comp := plan_comp[next_arm] & !plan_arm_void[next_arm];
  held[1].voided := plan_arm_void[next_arm];
  held[1].num := next_arm;
  held[1].last := -1;
  if dl_blk = NB then
    dl_blk := next_arm;
    dl_sweep := 0;
  endif;
  cap_sweep := 0;
  next_arm := next_arm + 1;
endrule;

rule "capture a sweep"
  next_arm > 0 & cap_sweep < NA
==>
  cap_sweep := cap_sweep + 1;
endrule;

-- range unit: the deadline of sweep dl_sweep of block dl_blk

rule "deadline"
  dl_blk != NB & dl_sweep < NA
  & (dl_blk = next_arm - 1 -> dl_sweep < cap_sweep)
  -- a good sender's record is on time, and drops are faster than sweeps
  & (GOOD -> (!plan_comp[dl_blk] | sent(dl_blk, dl_sweep)) & !droppable())
==>
var i: 0..2;
begin
  i := hit(dl_blk);
  if !lost[dl_blk] then
    assert i != 2 "the block of a deadline is one of the two held blocks";
  endif;
  if i != 2 then
    if held[i].comp & !held[i].voided then
      if count > 0 & q[0].b = dl_blk & q[0].s = dl_sweep & head_class() = KEEP then
        -- used for its sweep
        assert uses[dl_blk] = dl_sweep "every earlier sweep of the block used its own record";
        uses[dl_blk] := uses[dl_blk] + 1;
        held[i].last := dl_sweep;
        pop();
      else
        assert !GOOD "a deadline misses although every record was sent on time";
        held[i].last := dl_sweep;
        if VOID_ON_MISS then held[i].voided := true; endif;
        voided_by_unit[dl_blk] := true;
      endif;
    endif;
  endif;
  dl_sweep := dl_sweep + 1;
  if dl_sweep = NA & dl_blk + 1 < next_arm then
    dl_blk := dl_blk + 1;
    dl_sweep := 0;
  endif;
endrule;

-- the range unit moves to the next block once it is armed
rule "next block at the range unit"
  dl_blk != NB & dl_sweep = NA & dl_blk + 1 < next_arm
==>
  dl_blk := dl_blk + 1;
  dl_sweep := 0;
endrule;

-- unit: drop the head record

rule "drop the head"
  droppable()
==>
  pop();
endrule;

-- sequencer: a capture fault, SRAM fault or similar voids a held block

ruleset i: 0..1 do
  rule "sequencer void"
    faults_left > 0 & held[i].valid & !held[i].voided
  ==>
    held[i].voided := true;
    seq_voided[held[i].num] := true;
    faults_left := faults_left - 1;
  endrule;
endruleset;

-- port: the good sender

rule "good sender"
  GOOD & send_b != NB & count < Q
==>
  push(send_b, send_s);
  if send_s = NA - 1 then
    send_s := 0;
    send_b := next_comp(send_b + 1);
  else
    send_s := send_s + 1;
  endif;
endrule;

-- port: any sender

ruleset b: blk_t; s: sweep_t do
  rule "any record"
    !GOOD & bad_left > 0 & count < Q
  ==>
    push(b, s);
    bad_left := bad_left - 1;
  endrule;
endruleset;

-- a processing reset empties the queue and forgets every block; blocks in
-- flight are voided by the sequencer's own reset and not captured again.
-- Until the next arm point the unit knows no block and keeps every record,
-- so the reset comes before the last arm point.

rule "processing reset"
  !GOOD & resets_left > 0 & next_arm > 0 & next_arm < NB
==>
  undefine q;
  count := 0;
  for i: 0..1 do
    held[i].valid := false;
    held[i].comp := false;
    held[i].voided := false;
    held[i].num := 0;
    held[i].last := -1;
  endfor;
  for k: blk_t do
    if k < next_arm then lost[k] := true; endif;
  endfor;
  resets_left := resets_left - 1;
endrule;

-- The run ends once every block has had its deadlines and the sender is
-- done. This rule keeps the end from counting as a deadlock, so that the
-- deadlock check finds only states stuck before the end.
rule "end"
  finished() & !droppable()
==>
endrule;

-- properties

invariant "a held block with compensation that is not voided has used one record for each decided sweep"
  forall i: 0..1 do
    (held[i].valid & held[i].comp & !held[i].voided) -> uses[held[i].num] = held[i].last + 1
  endforall;

-- the specification's table restated: a record stays at the head only while
-- it is for a later sweep of a held block with compensation, or for a block
-- newer than the last arm point
invariant "a kept head record is for a later sweep or a later block"
  (count > 0 & head_class() = KEEP) ->
    ((hit(q[0].b) = 2 & (!held[1].valid | q[0].b > held[1].num))
     | (hit(q[0].b) != 2 & held[hit(q[0].b)].comp & !held[hit(q[0].b)].voided
        & q[0].s > held[hit(q[0].b)].last));

invariant "at the end the queue drains"
  finished() -> (count = 0 | droppable());

invariant "with a good sender every block with compensation that nobody voided used all its records"
  (GOOD & finished()) ->
    forall k: blk_t do
      (plan_comp[k] & !plan_arm_void[k] & !seq_voided[k]) -> uses[k] = NA
    endforall;

invariant "a block's records are used only for that block, never more than its sweeps"
  forall k: blk_t do uses[k] <= NA endforall;
