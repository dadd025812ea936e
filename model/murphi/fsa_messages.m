const
  SOURCES: 1;
  PLANES: 4;
  WINDOW: 2;
  SEQS: 8;
  HALF: 4;
  RESYNC_DISTANCE: 2;
  RESYNC_LATE_LIMIT: 5;
  RESTART_SPAN: 4;
  BANK_PAGES: 3;
  SHORT_PAGES: 1;
  QUEUE_DEPTH: 1;
  OUTSTANDING: 3;
  OTHER_FRAMES: 2;

  -- cleared one at a time by model-fault
  SYNC_RESTARTS: true;
  LATE_FLAGS_LOST: true;
  RESYNC_GUARD: true;

type
  source_t: 0..SOURCES-1;
  plane_t: scalarset(PLANES);
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  depth_t: 0..QUEUE_DEPTH;
  entry_t: 0..QUEUE_DEPTH-1;
  pages_t: 1..2;
  credit_t: 0..BANK_PAGES;
  span_t: 0..RESTART_SPAN-1;

  -- other frames stand for every other source, epoch and overtaken are ghost fields
  frame_t: record
    other: boolean;
    src: source_t;
    seq: seq_t;
    restart: boolean;
    pages: pages_t;
    epoch: boolean;
    overtaken: boolean;
  end;

  plane_queue_t: record
    count: depth_t;
    entry: array [entry_t] of frame_t;
  end;

  slot_entry_t: record
    valid: boolean;
    frame: frame_t;
    plane: plane_t;
  end;

  sender_t: record
    next: seq_t;
    first_pass: boolean;
    epoch: boolean;
  end;

  window_t: record
    unsync: boolean;
    resync: boolean;
    restarting: boolean;
    passed: span_t;
    expected: seq_t;
    overrun_seen: boolean;
    newest_overrun: seq_t;
    slot: array [slot_t] of slot_entry_t;

    -- ghost: the sender pass of the last restart or synchronization, and its span ended
    pass_epoch: boolean;
    span_ended: boolean;
  end;

var
  sender: array [source_t] of sender_t;
  fabric: array [plane_t] of plane_queue_t;
  credits: array [plane_t] of credit_t;
  used: array [plane_t] of credit_t;
  window: array [source_t] of window_t;
  receiver_reset: boolean;
  other_pages: array [plane_t] of credit_t;
  abandoned: array [plane_t] of boolean;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function outstanding(s: source_t): 0..PLANES*QUEUE_DEPTH+WINDOW;
var n: 0..PLANES*QUEUE_DEPTH+WINDOW;
begin
  n := 0;
  for p: plane_t do
    for i: entry_t do
      if i < fabric[p].count & !fabric[p].entry[i].other & fabric[p].entry[i].src = s then
        n := n + 1;
      end;
    end;
  end;
  for k: slot_t do
    if window[s].slot[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_pages(p: plane_t): 0..SOURCES*WINDOW*2;
var n: 0..SOURCES*WINDOW*2;
begin
  n := 0;
  for s: source_t do
    for k: slot_t do
      if window[s].slot[k].valid & window[s].slot[k].plane = p then
        n := n + window[s].slot[k].frame.pages;
      end;
    end;
  end;
  return n;
end;

-- no frame in flight is half the number space older than the next one
function spread_ok(s: source_t): boolean;
begin
  return (forall p: plane_t do forall i: entry_t do
            !(i < fabric[p].count & !fabric[p].entry[i].other & fabric[p].entry[i].src = s)
            | distance(fabric[p].entry[i].seq, sender[s].next) < HALF end end)
       & (forall k: slot_t do
            !window[s].slot[k].valid
            | window[s].slot[k].frame.epoch != sender[s].epoch
            | distance(window[s].slot[k].frame.seq, sender[s].next) < HALF end);
end;

function others(): 0..PLANES*QUEUE_DEPTH+PLANES;
var n: 0..PLANES*QUEUE_DEPTH+PLANES;
begin
  n := 0;
  for p: plane_t do
    for i: entry_t do
      if i < fabric[p].count & fabric[p].entry[i].other then
        n := n + 1;
      end;
    end;
    if other_pages[p] > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a flagged frame of a pass whose restart span has ended would be taken as a new
-- restart, a limit of the one-bit flag, so it is lost in its plane instead
function late_flag(p: plane_t): boolean;
var f: frame_t;
begin
  if fabric[p].count = 0 | fabric[p].entry[0].other then
    return false;
  end;
  f := fabric[p].entry[0];
  return LATE_FLAGS_LOST & f.restart & !window[f.src].restarting & window[f.src].span_ended
         & f.epoch = window[f.src].pass_epoch;
end;

function can_enter(p: plane_t): boolean;
begin
  return fabric[p].count > 0 & credits[p] >= fabric[p].entry[0].pages & !late_flag(p);
end;

function in_fabric(s: source_t; n: seq_t; e: boolean): boolean;
begin
  return exists p: plane_t do exists i: entry_t do
    i < fabric[p].count & !fabric[p].entry[i].other & fabric[p].entry[i].src = s
      & fabric[p].entry[i].seq = n & fabric[p].entry[i].epoch = e
  end end;
end;

procedure free_pages(p: plane_t; pages: pages_t);
begin
  assert used[p] >= pages "pages returned twice";
  used[p] := used[p] - pages;
  credits[p] := credits[p] + pages;
end;

procedure pop_plane(p: plane_t);
begin
  for i: entry_t do
    if i + 1 < fabric[p].count then
      fabric[p].entry[i] := fabric[p].entry[i + 1];
    end;
  end;
  fabric[p].count := fabric[p].count - 1;
  undefine fabric[p].entry[fabric[p].count];
end;

procedure clear_slot(s: source_t; k: slot_t);
begin
  window[s].slot[k].valid := false;
  undefine window[s].slot[k].frame;
  undefine window[s].slot[k].plane;
end;

procedure clear_overrun(s: source_t);
begin
  window[s].overrun_seen := false;
  undefine window[s].newest_overrun;
end;

-- every number released or skipped counts toward the restart span
procedure advance(s: source_t; target: seq_t);
var n: 0..SEQS+RESTART_SPAN;
begin
  if window[s].restarting then
    n := window[s].passed + distance(window[s].expected, target);
    if n >= RESTART_SPAN then
      window[s].restarting := false;
      undefine window[s].passed;
      window[s].span_ended := true;
    else
      window[s].passed := n;
    end;
  end;
  window[s].expected := target;
end;

procedure start_span(s: source_t; e: boolean);
begin
  window[s].restarting := true;
  window[s].passed := 0;
  window[s].pass_epoch := e;
  window[s].span_ended := false;
end;

procedure store(f: frame_t; p: plane_t);
var k: slot_t;
begin
  k := f.seq % WINDOW;
  if window[f.src].slot[k].valid then
    free_pages(p, f.pages);
  else
    window[f.src].slot[k].valid := true;
    window[f.src].slot[k].frame := f;
    window[f.src].slot[k].plane := p;
  end;
end;

-- after a far overrun, a late arrival into an empty window synchronizes the source again, unless
-- it lies within the spread of frames in flight behind the expected number
procedure synchronize(f: frame_t; p: plane_t);
var s: source_t;
begin
  s := f.src;
  window[s].expected := f.seq;
  window[s].unsync := false;
  window[s].resync := false;
  clear_overrun(s);
  if SYNC_RESTARTS then
    start_span(s, f.epoch);
  end;
  store(f, p);
end;

procedure classify(f: frame_t; p: plane_t);
var s: source_t; d: seq_t;
begin
  s := f.src;

  if f.restart & !window[s].restarting then
    for k: slot_t do
      if window[s].slot[k].valid then
        free_pages(window[s].slot[k].plane, window[s].slot[k].frame.pages);
        clear_slot(s, k);
      end;
    end;
    window[s].expected := 0;
    start_span(s, f.epoch);
    window[s].unsync := false;
    window[s].resync := false;
    clear_overrun(s);
  end;

  if window[s].unsync then
    synchronize(f, p);
  else
    d := distance(window[s].expected, f.seq);
    if d < WINDOW then
      if !window[s].slot[f.seq % WINDOW].valid then
        window[s].resync := false;
      end;
      store(f, p);
    elsif window[s].resync & (!RESYNC_GUARD | (d >= HALF & d < RESYNC_LATE_LIMIT))
          & !(exists k: slot_t do window[s].slot[k].valid end) then
      synchronize(f, p);
    elsif d < HALF then
      free_pages(p, f.pages);
      if !window[s].overrun_seen
         | d > distance(window[s].expected, window[s].newest_overrun) then
        window[s].newest_overrun := f.seq;
      end;
      window[s].overrun_seen := true;
      if d >= RESYNC_DISTANCE then
        window[s].resync := true;
      end;
    else
      free_pages(p, f.pages);
    end;
  end;
end;

startstate
begin
  for s: source_t do
    sender[s].next := 0;
    sender[s].first_pass := true;
    sender[s].epoch := false;
    window[s].unsync := true;
    window[s].resync := false;
    window[s].restarting := false;
    undefine window[s].passed;
    undefine window[s].expected;
    undefine window[s].pass_epoch;
    window[s].span_ended := false;
    clear_overrun(s);
    for k: slot_t do
      clear_slot(s, k);
    end;
  end;
  for p: plane_t do
    fabric[p].count := 0;
    undefine fabric[p].entry;
    credits[p] := BANK_PAGES;
    used[p] := 0;
    other_pages[p] := 0;
  end;
  receiver_reset := false;
  undefine abandoned;
end;

-- sender

ruleset s: source_t; p: plane_t; pages: SHORT_PAGES..2 do
  rule "send"
    !receiver_reset & fabric[p].count < QUEUE_DEPTH & outstanding(s) < OUTSTANDING
    & spread_ok(s)
  ==>
  var f: frame_t;
  begin
    f.other := false;
    f.src := s;
    f.seq := sender[s].next;
    f.restart := sender[s].first_pass & sender[s].next < RESTART_SPAN;
    f.pages := pages;
    f.epoch := sender[s].epoch;
    f.overtaken := false;
    fabric[p].entry[fabric[p].count] := f;
    fabric[p].count := fabric[p].count + 1;
    sender[s].next := (sender[s].next + 1) % SEQS;
    if sender[s].next = 0 then
      sender[s].first_pass := false;
    end;
  end;
end;

ruleset p: plane_t do
  rule "send other"
    !receiver_reset & fabric[p].count < QUEUE_DEPTH & others() < OTHER_FRAMES
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.other := true;
    f.pages := 2;
    fabric[p].entry[fabric[p].count] := f;
    fabric[p].count := fabric[p].count + 1;
  end;
end;

ruleset p: plane_t do
  rule "release other"
    !receiver_reset & other_pages[p] > 0
  ==>
  begin
    other_pages[p] := other_pages[p] - 2;
    used[p] := used[p] - 2;
    credits[p] := credits[p] + 2;
  end;
end;

-- the old numbering is drained first, because at 3 bits it would alias the new,
-- and a second reset waits until the receiver has left the first one
ruleset s: source_t do
  rule "sender reset"
    !receiver_reset & !window[s].restarting
    & !(exists p: plane_t do exists i: entry_t do
          i < fabric[p].count & !fabric[p].entry[i].other & fabric[p].entry[i].src = s end end)
  ==>
  begin
    sender[s].next := 0;
    sender[s].first_pass := true;
    sender[s].epoch := !sender[s].epoch;
    window[s].span_ended := false;
  end;
end;

-- link and bank

ruleset p: plane_t do
  rule "arrival"
    !receiver_reset & can_enter(p)
  ==>
  var f: frame_t;
  begin
    f := fabric[p].entry[0];
    pop_plane(p);
    credits[p] := credits[p] - f.pages;
    if used[p] + f.pages > BANK_PAGES then
      error "frame sent without free pages";
    end;
    used[p] := used[p] + f.pages;
    if f.other then
      other_pages[p] := other_pages[p] + f.pages;
    else
      classify(f, p);
    end;
  end;
end;

-- receiver

ruleset s: source_t do
  rule "release"
    !receiver_reset & !window[s].unsync
    & window[s].slot[window[s].expected % WINDOW].valid
  ==>
  var k: slot_t; f: frame_t;
  begin
    k := window[s].expected % WINDOW;
    f := window[s].slot[k].frame;
    assert f.seq = window[s].expected "head slot holds another number";
    assert !f.overtaken "frame released after a later one";

    -- every older frame still in flight is now out of order
    for p: plane_t do
      for i: entry_t do
        if i < fabric[p].count & !fabric[p].entry[i].other & fabric[p].entry[i].src = s
           & fabric[p].entry[i].epoch = f.epoch
           & distance(f.seq, fabric[p].entry[i].seq) >= HALF then
          fabric[p].entry[i].overtaken := true;
        end;
      end;
    end;

    free_pages(window[s].slot[k].plane, f.pages);
    clear_slot(s, k);
    advance(s, (window[s].expected + 1) % SEQS);
    clear_overrun(s);
  end;
end;

-- the timeout is longer than any transit, so it fires only when no frame can enter
ruleset s: source_t do
  rule "timeout"
    !receiver_reset & !window[s].unsync
    & !window[s].slot[window[s].expected % WINDOW].valid
    & (window[s].overrun_seen
       | exists k: slot_t do window[s].slot[k].valid end)
    & !(exists p: plane_t do can_enter(p) | late_flag(p) end)
  ==>
  var target: seq_t; best: seq_t; held: boolean; n: seq_t; full: boolean;
  begin
    held := false;
    best := 0;
    for k: slot_t do
      if window[s].slot[k].valid then
        n := distance(window[s].expected, window[s].slot[k].frame.seq);
        if !held | n < best then
          best := n;
          held := true;
        end;
      end;
    end;
    if held then
      target := (window[s].expected + best) % SEQS;
    else
      target := (window[s].newest_overrun + 1) % SEQS;
    end;

    -- a skipped number is lost, or waits behind a full bank
    full := exists p: plane_t do fabric[p].count > 0 end;
    n := window[s].expected;
    while n != target do
      assert !window[s].slot[n % WINDOW].valid
             | window[s].slot[n % WINDOW].frame.seq != n "skip passes a held frame";
      assert full | !in_fabric(s, n, sender[s].epoch) "skip while nothing was lost";
      n := (n + 1) % SEQS;
    end;

    advance(s, target);
    clear_overrun(s);
  end;
end;

-- receiver reset

rule "receiver reset"
  !receiver_reset
==>
begin
  receiver_reset := true;
  for s: source_t do
    window[s].unsync := true;
    window[s].resync := false;
    window[s].restarting := false;
    undefine window[s].passed;
    undefine window[s].expected;
    undefine window[s].pass_epoch;
    window[s].span_ended := false;
    clear_overrun(s);
    for k: slot_t do
      clear_slot(s, k);
    end;
  end;
  for p: plane_t do
    credits[p] := 0;
    used[p] := 0;
    other_pages[p] := 0;
    abandoned[p] := false;

    -- order holds between receiver resets
    for i: entry_t do
      if i < fabric[p].count & !fabric[p].entry[i].other then
        fabric[p].entry[i].overtaken := false;
      end;
    end;
  end;
end;

ruleset p: plane_t do
  rule "late flag lost"
    !receiver_reset & late_flag(p)
  ==>
  begin
    pop_plane(p);
  end;
end;

ruleset p: plane_t do
  rule "abandon"
    receiver_reset & !abandoned[p] & fabric[p].count > 0
  ==>
  begin
    pop_plane(p);
    abandoned[p] := true;
  end;
end;

rule "receiver reset ends"
  receiver_reset
==>
begin
  receiver_reset := false;
  for p: plane_t do
    credits[p] := BANK_PAGES;
  end;
  undefine abandoned;
end;

-- checks

invariant "pages accounted"
  forall p: plane_t do
    receiver_reset
    | (credits[p] + used[p] = BANK_PAGES
       & used[p] = held_pages(p) + other_pages[p])
  end;

invariant "held frames inside the window"
  forall s: source_t do forall k: slot_t do
    !window[s].slot[k].valid
    | (!window[s].unsync
       & window[s].slot[k].frame.seq % WINDOW = k
       & distance(window[s].expected, window[s].slot[k].frame.seq) < WINDOW)
  end end;

liveness "drained"
  !receiver_reset
  & (forall p: plane_t do other_pages[p] = 0 end)
  & (forall p: plane_t do fabric[p].count = 0 end)
  & (forall s: source_t do forall k: slot_t do !window[s].slot[k].valid end end);
