const
  WINDOW: 2;
  SEQS: 8;
  HALF: 4;
  FAR: 2;
  RESYNC_LIMIT: 6;
  RESTART_SPAN: 4;

  -- rule parameter values past the numbers
  NOTHING: SEQS;
  SKIP_DUE: SEQS + 1;

  -- protections and the skip count, cleared one at a time by model-fault
  GRANT_FIRST: true;
  STEP_WAITS: true;
  SKIP_SPAN: true;
  OWN_NUMBER: true;
  STEP_SILENT: true;
  RESTART_HOLD: true;
  WALK_CLAIM: true;
  WALK_ORDER: true;
  WALK_WAIT: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  row_t: 0..1;
  span_t: 0..RESTART_SPAN-1;
  case_t: enum { STORE, SYNC, DUPLICATE, OVERRUN, LATE };
  op_t: enum { NO_OP, ARRIVAL, SKIP };
  phase_t: enum { IDLE, FIRST, SECOND, CAPTURE, DRAIN };

  state_t: record
    unsync: boolean;
    resync: boolean;
    restarting: boolean;
    passed: span_t;
    expected: seq_t;
    valid: array [slot_t] of boolean;
    overrun_seen: boolean;
    newest_overrun: seq_t;
  end;

  -- ghost bit, set on the entries of frames that a restart drops
  entry_t: record
    seq: seq_t;
    dropped: boolean;
  end;

  intake_t: record
    op: op_t;
    seq: seq_t;
    restart: boolean;
  end;

  -- ghost seq, the number that the rules release
  address_t: record
    valid: boolean;
    own: boolean;
    own_seq: seq_t;
    seq: seq_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  -- ghost seq, the frames that the restart dropped
  walk_t: record
    phase: phase_t;
    row: row_t;
    pending: array [slot_t] of boolean;
    seq: array [slot_t] of seq_t;
  end;

var
  -- architectural state, one event at a time
  reference: state_t;
  reference_slot: array [slot_t] of seq_t;

  -- pipeline
  state: state_t;
  expired: boolean;
  intake: intake_t;
  address: address_t;
  write_stage: write_t;
  slot_macro: array [slot_t] of entry_t;
  walk: walk_t;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function row_of(k: slot_t): row_t;
begin
  return k * 2 / WINDOW;
end;

function any_valid(s: state_t): boolean;
begin
  return exists k: slot_t do s.valid[k] end;
end;

function head(s: state_t): boolean;
begin
  return !s.unsync & s.valid[s.expected % WINDOW];
end;

function waiting(s: state_t): boolean;
begin
  return !head(s) & (any_valid(s) | s.overrun_seen);
end;

function jump_ready(s: state_t): boolean;
begin
  return !head(s) & !any_valid(s) & s.overrun_seen;
end;

procedure clear_overrun(var s: state_t);
begin
  s.overrun_seen := false;
  undefine s.newest_overrun;
end;

procedure start_span(var s: state_t);
begin
  s.restarting := true;
  s.passed := 0;
end;

-- count toward the restart span, a release or step counts one and a skip every number passed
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

-- a release, or a step past an empty head
procedure release(var s: state_t);
begin
  s.valid[s.expected % WINDOW] := false;
  advance(s, (s.expected + 1) % SEQS, 1);
  clear_overrun(s);
end;

-- skip with nothing held, past the newest overrun
procedure jump(var s: state_t; count_all: boolean);
var target: seq_t;
begin
  target := (s.newest_overrun + 1) % SEQS;
  if count_all then
    advance(s, target, distance(s.expected, target));
  else
    advance(s, target, 1);
  end;
  clear_overrun(s);
end;

procedure restart_state(var s: state_t);
begin
  for k: slot_t do
    s.valid[k] := false;
  end;
  s.expected := 0;
  start_span(s);
  s.unsync := false;
  s.resync := false;
  clear_overrun(s);
end;

function classify(s: state_t; n: seq_t): case_t;
var d: seq_t;
begin
  if s.unsync then
    return SYNC;
  end;
  d := distance(s.expected, n);
  if d < WINDOW then
    if s.valid[n % WINDOW] then
      return DUPLICATE;
    end;
    return STORE;
  end;
  if s.resync & d >= HALF & d < RESYNC_LIMIT & !any_valid(s) then
    return SYNC;
  end;
  if d < HALF then
    return OVERRUN;
  end;
  return LATE;
end;

procedure apply_case(var s: state_t; n: seq_t; c: case_t);
var d: seq_t;
begin
  switch c
  case SYNC:
    s.expected := n;
    s.unsync := false;
    s.resync := false;
    start_span(s);
    clear_overrun(s);
    s.valid[n % WINDOW] := true;
  case STORE:
    s.valid[n % WINDOW] := true;
    s.resync := false;
  case OVERRUN:
    d := distance(s.expected, n);
    if !s.overrun_seen | d > distance(s.expected, s.newest_overrun) then
      s.newest_overrun := n;
    end;
    s.overrun_seen := true;
    if d >= FAR then
      s.resync := true;
    end;
  else
  end;
end;

-- a duplicate and a late frame are both dropped and change nothing
function same_case(a: case_t; b: case_t): boolean;
begin
  return a = b | ((a = DUPLICATE | a = LATE) & (b = DUPLICATE | b = LATE));
end;

function same(a: state_t; b: state_t): boolean;
begin
  if a.unsync != b.unsync | a.resync != b.resync | a.restarting != b.restarting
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

-- decisions from registered state

function stepping(): boolean;
begin
  return expired & !head(state) & any_valid(state);
end;

function jump_due(): boolean;
begin
  return expired & jump_ready(state);
end;

function restart_hold(): boolean;
begin
  return RESTART_HOLD & intake.op = ARRIVAL & intake.restart & any_valid(state)
         & !(state.restarting & state.passed != RESTART_SPAN - 1);
end;

function grant_open(): boolean;
begin
  return head(state) & !(WALK_CLAIM & walk.phase = FIRST) & !restart_hold() & intake.op != SKIP;
end;

-- lower sources step first, so a due step may wait any number of cycles
function step_open(): boolean;
begin
  return stepping() & (!STEP_WAITS | intake.op = NO_OP);
end;

-- a second restart with frames held stays in the intake register while the walk is busy
function intake_stays(grant: boolean; step: boolean): boolean;
var base: state_t; view: state_t;
begin
  if !WALK_WAIT | walk.phase = IDLE | intake.op != ARRIVAL | !intake.restart then
    return false;
  end;
  base := state;
  if grant | step then
    release(base);
  end;
  view := base;
  if grant & !GRANT_FIRST then
    view := state;
  end;
  return !view.restarting & any_valid(base);
end;

startstate
begin
  reference.unsync := true;
  reference.resync := false;
  reference.restarting := false;
  undefine reference.passed;
  undefine reference.expected;
  for k: slot_t do
    reference.valid[k] := false;
  end;
  clear_overrun(reference);
  undefine reference_slot;

  state := reference;
  expired := false;
  intake.op := NO_OP;
  undefine intake.seq;
  undefine intake.restart;
  address.valid := false;
  undefine address.own;
  undefine address.own_seq;
  undefine address.seq;
  write_stage.valid := false;
  undefine write_stage.slot;
  undefine write_stage.entry;
  undefine slot_macro;
  walk.phase := IDLE;
  undefine walk.row;
  for k: slot_t do
    walk.pending[k] := false;
  end;
  undefine walk.seq;
end;

-- one clock cycle, with the op loaded into the intake register (an arrival, a due skip or nothing),
-- a release or a step of the source, its timer running out and the end of the walk's drops
ruleset op: 0..SKIP_DUE; restart: boolean; grant: boolean; step: boolean; expire: boolean;
        drained: boolean do
  rule "cycle"
    (op < SEQS | !restart)
    & (op != SKIP_DUE | (intake.op = NO_OP & jump_due()))
    & (op = NOTHING | !intake_stays(grant, step))
    & (!grant | grant_open())
    & (!step | step_open())
    & (!expire | (waiting(state) & !expired))
    & (!drained | walk.phase = DRAIN)
  ==>
  var
    next: state_t;
    base: state_t;
    view: state_t;
    own: boolean;
    walk_busy: boolean;
    restart_case: boolean;
    walk_case: boolean;
    stays: boolean;
    restart_timer: boolean;
    c: case_t;
    reference_case: case_t;
    number: seq_t;
    row: row_t;
    address_next: address_t;
    written: write_t;
  begin
    own := grant & intake.op = ARRIVAL;
    walk_busy := walk.phase != IDLE;

    -- slot read for last cycle's grant
    if address.valid then
      assert walk.phase != FIRST & walk.phase != SECOND
        "release and walk read the slots in one cycle";
      if OWN_NUMBER & address.own then
        number := address.own_seq;
      else
        number := (state.expected + SEQS - 1) % SEQS;
      end;
      assert number = address.seq "release of the wrong number";
      if isundefined(slot_macro[number % WINDOW].seq) then
        error "release reads a slot with no frame";
      end;
      assert slot_macro[number % WINDOW].seq = number & !slot_macro[number % WINDOW].dropped
        "release reads another frame";
    end;

    -- walk reads, one row a cycle
    if walk.phase = FIRST | walk.phase = SECOND then
      row := walk.row;
      if walk.phase = SECOND then
        row := 1 - walk.row;
      end;
      for k: slot_t do
        if walk.pending[k] & row_of(k) = row then
          if isundefined(slot_macro[k].seq) then
            error "walk reads a slot with no frame";
          end;
          assert slot_macro[k].seq = walk.seq[k] & slot_macro[k].dropped
            "walk reads another frame";
          walk.pending[k] := false;
          undefine walk.seq[k];
        end;
      end;
    end;
    switch walk.phase
    case FIRST:
      walk.phase := SECOND;
    case SECOND:
      walk.phase := CAPTURE;
      undefine walk.row;
    case CAPTURE:
      walk.phase := DRAIN;
    case DRAIN:
      if drained then
        walk.phase := IDLE;
      end;
    else
    end;

    -- slot write, a cycle after classification
    if write_stage.valid then
      slot_macro[write_stage.slot] := write_stage.entry;
    end;

    -- release
    next := state;
    address_next.valid := false;
    undefine address_next.own;
    undefine address_next.own_seq;
    undefine address_next.seq;
    if grant then
      assert head(reference) "release without a held head frame";
      address_next.valid := true;
      address_next.own := own;
      if own then
        address_next.own_seq := state.expected;
      end;
      address_next.seq := reference.expected;
      undefine reference_slot[reference.expected % WINDOW];
      release(reference);
      release(next);
    end;

    -- step past the empty head
    if step then
      if !STEP_SILENT then
        assert head(reference) "release without a held head frame";
      end;
      release(next);
    end;

    -- op in the intake register
    written.valid := false;
    undefine written.slot;
    undefine written.entry;
    restart_timer := false;
    stays := false;
    switch intake.op
    case SKIP:
      restart_timer := true;
      if jump_ready(state) then
        assert jump_ready(reference) "skip while the reference does not wait";
        jump(reference, true);
        jump(next, SKIP_SPAN);
      end;

    case ARRIVAL:
      base := next;
      view := base;
      if own & !GRANT_FIRST then
        view := state;
      end;
      restart_case := intake.restart & !view.restarting;
      walk_case := restart_case & any_valid(base);
      stays := WALK_WAIT & walk_case & walk_busy;
      if restart_case then
        restart_timer := true;
      end;

      if !stays then
        -- the walk takes the held entries before any later write can reach them
        if walk_case then
          if walk_busy then
            error "restart walk started while busy";
          end;
          walk.phase := FIRST;
          walk.row := row_of(intake.seq % WINDOW);
          if !WALK_ORDER then
            walk.row := 1 - walk.row;
          end;
          for k: slot_t do
            walk.pending[k] := base.valid[k];
            if base.valid[k] then
              assert reference.valid[k] "walk drops a slot the rules do not hold";
              walk.seq[k] := reference_slot[k];
              slot_macro[k].dropped := true;
            end;
          end;
        end;

        if intake.restart & !reference.restarting then
          restart_state(reference);
          undefine reference_slot;
        end;
        reference_case := classify(reference, intake.seq);
        apply_case(reference, intake.seq, reference_case);
        if reference_case = STORE | reference_case = SYNC then
          reference_slot[intake.seq % WINDOW] := intake.seq;
        end;

        if restart_case then
          restart_state(base);
          view := base;
        end;
        c := classify(view, intake.seq);
        assert same_case(c, reference_case) "arrival classified against the wrong state";
        apply_case(base, intake.seq, c);
        next := base;
        if c = STORE | c = SYNC then
          written.valid := true;
          written.slot := intake.seq % WINDOW;
          written.entry.seq := intake.seq;
          written.entry.dropped := false;
        end;
      end;

    else
    end;

    -- the rules step after the op of the cycle, so an arrival of the number that the step would
    -- pass over is stored at the head first
    if step then
      assert !head(reference) & any_valid(reference) "step while the reference does not wait";
      release(reference);
    end;

    -- timer, from registered state
    expired := waiting(state) & !restart_timer & (expired | expire);

    state := next;
    address := address_next;
    write_stage := written;

    -- intake register
    if !stays then
      if op = NOTHING then
        intake.op := NO_OP;
        undefine intake.seq;
        undefine intake.restart;
      elsif op = SKIP_DUE then
        intake.op := SKIP;
        undefine intake.seq;
        undefine intake.restart;
      else
        intake.op := ARRIVAL;
        intake.seq := op;
        intake.restart := restart;
      end;
    end;

    -- Forget the entries that no held frame, release or walk still needs, so that a read of a
    -- stale entry fails.
    for k: slot_t do
      if !reference.valid[k] & !walk.pending[k]
         & !(address.valid & address.seq % WINDOW = k) then
        undefine slot_macro[k];
      end;
    end;

    assert same(state, reference) "pipeline state differs from the rules";
  end;
end;

invariant "held slots hold their frame"
  forall k: slot_t do
    !reference.valid[k]
    | (write_stage.valid & write_stage.slot = k
       & write_stage.entry.seq = reference_slot[k] & !write_stage.entry.dropped)
    | (!(write_stage.valid & write_stage.slot = k) & !isundefined(slot_macro[k].seq)
       & slot_macro[k].seq = reference_slot[k] & !slot_macro[k].dropped)
  end;
