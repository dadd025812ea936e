const
  WINDOW: 2;
  SEQS: 8;
  HALF: 4;
  RESTART_SPAN: 4;

  -- protections and the skip count, cleared one at a time by model-fault
  READ_BYPASS: true;
  SKIP_HOLD: true;
  RESTART_MASK: true;
  COLLISION_BYPASS: true;
  SKIP_SPAN: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  span_t: 0..RESTART_SPAN-1;
  case_t: enum { STORE, DUPLICATE, OVERRUN, LATE };

  state_t: record
    unsync: boolean;
    restarting: boolean;
    passed: span_t;
    expected: seq_t;
    valid: array [slot_t] of boolean;
    overrun_seen: boolean;
    newest_overrun: seq_t;
  end;

  arrival_t: record
    valid: boolean;
    seq: seq_t;
    restart: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    seq: seq_t;
    restart: boolean;
    state: state_t;
  end;

  write_stage_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
  end;

var
  -- architectural state, one event at a time
  reference: state_t;
  reference_slot: array [slot_t] of seq_t;

  -- pipeline
  state: state_t;
  head_valid: boolean;
  slot_macro: array [slot_t] of seq_t;
  intake: arrival_t;
  read_stage: read_stage_t;
  write_stage: write_stage_t;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function any_valid(s: state_t): boolean;
begin
  return exists k: slot_t do s.valid[k] end;
end;

procedure clear_overrun(var s: state_t);
begin
  s.overrun_seen := false;
  undefine s.newest_overrun;
end;

-- count toward the restart span, a release counts one and a skip every number passed
procedure advance(var s: state_t; target: seq_t; count: 0..SEQS-1);
var n: 0..SEQS+RESTART_SPAN;
begin
  if s.restarting then
    n := s.passed + count;
    if n >= RESTART_SPAN then
      s.restarting := false;
      undefine s.passed;
    else
      s.passed := n;
    end;
  end;
  s.expected := target;
end;

procedure start_span(var s: state_t);
begin
  s.restarting := true;
  s.passed := 0;
end;

function skip_target(s: state_t): seq_t;
var best: seq_t; held: boolean; n: seq_t;
begin
  held := false;
  best := 0;
  for k: slot_t do
    if s.valid[k] then
      n := (k + WINDOW - s.expected % WINDOW) % WINDOW;
      if !held | n < best then
        best := n;
        held := true;
      end;
    end;
  end;
  if held then
    return (s.expected + best) % SEQS;
  end;
  return (s.newest_overrun + 1) % SEQS;
end;

function same(a: state_t; b: state_t): boolean;
begin
  if a.unsync != b.unsync | a.restarting != b.restarting
     | a.overrun_seen != b.overrun_seen then
    return false;
  end;
  if a.restarting & a.passed != b.passed then
    return false;
  end;
  if !a.unsync & a.expected != b.expected then
    return false;
  end;
  if a.overrun_seen & a.newest_overrun != b.newest_overrun then
    return false;
  end;
  return forall k: slot_t do a.valid[k] = b.valid[k] end;
end;

function waiting(s: state_t): boolean;
begin
  return !s.unsync & !s.valid[s.expected % WINDOW] & (any_valid(s) | s.overrun_seen);
end;

procedure restart_state(var s: state_t);
begin
  for k: slot_t do
    s.valid[k] := false;
  end;
  s.expected := 0;
  start_span(s);
  s.unsync := false;
  clear_overrun(s);
end;

function classify(s: state_t; n: seq_t): case_t;
var d: seq_t;
begin
  if s.unsync then
    return STORE;
  end;
  d := distance(s.expected, n);
  if d < WINDOW then
    if s.valid[n % WINDOW] then
      return DUPLICATE;
    end;
    return STORE;
  end;
  if d < HALF then
    return OVERRUN;
  end;
  return LATE;
end;

procedure apply_case(var s: state_t; n: seq_t; c: case_t);
begin
  switch c
  case STORE:
    if s.unsync then
      s.expected := n;
      s.unsync := false;
      start_span(s);
    end;
    s.valid[n % WINDOW] := true;
  case OVERRUN:
    if !s.overrun_seen | distance(s.expected, n) > distance(s.expected, s.newest_overrun) then
      s.newest_overrun := n;
    end;
    s.overrun_seen := true;
  else
  end;
end;

procedure release(var s: state_t);
begin
  s.valid[s.expected % WINDOW] := false;
  advance(s, (s.expected + 1) % SEQS, 1);
  clear_overrun(s);
end;

procedure skip(var s: state_t);
begin
  advance(s, skip_target(s), distance(s.expected, skip_target(s)));
  clear_overrun(s);
end;

startstate
begin
  reference.unsync := true;
  reference.restarting := false;
  undefine reference.passed;
  undefine reference.expected;
  for k: slot_t do
    reference.valid[k] := false;
  end;
  clear_overrun(reference);
  undefine reference_slot;

  state := reference;
  head_valid := false;
  undefine slot_macro;
  intake.valid := false;
  undefine intake.seq;
  undefine intake.restart;
  read_stage.valid := false;
  undefine read_stage.seq;
  undefine read_stage.restart;
  undefine read_stage.state;
  write_stage.valid := false;
  undefine write_stage.slot;
  undefine write_stage.seq;
end;

-- one clock cycle: an arrival may enter the intake, another source may win the
-- arbiter, and the timer may expire
ruleset arrival: 0..SEQS; restart: boolean; grant: boolean; timeout: boolean do
  rule "cycle"
    (arrival < SEQS | !restart)
  ==>
  var
    next: state_t;
    expected_seq: seq_t;
    c: case_t;
    reference_case: case_t;
    pick: boolean;
    skipping: boolean;
    restart_in_write: boolean;
    read_data: seq_t;
    written: write_stage_t;
  begin
    next := state;

    -- decisions from registered state
    restart_in_write := read_stage.valid & read_stage.restart & !read_stage.state.restarting;
    pick := grant & head_valid & !(RESTART_MASK & restart_in_write);
    skipping := timeout & !head_valid & waiting(state) & !(SKIP_HOLD & read_stage.valid);

    -- write stage: classify against the state read a cycle earlier
    written.valid := false;
    undefine written.slot;
    undefine written.seq;
    if read_stage.valid then
      -- a restart is taken first, then the frame is classified against it
      if restart_in_write then
        restart_state(next);
        restart_state(read_stage.state);
      end;
      c := classify(read_stage.state, read_stage.seq);
      apply_case(next, read_stage.seq, c);
      if c = STORE then
        written.valid := true;
        written.slot := read_stage.seq % WINDOW;
        written.seq := read_stage.seq;
      end;

      if read_stage.restart & !reference.restarting then
        restart_state(reference);
      end;
      reference_case := classify(reference, read_stage.seq);
      assert c = reference_case "arrival classified against stale state";
      apply_case(reference, read_stage.seq, reference_case);
      if reference_case = STORE then
        reference_slot[read_stage.seq % WINDOW] := read_stage.seq;
      end;
    end;

    -- release: the slot read is issued at the same edge as the pick
    if pick then
      assert !reference.unsync & reference.valid[reference.expected % WINDOW]
        "release without a held head frame";
      expected_seq := state.expected;
      assert expected_seq = reference.expected "release of the wrong number";
      if COLLISION_BYPASS & write_stage.valid & write_stage.slot = expected_seq % WINDOW then
        read_data := write_stage.seq;
      elsif isundefined(slot_macro[expected_seq % WINDOW]) then
        error "release reads a slot never written";
      else
        read_data := slot_macro[expected_seq % WINDOW];
      end;
      assert read_data = expected_seq "release reads another frame";

      next.valid[expected_seq % WINDOW] := false;
      advance(next, (expected_seq + 1) % SEQS, 1);
      clear_overrun(next);
      release(reference);
    end;

    -- timeout skip
    if skipping then
      assert waiting(reference) "skip while the reference does not wait";
      if SKIP_SPAN then
        advance(next, skip_target(state), distance(state.expected, skip_target(state)));
      else
        advance(next, skip_target(state), 1);
      end;
      clear_overrun(next);
      skip(reference);
    end;

    -- slot macro write, a cycle after the write stage
    if write_stage.valid then
      slot_macro[write_stage.slot] := write_stage.seq;
    end;
    write_stage := written;

    -- read stage takes the source state, bypassing every update of this edge
    if intake.valid then
      read_stage.valid := true;
      read_stage.seq := intake.seq;
      read_stage.restart := intake.restart;
      if READ_BYPASS then
        read_stage.state := next;
      else
        read_stage.state := state;
      end;
    else
      read_stage.valid := false;
      undefine read_stage.seq;
      undefine read_stage.restart;
      undefine read_stage.state;
    end;

    -- intake
    if arrival < SEQS then
      intake.valid := true;
      intake.seq := arrival;
      intake.restart := restart;
    else
      intake.valid := false;
      undefine intake.seq;
      undefine intake.restart;
    end;

    state := next;
    head_valid := !state.unsync & state.valid[state.expected % WINDOW];

    assert same(state, reference) "pipeline state differs from the rules";
  end;
end;

invariant "held slots hold their frame"
  forall k: slot_t do
    !reference.valid[k]
    | (write_stage.valid & write_stage.slot = k & write_stage.seq = reference_slot[k])
    | (!(write_stage.valid & write_stage.slot = k) & slot_macro[k] = reference_slot[k])
  end;
