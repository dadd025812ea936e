const
  WINDOW: 2;
  SEQS: 8;
  HALF: 4;
  FAR: 2;
  RESYNC_LIMIT: 6;
  RESTART_SPAN: 4;

  -- most cycles in a row that the walk, with one source, finds the read port taken
  WALK_WAIT_LIMIT: 3;

  -- rule parameter value past the numbers
  NOTHING: SEQS;

  -- protections, cleared one at a time by model-fault
  GRANT_FIRST: true;
  OWN_NUMBER: true;
  STEP_SILENT: true;
  STEP_HEAD: true;
  STEP_FLAG: true;
  SKIP_ARRIVAL: true;
  SKIP_SPAN: true;
  SKIP_RESTART: true;
  RESTART_HOLD: true;
  SLOT_HOLD: true;
  FORCED_READ: true;
  ROW_TAKEN: true;
  WALK_CLAIM: true;
  STALE_MARK: true;
  STALE_READ: true;
  STALE_FORCED: true;
  DUE_LATCH: true;
  COUNT_ONCE: true;
  COUNT_OTHER: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  row_t: 0..1;
  span_t: 0..RESTART_SPAN-1;
  skip_span_t: 0..HALF;
  walk_wait_t: 0..WALK_WAIT_LIMIT;
  case_t: enum { STORE, SYNC, DUPLICATE, OVERRUN, LATE };
  phase_t: enum { IDLE, CAPTURE, DRAIN };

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

  -- The ghost bit marks an entry that a restart dropped, until it is read. A dropped entry keeps
  -- no number, which no check needs and which would multiply the states.
  entry_t: record
    seq: seq_t;
    dropped: boolean;
  end;

  intake_t: record
    valid: boolean;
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
    forced: boolean;
    slot: slot_t;
    seq: seq_t;
  end;

  slot_set_t: array [slot_t] of boolean;

var
  -- architectural state, one event at a time
  reference: state_t;
  reference_slot: array [slot_t] of seq_t;

  -- the rules have skipped a source with nothing held at its timeout, and the pipeline has still
  -- to take that skip, or to count the numbers that it passed
  skip_owed: boolean;
  count_owed: skip_span_t;

  -- pipeline, with the bit kept beside the newest overrun that tells whether a skip past it ends
  -- the restart span
  state: state_t;
  skip_done: boolean;
  expired: boolean;
  counted: boolean;
  intake: intake_t;
  address: address_t;
  write_stage: write_t;
  slot_macro: array [slot_t] of entry_t;

  -- slots that a restart dropped and no read has taken yet
  stale: slot_set_t;
  phase: phase_t;
  claim: boolean;

  -- ghost count of the cycles in a row that the walk wants the read port and finds it taken
  walk_waited: walk_wait_t;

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
procedure jump(var s: state_t);
var target: seq_t;
begin
  target := (s.newest_overrun + 1) % SEQS;
  advance(s, target, distance(s.expected, target));
  clear_overrun(s);
end;

-- The pipeline's skip ends a restart by the bit kept with the newest overrun, and its count of
-- passed numbers wraps as the register does.
procedure pipeline_jump(var s: state_t);
var target: seq_t;
begin
  target := (s.newest_overrun + 1) % SEQS;
  assert distance(s.expected, target) != 0 & distance(s.expected, target) <= HALF
    "skip passes no number or more than half the numbers";
  if !SKIP_SPAN then
    advance(s, target, 1);
  else
    if s.restarting then
      if skip_done then
        s.restarting := false;
        undefine s.passed;
      else
        s.passed := (s.passed + distance(s.expected, target)) % RESTART_SPAN;
      end;
    end;
    s.expected := target;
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

-- the rules step past the empty head
procedure step_rules();
begin
  if !STEP_SILENT then
    assert head(reference) "release without a held head frame";
  end;
  assert !head(reference) & any_valid(reference) "step while the rules do not wait";
  release(reference);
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

-- the count leaves the source under classification to its classification
function count_wanted(): boolean;
begin
  return jump_due() & !counted & !(COUNT_OTHER & intake.valid);
end;

function walk_wanted(): boolean;
begin
  return phase = IDLE & exists k: slot_t do stale[k] end;
end;

function read_free(): boolean;
begin
  return !address.valid & !(write_stage.valid & write_stage.forced);
end;

function walk_row(): row_t;
begin
  if exists k: slot_t do stale[k] & row_of(k) = 0 end then
    return 0;
  end;
  return 1;
end;

-- the slots of the row that the walk reads in this cycle are the walk's
function stale_hit(k: slot_t): boolean;
begin
  return stale[k]
         & !(ROW_TAKEN & walk_wanted() & read_free() & row_of(k) = walk_row());
end;

function restart_hold(): boolean;
begin
  return RESTART_HOLD & intake.valid & intake.restart & any_valid(state)
         & !(state.restarting & state.passed != RESTART_SPAN - 1);
end;

function slot_hold(): boolean;
begin
  return SLOT_HOLD & intake.valid & stale_hit(intake.seq % WINDOW);
end;

function grant_open(): boolean;
begin
  return head(state) & !claim & !restart_hold() & !slot_hold();
end;

-- The restart state that the arrival in the intake register is classified against leaves out
-- the source's own step, which a flagged arrival takes only while the source stays restarting.
function restart_seen(grant: boolean): boolean;
var base: state_t;
begin
  base := state;
  if grant & GRANT_FIRST then
    release(base);
  elsif SKIP_ARRIVAL & SKIP_RESTART & jump_due() then
    pipeline_jump(base);
  end;
  return base.restarting;
end;

-- numbers that a skip with nothing held passed, as SKIP_COUNT takes them
procedure count_skip(s: state_t);
var span: seq_t;
begin
  span := distance(s.expected, (s.newest_overrun + 1) % SEQS);
  assert span != 0 & span <= HALF "count passes no number or more than half the numbers";
  assert count_owed != 0 "skip counted twice";
  assert count_owed = span "skip counted with the wrong span";
  count_owed := 0;
end;

function owed(k: slot_t): boolean;
begin
  return !isundefined(slot_macro[k].dropped) & slot_macro[k].dropped;
end;

function read_out(k: slot_t): boolean;
begin
  return write_stage.valid & write_stage.forced & write_stage.slot = k;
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
  skip_owed := false;
  count_owed := 0;

  state := reference;
  undefine skip_done;
  expired := false;
  counted := false;
  intake.valid := false;
  undefine intake.seq;
  undefine intake.restart;
  address.valid := false;
  undefine address.own;
  undefine address.own_seq;
  undefine address.seq;
  write_stage.valid := false;
  undefine write_stage.forced;
  undefine write_stage.slot;
  undefine write_stage.seq;
  undefine slot_macro;
  for k: slot_t do
    stale[k] := false;
  end;
  phase := IDLE;
  claim := false;
  walk_waited := 0;
end;

-- One clock cycle. The intake register is loaded with an arrival or nothing, beside a release of
-- the source, the timer running out, the end of the walk's drops and a cycle that is not the
-- source's turn at the count of skips. Only numbers below the restart span carry the flag, as from
-- the sender. A timeout written above the timer's count can take due back only where due is not
-- latched.
ruleset op: 0..NOTHING; flag: boolean; grant: boolean; expire: boolean; drained: boolean;
        off_turn: boolean; rewrite: boolean do
  rule "cycle"
    (op < RESTART_SPAN | !flag)
    & (!drained | phase = DRAIN)
    & (!expire | (waiting(state) & !expired))
    & (!grant | grant_open())
    & (!off_turn | count_wanted())
    & (!rewrite | (!DUE_LATCH & expired))
  ==>
  var
    next: state_t;
    base: state_t;
    view: state_t;
    held: slot_set_t;
    marked: slot_set_t;
    cleared: slot_set_t;
    forced: boolean;
    free: boolean;
    wanted: boolean;
    walk_read: boolean;
    hit: boolean;
    step: boolean;
    own_step: boolean;
    jump_now: boolean;
    count_now: boolean;
    head_first: boolean;
    restart_case: boolean;
    walk_case: boolean;
    stored: boolean;
    own_hit: boolean;
    restart_timer: boolean;
    c: case_t;
    reference_case: case_t;
    number: seq_t;
    span: seq_t;
    slot: slot_t;
    row: row_t;
    address_next: address_t;
    written: write_t;
  begin
    -- read port at the edge that ends this cycle
    forced := write_stage.valid & write_stage.forced;
    free := read_free();
    wanted := walk_wanted();
    walk_read := wanted & free;
    hit := intake.valid & stale_hit(intake.seq % WINDOW);
    for k: slot_t do
      marked[k] := false;
      cleared[k] := false;
    end;
    if forced & address.valid then
      error "read-out under a write meets a release on the read port";
    end;

    -- slot read for last cycle's grant
    if address.valid then
      if OWN_NUMBER & address.own then
        number := address.own_seq;
      else
        number := (state.expected + SEQS - 1) % SEQS;
      end;
      assert number = address.seq "release of the wrong number";
      slot := number % WINDOW;
      if isundefined(slot_macro[slot].dropped) then
        error "release reads a slot with no frame";
      end;
      assert !slot_macro[slot].dropped & !isundefined(slot_macro[slot].seq)
             & slot_macro[slot].seq = number "release reads another frame";
    end;

    -- read-out of a dropped entry, which the regfile returns at the edge of the new write
    if forced then
      slot := write_stage.slot;
      if isundefined(slot_macro[slot].dropped) then
        error "read-out of a slot with no entry";
      end;
      assert slot_macro[slot].dropped "read-out of an entry that is not owed a read";
      slot_macro[slot].dropped := false;
    end;

    -- walk reads one row of stale slots
    if walk_read then
      row := walk_row();
      for k: slot_t do
        if stale[k] & row_of(k) = row then
          if isundefined(slot_macro[k].dropped) then
            error "walk reads a slot with no entry";
          end;
          assert slot_macro[k].dropped "walk reads an entry that is not owed a read";
          slot_macro[k].dropped := false;
          cleared[k] := STALE_READ;
        end;
      end;
    end;
    switch phase
    case CAPTURE:
      phase := DRAIN;
    case DRAIN:
      if drained then
        phase := IDLE;
      end;
    else
    end;
    if walk_read then
      phase := CAPTURE;
    end;
    -- a walk that finds the port taken claims it, and no grant is made in the next cycle
    claim := WALK_CLAIM & wanted & !free;
    if wanted & !free then
      assert walk_waited < WALK_WAIT_LIMIT "walk kept off the read port";
      walk_waited := walk_waited + 1;
    else
      walk_waited := 0;
    end;

    -- slot write, a cycle after classification
    if write_stage.valid then
      slot := write_stage.slot;
      if !isundefined(slot_macro[slot].dropped) & slot_macro[slot].dropped then
        error "dropped entry overwritten before its read";
      end;
      slot_macro[slot].seq := write_stage.seq;
      slot_macro[slot].dropped := false;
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
      address_next.own := intake.valid;
      if intake.valid then
        address_next.own_seq := state.expected;
      end;
      address_next.seq := reference.expected;
      undefine reference_slot[reference.expected % WINDOW];
      release(reference);
      release(next);
    end;

    -- step beside the arrival
    step := stepping() & !intake.valid;
    if step then
      step_rules();
      release(next);
    end;

    -- count of a due skip with nothing held, at the source's turn
    count_now := count_wanted() & !off_turn;
    if count_now then
      count_skip(state);
    end;

    -- arrival in the intake register
    written.valid := false;
    undefine written.forced;
    undefine written.slot;
    undefine written.seq;
    restart_timer := false;
    if intake.valid then
      slot := intake.seq % WINDOW;
      jump_now := SKIP_ARRIVAL & jump_due();
      own_step := stepping() & (!STEP_HEAD | intake.seq != state.expected)
                  & (!STEP_FLAG | !intake.restart
                     | (state.restarting & state.passed != RESTART_SPAN - 1));
      base := next;
      if own_step then
        release(base);
      end;
      if jump_now then
        if !(COUNT_ONCE & counted) then
          count_skip(state);
        end;
        assert count_owed = 0 "skip taken without its count";
        pipeline_jump(base);
      end;
      restart_case := intake.restart & !restart_seen(grant);
      walk_case := restart_case & any_valid(base);
      held := base.valid;
      if restart_case | jump_now then
        restart_timer := true;
      end;

      -- the rules took the skip at the timeout, and step before the arrival unless it is the
      -- number that the step would pass over
      if jump_now then
        assert skip_owed "skip without a timeout";
        skip_owed := false;
      end;
      head_first := own_step & !reference.unsync & intake.seq = reference.expected;
      if own_step & !head_first then
        step_rules();
      end;
      if intake.restart & !reference.restarting then
        restart_state(reference);
        undefine reference_slot;
      end;
      reference_case := classify(reference, intake.seq);
      apply_case(reference, intake.seq, reference_case);
      if reference_case = STORE | reference_case = SYNC then
        reference_slot[slot] := intake.seq;
      end;
      if head_first then
        step_rules();
      end;

      view := base;
      if grant & !GRANT_FIRST then
        view := state;
      end;
      if restart_case then
        restart_state(base);
        view := base;
      end;
      c := classify(view, intake.seq);
      assert same_case(c, reference_case) "arrival classified against the wrong state";
      apply_case(base, intake.seq, c);
      next := base;
      stored := c = STORE | c = SYNC;

      -- whether a later skip past this overrun ends the restart span
      if c = OVERRUN & base.newest_overrun = intake.seq then
        if restart_case then
          skip_done := intake.seq >= RESTART_SPAN - 1;
        elsif state.restarting then
          skip_done := state.passed + distance(state.expected, intake.seq) + 1 >= RESTART_SPAN;
        else
          undefine skip_done;
        end;
      end;

      -- Held entries stay in their slots. The one under the flagged frame's own write is read
      -- out by it, and the rest are marked stale for the walk.
      own_hit := restart_case & state.valid[slot];
      if walk_case then
        for k: slot_t do
          if held[k] then
            if isundefined(slot_macro[k].seq) then
              error "restart drops a slot with no entry";
            end;
            slot_macro[k].dropped := true;
            undefine slot_macro[k].seq;
            if !(stored & k = slot) then
              assert !stale[k] "restart marks a slot that is already stale";
              marked[k] := STALE_MARK;
            end;
          end;
        end;
      end;

      if stored then
        written.valid := true;
        written.forced := FORCED_READ & (hit | own_hit);
        written.slot := slot;
        written.seq := intake.seq;
        if written.forced & STALE_FORCED then
          cleared[slot] := true;
        end;
      end;
    end;

    -- stale bits at the edge
    for k: slot_t do
      stale[k] := (stale[k] & !cleared[k]) | marked[k];
    end;

    -- due, latched until the source leaves the wait
    expired := waiting(state) & !restart_timer & (expire | (expired & !rewrite));
    if intake.valid then
      counted := false;
    elsif count_now then
      counted := true;
    end;

    state := next;
    address := address_next;
    write_stage := written;
    if !state.overrun_seen then
      undefine skip_done;
    end;

    -- intake register
    if op = NOTHING then
      intake.valid := false;
      undefine intake.seq;
      undefine intake.restart;
    else
      intake.valid := true;
      intake.seq := op;
      intake.restart := flag;
    end;

    -- the rules skip a source with nothing held at its timeout
    if expired & jump_ready(state) & !skip_owed then
      assert jump_ready(reference) "skip while the rules do not wait";
      assert count_owed = 0 "skip left uncounted";
      span := distance(reference.expected, (reference.newest_overrun + 1) % SEQS);
      assert span <= HALF "skip passes more than half the numbers";
      jump(reference);
      skip_owed := true;
      count_owed := span;
    end;

    -- Forget the entries that no held frame, release or owed read still needs, so that a read of
    -- a stale entry fails.
    for k: slot_t do
      if !reference.valid[k] & !owed(k) & !(address.valid & address.seq % WINDOW = k) then
        undefine slot_macro[k];
      end;
    end;

    view := state;
    if skip_owed then
      assert jump_due() "due skip lost";
      pipeline_jump(view);
    end;
    assert same(view, reference) "pipeline state differs from the rules";
  end;
end;

invariant "held slots hold their frame"
  forall k: slot_t do
    !reference.valid[k]
    | (write_stage.valid & write_stage.slot = k & write_stage.seq = reference_slot[k])
    | (!(write_stage.valid & write_stage.slot = k) & !isundefined(slot_macro[k].seq)
       & !slot_macro[k].dropped & slot_macro[k].seq = reference_slot[k])
  end;

-- a stale bit or a read-out under a write, never both
invariant "every dropped entry is owed one read"
  forall k: slot_t do
    (owed(k) = (stale[k] | read_out(k))) & !(stale[k] & read_out(k))
  end;

invariant "counted only while due"
  !counted | jump_due();

liveness "every dropped entry is read"
  forall k: slot_t do
    !owed(k)
  end;
