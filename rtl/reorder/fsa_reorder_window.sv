module fsa_reorder_window
  import fsa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // arrival under classification
  input  logic                                  op_valid,
  input  logic                                  op_after_release,
  input  logic [PLANE_W-1:0]                    op_bank,
  input  logic [SOURCES-1:0]                    op_source,
  input  logic [SEQ_W-1:0]                      op_seq,
  input  logic [WINDOW-1:0]                     op_slot,
  input  logic                                  op_restart,
  output logic                                  restart_hold,
  output logic                                  slot_hold,
  output logic [SEQ_W-1:0]                      op_expected,
  output logic                                  arrival_store,
  output logic                                  arrival_drop,
  output logic                                  slot_forced,
  output logic                                  restart_taken,
  output logic [3:0]                            restart_drops,
  output logic                                  walk_start,
  output logic [WINDOW-1:0]                     walk_slots,
  output logic                                  skip_taken,
  output logic [SEQ_W-1:0]                      skip_span,
  output logic                                  own_step,

  // release, and steps of skips
  input  logic [SOURCES-1:0]                    grant,
  input  logic [SOURCES-1:0]                    step_grant,
  output logic [SOURCES-1:0]                    head_valid,
  output logic [SOURCES-1:0][PLANE_W-1:0]       head_bank,
  output logic [PLANE_W-1:0]                    winner_bank,
  input  logic [SOURCES-1:0]                    address_select,
  output logic [SEQ_W-1:0]                      address_expected,

  // slots left behind by restarts and not yet read out
  input  logic                                  stale_hit,

  // timeout
  input  logic                                  tick,
  input  logic [15:0]                           timeout,
  output logic [SOURCES-1:0]                    stepping,
  output logic                                  count_valid,
  output logic [SEQ_W-1:0]                      count_span
);

  localparam int TIMER_W = 16;
  localparam int SPAN_W = $clog2(RESTART_SPAN);

  // per-source state
  logic [SEQ_W-1:0]                             expected [SOURCES];
  logic [WINDOW-1:0]                            held [SOURCES];
  logic [WINDOW-1:0][PLANE_W-1:0]               slot_bank [SOURCES];
  logic                                         restarting [SOURCES];
  logic [SPAN_W-1:0]                            passed [SOURCES];
  logic                                         unsync [SOURCES];
  logic                                         resync [SOURCES];
  logic                                         overrun_seen [SOURCES];
  logic [SEQ_W-1:0]                             newest [SOURCES];
  logic                                         jump_done [SOURCES];
  logic [TIMER_W-1:0]                           timer [SOURCES];
  logic [SOURCES-1:0]                           expired;
  logic [SOURCES-1:0]                           jump_due;
  logic [SOURCES-1:0]                           counted;

  logic [SOURCES-1:0]                           waiting;
  logic [SOURCES-1:0]                           touched;
  logic [SOURCES-1:0]                           head_check;
  logic [SOURCES-1:0]                           unsync_check;

  // selected source
  logic [SEQ_W-1:0]                             selected_expected;
  logic [WINDOW-1:0]                            selected_held;
  logic [WINDOW-1:0][PLANE_W-1:0]               selected_bank;
  logic                                         selected_restarting;
  logic [SPAN_W-1:0]                            selected_passed;
  logic                                         selected_unsync;
  logic                                         selected_resync;
  logic                                         selected_overrun;
  logic [SEQ_W-1:0]                             selected_newest;
  logic                                         selected_jump_done;
  logic                                         selected_head;
  logic                                         selected_stepping;
  logic                                         selected_jump;
  logic                                         selected_counted;

  always_comb begin
    selected_expected = '0;
    selected_held = '0;
    selected_bank = '0;
    selected_restarting = 1'b0;
    selected_passed = '0;
    selected_unsync = 1'b0;
    selected_resync = 1'b0;
    selected_overrun = 1'b0;
    selected_newest = '0;
    selected_jump_done = 1'b0;
    selected_head = 1'b0;
    selected_stepping = 1'b0;
    selected_jump = 1'b0;
    selected_counted = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (op_source[s]) begin
        selected_expected = selected_expected | expected[s];
        selected_held = selected_held | held[s];
        selected_bank = selected_bank | slot_bank[s];
        selected_restarting = selected_restarting | restarting[s];
        selected_passed = selected_passed | passed[s];
        selected_unsync = selected_unsync | unsync[s];
        selected_resync = selected_resync | resync[s];
        selected_overrun = selected_overrun | overrun_seen[s];
        selected_newest = selected_newest | newest[s];
        selected_jump_done = selected_jump_done | jump_done[s];
        selected_head = selected_head | head_valid[s];
        selected_stepping = selected_stepping | stepping[s];
        selected_jump = selected_jump | jump_due[s];
        selected_counted = selected_counted | counted[s];
      end
    end
  end

  // An arrival may meet a release or a step of its own source in the same cycle, and is then
  // classified against the state as that release or step leaves it. A due skip with nothing held
  // moves the state in the source's next classification, which is classified after it.
  logic [WINDOW-1:0]    selected_slot;
  logic [WINDOW-1:0]    selected_next;
  logic                 arrival;
  logic                 head_match;
  logic                 advance;
  logic                 jump;
  logic [SEQ_W-1:0]     jump_target;
  logic [SPAN_W-1:0]    jump_passed;
  logic [WINDOW-1:0]    base_held;
  logic                 base_head;
  logic                 base_overrun;
  logic                 base_restarting;
  logic [SPAN_W-1:0]    base_passed;
  logic [SEQ_W-1:0]     base_expected;

  assign selected_slot = WINDOW'(1) << selected_expected[WINDOW_W-1:0];
  assign selected_next = {selected_slot[WINDOW-2:0], selected_slot[WINDOW-1]};
  assign arrival = op_valid;

  // The source under classification takes its own step here, so that a source whose arrivals fill
  // every cycle still steps, unless the frame is its head. A flagged frame takes the step only
  // while the source stays restarting after it, which keeps the restart decision off the step.
  assign head_match = op_seq == selected_expected;
  assign own_step = arrival && selected_stepping && !head_match
                    && (!op_restart || (selected_restarting && selected_passed != SPAN_W'(RESTART_SPAN - 1)));
  assign advance = op_after_release || own_step;

  // skip with nothing held, past the newest overrun
  assign jump = op_valid && selected_jump;
  assign jump_target = selected_newest + 1'b1;
  assign skip_span = jump_target - selected_expected;
  assign jump_passed = selected_passed + skip_span[SPAN_W-1:0];

  always_comb begin
    base_held = selected_held;
    base_head = selected_head;
    base_overrun = selected_overrun;
    base_restarting = selected_restarting;
    base_passed = selected_passed;
    base_expected = selected_expected;
    if (advance) begin
      base_held = selected_held & ~selected_slot;
      base_head = |(selected_held & selected_next);
      base_overrun = 1'b0;
      base_restarting = selected_restarting && selected_passed != SPAN_W'(RESTART_SPAN - 1);
      base_passed = selected_passed + 1'b1;
      base_expected = selected_expected + 1'b1;
    end else if (jump) begin
      base_overrun = 1'b0;
      base_restarting = selected_restarting && !selected_jump_done;
      base_passed = jump_passed;
      base_expected = jump_target;
    end
  end

  assign op_expected = selected_expected;

  // A flagged arrival that would restart a source with frames held keeps every grant back, so that
  // no frame of the old numbering leaves with it and the read port is free for the arrival's own
  // slot in the next cycle.
  assign restart_hold = arrival && op_restart && |selected_held
                        && !(selected_restarting && selected_passed != SPAN_W'(RESTART_SPAN - 1));

  // arrival cases
  logic [SEQ_W-1:0]  distance_base;
  logic [SEQ_W-1:0]  distance_step;
  logic [SEQ_W-1:0]  distance_jump;
  logic [SEQ_W-1:0]  distance_raw;
  logic [SEQ_W-1:0]  distance;
  logic [SEQ_W-1:0]  newest_gap;
  logic [SPAN_W:0]   done_sum;
  logic              done_next;
  logic              restart_state;
  logic              restart_case;
  logic              resync_take;
  logic              sync_case;
  logic              fresh;
  logic              in_window;
  logic              occupied;
  logic              store;
  logic              late;
  logic              overrun;
  logic              far;
  logic              newer;
  logic              newest_update;
  logic              at_head;
  logic              own_hit;
  logic              walk_case;
  logic              commit;

  // The three distances are formed side by side, so the skip and step cases add only a
  // multiplexer to the classification.
  assign distance_raw = op_seq - selected_expected;
  assign distance_base = op_seq - selected_expected - SEQ_W'(op_after_release);
  assign distance_step = op_seq + ~selected_expected;
  assign distance_jump = op_seq + ~selected_newest;
  assign newest_gap = op_seq - selected_newest;

  // the restart state as a release or a due skip of this cycle leaves it
  always_comb begin
    if (op_after_release)
      restart_state = selected_restarting && selected_passed != SPAN_W'(RESTART_SPAN - 1);
    else if (selected_jump)
      restart_state = selected_restarting && !selected_jump_done;
    else
      restart_state = selected_restarting;
  end

  assign restart_case = op_restart && !restart_state;
  assign fresh = restart_case || selected_unsync;

  always_comb begin
    if (restart_case)
      distance = op_seq;
    else if (selected_unsync)
      distance = '0;
    else if (selected_jump)
      distance = distance_jump;
    else if (own_step)
      distance = distance_step;
    else
      distance = distance_base;
  end

  assign in_window = (distance >> WINDOW_W) == '0;
  assign occupied = !fresh && |(base_held & op_slot);
  assign late = distance[SEQ_W-1];
  assign overrun = !in_window && !late;
  assign far = overrun && distance[SEQ_W-2];
  assign newer = (newest_gap != '0) && !newest_gap[SEQ_W-1];
  assign newest_update = overrun && (fresh || !base_overrun || newer);

  // A skip with nothing held passes the newest overrun, and it ends a restart when the numbers
  // passed since the restart reach its span. While an overrun is kept, no release or step moves
  // the expected number, so that is known as soon as the overrun is classified.
  assign done_sum = (SPAN_W+1)'(restart_case ? '0 : selected_passed) + (SPAN_W+1)'(distance_raw[SPAN_W-1:0])
                    + (SPAN_W+1)'(1);
  assign done_next = restart_case ? (op_seq >= SEQ_W'(RESTART_SPAN - 1))
                                  : (done_sum[SPAN_W] || |distance_raw[SEQ_W-1:SPAN_W]);

  // A source marked by a far overrun takes a late arrival as an unsynchronized one once its window
  // is empty, because its expected number may have fallen 8,192 or more behind the sender. An
  // arrival within 4,096 numbers behind the expected number is taken as old and dropped.
  assign resync_take = selected_resync && !restart_case && base_held == '0 && late && !distance[SEQ_W-2];
  assign sync_case = selected_unsync || resync_take;
  assign store = (in_window && !occupied) || resync_take;
  assign at_head = (store && distance == '0) || resync_take;

  // A restart leaves the frames that it drops in their slots, marked stale for the walk, which
  // reads them out later. A new frame of the source that lands on such a slot reads it out at the
  // edge that writes it.
  assign walk_case = restart_case && |base_held;
  assign commit = arrival;
  assign arrival_store = commit && store;
  assign arrival_drop = commit && !store;
  assign restart_taken = commit && restart_case;
  assign own_hit = restart_case && |(selected_held & op_slot);
  assign slot_hold = arrival && stale_hit;
  assign slot_forced = arrival_store && (stale_hit || own_hit);
  assign walk_slots = base_held & ~(op_slot & {WINDOW{store}});
  assign walk_start = commit && walk_case && walk_slots != '0;

  always_comb begin
    restart_drops = '0;
    for (int k = 0; k < WINDOW; k++)
      restart_drops = restart_drops + 4'(base_held[k]);
    if (!restart_taken)
      restart_drops = '0;
  end

  // a skip with nothing held that the count below has not yet taken
  assign skip_taken = arrival && selected_jump && !selected_counted;

  // new state of the selected source
  logic [SEQ_W-1:0]     class_expected;
  logic [WINDOW-1:0]    class_held;
  logic                 class_restarting;
  logic [SPAN_W-1:0]    class_passed;
  logic                 class_overrun;
  logic                 class_resync;
  logic                 class_head;
  logic                 class_head_load;
  logic [PLANE_W-1:0]   class_head_bank;

  always_comb begin
    class_expected = base_expected;
    class_held = base_held;
    class_restarting = base_restarting;
    class_passed = base_passed;
    class_overrun = base_overrun;
    class_resync = selected_resync;
    class_head = base_head;
    class_head_load = 1'b0;
    class_head_bank = op_bank;
    if (restart_case) begin
      class_expected = '0;
      class_held = op_slot & {WINDOW{store}};
      class_restarting = 1'b1;
      class_passed = '0;
      class_overrun = overrun;
      class_resync = far;
      class_head = at_head;
      class_head_load = 1'b1;
    end else begin
      if (sync_case) begin
        class_expected = op_seq;
        class_restarting = 1'b1;
        class_passed = '0;
        class_overrun = 1'b0;
        class_resync = 1'b0;
      end
      if (store) begin
        class_held = base_held | op_slot;
        class_resync = 1'b0;
      end
      if (overrun)
        class_overrun = 1'b1;
      if (far)
        class_resync = 1'b1;
      if (at_head) begin
        class_head = 1'b1;
        class_head_load = 1'b1;
      end
    end
  end

  // slot bank and newest overrun, written through their own gates
  logic [WINDOW-1:0][PLANE_W-1:0]  class_bank;
  logic                            bank_load;
  logic                            newest_load;
  logic                            reload;

  always_comb begin
    for (int k = 0; k < WINDOW; k++)
      class_bank[k] = op_slot[k] ? op_bank : selected_bank[k];
  end

  assign bank_load = arrival_store;
  assign newest_load = commit && newest_update;

  // A skip or a restart starts the timer again, which keeps the timers off the end of
  // classification.
  assign reload = restart_case || selected_jump;

  assign touched = op_source & {SOURCES{op_valid}};

  // Each source has four clock gates: the state follows releases, steps and operations, the slot
  // banks follow stores, the newest overrun follows overruns, and the timer counts ticks. The gated registers need no hold path, which
  // saves a multiplexer on each of some 6,000 bits.
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic                 state_clock;
    logic                 bank_clock;
    logic                 newest_clock;
    logic                 timer_clock;
    logic                 counted_q;
    logic [WINDOW-1:0]    head_slot;
    logic [WINDOW-1:0]    next_slot;
    logic [SEQ_W-1:0]     step;
    logic [PLANE_W-1:0]   step_bank;
    logic                 restart_timer;
    logic [SEQ_W-1:0]     expected_q;
    logic [WINDOW-1:0]    held_q;
    logic                 restarting_q;
    logic [SPAN_W-1:0]    passed_q;
    logic                 unsync_q;
    logic                 resync_q;
    logic                 overrun_q;
    logic                 head_valid_q;
    logic [PLANE_W-1:0]   head_bank_q;
    logic [WINDOW-1:0][PLANE_W-1:0] slot_bank_q;
    logic [SEQ_W-1:0]     newest_q;
    logic                 jump_done_q;
    logic [TIMER_W-1:0]   timer_q;
    logic                 expired_q;

    assign expected[s] = expected_q;
    assign held[s] = held_q;
    assign restarting[s] = restarting_q;
    assign passed[s] = passed_q;
    assign unsync[s] = unsync_q;
    assign resync[s] = resync_q;
    assign overrun_seen[s] = overrun_q;
    assign head_valid[s] = head_valid_q;
    assign head_bank[s] = head_bank_q;
    assign slot_bank[s] = slot_bank_q;
    assign newest[s] = newest_q;
    assign jump_done[s] = jump_done_q;
    assign timer[s] = timer_q;
    assign expired[s] = expired_q;
    assign counted[s] = counted_q;

    assign head_slot = WINDOW'(1) << expected[s][WINDOW_W-1:0];
    assign next_slot = {head_slot[WINDOW-2:0], head_slot[WINDOW-1]};
    assign step = expected[s] + 1'b1;
    assign waiting[s] = !head_valid[s] && (|held[s] || overrun_seen[s]);
    assign restart_timer = op_valid && op_source[s] && reload;

    // a timed-out source with frames held steps one number at a time until its head is valid
    assign stepping[s] = expired[s] && !head_valid[s] && |held[s];
    assign jump_due[s] = expired[s] && !head_valid[s] && held[s] == '0 && overrun_seen[s];

    always_comb begin
      step_bank = '0;
      for (int k = 0; k < WINDOW; k++) begin
        if (next_slot[k])
          step_bank = step_bank | slot_bank[s][k];
      end
    end

    fsa_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (!rst_n || grant[s] || step_grant[s] || touched[s]),
      .scan_en   (scan_en),
      .gated_clk (state_clock)
    );

    fsa_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (touched[s] && bank_load),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    fsa_clock_gate u_newest_gate (
      .clk       (clk),
      .enable    (touched[s] && newest_load),
      .scan_en   (scan_en),
      .gated_clk (newest_clock)
    );

    fsa_clock_gate u_timer_gate (
      .clk       (clk),
      .enable    (tick || !waiting[s] || restart_timer),
      .scan_en   (scan_en),
      .gated_clk (timer_clock)
    );

    // When the gate opens for both a release and an operation, the classification has already
    // applied the release, so the grant drives only the gate.
    always_ff @(posedge state_clock) begin
      if (!rst_n) begin
        expected_q <= '0;
        held_q <= '0;
        restarting_q <= 1'b0;
        passed_q <= '0;
        unsync_q <= 1'b1;
        resync_q <= 1'b0;
        overrun_q <= 1'b0;
        head_valid_q <= 1'b0;
        head_bank_q <= '0;
      end else if (!touched[s]) begin
        expected_q <= step;
        held_q <= held[s] & ~head_slot;
        restarting_q <= restarting[s] && passed[s] != SPAN_W'(RESTART_SPAN - 1);
        passed_q <= passed[s] + 1'b1;
        resync_q <= resync[s];
        overrun_q <= 1'b0;
        head_valid_q <= |(held[s] & next_slot);
        head_bank_q <= step_bank;
      end else begin
        expected_q <= class_expected;
        held_q <= class_held;
        restarting_q <= class_restarting;
        passed_q <= class_passed;
        unsync_q <= 1'b0;
        resync_q <= class_resync;
        overrun_q <= class_overrun;
        head_valid_q <= class_head;
        if (class_head_load)
          head_bank_q <= class_head_bank;
        else if (advance)
          head_bank_q <= step_bank;
      end
    end

    always_ff @(posedge bank_clock) begin
      slot_bank_q <= class_bank;
    end

    always_ff @(posedge newest_clock) begin
      newest_q <= op_seq;
      jump_done_q <= done_next;
    end

    always_ff @(posedge timer_clock) begin
      if (!waiting[s] || restart_timer)
        timer_q <= '0;
      else
        timer_q <= timer[s] + TIMER_W'(timer[s] != '1);
    end

    // Due is latched until the source leaves the wait, so a larger timeout written later does not
    // take back a skip that is due.
    always_ff @(posedge clk) begin
      if (!rst_n)
        expired_q <= 1'b0;
      else
        expired_q <= waiting[s] && (expired_q || timer[s] >= timeout) && !restart_timer;
    end

    // skip with nothing held counted ahead of the state move
    always_ff @(posedge clk) begin
      if (!rst_n || touched[s])
        counted_q <= 1'b0;
      else if (count_first[s])
        counted_q <= 1'b1;
    end

    assign head_check[s] = |(held[s] & head_slot);
    assign unsync_check[s] = !unsync[s] || (held[s] == '0);
  end

  // count of skips with nothing held
  // The sources take turns, one in each cycle, and a due one has its skip counted at its turn while
  // its state waits for its next classification, so SKIP_COUNT grows within SOURCES cycles however
  // busy the intake is. A lowest-first choice would let sources that fall due again and again
  // hold off a higher one. The source under classification is left to that classification.
  logic [SRC_W-1:0]     count_turn;
  logic [SOURCES-1:0]   count_wanted;
  logic [SOURCES-1:0]   count_first;
  logic [SEQ_W-1:0]     count_newest;
  logic [SEQ_W-1:0]     count_expected;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_turn <= '0;
    else
      count_turn <= count_turn + 1'b1;
  end

  assign count_wanted = jump_due & ~counted & ~(op_source & {SOURCES{op_valid}});
  assign count_first = count_wanted & (SOURCES'(1) << count_turn);

  always_comb begin
    count_newest = '0;
    count_expected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (count_first[s]) begin
        count_newest = count_newest | newest[s];
        count_expected = count_expected | expected[s];
      end
    end
  end

  assign count_valid = |count_first;
  assign count_span = count_newest + 1'b1 - count_expected;

  // winner of the release arbiter, and its expected number a cycle later
  always_comb begin
    winner_bank = '0;
    address_expected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s])
        winner_bank = winner_bank | head_bank[s];
      if (address_select[s])
        address_expected = address_expected | expected[s];
    end
  end

  // invariants
  head_register: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_check == head_valid);
  unsync_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &unsync_check);
  one_event: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (grant & touched) == '0 || (op_after_release && grant == op_source && !restart_case));
  slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrival_store && !restart_case |-> (base_held & op_slot) == '0);
  // a skip with nothing held passes 1 to 8,192 numbers
  logic [SEQ_W-1:0] span_less;

  assign span_less = skip_span - 1'b1;

  logic [SEQ_W-1:0] count_less;

  assign count_less = count_span - 1'b1;

  skip_forward: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    skip_taken |-> !span_less[SEQ_W-1]);
  count_forward: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count_valid |-> !count_less[SEQ_W-1]);
  counted_due: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (counted & ~jump_due) == '0);
  step_empty_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (stepping & head_valid) == '0);
  step_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (step_grant & (grant | touched)) == '0);

endmodule
