module fsa_tb;

  import fsa_pkg::*;
  import fsa_ref_pkg::*;

  typedef struct {
    int     source;
    int     seq;
    int     generation;
    int     length;
    bit     restart;
    int     plane;
    longint done_cycle;
  } frame_t;

  typedef struct {
    int          kind;
    int          hash;
    int          dest;
    int          length;
    logic [31:0] tag;
    int          id;
    int          now;
    bit          time_known;
    logic [47:0] backlog;
    bit          backlog_steady;
  } descriptor_t;

  localparam int OUR_CARD = 0;
  localparam int MAX_FRAME = 9216;
  localparam int PAGE_BYTES = 128;
  localparam int ERROR_LIMIT = 10;
  localparam int FALLBACK_SILENCE = 16;
  localparam int ADDR_FREE_PAGES_BANK0 = ADDR_BANK_BASE + BANK_FREE_PAGES;

  // rising edges after the core reset, counted from the first at which rst_n is sampled high
  localparam int LINK_OPEN_EDGE = 7;
  localparam int DSC_OPEN_EDGE = 132;

  // one tick of 8 ns and one cycle for each further skip, at 0.941 ns
  localparam int SKIP_SPREAD = 12;

  // clocks and resets
  logic clk;
  logic ts_clk;
  logic rst_n;
  logic ts_rst_n;
  real  period_ns;
  real  ts_half_period;

  // design ports
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   tm_dsc_valid;
  logic                   tm_dsc_ready;
  logic [1:0]             tm_dsc_kind;
  logic [HASH_W-1:0]      tm_dsc_hash;
  logic [SRC_W-1:0]       tm_dsc_dest;
  logic [LEN_W-1:0]       tm_dsc_len;
  logic [TAG_W-1:0]       tm_dsc_tag;
  logic                   tm_spr_valid;
  logic [1:0]             tm_spr_kind;
  logic [PLANE_W-1:0]     tm_spr_plane;
  logic [SEQ_W-1:0]       tm_spr_seq;
  logic                   tm_spr_restart;
  logic [TAG_W-1:0]       tm_spr_tag;
  logic [BACKLOG_W-1:0]   tm_backlog [PLANES];
  logic                   tm_eg_valid;
  logic                   tm_eg_ready;
  logic [ROW_W-1:0]       tm_eg_data;
  logic                   tm_eg_first;
  logic                   tm_eg_last;
  logic [SRC_W-1:0]       tm_eg_src;
  logic [SEQ_W-1:0]       tm_eg_seq;
  logic [LEN_W-1:0]       tm_eg_len;
  logic                   tm_eg_err;
  logic                   tm_irq;
  logic                   link_valid [PLANES];
  logic                   link_first [PLANES];
  logic                   link_last [PLANES];
  logic [BEAT_W-1:0]      link_data [PLANES];
  logic [SRC_W-1:0]       link_src [PLANES];
  logic [SEQ_W-1:0]       link_seq [PLANES];
  logic [LEN_W-1:0]       link_len [PLANES];
  logic                   link_restart [PLANES];
  logic                   link_credit [PLANES];
  logic                   link_ready [PLANES];

  fsa_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tm_dsc_valid   (tm_dsc_valid),
    .tm_dsc_ready   (tm_dsc_ready),
    .tm_dsc_kind    (tm_dsc_kind),
    .tm_dsc_hash    (tm_dsc_hash),
    .tm_dsc_dest    (tm_dsc_dest),
    .tm_dsc_len     (tm_dsc_len),
    .tm_dsc_tag     (tm_dsc_tag),
    .tm_spr_valid   (tm_spr_valid),
    .tm_spr_kind    (tm_spr_kind),
    .tm_spr_plane   (tm_spr_plane),
    .tm_spr_seq     (tm_spr_seq),
    .tm_spr_restart (tm_spr_restart),
    .tm_spr_tag     (tm_spr_tag),
    .tm_backlog0    (tm_backlog[0]),
    .tm_backlog1    (tm_backlog[1]),
    .tm_backlog2    (tm_backlog[2]),
    .tm_backlog3    (tm_backlog[3]),
    .tm_eg_valid    (tm_eg_valid),
    .tm_eg_ready    (tm_eg_ready),
    .tm_eg_data     (tm_eg_data),
    .tm_eg_first    (tm_eg_first),
    .tm_eg_last     (tm_eg_last),
    .tm_eg_src      (tm_eg_src),
    .tm_eg_seq      (tm_eg_seq),
    .tm_eg_len      (tm_eg_len),
    .tm_eg_err      (tm_eg_err),
    .tm_irq         (tm_irq),
    .pl0_valid      (link_valid[0]),
    .pl0_first      (link_first[0]),
    .pl0_last       (link_last[0]),
    .pl0_data       (link_data[0]),
    .pl0_src        (link_src[0]),
    .pl0_seq        (link_seq[0]),
    .pl0_len        (link_len[0]),
    .pl0_restart    (link_restart[0]),
    .pl0_credit     (link_credit[0]),
    .pl0_ready      (link_ready[0]),
    .pl1_valid      (link_valid[1]),
    .pl1_first      (link_first[1]),
    .pl1_last       (link_last[1]),
    .pl1_data       (link_data[1]),
    .pl1_src        (link_src[1]),
    .pl1_seq        (link_seq[1]),
    .pl1_len        (link_len[1]),
    .pl1_restart    (link_restart[1]),
    .pl1_credit     (link_credit[1]),
    .pl1_ready      (link_ready[1]),
    .pl2_valid      (link_valid[2]),
    .pl2_first      (link_first[2]),
    .pl2_last       (link_last[2]),
    .pl2_data       (link_data[2]),
    .pl2_src        (link_src[2]),
    .pl2_seq        (link_seq[2]),
    .pl2_len        (link_len[2]),
    .pl2_restart    (link_restart[2]),
    .pl2_credit     (link_credit[2]),
    .pl2_ready      (link_ready[2]),
    .pl3_valid      (link_valid[3]),
    .pl3_first      (link_first[3]),
    .pl3_last       (link_last[3]),
    .pl3_data       (link_data[3]),
    .pl3_src        (link_src[3]),
    .pl3_seq        (link_seq[3]),
    .pl3_len        (link_len[3]),
    .pl3_restart    (link_restart[3]),
    .pl3_credit     (link_credit[3]),
    .pl3_ready      (link_ready[3])
  );

  // run state
  string  run_name;
  string  test_name;
  string  tests [$];
  string  failed_tests;
  int     test_errors;
  bit     test_closed;
  longint cycle;
  longint watchdog_limit;
  int     errors;
  int unsigned random_state;
  int unsigned descriptor_state;
  bit     core_reset_hold;
  bit     ts_reset_hold;
  bit     quiet_check;
  longint quiet_from;
  bit     outputs_valid;
  bit     judge_outputs;
  bit     xcheck_on;
  bit     dsc_ready_seen;

  // reference models
  register_model registers;
  spray_model    dut_spray;
  spray_model    source_spray [SOURCES];
  reorder_model  reorder;
  bit            reorder_exact;

  // link senders
  frame_t link_queue [PLANES][$];
  frame_t link_frame [PLANES];
  bit     link_busy [PLANES];
  int     link_beat [PLANES];
  int     link_credits [PLANES];
  bit     link_pause [PLANES];
  int     link_idle_percent [PLANES];
  bit     stray_beat [PLANES];
  int     orphan_beats [PLANES];
  int     credit_pulses [PLANES];
  int     link_abandoned;

  // stream sources kept queued by a process of their own
  int     stream_sources;
  int     stream_next [PLANES];

  // frames on their way to egress
  frame_t outstanding [longint];
  int     copies [longint];
  int     generation [SOURCES];
  int     epoch_sent;
  int     epoch_delivered;
  int     undelivered;
  int     expected_drops;
  int     drop_offset;
  int     overruns_total;
  int     release_kept;
  int     skip_kept;
  int     restart_kept;
  int     credit_kept;

  // one frame held by each watched source, with the cycles of its last link beat and its egress
  int     watch_seq [SOURCES];
  longint watch_key [SOURCES];
  longint watch_sent [SOURCES];
  longint watch_out [SOURCES];
  int     watch_pending;

  // frames that may arrive as overruns, with the number behind them
  bit     overrun_watch;
  int     overrun_behind [longint];

  // egress checker
  int     eg_ready_percent;
  bit     eg_stalled;
  logic [ROW_W-1:0] eg_stall_data;
  logic [47:0] eg_stall_side;
  bit     eg_in_frame;
  frame_t eg_frame;
  int     eg_beat;
  longint eg_first_cycle;
  longint eg_beats_accepted;
  longint eg_frames_accepted;
  int     max_latency;
  int     last_latency;
  int     last_span;
  bit     order_known [SOURCES];
  int     last_seq [SOURCES];
  int     last_generation [SOURCES];
  int     delivered_log [SOURCES][$];
  longint delivered_cycle [SOURCES][$];
  longint last_delivery_cycle;
  longint expected_err [$];
  logic [ROW_W-1:0] expected_flip [longint];

  // error injection through the memory models, one entry for each row of the next frame
  logic [ROW_W-1:0] plan_data [$];
  logic [63:0] plan_check [$];
  bit     plan_flagged [$];
  logic [ROW_W-1:0] plan_as_read [$];

  // descriptor driver
  descriptor_t dsc_queue [$];
  descriptor_t dsc_current;
  bit     dsc_busy;
  bit     dsc_withhold;
  descriptor_t issued [$];
  int     next_id;
  logic [31:0] result_tag [int];
  bit     dsc_traffic;
  int     dsc_hash_span;
  int     dsc_max_length;
  longint dsc_plane_bytes [PLANES];
  int     watch_hash;
  int     watch_plane;
  int     uncertain_choices;

  // backlog inputs
  int     backlog_value [PLANES];
  longint backlog_change_cycle;

  // timebase as seen by the bench
  int     ts_edges;
  int     ts_edges_seen;
  int     silent_cycles;
  int     fallback_phase;
  int     now_ticks;
  longint time_unknown_until;

  // sampled outputs for the test process
  bit     irq_sample;

  // first edges after the core reset at which each port was sampled open, -1 before
  longint release_cycle;
  longint dsc_ready_edge;
  longint dsc_taken_edge;
  longint link_ready_edge [PLANES];
  longint link_credit_edge [PLANES];
  longint link_first_edge [PLANES];

  // clocks
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the timebase runs at 8 ns with no phase relation to clk
  initial begin
    ts_clk = 1'b0;
    #1.37;
    ts_half_period = 4.0;
    forever #(ts_half_period) ts_clk = ~ts_clk;
  end

  always @(posedge ts_clk) begin
    if (ts_rst_n === 1'b1)
      ts_edges = ts_edges + 1;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // set by the workload_drops run only
  bit one_stream = 0;

  // descriptors draw from a stream of their own, so that the link traffic does not depend on the
  // cycles in which tm_dsc_ready is low
  function automatic int unsigned descriptor_random();
    if (one_stream)
      return random_next();
    descriptor_state ^= descriptor_state << 13;
    descriptor_state ^= descriptor_state >> 17;
    descriptor_state ^= descriptor_state << 5;
    return descriptor_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int mix_length();
    int pick;
    pick = random_range(0, 11);
    if (pick < 7)
      return 64;
    if (pick < 11)
      return 576;
    return 1518;
  endfunction

  function automatic longint frame_key(int source, int seq, int generation_number);
    return (longint'(generation_number) << 20) | (longint'(source) << SEQ_W) | longint'(seq);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("error: cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic end_test();
    if (test_closed)
      return;
    test_closed = 1;
    if (errors == test_errors) begin
      $display("test %s: PASS", test_name);
    end else begin
      $display("test %s: FAIL, %0d errors", test_name, errors - test_errors);
      failed_tests = (failed_tests == "") ? test_name : {failed_tests, ",", test_name};
    end
  endtask

  task automatic finish_run();
    end_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", failed_tests, errors);
      $error("%s failed", failed_tests);
    end
    $finish;
  endtask

  // inputs change at the falling edge and outputs are judged a quarter period later, because
  // tm_dsc_ready follows tm_dsc_kind through logic
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0 && !core_reset_hold)
      note_release();
    rst_n = !core_reset_hold;
    ts_rst_n = !ts_reset_hold;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_limit));
      finish_run();
    end
    judge_outputs = outputs_valid && !core_reset_hold;
    if (tm_dsc_ready === 1'b1 && judge_outputs)
      dsc_ready_seen = 1;
    track_ticks();
    drive_links();
    drive_backlog();
    present_descriptor();
    present_egress_ready();

    #(period_ns / 4.0);
    check_quiet();
    watch_release();
    if (xcheck_on && cycle >= quiet_from)
      check_known_outputs();
    take_descriptor();
    collect_results();
    take_egress_beat();
    irq_sample = (tm_irq === 1'b1);
    if (reorder_exact)
      reorder.release_all();
  end

  task automatic track_ticks();
    int new_ticks;
    new_ticks = 0;
    if (ts_edges != ts_edges_seen) begin
      new_ticks = ts_edges - ts_edges_seen;
      ts_edges_seen = ts_edges;
      silent_cycles = 0;
    end else begin
      silent_cycles++;
      if (silent_cycles > FALLBACK_SILENCE) begin
        fallback_phase = (fallback_phase + 1) % 17;
        if (fallback_phase == 0 || fallback_phase == 8)
          new_ticks = 1;
        time_unknown_until = cycle + 64;
      end
    end
    for (int k = 0; k < new_ticks; k++) begin
      now_ticks++;
      if (reorder_exact)
        reorder.tick(eg_stalled);
    end
  endtask

  task automatic note_release();
    release_cycle = cycle;
    dsc_ready_edge = -1;
    dsc_taken_edge = -1;
    for (int p = 0; p < PLANES; p++) begin
      link_ready_edge[p] = -1;
      link_credit_edge[p] = -1;
      link_first_edge[p] = -1;
    end
  endtask

  // inputs set now and outputs seen now are both sampled at the next rising edge
  task automatic watch_release();
    longint next_edge;
    if (release_cycle < 0)
      return;
    next_edge = cycle - release_cycle + 1;
    if (tm_dsc_ready === 1'b1 && dsc_ready_edge < 0)
      dsc_ready_edge = next_edge;
    if (tm_dsc_ready === 1'b1 && tm_dsc_valid === 1'b1 && dsc_taken_edge < 0)
      dsc_taken_edge = next_edge;
    for (int p = 0; p < PLANES; p++) begin
      if (link_ready[p] === 1'b1 && link_ready_edge[p] < 0)
        link_ready_edge[p] = next_edge;
      if (link_credit[p] === 1'b1 && link_credit_edge[p] < 0)
        link_credit_edge[p] = next_edge;
      if (link_valid[p] === 1'b1 && link_first[p] === 1'b1 && link_ready[p] === 1'b1 && link_first_edge[p] < 0)
        link_first_edge[p] = next_edge;
    end
  endtask

  // each port opens on its own edge after the core reset, no earlier and no later
  task automatic check_release();
    if (dsc_ready_edge != DSC_OPEN_EDGE)
      fail($sformatf("tm_dsc_ready first sampled high at edge %0d after the core reset, expected %0d",
                     dsc_ready_edge, DSC_OPEN_EDGE));
    for (int p = 0; p < PLANES; p++) begin
      if (link_ready_edge[p] != LINK_OPEN_EDGE)
        fail($sformatf("pl%0d_ready first sampled high at edge %0d after the core reset, expected %0d", p,
                       link_ready_edge[p], LINK_OPEN_EDGE));
      if (link_credit_edge[p] != LINK_OPEN_EDGE)
        fail($sformatf("pl%0d_credit first sampled high at edge %0d after the core reset, expected %0d", p,
                       link_credit_edge[p], LINK_OPEN_EDGE));
    end
  endtask

  // no port may take a transfer while the core is in reset
  task automatic check_quiet();
    if (!quiet_check || cycle < quiet_from)
      return;
    if (tm_dsc_ready !== 1'b0)
      fail("tm_dsc_ready not low in reset");
    if (tm_spr_valid !== 1'b0)
      fail("tm_spr_valid not low in reset");
    if (tm_eg_valid !== 1'b0)
      fail("tm_eg_valid not low in reset");
    for (int p = 0; p < PLANES; p++) begin
      if (link_ready[p] !== 1'b0)
        fail($sformatf("pl%0d_ready not low in reset", p));
      if (link_credit[p] !== 1'b0)
        fail($sformatf("pl%0d_credit in reset", p));
    end
  endtask

  // far ends of the plane links
  task automatic drive_links();
    for (int p = 0; p < PLANES; p++) begin
      link_valid[p] = 1'b0;
      link_first[p] = 1'b0;
      link_last[p] = 1'b0;

      if (stray_beat[p]) begin
        stray_beat[p] = 0;
        link_valid[p] = 1'b1;
        link_first[p] = 1'b1;
        link_src[p] = SRC_W'(SOURCES - 1);
        link_seq[p] = SEQ_W'(12345);
        link_len[p] = LEN_W'(64);
        link_restart[p] = 1'b0;
        link_data[p] = {4{32'hDEAD_BEEF}};
        continue;
      end

      if (link_ready[p] !== 1'b1) begin
        if (link_busy[p]) begin
          link_busy[p] = 0;
          link_abandoned++;
        end
        link_credits[p] = 0;
        continue;
      end

      if (link_credit[p] === 1'b1 && judge_outputs) begin
        link_credits[p]++;
        credit_pulses[p]++;
        if (link_credits[p] > PAGES)
          fail($sformatf("link %0d holds %0d credits", p, link_credits[p]));
      end

      // beats with no first beat before them, which the bank must ignore
      if (orphan_beats[p] > 0 && !link_busy[p]) begin
        orphan_beats[p]--;
        link_valid[p] = 1'b1;
        link_last[p] = (orphan_beats[p] == 0);
        link_src[p] = SRC_W'(SOURCES - 2);
        link_seq[p] = SEQ_W'(777);
        link_len[p] = LEN_W'(64);
        link_restart[p] = 1'b0;
        link_data[p] = {4{32'h0BAD_F00D}};
        continue;
      end

      if (!link_busy[p] && !link_pause[p] && link_queue[p].size() > 0) begin
        if (link_credits[p] >= frame_pages(link_queue[p][0].length)) begin
          link_frame[p] = link_queue[p].pop_front();
          link_credits[p] -= frame_pages(link_frame[p].length);
          link_busy[p] = 1;
          link_beat[p] = 0;
        end
      end

      if (!link_busy[p])
        continue;
      if (link_beat[p] > 0 && link_idle_percent[p] > 0 && random_range(0, 99) < link_idle_percent[p])
        continue;

      link_valid[p] = 1'b1;
      link_first[p] = (link_beat[p] == 0);
      link_last[p] = (link_beat[p] == link_beats(link_frame[p].length) - 1);
      link_src[p] = SRC_W'(link_frame[p].source);
      link_seq[p] = SEQ_W'(link_frame[p].seq);
      link_len[p] = LEN_W'(link_frame[p].length);
      link_restart[p] = link_frame[p].restart;
      for (int i = 0; i < 16; i++)
        link_data[p][8*i +: 8] = payload_byte(link_frame[p].source, link_frame[p].seq, link_frame[p].generation,
                                              16 * link_beat[p] + i);
      link_beat[p]++;
      if (link_last[p]) begin
        link_busy[p] = 0;
        frame_sent(link_frame[p]);
      end
    end
  endtask

  task automatic frame_sent(frame_t frame);
    longint key;
    if (core_reset_hold)
      return;
    frame.done_cycle = cycle;
    key = frame_key(frame.source, frame.seq, frame.generation);
    if (overrun_watch && !copies.exists(key))
      note_overrun(frame, key);
    undelivered++;
    if (copies.exists(key)) begin
      copies[key]++;
    end else begin
      outstanding[key] = frame;
      copies[key] = 1;
    end
    epoch_sent++;
    if (reorder_exact)
      void'(reorder.arrive(frame.source, frame.seq, frame.restart));
  endtask

  // a frame can only arrive as an overrun while a frame of its source WINDOW or more numbers
  // behind it is still queued, on a link or not yet delivered
  task automatic note_overrun(frame_t frame, longint key);
    frame_t behind [$];
    for (int p = 0; p < PLANES; p++) begin
      foreach (link_queue[p][k])
        behind.push_back(link_queue[p][k]);
      if (link_busy[p])
        behind.push_back(link_frame[p]);
    end
    foreach (outstanding[other])
      behind.push_back(outstanding[other]);
    foreach (behind[k]) begin
      int distance;
      if (behind[k].source != frame.source || behind[k].generation != frame.generation)
        continue;
      distance = seq_distance(frame.seq, behind[k].seq);
      if (distance >= WINDOW && distance < SEQ_HALF)
        overrun_behind[key] = behind[k].seq;
    end
  endtask

  // descriptors and configuration packets
  task automatic present_descriptor();
    if (!dsc_busy && dsc_traffic && dsc_queue.size() == 0)
      queue_frame_descriptor(descriptor_random() % dsc_hash_span, descriptor_random() % SOURCES,
                             64 + descriptor_random() % (dsc_max_length - 63));
    if (!dsc_busy && dsc_queue.size() > 0 && !core_reset_hold) begin
      dsc_current = dsc_queue.pop_front();
      dsc_busy = 1;
    end

    tm_dsc_valid = dsc_busy && !dsc_withhold;
    tm_dsc_kind = 2'(dsc_current.kind);
    tm_dsc_hash = HASH_W'(dsc_current.hash);
    tm_dsc_dest = SRC_W'(dsc_current.dest);
    tm_dsc_len = LEN_W'(dsc_current.length);
    tm_dsc_tag = dsc_current.tag;
  endtask

  task automatic take_descriptor();
    if (dsc_busy && tm_dsc_valid && tm_dsc_ready === 1'b1 && !core_reset_hold) begin
      dsc_current.now = now_ticks;
      dsc_current.time_known = cycle > time_unknown_until;
      for (int p = 0; p < PLANES; p++)
        dsc_current.backlog[12*p +: 12] = 12'(backlog_value[p]);
      dsc_current.backlog_steady = cycle - backlog_change_cycle > 5;
      issued.push_back(dsc_current);
      dsc_busy = 0;
    end
  endtask

  function automatic int queue_frame_descriptor(int hash, int dest, int length);
    descriptor_t entry;
    entry.kind = KIND_FRAME;
    entry.hash = hash;
    entry.dest = dest;
    entry.length = length;
    entry.tag = descriptor_random();
    entry.id = next_id++;
    dsc_queue.push_back(entry);
    return entry.id;
  endfunction

  function automatic int queue_config(int kind, int address, logic [31:0] data);
    descriptor_t entry;
    entry.kind = kind;
    entry.hash = address;
    entry.dest = 0;
    entry.length = 0;
    entry.tag = data;
    entry.id = next_id++;
    dsc_queue.push_back(entry);
    return entry.id;
  endfunction

  task automatic collect_results();
    descriptor_t entry;
    logic [31:0] expected;
    if (tm_spr_valid !== 1'b1 || !judge_outputs)
      return;
    if (issued.size() == 0) begin
      fail("tm_spr result with no descriptor");
      return;
    end
    entry = issued.pop_front();
    result_tag[entry.id] = tm_spr_tag;
    if (tm_spr_kind !== 2'(entry.kind))
      fail($sformatf("result kind %0d, descriptor kind %0d", tm_spr_kind, entry.kind));

    if (entry.kind == KIND_FRAME) begin
      check_spray(entry);
      return;
    end

    if (tm_spr_plane !== 0 || tm_spr_seq !== 0 || tm_spr_restart !== 0)
      fail($sformatf("configuration result with plane %0d seq %0d restart %0d", tm_spr_plane, tm_spr_seq,
                     tm_spr_restart));
    case (entry.kind)
      KIND_WRITE: begin
        if (tm_spr_tag !== entry.tag)
          fail($sformatf("write 0x%02h: result 0x%08h, data 0x%08h", entry.hash, tm_spr_tag, entry.tag));
        registers.write(entry.hash, entry.tag);
        dut_spray.plane_enable = registers.plane_enable[3:0];
        dut_spray.set_gap(registers.flowlet_gap, now_ticks);
        dut_spray.backlog_shift = registers.backlog_shift;
        reorder.timeout = registers.timeout_ticks();
      end
      KIND_READ: begin
        if (registers.fixed_value(entry.hash, expected) && tm_spr_tag !== expected)
          fail($sformatf("read 0x%02h: 0x%08h, expected 0x%08h", entry.hash, tm_spr_tag, expected));
      end
      default: begin
        if (tm_spr_tag !== 0)
          fail($sformatf("reserved kind result 0x%08h", tm_spr_tag));
      end
    endcase
  endtask

  task automatic check_spray(descriptor_t entry);
    int backlog [PLANES];
    int plane;
    int seq;
    bit restart;
    bit exact;
    bit may_stay;
    int stay_plane;
    int observed;
    for (int p = 0; p < PLANES; p++)
      backlog[p] = int'(entry.backlog[12*p +: 12]);
    stay_plane = dut_spray.entry_plane[entry.hash % FLOWLETS];
    plane = dut_spray.choose(entry.hash, entry.now, entry.time_known, backlog, entry.backlog_steady, exact, may_stay);
    observed = int'(tm_spr_plane);
    if ($isunknown(tm_spr_plane)) begin
      fail("tm_spr_plane unknown");
    end else if (exact) begin
      if (observed != plane)
        fail($sformatf("descriptor %0d hash 0x%04h: plane %0d, reference %0d (counts %0d %0d %0d %0d)", entry.id,
                       entry.hash, observed, plane, dut_spray.count[0], dut_spray.count[1], dut_spray.count[2],
                       dut_spray.count[3]));
    end else begin
      uncertain_choices++;
      if (!(may_stay && observed == stay_plane) && !(entry.backlog_steady && observed == dut_spray.least_cost(backlog))
          && !(!entry.backlog_steady && dut_spray.plane_enable[observed]))
        fail($sformatf("descriptor %0d hash 0x%04h: plane %0d, reference %0d or stay on %0d (counts %0d %0d %0d %0d)",
                       entry.id, entry.hash, observed, plane, stay_plane, dut_spray.count[0], dut_spray.count[1],
                       dut_spray.count[2], dut_spray.count[3]));
      plane = observed;
    end
    dut_spray.commit(entry.hash, entry.length, entry.now, entry.time_known, plane);
    dut_spray.number(entry.dest, seq, restart);
    if (tm_spr_seq !== SEQ_W'(seq) || tm_spr_restart !== restart)
      fail($sformatf("descriptor %0d dest %0d: seq %0d restart %0d, reference %0d %0d", entry.id, entry.dest,
                     tm_spr_seq, tm_spr_restart, seq, restart));
    if (tm_spr_tag !== entry.tag)
      fail($sformatf("descriptor %0d: tag 0x%08h, sent 0x%08h", entry.id, tm_spr_tag, entry.tag));
    dsc_plane_bytes[observed] += entry.length;
    if (entry.hash == watch_hash && observed == watch_plane)
      fail($sformatf("flowlet 0x%04h sent to disabled plane %0d", entry.hash, observed));
  endtask

  // egress side of the traffic manager
  task automatic present_egress_ready();
    tm_eg_ready = (eg_ready_percent >= 100) || (eg_ready_percent > 0 && random_range(0, 99) < eg_ready_percent);
  endtask

  task automatic take_egress_beat();
    logic [47:0] side;
    side = {tm_eg_first, tm_eg_last, tm_eg_err, 5'd0, 2'd0, tm_eg_src, tm_eg_seq, tm_eg_len};
    if (eg_stalled && (tm_eg_valid !== 1'b1 || tm_eg_data !== eg_stall_data || side !== eg_stall_side))
      fail("egress beat changed before it was accepted");
    eg_stalled = (tm_eg_valid === 1'b1) && !tm_eg_ready && judge_outputs;
    eg_stall_data = tm_eg_data;
    eg_stall_side = side;

    if (!judge_outputs)
      return;
    if ($isunknown(tm_eg_valid))
      fail("tm_eg_valid unknown");
    if (tm_eg_valid === 1'b1 && tm_eg_ready)
      accept_beat();
  endtask

  task automatic accept_beat();
    int source;
    int seq;
    int length;
    longint key;
    bit found;
    logic [ROW_W-1:0] flip;
    source = int'(tm_eg_src);
    seq = int'(tm_eg_seq);
    length = int'(tm_eg_len);
    eg_beats_accepted++;

    if ($isunknown({tm_eg_first, tm_eg_last, tm_eg_src, tm_eg_seq, tm_eg_len, tm_eg_err})) begin
      fail("egress beat with unknown control");
      return;
    end

    if (!eg_in_frame) begin
      if (!tm_eg_first) begin
        fail($sformatf("egress beat of src %0d seq %0d without a first beat", source, seq));
        return;
      end
      found = 0;
      for (int g = generation[source]; g >= 0 && g >= generation[source] - 3; g--) begin
        key = frame_key(source, seq, g);
        if (!outstanding.exists(key) || outstanding[key].length != length)
          continue;
        found = 1;
        flip = '0;
        if (expected_flip.exists(frame_key(source, seq, 0)))
          flip = expected_flip[frame_key(source, seq, 0)];
        for (int i = 8; i < 16; i++)
          if (tm_eg_data[8*i +: 8] !== (payload_byte(source, seq, g, i) ^ flip[8*i +: 8]))
            found = 0;
        if (found) begin
          eg_frame = outstanding[key];
          break;
        end
      end
      if (!found) begin
        fail($sformatf("egress frame src %0d seq %0d len %0d matches no frame sent and not yet delivered", source, seq,
                       length));
        eg_frame.source = source;
        eg_frame.seq = seq;
        eg_frame.length = length;
        eg_frame.generation = -1;
      end else begin
        check_order(eg_frame);
        last_latency = int'(cycle - eg_frame.done_cycle);
        if (last_latency > max_latency)
          max_latency = last_latency;
      end
      eg_in_frame = 1;
      eg_beat = 0;
      eg_first_cycle = cycle;
    end else begin
      if (tm_eg_first)
        fail($sformatf("first beat inside frame src %0d seq %0d", eg_frame.source, eg_frame.seq));
      if (source != eg_frame.source || seq != eg_frame.seq || length != eg_frame.length)
        fail($sformatf("beat %0d of src %0d seq %0d len %0d shows src %0d seq %0d len %0d", eg_beat, eg_frame.source,
                       eg_frame.seq, eg_frame.length, source, seq, length));
    end

    if (tm_eg_last !== (eg_beat == egress_beats(eg_frame.length) - 1))
      fail($sformatf("last flag %0d on beat %0d of a %0d-byte frame", tm_eg_last, eg_beat, eg_frame.length));

    if (tm_eg_err) begin
      if (expected_err.size() > 0 && expected_err[0] == frame_key(eg_frame.source, eg_frame.seq, eg_beat))
        void'(expected_err.pop_front());
      else
        fail($sformatf("unexpected error flag on beat %0d of src %0d seq %0d", eg_beat, eg_frame.source, eg_frame.seq));
    end

    // an uncorrectable lane carries its flipped bits as read
    flip = '0;
    key = frame_key(eg_frame.source, eg_frame.seq, eg_beat);
    if (expected_flip.exists(key)) begin
      flip = expected_flip[key];
      expected_flip.delete(key);
    end

    if (eg_frame.generation >= 0) begin
      for (int i = 0; i < 64; i++) begin
        int index;
        logic [7:0] expected;
        index = 64 * eg_beat + i;
        if (index >= eg_frame.length)
          break;
        expected = payload_byte(eg_frame.source, eg_frame.seq, eg_frame.generation, index) ^ flip[8*i +: 8];
        if (tm_eg_data[8*i +: 8] !== expected) begin
          fail($sformatf("src %0d seq %0d len %0d byte %0d: 0x%02h, expected 0x%02h; %s", eg_frame.source,
                         eg_frame.seq, eg_frame.length, index, tm_eg_data[8*i +: 8], expected,
                         describe_beat(eg_frame, eg_beat, flip)));
          break;
        end
      end
    end

    eg_beat++;
    if (tm_eg_last || eg_beat >= egress_beats(eg_frame.length)) begin
      eg_in_frame = 0;
      last_span = int'(cycle - eg_first_cycle) + 1;
      eg_frames_accepted++;
      last_delivery_cycle = cycle;
      if (eg_frame.generation >= 0) begin
        key = frame_key(eg_frame.source, eg_frame.seq, eg_frame.generation);
        copies[key]--;
        undelivered--;
        if (copies[key] == 0) begin
          copies.delete(key);
          outstanding.delete(key);
        end
        epoch_delivered++;
        delivered_log[eg_frame.source].push_back(eg_frame.seq);
        delivered_cycle[eg_frame.source].push_back(cycle);
      end
    end
  endtask

  // which link beats of a row came out wrong
  function automatic string describe_beat(frame_t frame, int beat, logic [ROW_W-1:0] flip);
    string text;
    text = "bad link beats";
    for (int quarter = 0; quarter < 4; quarter++) begin
      int bad;
      bad = 0;
      for (int i = 16 * quarter; i < 16 * quarter + 16 && 64 * beat + i < frame.length; i++)
        if (tm_eg_data[8*i +: 8] !== (payload_byte(frame.source, frame.seq, frame.generation, 64 * beat + i) ^ flip[8*i +: 8]))
          bad++;
      if (bad > 0)
        text = {text, $sformatf(" %0d (%0d bytes)", 4 * beat + quarter, bad)};
    end
    return text;
  endfunction

  task automatic check_order(frame_t frame);
    int distance;
    if (order_known[frame.source]) begin
      if (frame.generation < last_generation[frame.source]) begin
        fail($sformatf("src %0d seq %0d of an older numbering after seq %0d", frame.source, frame.seq,
                       last_seq[frame.source]));
      end else if (frame.generation == last_generation[frame.source]) begin
        distance = seq_distance(frame.seq, last_seq[frame.source]);
        if (distance == 0 || distance >= SEQ_HALF)
          fail($sformatf("src %0d: seq %0d after seq %0d", frame.source, frame.seq, last_seq[frame.source]));
      end
    end
    order_known[frame.source] = 1;
    last_seq[frame.source] = frame.seq;
    last_generation[frame.source] = frame.generation;
  endtask

  task automatic drive_backlog();
    for (int p = 0; p < PLANES; p++) begin
      if (tm_backlog[p] !== BACKLOG_W'(backlog_value[p]))
        backlog_change_cycle = cycle;
      tm_backlog[p] = BACKLOG_W'(backlog_value[p]);
    end
  endtask

  // test helpers
  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic reset_bench_state();
    for (int p = 0; p < PLANES; p++) begin
      link_queue[p].delete();
      link_busy[p] = 0;
      link_credits[p] = 0;
      link_pause[p] = 0;
      link_idle_percent[p] = 0;
      stray_beat[p] = 0;
      orphan_beats[p] = 0;
      backlog_value[p] = 0;
      dsc_plane_bytes[p] = 0;
      stream_next[p] = 0;
    end
    stream_sources = 0;
    for (int s = 0; s < SOURCES; s++) begin
      generation[s] = 0;
      order_known[s] = 0;
      last_seq[s] = 0;
      last_generation[s] = 0;
      delivered_log[s].delete();
      delivered_cycle[s].delete();
      source_spray[s].reset();
      source_spray[s].flowlet_gap = 0;
    end
    outstanding.delete();
    copies.delete();
    dsc_queue.delete();
    issued.delete();
    result_tag.delete();
    expected_err.delete();
    expected_flip.delete();
    memory_fault_pkg::clear();
  endtask

  // core reset of the design and of every model of its state
  task automatic core_reset(int length);
    core_reset_hold = 1;
    quiet_from = cycle + 8;
    quiet_check = 1;
    outstanding.delete();
    copies.delete();
    undelivered = 0;
    expected_drops = 0;
    drop_offset = 0;
    dsc_ready_seen = 0;
    for (int p = 0; p < PLANES; p++)
      credit_pulses[p] = 0;
    step(length);
    quiet_check = 0;
    dut_spray.reset();
    registers.reset();
    reorder.reset();
    issued.delete();
    dsc_busy = 0;
    eg_in_frame = 0;
    for (int s = 0; s < SOURCES; s++) begin
      order_known[s] = 0;
      delivered_log[s].delete();
      delivered_cycle[s].delete();
    end
    epoch_sent = 0;
    epoch_delivered = 0;
    outputs_valid = 1;
    core_reset_hold = 0;
  endtask

  task automatic wait_ready(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline) begin
      bit done;
      done = dsc_ready_seen;
      for (int p = 0; p < PLANES; p++)
        if (credit_pulses[p] < PAGES)
          done = 0;
      if (done) begin
        check_release();
        return;
      end
      @(posedge clk);
    end
    fail("design not ready after reset: descriptors or credits missing");
    finish_run();
  endtask

  task automatic wait_result(int id, int limit, output logic [31:0] value);
    longint deadline;
    deadline = cycle + limit;
    while (!result_tag.exists(id)) begin
      if (cycle > deadline) begin
        fail($sformatf("no result for descriptor %0d", id));
        finish_run();
      end
      @(posedge clk);
    end
    value = result_tag[id];
    result_tag.delete(id);
  endtask

  task automatic cfg_write(int address, logic [31:0] data);
    logic [31:0] value;
    wait_result(queue_config(KIND_WRITE, address, data), 4000, value);
  endtask

  task automatic cfg_read(int address, output logic [31:0] value);
    wait_result(queue_config(KIND_READ, address, 0), 4000, value);
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // frame from a source card, numbered and placed by that card's spray engine
  task automatic source_frame(int source, int length, output frame_t frame);
    int backlog [PLANES];
    for (int p = 0; p < PLANES; p++)
      backlog[p] = 0;
    frame.source = source;
    frame.length = length;
    frame.generation = generation[source];
    source_spray[source].spray(random_range(0, FLOWLETS - 1), OUR_CARD, length, cycle / 8, backlog, frame.plane,
                               frame.seq, frame.restart);
    link_queue[frame.plane].push_back(frame);
  endtask

  // frame numbered by its source and placed on a plane by the test
  task automatic make_frame(int source, int length, int plane, output frame_t frame);
    frame.source = source;
    frame.length = length;
    frame.plane = plane;
    frame.generation = generation[source];
    frame.done_cycle = 0;
    source_spray[source].number(OUR_CARD, frame.seq, frame.restart);
  endtask

  task automatic directed_frame(int source, int length, int plane, output frame_t frame);
    make_frame(source, length, plane, frame);
    link_queue[plane].push_back(frame);
  endtask

  // counters cleared by a write, with the cleared drops kept
  task automatic clear_counters();
    logic [31:0] value;
    cfg_read(ADDR_DROP_COUNT, value);
    drop_offset += int'(value);
    reorder.drop_count -= int'(value);
    cfg_write(ADDR_DROP_COUNT, 0);
    cfg_read(ADDR_SKIP_COUNT, value);
    reorder.skip_count -= int'(value);
    cfg_write(ADDR_SKIP_COUNT, 0);
    cfg_read(ADDR_RESTART_COUNT, value);
    reorder.restart_count -= int'(value);
    cfg_write(ADDR_RESTART_COUNT, 0);
  endtask

  // sender reset, numbering and restart flags begin again
  task automatic sender_reset(int source);
    generation[source]++;
    source_spray[source].reset();
    source_spray[source].flowlet_gap = 0;
  endtask

  function automatic int links_pending();
    int count;
    count = 0;
    for (int p = 0; p < PLANES; p++)
      count += link_queue[p].size() + (link_busy[p] ? 1 : 0);
    return count;
  endfunction

  task automatic wait_links_empty(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (links_pending() > 0) begin
      if (cycle > deadline) begin
        fail($sformatf("links still hold %0d frames", links_pending()));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_delivered(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (links_pending() > 0 || undelivered > expected_drops) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d frames not delivered, %0d still on links", undelivered - expected_drops, links_pending()));
        show_undelivered();
        return;
      end
      @(posedge clk);
    end
    step(4);
  endtask

  // frames that may have overrun can be left over, so the egress must stay quiet for longer than
  // one timeout, which is what a dropped number costs the frames held behind it
  task automatic wait_delivered_or_overrun(int limit);
    longint deadline;
    longint quiet;
    quiet = longint'(registers.timeout_ticks() * 2.0 * ts_half_period / period_ns) + 1000;
    deadline = cycle + limit;
    while (links_pending() > 0 || undelivered > 0) begin
      if (links_pending() == 0 && unexplained_losses() == 0 && cycle - last_delivery_cycle > quiet)
        break;
      if (cycle > deadline) begin
        fail($sformatf("%0d frames not delivered, %0d still on links", undelivered, links_pending()));
        show_undelivered();
        return;
      end
      @(posedge clk);
    end
    step(4);
  endtask

  function automatic int unexplained_losses();
    int count;
    count = 0;
    foreach (outstanding[key])
      if (!overrun_behind.exists(key))
        count++;
    return count;
  endfunction

  // each lost frame must have been able to overrun, and its number is skipped exactly when a later
  // frame of its source was delivered
  task automatic check_overruns(output int drops, output int skips);
    drops = 0;
    skips = 0;
    foreach (outstanding[key]) begin
      int source;
      int seq;
      source = outstanding[key].source;
      seq = outstanding[key].seq;
      if (!overrun_behind.exists(key)) begin
        fail($sformatf("src %0d seq %0d lost, with no frame WINDOW or more numbers behind it outstanding", source, seq));
        continue;
      end
      $display("overrun: src %0d seq %0d, sent at cycle %0d while seq %0d was outstanding", source, seq,
               outstanding[key].done_cycle, overrun_behind[key]);
      drops += copies[key];
      foreach (delivered_log[source][k]) begin
        int distance;
        distance = seq_distance(delivered_log[source][k], seq);
        if (distance > 0 && distance < SEQ_HALF) begin
          skips++;
          break;
        end
      end
    end
  endtask

  task automatic show_undelivered();
    longint key;
    int shown;
    shown = 0;
    if (!copies.last(key))
      return;
    do begin
      $display("  undelivered: src %0d seq %0d generation %0d, %0d copies, sent at cycle %0d", outstanding[key].source,
               outstanding[key].seq, outstanding[key].generation, copies[key], outstanding[key].done_cycle);
      shown++;
    end while (shown < 8 && copies.prev(key));
  endtask

  task automatic wait_quiet(int cycles, int limit);
    longint deadline;
    longint start;
    deadline = cycle + limit;
    start = cycle;
    while (links_pending() > 0 || cycle - last_delivery_cycle < cycles || cycle - start < cycles) begin
      if (cycle > deadline) begin
        fail("egress does not go quiet");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_descriptors(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (dsc_queue.size() > 0 || dsc_busy || issued.size() > 0) begin
      if (cycle > deadline) begin
        fail($sformatf("descriptors without results: %0d queued, %0d waiting for a result, tm_dsc_ready %b",
                       dsc_queue.size() + dsc_busy, issued.size(), tm_dsc_ready));
        return;
      end
      @(posedge clk);
    end
  endtask

  // all frames accounted for, every page and credit back
  task automatic check_accounts(int drops, int skips, int restarts);
    logic [31:0] value;
    cfg_read(ADDR_DROP_COUNT, value);
    if (drops >= 0 && value != drops)
      fail($sformatf("DROP_COUNT %0d, expected %0d", value, drops));
    if (int'(value) + drop_offset != undelivered) begin
      fail($sformatf("%0d frames dropped, but %0d sent and not delivered", int'(value) + drop_offset, undelivered));
      show_undelivered();
    end
    cfg_read(ADDR_SKIP_COUNT, value);
    $display("accounts: %0d sent, %0d delivered, %0d undelivered, SKIP_COUNT %0d", epoch_sent, epoch_delivered,
             undelivered, value);
    if (skips >= 0 && value != skips)
      fail($sformatf("SKIP_COUNT %0d, expected %0d", value, skips));
    cfg_read(ADDR_RESTART_COUNT, value);
    if (restarts >= 0 && value != restarts)
      fail($sformatf("RESTART_COUNT %0d, expected %0d", value, restarts));
    check_pages();
  endtask

  task automatic check_pages();
    logic [31:0] value;
    for (int b = 0; b < PLANES; b++) begin
      cfg_read(bank_address(b, BANK_FREE_PAGES), value);
      if (value != PAGES)
        fail($sformatf("bank %0d FREE_PAGES %0d at rest", b, value));
      if (link_credits[b] != PAGES && !link_busy[b])
        fail($sformatf("link %0d holds %0d credits at rest", b, link_credits[b]));
    end
  endtask

  // the reference's release order and counters against what came out
  task automatic check_reorder_reference();
    logic [31:0] value;
    for (int s = 0; s < SOURCES; s++) begin
      if (reorder.released[s].size() != delivered_log[s].size()) begin
        fail($sformatf("src %0d: %0d frames delivered, reference releases %0d", s, delivered_log[s].size(),
                       reorder.released[s].size()));
        continue;
      end
      for (int k = 0; k < delivered_log[s].size(); k++)
        if (delivered_log[s][k] != reorder.released[s][k])
          fail($sformatf("src %0d frame %0d: seq %0d, reference %0d", s, k, delivered_log[s][k], reorder.released[s][k]));
    end
    cfg_read(ADDR_DROP_COUNT, value);
    if (value != reorder.drop_count)
      fail($sformatf("DROP_COUNT %0d, reference %0d", value, reorder.drop_count));
    cfg_read(ADDR_SKIP_COUNT, value);
    if (value != reorder.skip_count)
      fail($sformatf("SKIP_COUNT %0d, reference %0d", value, reorder.skip_count));
    cfg_read(ADDR_RESTART_COUNT, value);
    if (value != reorder.restart_count)
      fail($sformatf("RESTART_COUNT %0d, reference %0d", value, reorder.restart_count));
  endtask

  // keep every link offered from the 64 source cards
  task automatic feed_links(int depth, ref int next_source, input bit mixed);
    frame_t frame;
    int guard;
    guard = 0;
    while (guard < 64) begin
      int shortest;
      shortest = link_queue[0].size();
      for (int p = 1; p < PLANES; p++)
        if (link_queue[p].size() < shortest)
          shortest = link_queue[p].size();
      if (shortest >= depth)
        break;
      source_frame(next_source, mixed ? mix_length() : random_range(64, 2048), frame);
      next_source = (next_source + 1) % SOURCES;
      guard++;
    end
  endtask

  // runs
  task automatic run_workload(bit caller_judges = 0);
    longint window_end;
    longint beats_before;
    longint frames_before;
    int next_source;
    next_source = 0;
    dsc_traffic = 1;
    dsc_hash_span = 4096;
    dsc_max_length = 1518;

    eg_ready_percent = 100;
    repeat (2000) begin
      feed_links(3, next_source, 1);
      step(1);
    end
    eg_ready_percent = 0;
    repeat (4000) begin
      feed_links(3, next_source, 1);
      step(1);
    end
    eg_ready_percent = 100;
    beats_before = eg_beats_accepted;
    frames_before = eg_frames_accepted;
    window_end = cycle + 8000;
    while (cycle < window_end) begin
      feed_links(3, next_source, 1);
      step(1);
    end
    // the throughput figures belong to the workload run alone
    if (!caller_judges) begin
      $display("FIGURE egress_beats_per_kcycle %0d", (eg_beats_accepted - beats_before) * 1000 / 8000);
      $display("FIGURE egress_frames_per_kcycle %0d", (eg_frames_accepted - frames_before) * 1000 / 8000);
    end

    dsc_traffic = 0;
    wait_descriptors(2000);
    if (caller_judges)
      return;
    wait_delivered(20000);
    check_accounts(0, 0, SOURCES);
  endtask

  task automatic run_latency();
    int lengths [4];
    frame_t frame;
    // a short last row first, so its unused lanes hold what the bank held at power-up
    lengths[0] = 65;
    lengths[1] = 64;
    lengths[2] = 1518;
    lengths[3] = 9216;
    eg_ready_percent = 100;
    max_latency = 0;
    for (int p = 0; p < PLANES; p++) begin
      foreach (lengths[k]) begin
        directed_frame(5, lengths[k], p, frame);
        wait_delivered(3000);
        $display("latency plane %0d length %0d: %0d cycles", p, lengths[k], last_latency);
        step(20);
      end
    end
    $display("FIGURE eg_latency_cycles %0d", max_latency);
    check_accounts(0, 0, 1);
  endtask

  task automatic send_short_burst(int sources, int frames_each);
    frame_t frame;
    for (int k = 0; k < frames_each; k++)
      for (int s = 0; s < sources; s++)
        source_frame(s, 64, frame);
  endtask

  task automatic run_resets();
    frame_t frame;
    logic [31:0] value;
    longint released;
    int id;
    int lost_before;

    // core reset in mid-traffic, sources past their restart span
    dsc_traffic = 1;
    dsc_hash_span = 64;
    dsc_max_length = 2048;
    eg_ready_percent = 100;
    send_short_burst(8, 40);
    wait_delivered(6000);
    for (int k = 0; k < 20; k++)
      for (int s = 0; s < 8; s++)
        source_frame(s, (k % 3 == 0) ? 1518 : 64, frame);
    step(150);
    core_reset(12);
    released = cycle;
    for (int p = 0; p < PLANES; p++) begin
      stray_beat[p] = 1;
      orphan_beats[p] = 3;
    end
    void'(queue_frame_descriptor(7, 3, 100));
    id = queue_config(KIND_READ, ADDR_PLANE_ENABLE, 0);
    while (link_ready[0] !== 1'b1 && cycle < released + 100)
      step(1);
    $display("pl0_ready high in cycle %0d after rst_n rose", cycle - released);
    wait_result(id, 2000, value);
    if (value != 32'hF)
      fail($sformatf("PLANE_ENABLE read after reset 0x%08h", value));
    wait_ready(1000);
    cfg_write(ADDR_REORDER_TIMEOUT, 100);
    dsc_traffic = 0;
    wait_descriptors(2000);
    wait_quiet(1500, 20000);
    check_accounts(-1, -1, -1);
    expected_drops = undelivered;

    // timebase reset alone in mid-traffic, with no loss allowed
    dsc_traffic = 1;
    for (int k = 0; k < WINDOW - 2; k++)
      for (int s = 8; s < 16; s++)
        source_frame(s, (k % 4 == 0) ? 576 : 64, frame);
    step(100);
    ts_reset_hold = 1;
    step(60);
    expect_register(ADDR_TIMEBASE_STATUS, 0, "TIMEBASE_STATUS in timebase reset");
    step(100);
    ts_reset_hold = 0;
    for (int p = 0; p < PLANES; p++)
      directed_frame(16 + p, 64, p, frame);
    cfg_read(ADDR_FREE_PAGES_BANK0, value);
    step(200);
    expect_register(ADDR_TIMEBASE_STATUS, 1, "TIMEBASE_STATUS after timebase reset");
    dsc_traffic = 0;
    wait_descriptors(2000);
    wait_delivered(20000);
    check_accounts(-1, -1, -1);

    // a core reset with pages held and a frame on the link, then jumbo frames on every link
    eg_ready_percent = 0;
    directed_frame(30, 9216, 0, frame);
    directed_frame(30, 1518, 0, frame);
    directed_frame(30, 1518, 0, frame);
    directed_frame(30, 576, 0, frame);
    wait_links_empty(3000);
    step(30);
    cfg_read(ADDR_FREE_PAGES_BANK0, value);
    $display("bank 0 holds %0d pages before the core reset", PAGES - value);
    if (PAGES - value < 90)
      fail($sformatf("only %0d pages held before the core reset", PAGES - value));
    directed_frame(31, 1518, 0, frame);
    lost_before = link_abandoned;
    while (!(link_busy[0] && link_beat[0] > 40))
      step(1);
    core_reset(10);
    eg_ready_percent = 100;
    wait_ready(1000);
    if (link_abandoned == lost_before)
      fail("the frame on link 0 was not abandoned in reset");
    for (int p = 0; p < PLANES; p++)
      directed_frame(40 + p, 9216, p, frame);
    wait_delivered(8000);
    check_accounts(0, 0, 4);

    // transfers waiting through a core reset go in the first cycle that takes them: a one-page
    // frame on every link with the first credit, and a frame descriptor as tm_dsc_ready rises
    core_reset(8);
    for (int p = 0; p < PLANES; p++)
      directed_frame(44 + p, 64, p, frame);
    void'(queue_frame_descriptor(11, 5, 64));
    wait_ready(1000);
    for (int p = 0; p < PLANES; p++)
      if (link_first_edge[p] != LINK_OPEN_EDGE)
        fail($sformatf("first beat on link %0d taken at edge %0d after the core reset, expected %0d", p,
                       link_first_edge[p], LINK_OPEN_EDGE));
    if (dsc_taken_edge != DSC_OPEN_EDGE)
      fail($sformatf("descriptor taken at edge %0d after the core reset, expected %0d", dsc_taken_edge,
                     DSC_OPEN_EDGE));
    wait_descriptors(1000);
    wait_delivered(2000);
    check_accounts(0, 0, 4);
  endtask

  task automatic run_ecc();
    frame_t frame;
    eg_ready_percent = 100;
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    for (int b = 0; b < PLANES; b++) begin
      // single error, corrected
      cfg_write(bank_address(b, BANK_ECC_INJECT), 1);
      directed_frame(8 + b, 576, b, frame);
      wait_delivered(3000);
      expect_register(bank_address(b, BANK_ECC_CORRECTED), 1, "ECC_CORRECTED");
      expect_register(bank_address(b, BANK_ECC_UNCORRECTABLE), 0, "ECC_UNCORRECTABLE");
      expect_register(bank_address(b, BANK_ECC_INJECT), 0, "ECC_INJECT after use");

      // double error, flagged on the first beat
      cfg_write(bank_address(b, BANK_ECC_INJECT), (b == 3) ? 3 : 2);
      directed_frame(8 + b, 576, b, frame);
      expected_err.push_back(frame_key(frame.source, frame.seq, 0));
      expected_flip[frame_key(frame.source, frame.seq, 0)] = ROW_W'(3);
      wait_delivered(3000);
      expect_register(bank_address(b, BANK_ECC_CORRECTED), 1, "ECC_CORRECTED");
      expect_register(bank_address(b, BANK_ECC_UNCORRECTABLE), 1, "ECC_UNCORRECTABLE");
      expect_register(bank_address(b, BANK_ECC_UNCORRECTABLE), 1, "ECC_UNCORRECTABLE read twice");
      if (expected_err.size() > 0)
        fail($sformatf("bank %0d: no error flag on the double error", b));
      expected_err.delete();

      // the counters clear on a write
      cfg_write(bank_address(b, BANK_ECC_CORRECTED), 0);
      cfg_write(bank_address(b, BANK_ECC_UNCORRECTABLE), 32'h1234);
      expect_register(bank_address(b, BANK_ECC_CORRECTED), 0, "ECC_CORRECTED after clear");
      expect_register(bank_address(b, BANK_ECC_UNCORRECTABLE), 0, "ECC_UNCORRECTABLE after clear");
    end

    for (int b = 0; b < PLANES; b++)
      inject_every_lane(b);

    // interrupt
    step(4);
    if (irq_sample)
      fail("tm_irq with IRQ_MASK clear");
    expect_register(ADDR_IRQ_STATUS, 32'h1C, "IRQ_STATUS after ECC events");
    cfg_write(ADDR_IRQ_MASK, 32'h10);
    step(4);
    if (!irq_sample)
      fail("no tm_irq for an uncorrectable error with its mask bit set");
    cfg_write(ADDR_IRQ_STATUS, 32'h10);
    step(4);
    if (irq_sample)
      fail("tm_irq after its status bit was cleared");
    cfg_write(ADDR_IRQ_MASK, 32'h08);
    step(4);
    if (!irq_sample)
      fail("no tm_irq for a corrected error with its mask bit set");
    cfg_write(ADDR_IRQ_STATUS, 32'h1F);
    step(4);
    if (irq_sample)
      fail("tm_irq after IRQ_STATUS was cleared");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clear");
    check_accounts(0, 0, 4);
  endtask

  // bit of a row or of its check bits, by lane
  function automatic logic [ROW_W-1:0] lane_bit(int lane, int position);
    return ROW_W'(1) << (64 * lane + position);
  endfunction

  function automatic logic [63:0] check_bit(int lane, int position);
    return 64'(1) << (8 * lane + position);
  endfunction

  // columns of the bank's (72,64) code: the weight-3 bytes in increasing order, the rotations of
  // 8'h1f, then one bit for each check bit
  function automatic logic [7:0] code_column(int position);
    int found;
    if (position >= 64)
      return 8'(1) << (position - 64);
    if (position >= 56)
      return 8'({8'h1f, 8'h1f} >> (8 - (position - 56)));
    found = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        if (found == position)
          return 8'(value);
        found++;
      end
    return '0;
  endfunction

  // flip of a data bit or a check bit of a lane, positions 64 to 71 being the check bits
  function automatic void lane_flip(int lane, int position, inout logic [ROW_W-1:0] data, inout logic [63:0] check);
    if (position < 64)
      data |= lane_bit(lane, position);
    else
      check |= check_bit(lane, position - 64);
  endfunction

  function automatic void plan_row(logic [ROW_W-1:0] data, logic [63:0] check, bit flagged, logic [ROW_W-1:0] as_read);
    plan_data.push_back(data);
    plan_check.push_back(check);
    plan_flagged.push_back(flagged);
    plan_as_read.push_back(as_read);
  endfunction

  // one frame of bank b whose rows are written with the planned flips
  task automatic send_planned(int bank, int length, int corrected, int uncorrectable, string what);
    frame_t frame;
    longint key;
    if (plan_data.size() != egress_beats(length) || plan_data.size() > memory_fault_pkg::ROWS)
      fail($sformatf("%s: %0d planned rows for a %0d-byte frame", what, plan_data.size(), length));
    foreach (plan_data[r]) begin
      memory_fault_pkg::data_flip[bank][r] = plan_data[r];
      memory_fault_pkg::check_flip[bank][r] = plan_check[r];
    end
    memory_fault_pkg::arm(bank, plan_data.size());
    make_frame(8 + bank, length, bank, frame);
    foreach (plan_data[r]) begin
      key = frame_key(frame.source, frame.seq, r);
      if (plan_flagged[r])
        expected_err.push_back(key);
      if (plan_as_read[r] != '0)
        expected_flip[key] = plan_as_read[r];
    end
    link_queue[bank].push_back(frame);
    wait_delivered(3000);

    if (memory_fault_pkg::armed(bank))
      fail($sformatf("bank %0d, %s: the memory models did not take the whole plan", bank, what));
    if (expected_err.size() > 0)
      fail($sformatf("bank %0d, %s: %0d error flags missing", bank, what, expected_err.size()));
    expect_register(bank_address(bank, BANK_ECC_CORRECTED), corrected, $sformatf("bank %0d %s ECC_CORRECTED", bank, what));
    expect_register(bank_address(bank, BANK_ECC_UNCORRECTABLE), uncorrectable,
                    $sformatf("bank %0d %s ECC_UNCORRECTABLE", bank, what));
    cfg_write(bank_address(bank, BANK_ECC_CORRECTED), 0);
    cfg_write(bank_address(bank, BANK_ECC_UNCORRECTABLE), 0);
    expected_err.delete();
    expected_flip.delete();
    plan_data.delete();
    plan_check.delete();
    plan_flagged.delete();
    plan_as_read.delete();
  endtask

  // Flips written through the memory models into every lane of bank b. The first frame corrects
  // every data bit and check bit of every lane, eight lanes to a row. The second has double errors
  // in one lane to a row, a row that counts in both counters, and a short last row whose lanes past
  // the end of the frame are not checked.
  task automatic inject_every_lane(int bank);
    logic [ROW_W-1:0] data;
    logic [63:0] check;
    int slots;
    int first;
    int second;
    logic [7:0] column [72];
    int pair_first [256];
    int pair_second [256];

    for (int r = 0; r < 64; r++) begin
      data = '0;
      for (int lane = 0; lane < LANES; lane++)
        data |= lane_bit(lane, (r + 8 * lane) % 64);
      plan_row(data, '0, 0, '0);
    end
    for (int r = 0; r < 8; r++) begin
      check = '0;
      for (int lane = 0; lane < LANES; lane++)
        check |= check_bit(lane, (r + lane) % 8);
      plan_row('0, check, 0, '0);
    end
    send_planned(bank, 72 * 64, 72, 0, "single errors");

    for (int lane = 0; lane < LANES; lane++) begin
      first = (5 * lane + 3) % 64;
      second = (first + 29 + lane) % 64;
      data = lane_bit(lane, first) | lane_bit(lane, second);
      plan_row(data, '0, 1, data);
      data = lane_bit(lane, (9 * lane + 1) % 64);
      plan_row(data, check_bit(lane, (lane + bank) % 8), 1, data);
      plan_row('0, check_bit(lane, lane % 8) | check_bit(lane, (lane + 3) % 8), 1, '0);
    end
    data = lane_bit(6, 2) | lane_bit(6, 60);
    plan_row(lane_bit(3, 40) | data, '0, 1, data);

    // the last row holds bytes of the frame in its first slots only
    slots = 1 + bank % 3;
    data = lane_bit(2 * slots - 1, 17 + bank);
    for (int lane = 2 * slots; lane < LANES; lane++)
      data |= lane_bit(lane, lane) | lane_bit(lane, 63 - lane);
    plan_row(data, '0, 0, '0);
    send_planned(bank, 25 * 64 + 16 * slots, 2, 25, "double errors");

    // a double error for each of the 127 even syndromes, in every lane of one row, so that no
    // corrector takes one for a single error
    for (int p = 0; p < 72; p++)
      column[p] = code_column(p);
    for (int syndrome = 0; syndrome < 256; syndrome++)
      pair_first[syndrome] = -1;
    for (int a = 0; a < 72; a++)
      for (int b = a + 1; b < 72; b++)
        if (pair_first[column[a] ^ column[b]] < 0) begin
          pair_first[column[a] ^ column[b]] = a;
          pair_second[column[a] ^ column[b]] = b;
        end
    for (int syndrome = 1; syndrome < 256; syndrome++) begin
      if ($countones(syndrome) % 2 != 0)
        continue;
      if (pair_first[syndrome] < 0) begin
        fail($sformatf("no double error gives syndrome 0x%02h", syndrome));
        continue;
      end
      data = '0;
      check = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_flip(lane, pair_first[syndrome], data, check);
        lane_flip(lane, pair_second[syndrome], data, check);
      end
      plan_row(data, check, 1, data);
    end
    send_planned(bank, plan_data.size() * 64, 0, plan_data.size(), "even syndromes");
  endtask

  task automatic run_config();
    frame_t frame;
    logic [31:0] value;
    int unmapped [8];
    int id;
    longint bytes_before [PLANES];
    longint total;

    // reset values
    expect_register(ADDR_PLANE_ENABLE, 32'hF, "PLANE_ENABLE");
    expect_register(ADDR_FLOWLET_GAP, 64, "FLOWLET_GAP");
    expect_register(ADDR_BACKLOG_SHIFT, 6, "BACKLOG_SHIFT");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    expect_register(ADDR_IRQ_MASK, 0, "IRQ_MASK");
    expect_register(ADDR_TIMEBASE_STATUS, 1, "TIMEBASE_STATUS");
    for (int b = 0; b < PLANES; b++) begin
      expect_register(bank_address(b, BANK_ECC_INJECT), 0, "ECC_INJECT");
      expect_register(bank_address(b, BANK_ECC_CORRECTED), 0, "ECC_CORRECTED");
      expect_register(bank_address(b, BANK_ECC_UNCORRECTABLE), 0, "ECC_UNCORRECTABLE");
      expect_register(bank_address(b, BANK_FREE_PAGES), PAGES, "FREE_PAGES");
    end
    expect_register(ADDR_REORDER_TIMEOUT, 1024, "REORDER_TIMEOUT");
    expect_register(ADDR_DROP_COUNT, 0, "DROP_COUNT");
    expect_register(ADDR_SKIP_COUNT, 0, "SKIP_COUNT");
    expect_register(ADDR_RESTART_COUNT, 0, "RESTART_COUNT");

    // a disabled plane comes back at the least count, here 0 against a plane that holds 64
    void'(queue_frame_descriptor(16'h1E0, 2, 9216));
    wait_descriptors(1000);
    cfg_write(ADDR_PLANE_ENABLE, 32'hE);
    void'(queue_frame_descriptor(16'h1E1, 2, 64));
    wait_descriptors(1000);
    step(40);
    cfg_write(ADDR_PLANE_ENABLE, 32'hF);
    void'(queue_frame_descriptor(16'h1E2, 2, 64));
    wait_descriptors(1000);
    if (dsc_plane_bytes[0] != 9216 + 64 || dsc_plane_bytes[1] != 64)
      fail($sformatf("re-enabled plane 0: %0d and %0d bytes on planes 0 and 1", dsc_plane_bytes[0],
                     dsc_plane_bytes[1]));

    // everything below runs with traffic on both sides
    dsc_traffic = 1;
    dsc_hash_span = 256;
    dsc_max_length = 9216;
    eg_ready_percent = 80;
    send_short_burst(16, 6);

    // unmapped addresses and the reserved kind
    unmapped[0] = 'h06;
    unmapped[1] = 'h3F;
    unmapped[2] = 'h44;
    unmapped[3] = 'h5F;
    unmapped[4] = 'h7C;
    unmapped[5] = 'h84;
    unmapped[6] = 'hC0;
    unmapped[7] = 'hFF;
    foreach (unmapped[k]) begin
      cfg_write(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 0, "unmapped address");
    end
    id = queue_config(KIND_RESERVED, ADDR_PLANE_ENABLE, 32'h5);
    wait_result(id, 2000, value);

    // read and write registers, with reserved bits
    cfg_write(ADDR_FLOWLET_GAP, 32'hFFFF_FFFF);
    expect_register(ADDR_FLOWLET_GAP, 32'h1C00, "FLOWLET_GAP");
    cfg_write(ADDR_FLOWLET_GAP, 32'h1C01);
    expect_register(ADDR_FLOWLET_GAP, 32'h1C00, "FLOWLET_GAP");
    cfg_write(ADDR_FLOWLET_GAP, 32'h1BFF);
    expect_register(ADDR_FLOWLET_GAP, 32'h1BFF, "FLOWLET_GAP");
    cfg_write(ADDR_BACKLOG_SHIFT, 32'hFFFF_FFF3);
    expect_register(ADDR_BACKLOG_SHIFT, 3, "BACKLOG_SHIFT");
    cfg_write(ADDR_IRQ_MASK, 32'hFFFF_FFE5);
    expect_register(ADDR_IRQ_MASK, 5, "IRQ_MASK");
    cfg_write(ADDR_IRQ_MASK, 0);
    cfg_write(ADDR_REORDER_TIMEOUT, 32'hFFFF_2000);
    expect_register(ADDR_REORDER_TIMEOUT, 32'h2000, "REORDER_TIMEOUT");
    cfg_write(ADDR_PLANE_ENABLE, 32'hFFFF_FFF5);
    expect_register(ADDR_PLANE_ENABLE, 5, "PLANE_ENABLE");
    cfg_write(ADDR_PLANE_ENABLE, 32'hF);
    cfg_write(ADDR_TIMEBASE_STATUS, 0);
    expect_register(ADDR_TIMEBASE_STATUS, 1, "TIMEBASE_STATUS after a write");
    cfg_write(bank_address(2, BANK_FREE_PAGES), 0);
    wait_delivered(6000);
    expect_register(bank_address(2, BANK_FREE_PAGES), PAGES, "FREE_PAGES after a write");

    // a timeout of zero reads back as written, with no frame in flight
    cfg_write(ADDR_REORDER_TIMEOUT, 32'hABCD_0000);
    expect_register(ADDR_REORDER_TIMEOUT, 0, "REORDER_TIMEOUT");
    cfg_write(ADDR_REORDER_TIMEOUT, 1024);
    cfg_write(bank_address(1, BANK_ECC_INJECT), 32'hFFFF_FFFC);
    expect_register(bank_address(1, BANK_ECC_INJECT), 0, "ECC_INJECT");

    // a late duplicate sets the drop status
    directed_frame(3, 64, 0, frame);
    wait_delivered(3000);
    link_queue[1].push_back(frame);
    expected_drops++;
    wait_delivered(1000);
    step(60);
    expect_register(ADDR_DROP_COUNT, 1, "DROP_COUNT after a late frame");
    expect_register(ADDR_RESTART_COUNT, 16, "RESTART_COUNT");
    expect_register(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS");
    cfg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing zero");
    cfg_write(ADDR_IRQ_STATUS, 32'h4);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bit 2");
    cfg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing all");
    cfg_write(ADDR_DROP_COUNT, 32'h55);
    expect_register(ADDR_DROP_COUNT, 0, "DROP_COUNT after clear");
    cfg_write(ADDR_RESTART_COUNT, 0);
    expect_register(ADDR_RESTART_COUNT, 0, "RESTART_COUNT after clear");
    cfg_write(ADDR_SKIP_COUNT, 0);
    expect_register(ADDR_SKIP_COUNT, 0, "SKIP_COUNT after clear");
    drop_offset = 1;

    // plane disable under a continuous flowlet
    cfg_write(ADDR_FLOWLET_GAP, 4000);
    dsc_traffic = 0;
    for (int k = 0; k < 20; k++)
      void'(queue_frame_descriptor(16'h0123, 1, 256));
    wait_descriptors(1000);
    watch_plane = dut_spray.entry_plane[16'h0123 % FLOWLETS];
    dsc_traffic = 1;
    for (int k = 0; k < 20; k++) begin
      void'(queue_frame_descriptor(16'h0123, 1, 256));
      step(10);
    end
    id = queue_config(KIND_WRITE, ADDR_PLANE_ENABLE, 32'hF & ~(32'h1 << watch_plane));
    wait_result(id, 2000, value);
    watch_hash = 16'h0123;
    for (int k = 0; k < 40; k++) begin
      void'(queue_frame_descriptor(16'h0123, 1, 256));
      step(10);
    end
    dsc_traffic = 0;
    wait_descriptors(1000);
    if (dut_spray.entry_plane[16'h0123 % FLOWLETS] == watch_plane)
      fail("the flowlet did not leave its disabled plane");
    watch_hash = -1;
    dsc_traffic = 1;

    // re-enable with byte shares bounded
    cfg_write(ADDR_FLOWLET_GAP, 0);
    step(300);
    cfg_write(ADDR_PLANE_ENABLE, 32'hF);
    for (int p = 0; p < PLANES; p++)
      bytes_before[p] = dsc_plane_bytes[p];
    step(1200);
    dsc_traffic = 0;
    wait_descriptors(1000);
    total = 0;
    for (int p = 0; p < PLANES; p++)
      total += dsc_plane_bytes[p] - bytes_before[p];
    for (int p = 0; p < PLANES; p++) begin
      longint share;
      share = dsc_plane_bytes[p] - bytes_before[p];
      $display("plane %0d share after re-enable: %0d of %0d bytes", p, share, total);
      if (share < total / 4 - 2 * MAX_FRAME || share > total / 4 + 2 * MAX_FRAME)
        fail($sformatf("plane %0d byte share %0d of %0d out of bounds", p, share, total));
    end

    // backlog steering
    dsc_max_length = 1518;
    backlog_value[2] = 400;
    step(8);
    for (int p = 0; p < PLANES; p++)
      bytes_before[p] = dsc_plane_bytes[p];
    dsc_traffic = 1;
    step(300);
    dsc_traffic = 0;
    wait_descriptors(1000);
    if (dsc_plane_bytes[2] - bytes_before[2] >= dsc_plane_bytes[0] - bytes_before[0])
      fail("the plane with the largest backlog was not avoided");
    backlog_value[2] = 0;

    long_idle_and_saturation();

    wait_delivered(8000);
    check_accounts(0, 0, 0);
  endtask

  // descriptor n of the saturation case: the busy flowlet to the limit, then others in groups of
  // three around it, then the others alone, with the young flowlet every 38 descriptors
  function automatic void saturation_descriptor(int n, output int hash, output int length);
    int m;
    length = 9216;
    if (n % 38 == 37) begin
      hash = 16'h01F1;
      length = 64;
      return;
    end
    m = n - (n + 1) / 38;
    if (m < 1900) begin
      hash = 16'h01F0;
    end else if (m < 2800) begin
      hash = ((m - 1900) % 2 == 0) ? ((m - 1900) / 6) % 256 : 16'h01F0;
    end else begin
      hash = (150 + (m - 2800) / 3) % 256;
    end
  endfunction

  // long idle flowlet, count limit and sweep against frames in flight
  // descriptors only. One flowlet is idle just past the wrap of the table's 13-bit times, while
  // another sends 1,900 frames of 9,216 bytes to one plane and the others then catch up with it.
  // Descriptors fill every cycle, so every sweep takes a forced cycle, 64 cycles after the last.
  // A probe flowlet of row 0x7E is placed just before each one, so that one of 128 sweeps finds it
  // in flight. Its plane is then given a large backlog and the probe is sent again, and it must
  // keep that plane.
  task automatic long_idle_and_saturation();
    localparam int IDLE_HASH = 16'h01F3;
    localparam int BUSY_HASH = 16'h01F0;
    localparam int PROBE_HASH = 16'h01F8;
    localparam int GAP = 40;
    localparam int TOTAL = 8800 + 8800 / 37;
    int idle_plane;
    int idle_start;
    int next;
    longint offered;
    longint stalled;
    longint next_stall;
    longint probe_accept;
    longint probe_stall;
    int shift_before;
    int steered;
    bit stall_known;
    int probe;
    int probes_met;
    int busy_plane;
    bit limit_seen;
    bit parity_seen;
    int backlog [PLANES];

    for (int p = 0; p < PLANES; p++)
      backlog[p] = 0;

    // the timebase runs at about 0.8 ticks per cycle, 6.7 times its rate, so a pass of the table
    // sweep takes up to 6,500 ticks and the gap is kept small to stay under the wrap
    shift_before = registers.backlog_shift;
    cfg_write(ADDR_FLOWLET_GAP, GAP);
    cfg_write(ADDR_BACKLOG_SHIFT, 6);
    ts_half_period = 0.6;
    step(40);

    // idle flowlet
    void'(queue_frame_descriptor(IDLE_HASH, 4, 64));
    wait_descriptors(1000);
    idle_plane = dut_spray.entry_plane[IDLE_HASH % FLOWLETS];
    idle_start = now_ticks;

    // the queue is kept a few descriptors deep and each one's cycle of acceptance is predicted
    next = 0;
    offered = 0;
    stalled = 0;
    stall_known = 0;
    next_stall = 0;
    probe_accept = -100;
    probe_stall = -1;
    probe = 0;
    probes_met = 0;
    busy_plane = -1;
    limit_seen = 0;
    parity_seen = 0;
    while (next < TOTAL || dsc_queue.size() > 0 || dsc_busy) begin
      @(posedge clk);
      offered++;
      if (dsc_busy) begin
        stalled++;
        if (cycle == probe_stall)
          probes_met++;
        stall_known = 1;
        next_stall = cycle + 64;
      end
      if (cycle == probe_accept + 5) begin
        steered = dut_spray.entry_plane[PROBE_HASH + probe % 4];
        backlog_value[steered] = 4095;
      end
      if (cycle == probe_accept + 20)
        backlog_value[steered] = 0;
      while (next < TOTAL && dsc_queue.size() < 4) begin
        longint accept;
        int hash;
        int length;
        accept = cycle + (dsc_busy ? 2 : 1) + dsc_queue.size();
        if (stall_known && accept >= next_stall)
          accept++;
        if (stall_known && accept == next_stall - 1) begin
          probe++;
          void'(queue_frame_descriptor(PROBE_HASH + probe % 4, 8, 9216));
          probe_stall = next_stall;
          probe_accept = accept;
        end else if (accept == probe_accept + 13) begin
          void'(queue_frame_descriptor(PROBE_HASH + probe % 4, 8, 9216));
        end else begin
          saturation_descriptor(next, hash, length);
          void'(queue_frame_descriptor(hash, 5, length));
          next++;
        end
      end
      if (busy_plane < 0 && dut_spray.entry_valid[BUSY_HASH % FLOWLETS])
        busy_plane = dut_spray.entry_plane[BUSY_HASH % FLOWLETS];
      if (busy_plane >= 0 && dut_spray.stop[busy_plane])
        limit_seen = 1;
      if (limit_seen && busy_plane >= 0 && dut_spray.count[busy_plane] == 0)
        parity_seen = 1;
    end
    wait_descriptors(1000);
    $display("saturation: counts %0d %0d %0d %0d, tm_dsc_ready low in %0d of %0d cycles, %0d probes met a sweep",
             dut_spray.count[0], dut_spray.count[1], dut_spray.count[2], dut_spray.count[3], stalled, offered,
             probes_met);
    if (stalled > offered / 64 + 2)
      fail($sformatf("tm_dsc_ready low in %0d of %0d cycles with no configuration packet", stalled, offered));
    if (probes_met < 128)
      fail($sformatf("only %0d sweeps found a probe just before them", probes_met));
    if (!limit_seen || !parity_seen)
      fail($sformatf("plane %0d: count limit reached %0d, least count again %0d", busy_plane, limit_seen, parity_seen));

    // idle flowlet back just past the wrap, with its old plane not the least
    if (now_ticks - idle_start > 8192)
      fail($sformatf("the idle time of %0d ticks overshot its target", now_ticks - idle_start));
    for (int k = 0; k < PLANES && dut_spray.least_cost(backlog) == idle_plane; k++) begin
      void'(queue_frame_descriptor(16'h01FC + k, 8, 9216));
      wait_descriptors(1000);
    end
    while (now_ticks - idle_start < 8192 + GAP / 4)
      @(posedge clk);
    void'(queue_frame_descriptor(IDLE_HASH, 4, 64));
    wait_descriptors(1000);
    $display("idle flowlet: plane %0d after %0d ticks, before %0d", dut_spray.entry_plane[IDLE_HASH % FLOWLETS],
             now_ticks - idle_start, idle_plane);
    if (dut_spray.entry_plane[IDLE_HASH % FLOWLETS] == idle_plane)
      fail("the reference kept the idle flowlet on its plane, so the case shows nothing");

    ts_half_period = 4.0;
    cfg_write(ADDR_FLOWLET_GAP, 64);
    cfg_write(ADDR_BACKLOG_SHIFT, shift_before);
  endtask

  task automatic run_bandwidth();
    frame_t frame;
    longint frames_before;
    longint deadline;
    int slowest;
    int held_span;
    bit held_done;
    held_done = 0;
    eg_ready_percent = 100;

    // jumbo frames from bank 0 while link 0 streams
    for (int k = 0; k < 6; k++)
      directed_frame(12, 9216, 0, frame);
    slowest = 0;
    for (int k = 0; k < 6; k++) begin
      frames_before = eg_frames_accepted;
      deadline = cycle + 3000;
      while (eg_frames_accepted == frames_before && cycle < deadline)
        step(1);
      if (last_span > slowest)
        slowest = last_span;
    end
    wait_delivered(3000);
    $display("one bank with its link streaming: %0d beats per kcycle in the slowest frame",
             egress_beats(9216) * 1000 / slowest);

    // at most one idle egress cycle in four, with a few cycles of pipeline
    if (slowest > egress_beats(9216) * 4 / 3 + 8)
      fail($sformatf("a jumbo frame from one bank took %0d cycles for %0d beats", slowest, egress_beats(9216)));

    // one jumbo frame with its link idle, beats back to back
    step(50);
    directed_frame(13, 9216, 1, frame);
    wait_delivered(3000);
    if (last_span != egress_beats(9216))
      fail($sformatf("one jumbo frame took %0d cycles for %0d beats", last_span, egress_beats(9216)));

    // 65- and 1,518-byte frames at full link rate while the same bank is read
    for (int k = 0; k < 24; k++)
      directed_frame(14, (k % 2 == 0) ? 65 : 1518, 2, frame);
    wait_delivered(6000);

    // one source sending in order at one frame per cycle over the four links
    for (int k = 0; k < 48; k++)
      source_frame(15, 64, frame);
    wait_delivered(3000);

    // A 4,096-byte frame read ahead under a hold leaves while its link streams again, with the
    // link fields changing while plN_valid is low. Its 70 cycles are exact for this design, so a
    // read slot lost after the hold shows.
    fork
      while (!held_done) begin
        @(negedge clk);
        #(period_ns / 8.0);
        for (int p = 0; p < PLANES; p++)
          if (link_valid[p] !== 1'b1) begin
            link_first[p] = 1'b1;
            link_last[p] = 1'b1;
            link_restart[p] = 1'b1;
            link_src[p] = SRC_W'(random_next());
            link_seq[p] = SEQ_W'(random_next());
            link_len[p] = LEN_W'(random_next());
            link_data[p] = {4{random_next()}};
          end
      end
      begin
        eg_ready_percent = 0;
        directed_frame(13, 4096, 0, frame);
        wait_links_empty(1000);
        step(40);
        frames_before = eg_frames_accepted;
        eg_ready_percent = 100;
        step(8);
        fork
          for (int k = 0; k < 3; k++) begin
            directed_frame(13, 576, 0, frame);
            wait_links_empty(300);
            step(6);
          end
          begin
            while (eg_frames_accepted == frames_before)
              step(1);
            held_span = last_span;
          end
        join
        wait_delivered(3000);
        held_done = 1;
      end
    join
    $display("held frame with its link streaming: %0d cycles for %0d beats", held_span, egress_beats(4096));
    if (held_span > 70)
      fail($sformatf("a held 4,096-byte frame took %0d cycles with its link streaming, expected 70", held_span));
    check_accounts(0, 0, 4);
  endtask

  task automatic deadlock_case(int source_a, int source_b, int timeout_ticks);
    frame_t frame;
    frame_t a0;
    frame_t a1;
    frame_t b0;
    frame_t b1;
    longint stall;
    longint deadline;
    longint frames_before;

    // both sources in step first
    directed_frame(source_a, 64, 2, frame);
    directed_frame(source_b, 64, 3, frame);
    wait_delivered(2000);
    frames_before = eg_frames_accepted;

    // A1 then B0 on plane 0, B1 then A0 on plane 1, 72 pages each
    make_frame(source_a, 9216, 1, a0);
    make_frame(source_a, 9216, 0, a1);
    make_frame(source_b, 9216, 0, b0);
    make_frame(source_b, 9216, 1, b1);
    link_queue[0].push_back(a1);
    link_queue[0].push_back(b0);
    link_queue[1].push_back(b1);
    link_queue[1].push_back(a0);
    expected_drops += 2;
    step(2);
    while (link_busy[0] || link_busy[1])
      step(1);
    stall = cycle;
    if (link_queue[0].size() != 1 || link_queue[1].size() != 1)
      fail("the second frames entered their banks");
    deadline = stall + timeout_ticks * 17 / 2 + 400;
    while (eg_frames_accepted == frames_before && cycle < deadline)
      step(1);
    if (eg_frames_accepted == frames_before)
      fail($sformatf("no egress within one timeout of the stall at cycle %0d", stall));
    else
      $display("egress resumed %0d cycles after the stall", cycle - stall);
  endtask

  task automatic run_deadlock();
    frame_t frame;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 50);
    deadlock_case(20, 21, 50);
    wait_delivered(8000);
    ts_reset_hold = 1;
    step(40);
    deadlock_case(22, 23, 50);
    wait_delivered(8000);
    ts_reset_hold = 0;
    step(50);
    check_reorder_reference();
    check_accounts(4, 4, 4);
  endtask

  task automatic run_backpressure();
    int next_source;
    next_source = 0;
    overruns_total = 0;
    cfg_write(ADDR_REORDER_TIMEOUT, 100);

    // reordered traffic held for 4,000 cycles
    eg_ready_percent = 100;
    repeat (800) begin
      feed_links(2, next_source, 1);
      step(1);
    end
    eg_ready_percent = 0;
    repeat (4000) begin
      feed_links(2, next_source, 1);
      step(1);
    end
    eg_ready_percent = 100;
    wait_delivered(20000);
    check_accounts(0, 0, SOURCES);

    // one source while the egress is held, on one plane and then spread over four
    held_burst(50, 40, 1);
    held_burst(51, 40, PLANES);
    check_accounts(overruns_total, 0, SOURCES);

    // overruns left behind by a hold, then the source resumes past them
    clear_counters();
    overrun_after_hold(52, 100);
    long_hold(53, 8300);
  endtask

  // At least 24 of 100 frames kept under the hold, then one more overrun alone: the timeout moves
  // the expected number past it, and the next frames are delivered
  task automatic overrun_after_hold(int source, int sent);
    frame_t frame;
    int drops;
    int skips;
    int restarts;
    int kept;
    kept = delivered_log[source].size();
    held_burst(source, sent, 1);
    kept = delivered_log[source].size() - kept;
    read_counts(drops, skips, restarts);
    expected_drops = undelivered + 1;
    directed_frame(source, 64, 0, frame);
    wait_links_empty(500);
    step(100 * 17 / 2 + 300);
    for (int k = 0; k < 10; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_delivered(2000);
    if (delivered_log[source].size() == 0 || delivered_log[source][$] != frame.seq)
      fail($sformatf("src %0d: frames after the overrun not delivered", source));
    expect_counts("overrun after a hold", 1, sent + 1 - kept, 0, drops, skips, restarts);
    check_pages();
  endtask

  // A hold long enough for the overruns of one source to reach the late distance. At least 72
  // frames are kept (16 for each bank and WINDOW in the window), so the distance reaches 4,096
  // by the 4,160th frame and 8,192 by the 8,256th. Once the kept frames have left, the next
  // arrival synchronizes the source again.
  task automatic long_hold(int source, int sent);
    frame_t frame;
    int kept_limit;
    int kept;
    int first_seq;
    int delivered_before;
    int drops;
    int skips;
    int restarts;
    longint start;
    kept_limit = WINDOW + PLANES * ORDER_CREDITS;
    read_counts(drops, skips, restarts);
    first_seq = source_spray[source].seq_counter[OUR_CARD];
    delivered_before = delivered_log[source].size();
    start = cycle;
    eg_ready_percent = 0;
    for (int k = 0; k < sent; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_links_empty(sent + 2000);
    step(20);
    eg_ready_percent = 100;
    wait_quiet(200, 3000);
    kept = delivered_log[source].size() - delivered_before;
    if (kept < kept_limit)
      fail($sformatf("src %0d: %0d frames kept under the hold, at least %0d expected", source, kept, kept_limit));
    expect_counts("long hold", sent - kept, 0, 0, drops, skips, restarts);

    // the order check reads a step of more than half the number space as a step back
    expected_drops = undelivered;
    order_known[source] = 0;
    directed_frame(source, 64, 0, frame);
    if (seq_distance(frame.seq, first_seq + kept) < SEQ_HALF)
      fail($sformatf("src %0d: seq %0d is not late after the hold", source, frame.seq));
    wait_delivered(1000);
    for (int k = 1; k < 20; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_delivered(1000);
    $display("long hold: %0d frames sent, %0d kept, %0d of 20 delivered after the hold, %0d cycles", sent, kept,
             delivered_log[source].size() - delivered_before - kept, cycle - start);
    if (delivered_log[source].size() - delivered_before != kept + 20)
      fail($sformatf("src %0d: %0d of 20 frames delivered after the hold", source,
                     delivered_log[source].size() - delivered_before - kept));
    expect_counts("long hold", sent - kept, 0, 0, drops, skips, restarts);
    check_pages();
  endtask

  // frames placed round robin on the first planes arrive in order on each plane and less than
  // WINDOW numbers ahead, the condition under which the stated limit holds
  task automatic held_burst(int source, int sent, int planes);
    int held_limit;
    int on_plane [PLANES];
    int first_seq;
    int delivered_before;
    int kept;
    int kept_below_limit;
    int overruns;
    logic [31:0] drops_before;
    logic [31:0] skips_before;
    logic [31:0] value;
    frame_t frame;
    cfg_read(ADDR_DROP_COUNT, drops_before);
    cfg_read(ADDR_SKIP_COUNT, skips_before);

    // up to 16 frames leave the window for each bank, and the window holds WINDOW more
    for (int p = 0; p < PLANES; p++)
      on_plane[p] = 0;
    for (int k = 0; k < sent; k++)
      on_plane[k % planes]++;
    held_limit = WINDOW;
    for (int p = 0; p < PLANES; p++)
      held_limit += (on_plane[p] < ORDER_CREDITS) ? on_plane[p] : ORDER_CREDITS;
    if (held_limit > sent)
      held_limit = sent;

    eg_ready_percent = 0;
    first_seq = source_spray[source].seq_counter[OUR_CARD];
    delivered_before = delivered_log[source].size();
    for (int k = 0; k < sent; k++)
      directed_frame(source, 64, k % planes, frame);
    wait_links_empty(3000);
    step(2000);
    eg_ready_percent = 100;
    wait_quiet(1200, 16000);

    kept = 0;
    kept_below_limit = 0;
    for (int k = delivered_before; k < delivered_log[source].size(); k++) begin
      kept++;
      if (seq_distance(delivered_log[source][k], first_seq) < held_limit)
        kept_below_limit++;
    end
    cfg_read(ADDR_DROP_COUNT, value);
    overruns = int'(value - drops_before);
    overruns_total += overruns;
    $display("one source on %0d planes, egress held: %0d of %0d frames kept, %0d overruns, limit %0d kept",
             planes, kept, sent, overruns, held_limit);
    if (kept_below_limit != held_limit)
      fail($sformatf("only %0d of the first %0d frames kept while the egress was held", kept_below_limit, held_limit));
    if (overruns > sent - held_limit)
      fail($sformatf("%0d overruns of %0d frames, at most %0d allowed", overruns, sent, sent - held_limit));
    if (kept + overruns != sent)
      fail($sformatf("%0d delivered and %0d dropped of %0d", kept, overruns, sent));
    cfg_read(ADDR_SKIP_COUNT, value);
    if (value != skips_before)
      fail($sformatf("%0d numbers skipped while the egress was held", value - skips_before));
    check_pages();
  endtask

  // a source past its first pass, numbered from first, delivered in order up to last
  task automatic synchronize_source(int source, int first, int last);
    frame_t frame;
    source_spray[source].seq_counter[OUR_CARD] = first;
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    while (source_spray[source].seq_counter[OUR_CARD] != last)
      source_frame(source, 64, frame);
    wait_delivered(3000);
  endtask

  task automatic run_restart();
    frame_t frame;
    frame_t first;
    frame_t second;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 40);

    // A1 then A0 with restart then A2, released in order
    make_frame(1, 64, 0, first);
    make_frame(1, 64, 1, second);
    link_queue[1].push_back(second);
    wait_links_empty(500);
    step(3);
    link_queue[0].push_back(first);
    wait_links_empty(500);
    step(3);
    directed_frame(1, 64, 2, frame);
    wait_delivered(2000);

    // sender reset at 7,000 with its restart frame overtaken
    synchronize_source(2, 6960, 7000);
    sender_reset(2);
    directed_frame(2, 1518, 0, frame);
    directed_frame(2, 64, 1, frame);
    directed_frame(2, 64, 2, frame);
    directed_frame(2, 64, 3, frame);
    wait_delivered(3000);

    // sender reset at 5, after a wrap, with its restart frame lost
    synchronize_source(3, SEQ_SPAN - 30, 5);
    sender_reset(3);
    make_frame(3, 64, 0, frame);
    directed_frame(3, 64, 1, frame);
    directed_frame(3, 64, 2, frame);
    wait_delivered(40 * 17 / 2 + 1000);

    // the restart span passed in bursts released behind a late head, then a sender reset with
    // the head missing and the rest of the window held, a larger frame in the last slot
    source_spray[0].seq_counter[OUR_CARD] = 1000;
    source_spray[0].first_pass[OUR_CARD] = 0;
    directed_frame(0, 64, 0, frame);
    wait_delivered(1000);
    for (int round = 0; round < 6; round++) begin
      make_frame(0, 64, 0, first);
      for (int k = 1; k < WINDOW; k++)
        directed_frame(0, (source_spray[0].seq_counter[OUR_CARD] % WINDOW == WINDOW - 1) ? 1518 : 64, 1, frame);
      wait_links_empty(1000);
      step(20);
      if (round < 5) begin
        link_queue[0].push_back(first);
        wait_delivered(1000);
      end
    end
    expected_drops += WINDOW - 1;
    wait_links_empty(500);
    step(20);
    sender_reset(0);
    directed_frame(0, 64, 2, frame);
    directed_frame(0, 64, 3, frame);
    wait_delivered(2000);
    if (delivered_log[0].size() < 2 || delivered_log[0][$] != 1)
      fail("src 0: frames 0 and 1 not delivered after the restart");

    check_reorder_reference();
    check_accounts(WINDOW - 1, 1, 4);

    // flagged frames numbered WINDOW or more arriving first, with and without a held frame
    clear_counters();
    restart_overrun(10, 12, 1);
    restart_overrun(11, 31, 0);

    // what a one-bit flag can and cannot tell
    stale_frame_case(20);
    stale_pair_case(23);
    skipped_flag_case(21);
    early_reset_case(22);
    check_reorder_reference();
    check_accounts(27, 4968, 7);
  endtask

  // A sender reset sends 0 to first - 1 on a slow plane and first on a fast one. The flagged
  // frame restarts its source and overruns, so slot first mod WINDOW stays free for its own
  // number. With held set the source holds a frame when the restart arrives.
  task automatic restart_overrun(int source, int first, bit held);
    frame_t frame;
    frame_t overrun;
    frame_t early [$];
    int from;
    synchronize_source(source, 3000, 3040);
    if (held) begin
      make_frame(source, 64, 0, frame);
      directed_frame(source, 64, 1, frame);
      expected_drops++;
      wait_links_empty(500);
      step(20);
    end
    from = delivered_log[source].size();
    sender_reset(source);
    for (int k = 0; k < first; k++) begin
      make_frame(source, 64, 0, frame);
      early.push_back(frame);
    end
    directed_frame(source, 64, 1, overrun);
    expected_drops++;
    wait_links_empty(500);
    step(20);
    foreach (early[k])
      link_queue[0].push_back(early[k]);
    wait_delivered(2000);
    if (delivered_log[source].size() - from != first)
      fail($sformatf("src %0d: %0d frames after the restart, expected 0 to %0d", source,
                     delivered_log[source].size() - from, first - 1));
    for (int k = from; k < delivered_log[source].size(); k++)
      if (delivered_log[source][k] != k - from)
        fail($sformatf("src %0d: seq %0d in place of %0d after the restart", source, delivered_log[source][k],
                       k - from));

    // the number of the overrun is skipped once the next frame waits
    source_spray[source].seq_counter[OUR_CARD] = first + 1;
    directed_frame(source, 64, 2, frame);
    wait_delivered(40 * 17 / 2 + 1000);
  endtask

  // A frame numbered 5,000 from before a sender reset arrives when the new numbering has reached
  // 41, and the source is then quiet for a timeout. The frames from 41 on must be delivered.
  task automatic stale_frame_case(int source);
    frame_t frame;
    frame_t stale;
    int from;
    synchronize_source(source, 4960, 5000);
    make_frame(source, 64, 3, stale);
    sender_reset(source);
    for (int k = 0; k < 41; k++)
      directed_frame(source, 64, k % 3, frame);
    wait_delivered(3000);
    link_queue[3].push_back(stale);
    expected_drops++;
    wait_links_empty(500);
    step(40 * 17 / 2 + 200);
    from = delivered_log[source].size();
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    for (int k = 42; k < 51; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_delivered(2000);
    if (delivered_log[source].size() - from != 10)
      fail($sformatf("src %0d: %0d of 10 frames delivered after a stale frame", source,
                     delivered_log[source].size() - from));
  endtask

  // The message model's trace against taking any arrival after a far overrun. With 41 expected,
  // stale 5,000 marks the source, a late copy of 40 is dropped, 42 is stored, stale 5,001 marks
  // it again and 41 follows: 41 and 42 are delivered in order.
  task automatic stale_pair_case(int source);
    frame_t frame;
    frame_t stale [2];
    frame_t forty;
    frame_t next [2];
    int count;
    synchronize_source(source, 4960, 5000);
    make_frame(source, 64, 3, stale[0]);
    make_frame(source, 64, 3, stale[1]);
    sender_reset(source);
    for (int k = 0; k < 41; k++)
      directed_frame(source, 64, k % 3, forty);
    wait_delivered(3000);
    make_frame(source, 64, 0, next[0]);
    make_frame(source, 64, 1, next[1]);
    link_queue[3].push_back(stale[0]);
    step(30);
    link_queue[2].push_back(forty);
    step(30);
    link_queue[1].push_back(next[1]);
    step(30);
    link_queue[3].push_back(stale[1]);
    step(30);
    link_queue[0].push_back(next[0]);
    expected_drops += 3;
    wait_delivered(1000);
    count = delivered_log[source].size();
    if (count < 2 || delivered_log[source][count - 2] != 41 || delivered_log[source][count - 1] != 42)
      fail($sformatf("src %0d: 41 and 42 not delivered in order after stale frames", source));
  endtask

  // Flagged 5 is skipped by a timeout and arrives after the restart span, when 41 is expected. It
  // is taken as a new restart and released after 40, the stated limit of the flag.
  task automatic skipped_flag_case(int source);
    frame_t frame;
    frame_t five;
    for (int k = 0; k < 5; k++)
      directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    make_frame(source, 64, 3, five);
    for (int k = 6; k < 6 + WINDOW - 1; k++)
      directed_frame(source, 64, k % 3, frame);
    wait_delivered(40 * 17 / 2 + 1000);
    for (int k = 6 + WINDOW - 1; k < 41; k++)
      directed_frame(source, 64, k % 3, frame);
    wait_delivered(3000);
    order_known[source] = 0;
    link_queue[3].push_back(five);
    wait_delivered(40 * 17 / 2 + 1000);
    if (delivered_log[source].size() != 41 || delivered_log[source][39] != 40 || delivered_log[source][40] != 5)
      fail($sformatf("src %0d: flagged 5 not released after 40 as a new restart", source));
  endtask

  // A second sender reset after 20 frames, inside the restart span: the new 0 to 19 are late and
  // 20 to 24 are taken as a continuation, the stated limit of the flag
  task automatic early_reset_case(int source);
    frame_t frame;
    for (int k = 0; k < 20; k++)
      directed_frame(source, 64, 0, frame);
    wait_delivered(2000);
    sender_reset(source);
    for (int k = 0; k < 25; k++)
      directed_frame(source, 64, 0, frame);
    expected_drops += 20;
    wait_delivered(2000);
    if (delivered_log[source].size() != 25 || delivered_log[source][20] != 20 || delivered_log[source][24] != 24)
      fail($sformatf("src %0d: %0d frames delivered, expected 0 to 19, then 20 to 24 after the reset", source,
                     delivered_log[source].size()));
  endtask

  // protocol model counterexamples and pipeline meetings
  task automatic read_counts(output int drops, output int skips, output int restarts);
    logic [31:0] value;
    cfg_read(ADDR_DROP_COUNT, value);
    drops = int'(value);
    cfg_read(ADDR_SKIP_COUNT, value);
    skips = int'(value);
    cfg_read(ADDR_RESTART_COUNT, value);
    restarts = int'(value);
  endtask

  function automatic bit was_delivered(int source, int seq, int from);
    for (int k = from; k < delivered_log[source].size(); k++)
      if (delivered_log[source][k] == seq)
        return 1;
    return 0;
  endfunction

  task automatic wait_seq_delivered(int source, int seq, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(delivered_log[source].size() > 0 && delivered_log[source][$] == seq)) begin
      if (cycle > deadline) begin
        fail($sformatf("src %0d seq %0d not delivered within %0d cycles", source, seq, limit));
        return;
      end
      @(posedge clk);
    end
    step(12);
  endtask

  // two frames of one source whose link transfers start offset cycles apart
  // no recursion here: the simulator's split build rejects a recursive task with a delay
  task automatic send_offset(frame_t early, frame_t late, int offset);
    frame_t first;
    frame_t second;

    first = early;
    second = late;
    if (offset < 0) begin
      first = late;
      second = early;
      offset = -offset;
    end
    link_queue[first.plane].push_back(first);
    step(offset);
    link_queue[second.plane].push_back(second);
  endtask

  task automatic expect_counts(string what, int drops, int skips, int restarts, int drops_before, int skips_before,
                               int restarts_before);
    int drops_now;
    int skips_now;
    int restarts_now;
    read_counts(drops_now, skips_now, restarts_now);
    if (drops_now - drops_before != drops || skips_now - skips_before != skips
        || restarts_now - restarts_before != restarts)
      fail($sformatf("%s: %0d drops, %0d skips, %0d restarts, expected %0d %0d %0d", what, drops_now - drops_before,
                     skips_now - skips_before, restarts_now - restarts_before, drops, skips, restarts));
  endtask

  // a receiver reset between a sender's flagged frames: A5 comes after A39 and is late
  task automatic receiver_reset_case(int source);
    frame_t frame;
    frame_t a5;
    for (int k = 0; k < 5; k++)
      directed_frame(source, 64, 0, frame);
    wait_delivered(2000);
    make_frame(source, 64, 3, a5);
    link_pause[3] = 1;
    link_queue[3].push_back(a5);
    while (source_spray[source].seq_counter[OUR_CARD] < 32)
      make_frame(source, 64, 0, frame);
    core_reset(8);
    wait_ready(1000);

    // A5 waits on its link, so these waits look for the last number sent
    directed_frame(source, 64, 0, frame);
    wait_seq_delivered(source, frame.seq, 1000);
    for (int k = 33; k < 40; k++)
      directed_frame(source, 64, k % 3, frame);
    wait_seq_delivered(source, frame.seq, 2000);
    link_pause[3] = 0;
    expected_drops++;
    wait_delivered(1000);
    directed_frame(source, 64, 1, frame);
    wait_delivered(1000);
    if (delivered_log[source].size() != 9 || delivered_log[source][0] != 32 || delivered_log[source][8] != 40)
      fail($sformatf("src %0d: %0d frames after the receiver reset, expected 32 to 40", source,
                     delivered_log[source].size()));
    check_reorder_reference();
    check_accounts(1, 0, 0);
  endtask

  // A0 skipped by a timeout comes back flagged after the restart span and restarts its source
  task automatic late_flag_case(int source, int timeout_ticks);
    frame_t frame;
    frame_t a0;
    int count;
    make_frame(source, 64, 3, a0);
    for (int k = 1; k < 9; k++)
      make_frame(source, 64, 0, frame);
    directed_frame(source, 64, 0, frame);
    expected_drops++;
    wait_links_empty(500);
    step(timeout_ticks * 17 / 2 + 200);
    for (int k = 10; k < 32; k++)
      directed_frame(source, 64, 1, frame);
    wait_delivered(3000);

    // A33 held behind the missing A32, then A0
    make_frame(source, 64, 2, frame);
    directed_frame(source, 64, 2, frame);
    expected_drops++;
    wait_links_empty(500);
    step(30);
    order_known[source] = 0;
    link_queue[3].push_back(a0);
    wait_delivered(1000);
    count = delivered_log[source].size();
    if (count < 2 || delivered_log[source][count - 1] != 0 || delivered_log[source][count - 2] != 31)
      fail($sformatf("src %0d: A0 not released right after A31", source));
    check_reorder_reference();
    check_accounts(2, 10, 2);
  endtask

  // a source past its restart span, numbered from first
  task automatic prepare_sources(int sources [$], int first);
    frame_t frame;
    foreach (sources[i]) begin
      source_spray[sources[i]].seq_counter[OUR_CARD] = first;
      source_spray[sources[i]].first_pass[OUR_CARD] = 0;
      directed_frame(sources[i], 64, 0, frame);
    end
    wait_delivered(2000);
    for (int k = 0; k < RESTART_SPAN + 2; k++)
      foreach (sources[i])
        directed_frame(sources[i], 64, (k + i) % PLANES, frame);
    wait_delivered(6000);
  endtask

  // n+1 to n+7 held, then n and n+8 offset cycles apart: eight back-to-back releases of one
  // source meet the arrival of n+8, which is stored, or dropped as an overrun and skipped
  task automatic release_meets_arrival(int source, int offset, int timeout_ticks);
    frame_t head;
    frame_t tail;
    frame_t frame;
    int from;
    int drops;
    int skips;
    int restarts;
    bit kept;
    from = delivered_log[source].size();
    read_counts(drops, skips, restarts);
    make_frame(source, 64, 0, head);
    for (int k = 1; k < WINDOW; k++)
      directed_frame(source, 64, 1, frame);
    make_frame(source, 64, 2, tail);
    wait_links_empty(500);
    step(8);
    send_offset(head, tail, offset);
    wait_links_empty(500);
    step(40);
    directed_frame(source, 64, 3, frame);
    wait_seq_delivered(source, frame.seq, timeout_ticks * 17 / 2 + 600);
    kept = was_delivered(source, tail.seq, from);
    if (!kept)
      expected_drops++;
    if (delivered_log[source].size() - from != WINDOW + 1 + kept)
      fail($sformatf("release sweep offset %0d: %0d frames delivered", offset, delivered_log[source].size() - from));
    expect_counts($sformatf("release sweep offset %0d", offset), !kept, !kept, 0, drops, skips, restarts);
    release_kept += kept;
  endtask

  // n+1 held until its timeout, n arriving around the expiry: n then n+1, or n late with one skip
  task automatic skip_meets_arrival(int source, int offset);
    frame_t head;
    frame_t next;
    int from;
    int drops;
    int skips;
    int restarts;
    bit kept;
    from = delivered_log[source].size();
    read_counts(drops, skips, restarts);
    make_frame(source, 64, 0, head);
    make_frame(source, 64, 1, next);
    send_offset(next, head, offset);
    wait_seq_delivered(source, next.seq, offset + 1000);
    kept = was_delivered(source, head.seq, from);
    if (!kept)
      expected_drops++;
    expect_counts($sformatf("skip sweep offset %0d", offset), !kept, !kept, 0, drops, skips, restarts);
    skip_kept += kept;
  endtask

  // a sender reset whose flagged A0 arrives offset cycles after an in-order frame
  task automatic restart_meets_release(int source, int offset);
    frame_t last;
    frame_t restart;
    int from;
    int drops;
    int skips;
    int restarts;
    bit kept;
    from = delivered_log[source].size();
    read_counts(drops, skips, restarts);
    make_frame(source, 64, 0, last);
    sender_reset(source);
    make_frame(source, 64, 1, restart);
    send_offset(last, restart, offset);
    wait_seq_delivered(source, 0, 1000);
    kept = was_delivered(source, last.seq, from);
    if (!kept)
      expected_drops++;
    expect_counts($sformatf("restart sweep offset %0d", offset), !kept, 0, 1, drops, skips, restarts);
    restart_kept += kept;
  endtask

  // n waits at the head of a source for a release credit of its bank while the egress is held,
  // the egress resumes offset cycles after the restart frame of a sender reset starts: n is
  // released or dropped by the restart, never both
  task automatic restart_meets_credit(int source, int fillers [$], int offset);
    frame_t last;
    frame_t restart;
    frame_t frame;
    int from;
    int drops;
    int skips;
    int restarts;
    bit kept;
    from = delivered_log[source].size();
    read_counts(drops, skips, restarts);

    // fill the order credits of bank 0, at most WINDOW frames of each source
    eg_ready_percent = 0;
    foreach (fillers[i])
      for (int k = 0; k < WINDOW; k++)
        directed_frame(fillers[i], 64, 0, frame);
    wait_links_empty(1000);
    step(20);
    directed_frame(source, 64, 0, last);
    wait_links_empty(500);
    step(20);

    sender_reset(source);
    make_frame(source, 64, 1, restart);
    if (offset < 0) begin
      eg_ready_percent = 100;
      step(-offset);
      link_queue[1].push_back(restart);
    end else begin
      link_queue[1].push_back(restart);
      step(offset);
      eg_ready_percent = 100;
    end
    wait_seq_delivered(source, 0, 2000);
    kept = was_delivered(source, last.seq, from);
    if (!kept)
      expected_drops++;
    expect_counts($sformatf("restart and credit offset %0d", offset), !kept, 0, 1, drops, skips, restarts);
    credit_kept += kept;

    // end the restart span for the next case
    for (int k = 0; k < RESTART_SPAN + 1; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_delivered(2000);
  endtask

  // after a core reset, flagged A12 and A4 offset cycles apart: one restart, A12 an overrun of
  // it, A4 held and released after a skip of 0 to 3
  task automatic restart_meets_arrival(int source, int offset, int timeout_ticks);
    frame_t overrun;
    frame_t held;
    frame_t frame;
    int drops;
    int skips;
    int restarts;
    read_counts(drops, skips, restarts);
    for (int k = 0; k < 4; k++)
      make_frame(source, 64, 0, frame);
    make_frame(source, 64, 1, held);
    for (int k = 5; k < 12; k++)
      make_frame(source, 64, 0, frame);
    make_frame(source, 64, 0, overrun);
    expected_drops++;
    send_offset(overrun, held, offset);
    wait_seq_delivered(source, held.seq, timeout_ticks * 17 / 2 + 600);
    expect_counts($sformatf("back-to-back restart offset %0d", offset), 1, 4, 1, drops, skips, restarts);
  endtask

  // A source past its restart span holds 42 behind a missing 41 when the flagged 2 of a sender
  // reset arrives. The restart drops 42 and stores 2 in the slot of 42, the only one held, so it
  // lists nothing for the walk. 0 and 1 follow, and 0 to 2 must be delivered in order.
  task automatic own_slot_restart_case(int source);
    frame_t frame;
    frame_t early [$];
    int from;
    sender_reset(source);
    for (int k = 0; k <= 40; k++)
      directed_frame(source, 64, k % PLANES, frame);
    wait_delivered(2000);

    // 42 held behind the missing 41
    make_frame(source, 64, 0, frame);
    directed_frame(source, 64, 1, frame);
    expected_drops++;
    wait_links_empty(500);
    step(20);

    // flagged 2 ahead of 0 and 1
    from = delivered_log[source].size();
    sender_reset(source);
    for (int k = 0; k < 2; k++) begin
      make_frame(source, 64, 0, frame);
      early.push_back(frame);
    end
    directed_frame(source, 64, 2, frame);
    wait_links_empty(500);
    step(20);
    foreach (early[k])
      link_queue[0].push_back(early[k]);
    wait_delivered(1000);
    check_delivered(source, from, 0, 3, "restart into the slot of its only held frame");
    check_reorder_reference();
    check_accounts(1, 0, 2);
  endtask

  // Eight sources past their restart spans hold frames in bank 1, the first 34 to 36 and the
  // others 34 and 35, while the order credits of bank 1 are taken by releases queued behind a
  // jumbo frame of bank 0. Once the egress resumes, the intake is given one arrival per cycle.
  // The first source restarts, leaving slots 2, 3 and 4 stale, overruns until its timeout of one
  // tick has run out and then sends 5003, which is written over the stale slot 3 and held in
  // bank 1. The restarts of the seven others leave their slots stale too, and a further restart of
  // the first source drops 5003 while the walk may still owe reads of its first restart. Every
  // frame that the rules keep must still be delivered, and every stale entry dropped once.
  task automatic stale_restart_case(int first_source);
    localparam int RESTARTS = 8;
    localparam int HELD_BANK = 1;
    // a multiple of 4, so that 5003 goes to link 1
    localparam int OVERRUNS = 20;
    localparam int FOLLOWERS = 4;
    localparam int NEWEST = 5002;
    int sources [$];
    int from [SOURCES];
    int helper;
    int jumbo;
    int held;
    int drops;
    int skips;
    int restarts;
    frame_t frame;
    frame_t plan [$];
    for (int i = 0; i < RESTARTS; i++)
      sources.push_back(first_source + i);
    helper = first_source + RESTARTS;
    jumbo = helper + 1;
    from[helper] = delivered_log[helper].size();
    from[jumbo] = delivered_log[jumbo].size();

    // restart spans ended, the frames of each source on one link
    foreach (sources[i]) begin
      sender_reset(sources[i]);
      for (int k = 0; k < 34; k++)
        directed_frame(sources[i], 64, i % PLANES, frame);
    end
    wait_delivered(3000);

    // the jumbo first in the order queue, then every order credit of bank 1
    eg_ready_percent = 0;
    sender_reset(jumbo);
    directed_frame(jumbo, MAX_FRAME, 0, frame);
    wait_links_empty(1000);
    step(20);
    sender_reset(helper);
    for (int k = 0; k < ORDER_CREDITS; k++)
      directed_frame(helper, 64, HELD_BANK, frame);

    // frames from 34 on held at the head for want of a credit
    held = 0;
    foreach (sources[i])
      for (int k = 0; k < ((i == 0) ? 3 : 2); k++) begin
        directed_frame(sources[i], 64, HELD_BANK, frame);
        held++;
      end
    wait_links_empty(1000);
    step(20);
    cfg_write(ADDR_REORDER_TIMEOUT, 1);
    read_counts(drops, skips, restarts);
    foreach (sources[i])
      from[sources[i]] = delivered_log[sources[i]].size();

    // the restart carries the newest number, so every overrun after it is dropped as an overrun
    // before the skip or as late after it, wherever the tick falls
    generation[sources[0]]++;
    frame = numbered_frame(sources[0], NEWEST, 0);
    frame.restart = 1;
    plan.push_back(frame);
    for (int k = 1; k <= OVERRUNS; k++)
      plan.push_back(numbered_frame(sources[0], NEWEST - k, 0));
    plan.push_back(numbered_frame(sources[0], NEWEST + 1, 0));

    // after sender resets the seven others send flagged 3 and the first source flagged 1, the
    // earlier frames lost
    for (int i = 1; i < RESTARTS; i++) begin
      sender_reset(sources[i]);
      for (int k = 0; k <= 3; k++)
        make_frame(sources[i], 64, 0, frame);
      plan.push_back(frame);
    end
    sender_reset(sources[0]);
    for (int k = 0; k <= 1; k++)
      make_frame(sources[0], 64, 0, frame);
    plan.push_back(frame);
    expected_drops += held + OVERRUNS + 2;

    // frame k of the plan on link k mod 4, each link a cycle behind the one before
    eg_ready_percent = 100;
    for (int p = 0; p < PLANES; p++) begin
      foreach (plan[k])
        if (k % PLANES == p) begin
          plan[k].plane = p;
          link_queue[p].push_back(plan[k]);
        end
      step(1);
    end
    wait_links_empty(500);
    wait_delivered(3000);

    // the new numbering goes on
    for (int k = 0; k < FOLLOWERS; k++)
      foreach (sources[i])
        directed_frame(sources[i], 64, (i + k) % PLANES, frame);
    wait_delivered(2000);

    check_delivered(sources[0], from[sources[0]], 1, FOLLOWERS + 1, "second restart over stale slots");
    for (int i = 1; i < RESTARTS; i++)
      check_delivered(sources[i], from[sources[i]], 3, FOLLOWERS + 1, "restart beside others with stale slots");
    check_delivered(helper, from[helper], 0, ORDER_CREDITS, "releases that hold the order credits of bank 1");
    check_delivered(jumbo, from[jumbo], 0, 1, "jumbo frame ahead of them");
    expect_counts("second restart over stale slots", held + OVERRUNS + 2, NEWEST + 1 + 1 + 3 * (RESTARTS - 1),
                  1 + RESTARTS, drops, skips, restarts);
    wait_pages(500);
  endtask

  task automatic run_models();
    int sources [$];
    int calibration;
    int timeout_ticks;
    longint start;
    frame_t frame;
    eg_ready_percent = 100;
    reorder_exact = 1;

    // counterexamples of the message model, against the reference
    receiver_reset_case(1);
    clear_counters();
    cfg_write(ADDR_REORDER_TIMEOUT, 40);
    late_flag_case(2, 40);
    clear_counters();

    // counterexamples of the pipeline model
    own_slot_restart_case(3);
    clear_counters();
    reorder_exact = 0;
    stale_restart_case(16);

    // pipeline meetings, swept over relative cycles
    timeout_ticks = 30;
    cfg_write(ADDR_REORDER_TIMEOUT, timeout_ticks);
    sources = '{8, 9, 10, 11, 12, 13, 14, 15, 40, 41, 42, 43, 44, 45, 46};
    prepare_sources(sources, 1000);

    // back-to-back releases meeting the arrival of n+8
    release_kept = 0;
    for (int offset = -3; offset <= 10; offset++)
      release_meets_arrival(8, offset, timeout_ticks);
    $display("release sweep: n+8 stored in %0d of 14 offsets", release_kept);

    // n+1 meeting the release of n
    for (int offset = -2; offset <= 5; offset++) begin
      int drops;
      int skips;
      int restarts;
      frame_t head;
      frame_t next;
      read_counts(drops, skips, restarts);
      make_frame(9, 64, 0, head);
      make_frame(9, 64, 1, next);
      send_offset(head, next, offset);
      wait_seq_delivered(9, next.seq, 1000);
      expect_counts($sformatf("in-order pair offset %0d", offset), 0, 0, 0, drops, skips, restarts);
    end

    // the expiry as seen from the start of n+1, then n swept around it
    make_frame(10, 64, 0, frame);
    directed_frame(10, 64, 1, frame);
    start = cycle;
    wait_seq_delivered(10, frame.seq, 2000);
    calibration = int'(eg_first_cycle - start);
    skip_kept = 0;
    for (int offset = calibration - 36; offset <= calibration - 8; offset++)
      skip_meets_arrival(10, offset);
    $display("skip sweep: n+1 alone out %0d cycles after it started, n kept in %0d of 29 offsets", calibration,
             skip_kept);
    if (skip_kept == 0 || skip_kept == 29)
      fail("the skip sweep did not cross the expiry");

    // the restart follows, because an overrun taken after it would be skipped
    restart_kept = 0;
    for (int offset = 1; offset <= 7; offset++)
      restart_meets_release(39 + offset, offset);
    $display("restart sweep: in-order frame released in %0d of 7 offsets", restart_kept);

    // a restart meeting a release freed by a returned credit
    sources = '{12, 13, 14, 15};
    credit_kept = 0;
    for (int offset = -20; offset <= 12; offset++)
      restart_meets_credit(11, sources, offset);
    $display("restart and credit sweep: head frame released in %0d of 33 offsets", credit_kept);

    // a restart overrun followed at once by an arrival that it makes storable
    for (int offset = -1; offset <= 2; offset++)
      restart_meets_arrival(56 + offset + 1, offset, timeout_ticks);

    wait_quiet(300, 4000);
    check_accounts(-1, -1, -1);
  endtask

  task automatic run_window();
    frame_t frame;
    frame_t copy;
    frame_t jumbo;
    frame_t late [$];
    longint released;
    longint deadline;
    int source;
    int timeout_ticks;
    int late_copies;
    int newest;
    bit resumed;
    eg_ready_percent = 100;
    timeout_ticks = 60;
    cfg_write(ADDR_REORDER_TIMEOUT, timeout_ticks);

    // five missing numbers skipped by one timeout
    reorder_exact = 1;
    source = 4;
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    for (int k = 0; k < 5; k++)
      make_frame(source, 64, 0, frame);
    directed_frame(source, 64, 1, frame);
    wait_links_empty(500);
    released = cycle;
    wait_delivered(timeout_ticks * 17 / 2 + 400);
    $display("five missing numbers skipped after %0d cycles", cycle - released);
    check_reorder_reference();
    check_accounts(0, 5, 1);
    clear_counters();

    // a duplicate into a held slot is dropped and its pages come back
    source = 6;
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    directed_frame(source, 1518, 0, frame);
    directed_frame(source, 64, 1, copy);
    step(20);
    link_queue[2].push_back(copy);
    expected_drops++;
    wait_delivered(3000);
    check_reorder_reference();
    check_accounts(1, 0, 1);
    clear_counters();

    // late copies of a jumbo frame and then of 11 short frames, all into bank 0, so that the
    // drops outnumber its drop credits while its walker returns the 72 pages of the first
    // (+late_copies=N changes the count). The first two short frames take two pages, so that a
    // drop command lost in the bank shows in FREE_PAGES.
    late_copies = 11;
    void'($value$plusargs("late_copies=%d", late_copies));
    source = 9;
    source_spray[source].seq_counter[OUR_CARD] = 2000;
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 9216, 0, jumbo);
    wait_delivered(1500);
    for (int k = 0; k < late_copies; k++) begin
      directed_frame(source, (k < 2) ? 129 : 64, 1, frame);
      late.push_back(frame);
    end
    wait_delivered(1000);
    link_queue[0].push_back(jumbo);
    foreach (late[k])
      link_queue[0].push_back(late[k]);
    expected_drops += 1 + late_copies;
    wait_delivered(2000);
    check_reorder_reference();
    check_accounts(1 + late_copies, 0, 0);
    clear_counters();
    reorder_exact = 0;

    // a jumbo frame, then 40 short frames of its source on the other planes
    source = 7;
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    directed_frame(source, 9216, 0, frame);
    for (int k = 0; k < 40; k++)
      directed_frame(source, 64, 1 + k % 3, frame);
    newest = frame.seq;
    wait_links_empty(3000);
    step(100);

    // later frames of that source must get through within one timeout
    released = cycle;
    deadline = cycle + timeout_ticks * 17 / 2 + 600;
    resumed = 0;
    while (cycle < deadline && !resumed) begin
      directed_frame(source, 64, random_range(0, PLANES - 1), frame);
      step(40);
      resumed = order_known[source] && seq_distance(last_seq[source], newest) < SEQ_HALF
                && last_seq[source] != newest;
    end
    if (!resumed)
      fail($sformatf("src %0d: nothing after seq %0d delivered within one timeout", source, newest));
    else
      $display("delivery resumed %0d cycles after the later frames began", cycle - released);
    wait_quiet(1000, 8000);
    check_accounts(-1, -1, -1);

    // four skips due within one tick, at several phases of the tick
    expected_drops = undelivered;
    for (int delay = 0; delay < 8; delay += 2)
      four_skips(delay, timeout_ticks);
  endtask

  // Four sources each miss one number, and their next frames are stored in four consecutive
  // cycles, so their timeouts run out within one tick of each other. Every due source then steps
  // past its missing number, all of them in the same cycles, and their next frames leave within
  // SKIP_SPREAD cycles of each other.
  task automatic four_skips(int delay, int timeout_ticks);
    frame_t frame;
    int drops;
    int skips;
    int restarts;
    int skipped_next [PLANES];
    longint skipped_out [PLANES];
    longint deadline;
    longint first_out;
    longint last_out;
    for (int p = 0; p < PLANES; p++)
      directed_frame(32 + p, 64, p, frame);
    wait_delivered(1000);
    read_counts(drops, skips, restarts);
    step(delay);
    for (int p = 0; p < PLANES; p++) begin
      make_frame(32 + p, 64, p, frame);
      directed_frame(32 + p, 64, p, frame);
      skipped_next[p] = frame.seq;
      skipped_out[p] = -1;
    end
    deadline = cycle + timeout_ticks * 17 / 2 + 600;
    while (cycle < deadline && (skipped_out[0] < 0 || skipped_out[1] < 0 || skipped_out[2] < 0 || skipped_out[3] < 0)) begin
      @(posedge clk);
      for (int p = 0; p < PLANES; p++)
        if (skipped_out[p] < 0 && delivered_log[32 + p].size() > 0 && delivered_log[32 + p][$] == skipped_next[p])
          skipped_out[p] = cycle;
    end
    first_out = skipped_out[0];
    last_out = skipped_out[0];
    for (int p = 0; p < PLANES; p++) begin
      if (skipped_out[p] < 0)
        fail($sformatf("src %0d: seq %0d not delivered after its timeout", 32 + p, skipped_next[p]));
      first_out = (skipped_out[p] < first_out) ? skipped_out[p] : first_out;
      last_out = (skipped_out[p] > last_out) ? skipped_out[p] : last_out;
    end
    $display("four skips at one timeout, %0d cycles later: frames out within %0d cycles", delay, last_out - first_out);
    if (last_out - first_out > SKIP_SPREAD)
      fail($sformatf("four skips at one timeout spread over %0d cycles, at most %0d expected", last_out - first_out,
                     SKIP_SPREAD));
    wait_delivered(1000);
    expect_counts("four skips at one timeout", 0, PLANES, 0, drops, skips, restarts);
  endtask

  // Late copies of a jumbo frame and then of short frames into bank 0, with in-order frames on
  // planes 1 to 3 at full rate. Bank 0's walker needs 72 cycles for the jumbo frame's pages, its
  // drop queues fill behind it, and its next arrival then waits in the reorder intake. The
  // arrivals of the other banks must still all be delivered (+stall_copies=N changes the count).
  task automatic run_intake_stall();
    localparam int STREAM_FRAMES = 200;
    frame_t frame;
    frame_t jumbo;
    frame_t late [$];
    int source;
    int stall_copies;
    int streamed [PLANES];
    longint start;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, 60);
    stall_copies = 40;
    void'($value$plusargs("stall_copies=%d", stall_copies));

    source = 24;
    source_spray[source].seq_counter[OUR_CARD] = 3000;
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 9216, 0, jumbo);
    wait_delivered(1500);
    for (int k = 0; k < stall_copies; k++) begin
      directed_frame(source, 64, 1 + k % 3, frame);
      late.push_back(frame);
    end
    wait_delivered(2000);
    for (int p = 1; p < PLANES; p++)
      synchronize_source(source + p, 3000, 3001);
    check_accounts(0, 0, 0);

    max_latency = 0;
    for (int p = 1; p < PLANES; p++)
      streamed[p] = delivered_log[source + p].size();
    start = cycle;
    $display("late copies on link 0 from cycle %0d", start);
    link_queue[0].push_back(jumbo);
    foreach (late[k])
      link_queue[0].push_back(late[k]);
    expected_drops += 1 + stall_copies;
    for (int k = 0; k < STREAM_FRAMES; k++)
      for (int p = 1; p < PLANES; p++)
        directed_frame(source + p, 64, p, frame);
    wait_delivered(4000);
    for (int p = 1; p < PLANES; p++)
      streamed[p] = delivered_log[source + p].size() - streamed[p];
    $display("planes 1 to 3: %0d, %0d and %0d of %0d frames delivered, longest wait %0d cycles", streamed[1],
             streamed[2], streamed[3], STREAM_FRAMES, max_latency);
    $display("FIGURE intake_stall_frames_lost %0d", 3 * STREAM_FRAMES - streamed[1] - streamed[2] - streamed[3]);
    check_accounts(1 + stall_copies, 0, 0);
  endtask

  // Every source misses one number, and its next frame follows the previous source's by two
  // ticks and a few cycles, at changing phases of the tick, with a timeout of eight. The skips of
  // the three sources before it run out while a source waits, and must leave its timer alone, so
  // each held frame leaves within its own timeout, the tick's phase, the wait of its step behind
  // other sources' steps and the egress latency.
  task automatic run_staggered_skips();
    localparam int TIMEOUT_TICKS = 8;
    localparam int STAGGER_TICKS = 2;
    int drops;
    int skips;
    int restarts;
    real tick_cycles;
    longint deadline;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    tick_cycles = 2.0 * ts_half_period / period_ns;

    for (int s = 0; s < SOURCES; s++)
      synchronize_source(s, 3000, 3001);
    read_counts(drops, skips, restarts);

    watch_none();
    for (int s = 0; s < SOURCES; s++) begin
      hold_watched(s);
      deadline = cycle + longint'(STAGGER_TICKS * tick_cycles) + s % 8;
      while (cycle < deadline) begin
        @(posedge clk);
        note_skipped_frames();
      end
    end
    check_held_waits("staggered skips", TIMEOUT_TICKS);
    wait_delivered(1000);
    expect_counts("staggered skips", 0, SOURCES, 0, drops, skips, restarts);
  endtask

  task automatic watch_none();
    for (int s = 0; s < SOURCES; s++) begin
      watch_seq[s] = -1;
      watch_key[s] = -1;
      watch_sent[s] = -1;
      watch_out[s] = -1;
    end
    watch_pending = 0;
  endtask

  // E+1 held behind a missing E on the source's own link
  task automatic hold_watched(int source);
    frame_t frame;
    make_frame(source, 64, source % PLANES, frame);
    directed_frame(source, 64, source % PLANES, frame);
    watch_seq[source] = frame.seq;
    watch_key[source] = frame_key(source, frame.seq, frame.generation);
    watch_pending++;
  endtask

  task automatic note_skipped_frames();
    for (int s = 0; s < SOURCES; s++) begin
      if (watch_sent[s] < 0 && outstanding.exists(watch_key[s]))
        watch_sent[s] = outstanding[watch_key[s]].done_cycle;
      if (watch_out[s] < 0 && watch_seq[s] >= 0 && delivered_log[s].size() > 0 && delivered_log[s][$] == watch_seq[s]) begin
        watch_out[s] = cycle;
        watch_pending--;
      end
    end
  endtask

  // Each held frame must leave within its timeout, the tick's phase, the wait of its step behind
  // other sources' steps and the egress latency of its last link beat.
  task automatic check_held_waits(string what, int timeout_ticks);
    localparam int STEP_WAIT = 16;
    localparam int EGRESS_LATENCY = 24;
    real tick_cycles;
    int shortest;
    int longest;
    longint deadline;
    int fastest;
    int slowest;
    int waited;
    tick_cycles = 2.0 * ts_half_period / period_ns;
    shortest = int'($floor((timeout_ticks - 1) * tick_cycles));
    longest = int'($ceil(timeout_ticks * tick_cycles)) + STEP_WAIT + EGRESS_LATENCY;
    deadline = cycle + 2 * longest;
    while (watch_pending > 0 && cycle < deadline) begin
      @(posedge clk);
      note_skipped_frames();
    end

    fastest = longest;
    slowest = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (watch_seq[s] < 0)
        continue;
      if (watch_out[s] < 0 || watch_sent[s] < 0) begin
        fail($sformatf("%s: src %0d seq %0d not delivered after its timeout", what, s, watch_seq[s]));
        continue;
      end
      waited = int'(watch_out[s] - watch_sent[s]);
      fastest = (waited < fastest) ? waited : fastest;
      slowest = (waited > slowest) ? waited : slowest;
      if (waited < shortest || waited > longest)
        fail($sformatf("%s: src %0d seq %0d left %0d cycles after its last link beat, %0d to %0d expected",
                       what, s, watch_seq[s], waited, shortest, longest));
    end
    $display("%s: held frames left %0d to %0d cycles after their last link beats", what, fastest, slowest);
  endtask

  // Each source in turn, since every source keeps its own state: a sender reset, taken as a
  // restart, and a second one once the restart span has ended; a frame 5,000 numbers behind,
  // dropped as late; and a frame WINDOW numbers ahead with none held, dropped as an overrun,
  // after which the timeout skips to the number after it. Each skip must be counted before the
  // source's next frame.
  task automatic run_every_source();
    localparam int TIMEOUT_TICKS = 4;
    localparam int BEHIND = 5000;
    frame_t frame;
    frame_t old;
    int drops;
    int skips;
    int restarts;
    real tick_cycles;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    tick_cycles = 2.0 * ts_half_period / period_ns;

    // restarts, the second past the span of the first
    for (int s = 0; s < SOURCES; s++) begin
      sender_reset(s);
      for (int k = 0; k < RESTART_SPAN + 8; k++)
        directed_frame(s, 64, (s + k) % PLANES, frame);
    end
    wait_delivered(20000);
    read_counts(drops, skips, restarts);
    for (int s = 0; s < SOURCES; s++) begin
      sender_reset(s);
      for (int k = 0; k < 3; k++)
        directed_frame(s, 64, (s + k) % PLANES, frame);
    end
    wait_delivered(3000);
    expect_counts("a restart of every source", 0, 0, SOURCES, drops, skips, restarts);

    // late frames
    read_counts(drops, skips, restarts);
    for (int s = 0; s < SOURCES; s++) begin
      old.source = s;
      old.length = 64;
      old.plane = s % PLANES;
      old.generation = generation[s];
      old.done_cycle = 0;
      old.seq = (source_spray[s].seq_counter[OUR_CARD] + (1 << SEQ_W) - BEHIND) % (1 << SEQ_W);
      old.restart = 0;
      link_queue[old.plane].push_back(old);
      expected_drops++;
      directed_frame(s, 64, (s + 1) % PLANES, frame);
    end
    wait_delivered(3000);
    expect_counts("a frame of every source 5,000 numbers behind", SOURCES, 0, 0, drops, skips, restarts);

    // overruns with no frame held
    read_counts(drops, skips, restarts);
    for (int s = 0; s < SOURCES; s++)
      send_overrun(s);
    wait_links_empty(2000);
    step(int'(2 * TIMEOUT_TICKS * tick_cycles) + 200);
    expect_counts("an overrun of every source, before its next frame", SOURCES, SOURCES * (WINDOW + 1), 0, drops,
                  skips, restarts);
    for (int s = 0; s < SOURCES; s++)
      directed_frame(s, 64, s % PLANES, frame);
    wait_delivered(3000);
    expect_counts("an overrun of every source", SOURCES, SOURCES * (WINDOW + 1), 0, drops, skips, restarts);

    overruns_beside_held(TIMEOUT_TICKS);
  endtask

  // The even sources overrun with nothing held, and once their timeouts have run out each odd
  // source stores E+1 behind a missing E. Every skip must be taken without a further frame, and
  // each held frame must leave within its own timeout, whatever the due skips of other sources do.
  task automatic overruns_beside_held(int timeout_ticks);
    frame_t frame;
    int drops;
    int skips;
    int restarts;
    real tick_cycles;
    tick_cycles = 2.0 * ts_half_period / period_ns;
    read_counts(drops, skips, restarts);

    for (int s = 0; s < SOURCES; s += 2)
      send_overrun(s);
    wait_links_empty(2000);
    step(int'((timeout_ticks + 1) * tick_cycles) + 20);

    watch_none();
    for (int s = 1; s < SOURCES; s += 2)
      hold_watched(s);
    check_held_waits("held frames beside due skips", timeout_ticks);
    expect_counts("overruns beside held frames, before any further frame", SOURCES / 2,
                  SOURCES / 2 * (WINDOW + 2), 0, drops, skips, restarts);

    for (int s = 0; s < SOURCES; s++)
      directed_frame(s, 64, s % PLANES, frame);
    wait_delivered(3000);
    expect_counts("overruns beside held frames", SOURCES / 2, SOURCES / 2 * (WINDOW + 2), 0, drops, skips, restarts);
  endtask

  // a frame WINDOW numbers ahead of the expected one, dropped as an overrun
  task automatic send_overrun(int source);
    frame_t frame;
    for (int k = 0; k < WINDOW; k++)
      make_frame(source, 64, source % PLANES, frame);
    directed_frame(source, 64, source % PLANES, frame);
    expected_drops++;
  endtask

  task automatic run_random();
    int seed;
    int frames;
    int drops;
    int skips;
    frame_t frame;
    logic [31:0] value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    descriptor_state = random_state ^ 32'h2545_F491;
    $display("seed %0d", seed);

    dsc_traffic = 1;
    dsc_hash_span = random_range(16, 1024);
    dsc_max_length = 9216;
    overrun_watch = 1;
    cfg_write(ADDR_FLOWLET_GAP, random_range(0, 40));
    cfg_write(ADDR_BACKLOG_SHIFT, random_range(0, 8));
    for (int p = 0; p < PLANES; p++)
      link_idle_percent[p] = random_range(0, 30);
    frames = 0;
    for (int phase = 0; phase < 16; phase++) begin
      eg_ready_percent = random_range(30, 100);
      if (random_range(0, 3) == 0)
        backlog_value[random_range(0, PLANES - 1)] = random_range(0, 4095);
      if (random_range(0, 3) == 0)
        void'(queue_config(KIND_WRITE, ADDR_PLANE_ENABLE, random_range(1, 15)));
      if (random_range(0, 3) == 0)
        void'(queue_config(KIND_WRITE, ADDR_FLOWLET_GAP, random_range(0, 200)));
      for (int k = 0; k < 24; k++) begin
        int length;
        length = random_range(0, 9) == 0 ? random_range(1519, 9216) : random_range(64, 1518);
        source_frame(random_range(0, SOURCES - 1), length, frame);
        frames++;
      end
      repeat (200) begin
        if (random_range(0, 99) == 0)
          cfg_read(random_range(0, 255), value);
        step(1);
      end
    end
    eg_ready_percent = 100;
    dsc_traffic = 0;
    wait_descriptors(4000);
    wait_delivered_or_overrun(30000);
    $display("%0d frames, %0d spray choices left open by the reference", frames, uncertain_choices);
    check_overruns(drops, skips);
    check_accounts(drops, skips, -1);
  endtask

  // The workload run with descriptors and link traffic drawn from one stream, as when finding 32 was found.
  // The flowlet sweep's descriptor stalls then move the link traffic, and one source overruns its
  // window while the egress drains the backlog of the hold. +drops=FILE gives the skip count and
  // the frames that must be dropped, as {source, number} in hex, and every other frame must arrive.
  task automatic run_workload_drops();
    localparam logic [15:0] UNREAD = 16'hFFFF;
    string path;
    logic [15:0] expectation [64];
    bit allowed [longint];
    int allowed_skips;
    int words;
    int drops;
    int skips;

    // expectation file
    if (!$value$plusargs("drops=%s", path)) begin
      fail("no expectation file given (+drops=FILE)");
      return;
    end
    foreach (expectation[k])
      expectation[k] = UNREAD;
    $readmemh(path, expectation);
    words = 0;
    while (words < 64 && expectation[words] !== UNREAD)
      words++;
    if (words == 0 || words % 2 != 1) begin
      fail($sformatf("%s: %0d words read, expected a skip count and then source and number pairs", path, words));
      return;
    end
    allowed_skips = int'(expectation[0]);
    for (int k = 1; k < words; k += 2) begin
      if (expectation[k] >= SOURCES || expectation[k + 1] >= (1 << SEQ_W)) begin
        fail($sformatf("%s: no frame src %0d seq %0d", path, expectation[k], expectation[k + 1]));
        return;
      end
      allowed[frame_key(int'(expectation[k]), int'(expectation[k + 1]), 0)] = 1;
    end
    $display("%s: %0d frames dropped as overruns, skip count %0d", path, allowed.size(), allowed_skips);

    one_stream = 1;
    overrun_watch = 1;
    run_workload(1);
    wait_delivered_or_overrun(20000);

    // the stated limit first, then the expectation
    check_overruns(drops, skips);
    foreach (outstanding[key])
      if (!allowed.exists(key))
        fail($sformatf("src %0d seq %0d dropped, which the expectation does not allow", outstanding[key].source,
                       outstanding[key].seq));
    for (int k = 1; k < words; k += 2)
      if (!outstanding.exists(frame_key(int'(expectation[k]), int'(expectation[k + 1]), 0)))
        fail($sformatf("src %0d seq %0d delivered, which the expectation has dropped", expectation[k],
                       expectation[k + 1]));
    if (skips != allowed_skips)
      fail($sformatf("%0d skips by the overrun rule, %0d expected", skips, allowed_skips));
    $display("%0d frames sent, %0d delivered, %0d dropped as overruns, skip count %0d", epoch_sent, epoch_delivered,
             drops, skips);
    $display("FIGURE workload_drops_overruns %0d", drops);
    $display("FIGURE workload_drops_skips %0d", skips);
    check_accounts(drops, skips, SOURCES);
  endtask

  // frame of a number chosen by the test, outside its source's own count
  function automatic frame_t numbered_frame(int source, int seq, int plane);
    frame_t frame;
    frame.source = source;
    frame.seq = seq % SEQ_SPAN;
    frame.generation = generation[source];
    frame.length = 64;
    frame.restart = 0;
    frame.plane = plane;
    frame.done_cycle = 0;
    return frame;
  endfunction

  // 64-byte frames of the stream sources kept queued on the given links, each source on one link
  task automatic keep_streaming(int links, int sources_per_link, ref int next_stream [PLANES]);
    frame_t frame;
    for (int p = 0; p < links; p++)
      while (link_queue[p].size() < 2) begin
        directed_frame(links * next_stream[p] + p, 64, p, frame);
        next_stream[p] = (next_stream[p] + 1) % sources_per_link;
      end
  endtask

  // sources that leave out no number must deliver every number once and in sequence
  task automatic check_unbroken(int sources);
    int broken;
    broken = 0;
    for (int s = 0; s < sources; s++)
      for (int k = 1; k < delivered_log[s].size(); k++)
        if (delivered_log[s][k] != (delivered_log[s][k - 1] + 1) % SEQ_SPAN) begin
          broken++;
          if (broken <= 3)
            fail($sformatf("src %0d, which leaves out no number, delivered seq %0d after %0d", s, delivered_log[s][k],
                           delivered_log[s][k - 1]));
          break;
        end
    if (broken > 3)
      fail($sformatf("%0d of %0d sources that leave out no number have gaps in delivery", broken, sources));
  endtask

  // Sources past their first pass, each synchronized by one frame on its own link. The numbers
  // start near the top of the space, so that the streams wrap.
  task automatic prepare_streams(int links, int sources);
    frame_t frame;
    for (int s = 0; s < sources; s++) begin
      source_spray[s].seq_counter[OUR_CARD] = 15000 + 17 * s;
      source_spray[s].first_pass[OUR_CARD] = 0;
      directed_frame(s, 64, s % links, frame);
    end
    wait_delivered(3000);
  endtask

  // Every link streams 64-byte frames back to back, one arrival per cycle in all, while one more
  // source leaves out every third number. With a timeout of one tick a skip is due about every
  // 100 cycles, and its steps are taken beside the arrivals. Every frame must still leave once and
  // in order, and every page must come back (+gap_every=N leaves out every Nth number instead, and
  // 0 none).
  task automatic run_intake_full_rate();
    localparam int STREAM_SOURCES = 60;
    localparam int GAP_SOURCE = 60;
    localparam int FULL_RATE_CYCLES = 6000;
    localparam int GAP_INTERVAL = 33;
    frame_t frame;
    int next_stream [PLANES];
    int numbers;
    int gaps;
    int gap_plane;
    int drops;
    int skips;
    int restarts;
    int arrivals;
    int gap_every;
    longint start;
    longint next_gap;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, 1);
    gap_every = 3;
    void'($value$plusargs("gap_every=%d", gap_every));

    prepare_streams(PLANES, STREAM_SOURCES);
    source_spray[GAP_SOURCE].seq_counter[OUR_CARD] = 7000;
    source_spray[GAP_SOURCE].first_pass[OUR_CARD] = 0;
    directed_frame(GAP_SOURCE, 64, 0, frame);
    wait_delivered(1000);
    read_counts(drops, skips, restarts);

    // full rate, the gap source on each link in turn
    for (int p = 0; p < PLANES; p++)
      next_stream[p] = 0;
    numbers = 0;
    gaps = 0;
    gap_plane = 0;
    start = cycle;
    next_gap = cycle;
    arrivals = epoch_sent;
    while (cycle < start + FULL_RATE_CYCLES) begin
      keep_streaming(PLANES, STREAM_SOURCES / PLANES, next_stream);
      if (cycle >= next_gap) begin
        if (gap_every > 0 && numbers % gap_every == gap_every - 1) begin
          make_frame(GAP_SOURCE, 64, gap_plane, frame);
          gaps++;
        end else begin
          directed_frame(GAP_SOURCE, 64, gap_plane, frame);
          gap_plane = (gap_plane + 1) % PLANES;
        end
        numbers++;
        next_gap += GAP_INTERVAL;
      end
      step(1);
    end
    arrivals = epoch_sent - arrivals;

    // the last number left out is skipped once a later frame waits
    directed_frame(GAP_SOURCE, 64, gap_plane, frame);
    $display("full rate: %0d arrivals in %0d cycles, %0d numbers of src %0d left out", arrivals, FULL_RATE_CYCLES,
             gaps, GAP_SOURCE);
    if (arrivals < FULL_RATE_CYCLES * 9 / 10)
      fail($sformatf("only %0d arrivals in %0d cycles, so the intake was not offered the full rate", arrivals,
                     FULL_RATE_CYCLES));
    max_latency = 0;
    wait_delivered(4000);
    $display("full rate: longest wait from last link beat to egress %0d cycles", max_latency);
    check_unbroken(STREAM_SOURCES);
    expect_counts("skips at the full arrival rate", 0, gaps, 0, drops, skips, restarts);
    check_pages();
  endtask

  // Source 60 holds 0 to 7 frames behind a missing head, and its sender resets while links 0 to 2
  // stream other sources back to back. The restart drops the held frames, and no arrival of the
  // streams may be lost or repeated meanwhile.
  task automatic run_restart_streaming();
    localparam int SOURCE = 60;
    localparam int STREAM_LINKS = 3;
    localparam int STREAM_SOURCES = 45;
    int next_stream [PLANES];
    frame_t frame;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    prepare_streams(STREAM_LINKS, STREAM_SOURCES);
    for (int p = 0; p < PLANES; p++)
      next_stream[p] = 0;

    // the restart span of the first synchronization ends
    source_spray[SOURCE].seq_counter[OUR_CARD] = 2000;
    source_spray[SOURCE].first_pass[OUR_CARD] = 0;
    for (int k = 0; k < RESTART_SPAN + 2; k++)
      directed_frame(SOURCE, 64, 3, frame);
    wait_delivered(2000);

    for (int held = 0; held < WINDOW; held++)
      restart_under_streams(SOURCE, held, STREAM_LINKS, STREAM_SOURCES, next_stream);
  endtask

  task automatic restart_under_streams(int source, int held, int links, int sources, ref int next_stream [PLANES]);
    localparam int STREAM_CYCLES = 240;
    localparam int RESTART_AT = 60;
    frame_t frame;
    int from;
    int drops;
    int skips;
    int restarts;
    bit in_order;
    int errors_before;
    longint start;
    errors_before = errors;

    // held frames behind a missing head, all on link 3
    make_frame(source, 64, 3, frame);
    for (int k = 0; k < held; k++)
      directed_frame(source, 64, 3, frame);
    expected_drops += held;
    wait_links_empty(500);
    step(20);
    read_counts(drops, skips, restarts);
    from = delivered_log[source].size();

    start = cycle;
    while (cycle < start + STREAM_CYCLES) begin
      keep_streaming(links, sources / links, next_stream);
      if (cycle == start + RESTART_AT) begin
        sender_reset(source);
        for (int k = 0; k < 4; k++)
          directed_frame(source, 64, 3, frame);
      end
      step(1);
    end
    wait_delivered(3000);
    check_unbroken(sources);

    in_order = delivered_log[source].size() - from == 4;
    for (int k = from; k < delivered_log[source].size() && in_order; k++)
      in_order = delivered_log[source][k] == k - from;
    if (!in_order)
      fail($sformatf("restart with %0d frames held: src %0d delivered %0d frames after it, expected 0 to 3", held,
                     source, delivered_log[source].size() - from));
    expect_counts($sformatf("restart with %0d frames held under three streams", held), held, 0, 1, drops, skips,
                  restarts);
    check_pages();
    $display("restart with %0d frames held under three streams: done at cycle %0d", held, cycle);
    if (errors != errors_before)
      expected_drops = undelivered;

    // end the new restart span before the next case
    for (int k = 4; k < RESTART_SPAN + 2; k++)
      directed_frame(source, 64, 3, frame);
    wait_delivered(2000);
  endtask

  // Each source holds E+1 behind a missing E, and E+5000, a far overrun, marks it for
  // resynchronization. The timeout skips E and releases E+1. E+9002 arrives on another link with
  // its last beat swept over the cycles around the tick on which the timer runs out, from 4 before
  // to 20 after, one source for each offset. E+1 must leave once with its own number and bytes.
  // E+9002 is dropped as late while E+1 is held, and taken as a resynchronization once E+1 has
  // been released. E+9003 follows and must be delivered in either case.
  task automatic run_resync_release();
    localparam int TIMEOUT_TICKS = 16;
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 20;
    int kept;
    int cases;
    string wrong;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    kept = 0;
    cases = 0;
    wrong = "";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      bit stored;
      int errors_before;
      errors_before = errors;
      resync_meets_release(offset - FIRST_OFFSET, offset, TIMEOUT_TICKS, stored);
      if (errors != errors_before)
        wrong = {wrong, $sformatf(" %0d", offset)};
      kept += stored;
      cases++;
    end
    $display("resync sweep: E+9002 stored in %0d of %0d offsets", kept, cases);
    if (kept == 0 || kept == cases)
      fail("the resync sweep did not cross the release of E+1");
    if (wrong != "")
      fail($sformatf("resync sweep: E+1 or E+9002 wrong at offset%s, where the arrival meets the release", wrong));
    check_pages();
  endtask

  task automatic resync_meets_release(int source, int offset, int timeout_ticks, output bit stored);
    frame_t frame;
    frame_t head;
    frame_t arriving;
    int first;
    int from;
    int drops;
    int skips;
    int restarts;
    int start_ticks;
    int lead;
    bit sent;
    bit in_order;
    int errors_before;
    string outcome;
    longint tick_edge;
    longint send_at;
    longint last_beat;

    // synchronized at E with nothing held
    source_spray[source].seq_counter[OUR_CARD] = 1000 + 419 * source;
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 64, 0, frame);
    wait_delivered(1000);
    first = (frame.seq + 1) % SEQ_SPAN;
    read_counts(drops, skips, restarts);
    from = delivered_log[source].size();
    errors_before = errors;

    // E+1 just after a tick, then the far overrun
    start_ticks = now_ticks;
    while (now_ticks == start_ticks)
      step(1);
    start_ticks = now_ticks;
    make_frame(source, 64, 0, frame);
    directed_frame(source, 64, 0, head);
    step(20);
    link_queue[1].push_back(numbered_frame(source, first + 5000, 1));
    expected_drops++;

    // E+9002 of a numbering the order check takes as newer, its last beat offset cycles after the
    // tick that completes the timeout
    generation[source]++;
    arriving = numbered_frame(source, first + 9002, 2);
    lead = offset + int'(2.0 * ts_half_period / period_ns) - 4;
    send_at = -1;
    tick_edge = -1;
    sent = 0;
    while (!sent || tick_edge < 0) begin
      step(1);
      if (send_at < 0 && now_ticks >= start_ticks + timeout_ticks - 1)
        send_at = cycle + lead;
      if (tick_edge < 0 && now_ticks >= start_ticks + timeout_ticks)
        tick_edge = cycle;
      if (!sent && send_at >= 0 && cycle >= send_at) begin
        link_queue[2].push_back(arriving);
        last_beat = cycle + link_beats(arriving.length);
        sent = 1;
      end
    end
    wait_links_empty(500);
    step(100);
    link_queue[3].push_back(numbered_frame(source, first + 9003, 3));
    wait_seq_delivered(source, (first + 9003) % SEQ_SPAN, 1000);

    stored = was_delivered(source, arriving.seq, from);
    if (!stored)
      expected_drops++;
    outcome = stored ? "stored" : "dropped as late";
    in_order = delivered_log[source].size() - from == 2 + stored && delivered_log[source][from] == head.seq;
    if (!in_order)
      fail($sformatf("resync sweep offset %0d: src %0d, %0d frames out, not E+1 (seq %0d) once and then the later ones",
                     offset, source, delivered_log[source].size() - from, head.seq));
    expect_counts($sformatf("resync sweep offset %0d", offset), 1 + !stored, 1, 0, drops, skips, restarts);
    $display("resync sweep offset %0d: last beat of E+9002 %0d cycles after the tick, %s", offset,
             last_beat - tick_edge, outcome);

    // frames lost here are written off, so that the next offset is judged alone
    if (errors != errors_before)
      expected_drops = undelivered;
  endtask

  // A beat sampled at an edge from 1 to 6 after a core reset, while plN_ready is still low, must
  // be ignored on every link: a one-beat frame with plN_len 0, then a 64-byte frame whose first
  // beat comes that early. Frames sent once the links open must then be delivered as usual.
  task automatic run_link_before_ready();
    frame_t frame;
    for (int beats = 1; beats <= 4; beats += 3)
      for (int early_edge = 1; early_edge < LINK_OPEN_EDGE; early_edge++) begin
        $display("%0d-beat frame from edge %0d after the core reset", beats, early_edge);
        eg_ready_percent = 0;
        core_reset(8);
        early_beats(early_edge, beats);
        wait_ready(1000);

        // the egress is held, so a frame taken from the early beats waits on tm_eg_* to be named
        repeat (200) begin
          step(1);
          if (tm_eg_valid === 1'b1) begin
            fail($sformatf("tm_eg_* offers src %0d seq %0d len %0d, which no link sent, after early beats at edge %0d",
                           tm_eg_src, tm_eg_seq, tm_eg_len, early_edge));
            finish_run();
          end
        end
        eg_ready_percent = 100;
        check_accounts(0, 0, 0);
        for (int p = 0; p < PLANES; p++) begin
          sender_reset(48 + p);
          directed_frame(48 + p, 64, p, frame);
        end
        wait_delivered(1000);
        check_accounts(0, 0, PLANES);
      end
  endtask

  // beats on every link from an edge after the core reset, counted as in watch_release
  task automatic early_beats(int first_edge, int beats);
    do begin
      @(negedge clk);
      #(period_ns / 8.0);
    end while (cycle - release_cycle + 1 < first_edge);
    for (int k = 0; k < beats; k++) begin
      if (k > 0) begin
        @(negedge clk);
        #(period_ns / 8.0);
      end
      for (int p = 0; p < PLANES; p++) begin
        link_valid[p] = 1'b1;
        link_first[p] = (k == 0);
        link_last[p] = (k == beats - 1);
        link_src[p] = SRC_W'(52 + p);
        link_seq[p] = SEQ_W'(100 + first_edge);
        link_len[p] = LEN_W'((beats == 1) ? 0 : 16 * beats);
        link_restart[p] = 1'b0;
        link_data[p] = {4{32'hFEED_0000 | 32'(first_edge)}};
      end
    end
  endtask

  // Frame descriptors are offered in every cycle but one, which comes a swept number of cycles
  // after a sweep's low cycle of tm_dsc_ready. Every low cycle must follow 30 frame descriptors
  // accepted back to back and come 63 or more cycles after the one before. A free cycle 63 cycles
  // after a low cycle therefore serves the sweep, and tm_dsc_ready stays high in the next.
  task automatic run_sweep_free_cycle();
    localparam int FIRST_GAP = 1;
    localparam int LAST_GAP = 72;
    localparam int RUN_BEFORE_LOW = 30;
    localparam int LOW_SPACING = 63;
    int gap;
    int accepted_run;
    int lows;
    bit offered;
    bit ready;
    longint sampled;
    longint last_low;
    longint stall;
    longint free_edge;
    longint end_edge;
    dsc_traffic = 1;
    dsc_hash_span = 4096;
    dsc_max_length = 1518;
    eg_ready_percent = 100;
    step(200);

    // what is driven now and tm_dsc_ready as it stands are both sampled at edge number cycle
    gap = FIRST_GAP;
    accepted_run = 0;
    lows = 0;
    last_low = -1;
    stall = -1;
    free_edge = -1;
    end_edge = -1;
    while (gap <= LAST_GAP) begin
      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
      sampled = cycle;
      offered = (tm_dsc_valid === 1'b1);
      ready = (tm_dsc_ready === 1'b1);
      dsc_withhold = 0;

      if (!ready) begin
        lows++;
        if (last_low >= 0) begin
          if (stall >= 0 && sampled == free_edge + 1)
            fail($sformatf("tm_dsc_ready low in the cycle after a free cycle %0d cycles after a sweep's low cycle",
                           gap));
          else if (accepted_run < RUN_BEFORE_LOW)
            fail($sformatf("tm_dsc_ready low after only %0d accepted back to back (free cycle at low + %0d)",
                           accepted_run, gap));
          if (sampled - last_low < LOW_SPACING)
            fail($sformatf("tm_dsc_ready low %0d cycles after the previous low cycle (free cycle at low + %0d)",
                           sampled - last_low, gap));
        end
        last_low = sampled;
        accepted_run = 0;
        if (stall < 0 && offered) begin
          stall = sampled;
          free_edge = stall + gap;
          end_edge = free_edge + LOW_SPACING + 8;
        end
      end else if (offered) begin
        accepted_run++;
      end else begin
        accepted_run = 0;
      end

      if (stall >= 0 && sampled + 1 == free_edge)
        dsc_withhold = 1;
      if (stall >= 0 && sampled >= end_edge) begin
        gap++;
        stall = -1;
      end
    end
    dsc_withhold = 0;
    dsc_traffic = 0;
    wait_descriptors(1000);
    $display("free cycles 1 to %0d cycles after a sweep's low cycle: %0d low cycles of tm_dsc_ready", LAST_GAP, lows);
  endtask

  // A frame 8,191 numbers ahead of the expected number E, with nothing held, is dropped as an
  // overrun, and the timeout then moves the expected number past it, a skip of 8,192 numbers,
  // which SKIP_COUNT must show before the next frame. E+8192 and the frames after it must be
  // delivered. One E is placed so that the skip wraps.
  task automatic run_skip_span_8192();
    localparam int TIMEOUT_TICKS = 4;
    localparam int SPAN = 8192;
    int firsts [3];
    frame_t frame;
    int source;
    int from;
    int drops;
    int skips;
    int restarts;
    bit in_order;
    real tick_cycles;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    tick_cycles = 2.0 * ts_half_period / period_ns;
    firsts = '{1000, 9000, 16000};

    foreach (firsts[i]) begin
      source = 20 + i;
      source_spray[source].seq_counter[OUR_CARD] = firsts[i] - 1;
      source_spray[source].first_pass[OUR_CARD] = 0;
      directed_frame(source, 64, i % PLANES, frame);
      wait_delivered(1000);
      read_counts(drops, skips, restarts);

      source_spray[source].seq_counter[OUR_CARD] = (firsts[i] + SPAN - 1) % SEQ_SPAN;
      directed_frame(source, 64, (i + 1) % PLANES, frame);
      expected_drops++;
      wait_links_empty(500);
      step(int'(2 * TIMEOUT_TICKS * tick_cycles) + 200);
      expect_counts($sformatf("skip of %0d numbers from %0d, before the next frame", SPAN, firsts[i]), 1, SPAN, 0,
                    drops, skips, restarts);

      // the order check reads a step of half the number space as a step back
      order_known[source] = 0;
      from = delivered_log[source].size();
      for (int k = 0; k < 3; k++)
        directed_frame(source, 64, (i + k) % PLANES, frame);
      wait_delivered(1000);
      in_order = delivered_log[source].size() - from == 3;
      for (int k = 0; k < 3 && in_order; k++)
        in_order = delivered_log[source][from + k] == (firsts[i] + SPAN + k) % SEQ_SPAN;
      if (!in_order)
        fail($sformatf("src %0d: %0d frames delivered after a skip from %0d, expected %0d to %0d", source,
                       delivered_log[source].size() - from, firsts[i], (firsts[i] + SPAN) % SEQ_SPAN,
                       (firsts[i] + SPAN + 2) % SEQ_SPAN));
      expect_counts($sformatf("skip of %0d numbers from %0d", SPAN, firsts[i]), 1, SPAN, 0, drops, skips, restarts);
    end
    check_pages();
  endtask

  // a process of its own keeps the stream sources queued, so that a test can wait on other things
  // while the links stream
  task automatic start_streams(int sources_per_link);
    start_stream_sources(PLANES * sources_per_link);
  endtask

  // stream sources 0 to sources - 1, source s on link s mod 4
  task automatic start_stream_sources(int sources);
    stream_sources = sources;
    fork
      while (stream_sources > 0) begin
        keep_stream_sources(stream_sources, stream_next);
        step(1);
      end
    join_none
  endtask

  task automatic keep_stream_sources(int sources, ref int next_stream [PLANES]);
    frame_t frame;
    int on_link;
    for (int p = 0; p < PLANES; p++) begin
      on_link = (sources - p + PLANES - 1) / PLANES;
      while (on_link > 0 && link_queue[p].size() < 2) begin
        directed_frame(PLANES * next_stream[p] + p, 64, p, frame);
        next_stream[p] = (next_stream[p] + 1) % on_link;
      end
    end
  endtask

  task automatic stop_streams();
    stream_sources = 0;
    step(1);
  endtask

  function automatic bit still_queued(frame_t frame);
    if (link_busy[frame.plane] && link_frame[frame.plane].source == frame.source
        && link_frame[frame.plane].seq == frame.seq)
      return 1;
    foreach (link_queue[frame.plane][k])
      if (link_queue[frame.plane][k].source == frame.source && link_queue[frame.plane][k].seq == frame.seq)
        return 1;
    return 0;
  endfunction

  // returns once the frame's last beat is on its link
  task automatic wait_sent(frame_t frame, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (still_queued(frame)) begin
      if (cycle > deadline) begin
        fail($sformatf("src %0d seq %0d still on link %0d after %0d cycles", frame.source, frame.seq, frame.plane,
                       limit));
        return;
      end
      step(1);
    end
  endtask

  // Pages of dropped frames can come back some cycles after the links go idle, so the free pages
  // are read until every bank has all of them or the limit has passed.
  task automatic wait_pages(int limit);
    logic [31:0] value;
    longint deadline;
    bit all_back;
    deadline = cycle + limit;
    do begin
      all_back = 1;
      for (int b = 0; b < PLANES && all_back; b++) begin
        cfg_read(bank_address(b, BANK_FREE_PAGES), value);
        all_back = value == PAGES;
      end
    end while (!all_back && cycle < deadline);
    check_pages();
  endtask

  // the frames of a source delivered from index from on must be first to first + count - 1
  task automatic check_delivered(int source, int from, int first, int count, string what);
    bit in_order;
    in_order = delivered_log[source].size() - from == count;
    for (int k = 0; k < count && in_order; k++)
      in_order = delivered_log[source][from + k] == (first + k) % SEQ_SPAN;
    if (!in_order)
      fail($sformatf("%s: src %0d delivered %0d frames, expected seq %0d to %0d", what, source,
                     delivered_log[source].size() - from, first % SEQ_SPAN, (first + count - 1) % SEQ_SPAN));
  endtask

  // Links 0 to 3 stream 64-byte frames of 60 sources back to back, one arrival per cycle in all,
  // while source X, synchronized at E with nothing held, overruns with E+43. Once its timer has run
  // out, no intake cycle is free, yet SKIP_COUNT must have grown by 44 when read 100 cycles later,
  // E+44, sent then, must be taken at the head, and E+45 to E+50 follow over every link. Run for
  // timeouts of 8, 4 and 12 ticks.
  task automatic run_skip_streaming();
    localparam int STREAM_SOURCES = 60;
    int timeouts [3];
    eg_ready_percent = 100;
    reorder_exact = 1;
    timeouts = '{8, 4, 12};
    prepare_streams(PLANES, STREAM_SOURCES);
    foreach (timeouts[i])
      skip_under_streams(STREAM_SOURCES + i, timeouts[i], STREAM_SOURCES / PLANES);
    check_unbroken(STREAM_SOURCES);
    check_reorder_reference();
  endtask

  task automatic skip_under_streams(int source, int timeout_ticks, int sources_per_link);
    localparam int STREAM_LEAD = 1500;
    localparam int AFTER_EXPIRY = 100;
    localparam int OVERRUN = 43;
    localparam int LAST = 50;
    frame_t frame;
    string what;
    int first;
    int from;
    int drops;
    int skips;
    int restarts;
    int sent_ticks;
    int errors_before;
    errors_before = errors;
    what = $sformatf("skip past E+%0d under four streams, timeout %0d", OVERRUN, timeout_ticks);
    cfg_write(ADDR_REORDER_TIMEOUT, timeout_ticks);

    // synchronized at E with nothing held
    source_spray[source].seq_counter[OUR_CARD] = 6000 + 1000 * (source % PLANES);
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 64, source % PLANES, frame);
    wait_delivered(1000);
    first = (frame.seq + 1) % SEQ_SPAN;
    from = delivered_log[source].size();
    read_counts(drops, skips, restarts);

    start_streams(sources_per_link);
    step(STREAM_LEAD);

    // the overrun, then its timer runs out
    frame = numbered_frame(source, first + OVERRUN, source % PLANES);
    link_queue[frame.plane].push_back(frame);
    expected_drops++;
    wait_sent(frame, 100);
    sent_ticks = now_ticks;
    while (now_ticks <= sent_ticks + timeout_ticks)
      step(1);
    step(AFTER_EXPIRY);
    expect_counts({what, ", before E+44"}, 1, OVERRUN + 1, 0, drops, skips, restarts);

    // E+44 at the head, then the rest over every link
    frame = numbered_frame(source, first + OVERRUN + 1, 0);
    link_queue[0].push_back(frame);
    wait_sent(frame, 100);
    for (int k = OVERRUN + 2; k <= LAST; k++)
      link_queue[k % PLANES].push_back(numbered_frame(source, first + k, k % PLANES));
    step(200);
    stop_streams();
    wait_delivered(3000);

    check_delivered(source, from, first + OVERRUN + 1, LAST - OVERRUN, what);
    expect_counts(what, 1, OVERRUN + 1, 0, drops, skips, restarts);
    wait_pages(500);
    $display("%s: done at cycle %0d", what, cycle);
    if (errors != errors_before)
      expected_drops = undelivered;
  endtask

  // Links 0 to 3 stream the frames of 60 sources back to back, one arrival per cycle in all, while
  // source X, synchronized at E with nothing held, overruns with E+d and then sends nothing. No
  // intake cycle is free, yet SKIP_COUNT, read every 20 cycles, must grow by d + 1 and the skip
  // event must reach tm_irq within 70 cycles of the tick at which X's timer reaches the timeout.
  // E+d+1 then follows at the head, and its classification must not count the skip again. Run for
  // a timeout of 4 ticks with d = 8, 8 ticks with d = 43 and 12 ticks with d = 100.
  task automatic run_empty_skip_streaming();
    int timeouts [3];
    int spans [3];
    timeouts = '{4, 8, 12};
    spans = '{8, 43, 100};
    foreach (timeouts[i])
      empty_skip_count(60 + i, spans[i], timeouts[i]);
  endtask

  task automatic empty_skip_count(int source, int span, int timeout_ticks);
    localparam int BOUND = 70;
    localparam int READ_INTERVAL = 20;
    localparam int WATCH = 3000;
    frame_t frame;
    string what;
    logic [31:0] value;
    int first;
    int from;
    int drops;
    int skips;
    int restarts;
    int grown;
    int read_id;
    int errors_before;
    int due_tick;
    longint sent;
    longint reached;
    longint issued;
    longint next_read;
    longint counted;
    longint missed;
    longint raised;
    errors_before = errors;
    what = $sformatf("skip with nothing held past E+%0d under four streams, timeout %0d", span, timeout_ticks);
    empty_overrun(source, span, timeout_ticks, first, from, drops, skips, restarts, sent);

    // SKIP_COUNT read every 20 cycles from the overrun on, tm_irq watched in every cycle
    read_id = -1;
    next_read = cycle;
    due_tick = -1;
    reached = -1;
    counted = -1;
    missed = -1;
    raised = -1;
    grown = 0;
    while (reached < 0 || (cycle < reached + WATCH && (counted < 0 || raised < 0))) begin
      if (read_id < 0 && cycle >= next_read) begin
        read_id = queue_config(KIND_READ, ADDR_SKIP_COUNT, 0);
        issued = cycle;
        next_read = cycle + READ_INTERVAL;
      end
      step(1);
      timeout_reached(sent, timeout_ticks, due_tick, reached);
      if (raised < 0 && irq_sample)
        raised = cycle;
      if (read_id >= 0 && result_tag.exists(read_id)) begin
        grown = int'(result_tag[read_id]) - skips;
        result_tag.delete(read_id);
        read_id = -1;
        if (grown == 0)
          missed = issued;
        else if (counted < 0)
          counted = issued;
      end
    end
    if (read_id >= 0) begin
      while (!result_tag.exists(read_id))
        step(1);
      result_tag.delete(read_id);
    end

    $display("%s: last link beat of E+%0d at cycle %0d, timeout reached by cycle %0d", what, span, sent, reached);
    if (counted < 0) begin
      fail($sformatf("%s: SKIP_COUNT has not grown %0d cycles after the timeout", what, cycle - reached));
    end else begin
      $display("%s: SKIP_COUNT grown by %0d in the read issued at cycle %0d, the read before it at cycle %0d", what,
               grown, counted, missed);
      $display("FIGURE empty_skip_count_read_after_timeout_%0d %0d", timeout_ticks, counted - reached);
      if (missed >= reached + BOUND)
        fail($sformatf("%s: SKIP_COUNT had not grown at cycle %0d, %0d cycles after the timeout", what, missed,
                       missed - reached));
      if (grown != span + 1)
        fail($sformatf("%s: SKIP_COUNT grew by %0d, expected %0d", what, grown, span + 1));
    end
    if (raised < 0) begin
      fail($sformatf("%s: skip event not raised %0d cycles after the timeout", what, cycle - reached));
    end else begin
      $display("%s: tm_irq raised at cycle %0d", what, raised);
      $display("FIGURE empty_skip_event_after_timeout_%0d %0d", timeout_ticks, raised - reached);
      if (raised > reached + BOUND)
        fail($sformatf("%s: skip event raised %0d cycles after the timeout, at most %0d expected", what,
                       raised - reached, BOUND));
    end
    cfg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS 0x%08h without the skip bit", what, value));

    // E+d+1 at the head, counted once
    stop_streams();
    frame = numbered_frame(source, first + span + 1, source % PLANES);
    link_queue[frame.plane].push_back(frame);
    wait_delivered(3000);
    check_delivered(source, from, first + span + 1, 1, what);
    expect_counts(what, 1, span + 1, 0, drops, skips, restarts);
    if (errors == errors_before)
      check_reorder_reference();
    expected_drops = undelivered;
    wait_pages(500);
  endtask

  // As empty_skip_streaming, but 100 cycles after X's timer reaches the timeout REORDER_TIMEOUT is
  // raised, and E+d+1 is sent after the write. X stays due, so E+d+1 is taken at the head, with one
  // drop for the overrun and d + 1 skips in all. Run for a timeout of 6 ticks raised to 56 with
  // d = 20, and 10 ticks raised to 0xFFFF with d = 77.
  task automatic run_empty_skip_timeout_write();
    empty_skip_raised(60, 20, 6, 56);
    empty_skip_raised(61, 77, 10, 16'hFFFF);
  endtask

  task automatic empty_skip_raised(int source, int span, int timeout_ticks, int raised_ticks);
    localparam int AFTER_TIMEOUT = 100;
    frame_t frame;
    string what;
    int first;
    int from;
    int drops;
    int skips;
    int restarts;
    int errors_before;
    int due_tick;
    longint sent;
    longint reached;
    errors_before = errors;
    what = $sformatf("skip with nothing held past E+%0d under four streams, timeout %0d raised to %0d", span,
                     timeout_ticks, raised_ticks);
    empty_overrun(source, span, timeout_ticks, first, from, drops, skips, restarts, sent);
    due_tick = -1;
    reached = -1;
    while (reached < 0) begin
      step(1);
      timeout_reached(sent, timeout_ticks, due_tick, reached);
    end
    wait_until_cycle(reached + AFTER_TIMEOUT);
    cfg_write(ADDR_REORDER_TIMEOUT, raised_ticks);

    frame = numbered_frame(source, first + span + 1, source % PLANES);
    link_queue[frame.plane].push_back(frame);
    wait_sent(frame, 100);
    step(100);
    stop_streams();
    wait_delivered(3000);
    check_delivered(source, from, first + span + 1, 1, what);
    expect_counts(what, 1, span + 1, 0, drops, skips, restarts);
    if (errors == errors_before)
      check_reorder_reference();
    expected_drops = undelivered;
    wait_pages(500);
  endtask

  // Source X, synchronized at E with nothing held after a core reset, overruns with E+span while
  // links 0 to 3 stream the 64-byte frames of sources 0 to 59, and sent is the cycle of the
  // overrun's last link beat.
  task automatic empty_overrun(int source, int span, int timeout_ticks, output int first, output int from,
                               output int drops, output int skips, output int restarts, output longint sent);
    localparam int STREAM_SOURCES = 60;
    localparam int STREAM_LEAD = 1500;
    localparam logic [31:0] SKIP_EVENT = 32'h2;
    frame_t frame;
    core_reset(8);
    wait_ready(1000);
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, timeout_ticks);
    cfg_write(ADDR_IRQ_MASK, SKIP_EVENT);
    prepare_streams(PLANES, STREAM_SOURCES);

    // synchronized at E with nothing held
    source_spray[source].seq_counter[OUR_CARD] = 6000 + 1000 * (source % PLANES);
    source_spray[source].first_pass[OUR_CARD] = 0;
    directed_frame(source, 64, source % PLANES, frame);
    wait_delivered(1000);
    first = (frame.seq + 1) % SEQ_SPAN;
    from = delivered_log[source].size();
    cfg_write(ADDR_IRQ_STATUS, 32'h1F);
    read_counts(drops, skips, restarts);

    start_streams(STREAM_SOURCES / PLANES);
    step(STREAM_LEAD);

    // the overrun, then its timer runs out
    frame = numbered_frame(source, first + span, source % PLANES);
    link_queue[frame.plane].push_back(frame);
    expected_drops++;
    wait_sent(frame, 100);
    sent = outstanding[frame_key(source, frame.seq, frame.generation)].done_cycle;
  endtask

  // Called in every cycle after an overrun's last link beat in cycle sent, this sets reached to the
  // latest cycle in which the timer of its source can first show the timeout. The classification
  // writes the source's state at most 10 edges after that beat (the reorder input register at edge
  // 4, the queue at 5, the intake register at 6 and up to 3 more for the queue's turn), and a
  // timebase edge reaches the timers 4 or 5 cycles after the bench counts it (two synchronizer
  // stages, the tick register, the top's register and the partition's input register). Every tick
  // that the bench counts 6 or more cycles after the beat is therefore one of the timer's, and the
  // timer shows the last of them a cycle after it arrives.
  task automatic timeout_reached(longint sent, int timeout_ticks, inout int due_tick, inout longint reached);
    localparam int FIRST_COUNTED = 6;
    localparam int TICK_DELAY = 6;
    if (due_tick < 0 && cycle >= sent + FIRST_COUNTED - 1)
      due_tick = now_ticks + timeout_ticks;
    if (reached < 0 && due_tick >= 0 && now_ticks >= due_tick)
      reached = cycle + TICK_DELAY;
  endtask

  // Links 0 to 3 stream the frames of 56 sources while seven other sources, past their restart
  // spans, each hold E+1 to E+7 in bank 3 behind a missing E. Three senders reset together, their
  // flagged frames 0 arriving on links 0 to 2 within four cycles, and later two pairs reset 600
  // cycles apart. Each restart drops its own seven frames and no other, and the restarted sources
  // deliver their new numbers from 0, while no arrival of the streams is lost or repeated.
  task automatic run_restarts_streaming();
    localparam int STREAM_SOURCES = 56;
    localparam int HELD_LINK = 3;
    localparam int STREAM_LEAD = 1500;
    localparam int PAIR_SPACING = 600;
    localparam int SETTLE = 300;
    localparam int FOLLOWERS = 20;
    int trio [$];
    int first_pair [$];
    int second_pair [$];
    int restarted [$];
    int from [SOURCES];
    int drops;
    int skips;
    int restarts;
    frame_t frame;
    longint start;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    trio = '{56, 57, 58};
    first_pair = '{59, 60};
    second_pair = '{61, 62};
    restarted = {trio, first_pair, second_pair};
    prepare_streams(PLANES, STREAM_SOURCES);

    // past the restart span, each holding E+1 to E+7 behind a missing E
    prepare_sources(restarted, 2000);
    foreach (restarted[i]) begin
      make_frame(restarted[i], 64, HELD_LINK, frame);
      for (int k = 1; k < WINDOW; k++)
        directed_frame(restarted[i], 64, HELD_LINK, frame);
      expected_drops += WINDOW - 1;
    end
    wait_links_empty(1000);
    step(20);
    foreach (restarted[i])
      from[restarted[i]] = delivered_log[restarted[i]].size();

    start_streams(STREAM_SOURCES / PLANES);
    step(STREAM_LEAD);

    // three restarts within four cycles
    read_counts(drops, skips, restarts);
    restart_group(trio, 0, FOLLOWERS);
    step(SETTLE);
    expect_counts("three restarts under four streams", 3 * (WINDOW - 1), 0, 3, drops, skips, restarts);

    // two pairs, 600 cycles apart
    start = cycle;
    read_counts(drops, skips, restarts);
    restart_group(first_pair, 0, FOLLOWERS);
    wait_until_cycle(start + SETTLE);
    expect_counts("first pair of restarts under four streams", 2 * (WINDOW - 1), 0, 2, drops, skips, restarts);
    read_counts(drops, skips, restarts);
    wait_until_cycle(start + PAIR_SPACING);
    restart_group(second_pair, 2, FOLLOWERS);
    step(SETTLE);
    expect_counts("second pair of restarts under four streams", 2 * (WINDOW - 1), 0, 2, drops, skips, restarts);
    stop_streams();
    wait_delivered(4000);

    foreach (restarted[i])
      check_delivered(restarted[i], from[restarted[i]], 0, FOLLOWERS + 1, "restart under four streams");
    check_unbroken(STREAM_SOURCES);
    check_reorder_reference();
    wait_pages(500);
  endtask

  // Sender resets of a group, the flagged frame 0 of each put first on a link from first_link on,
  // and the frames after it spread over every link. Every link is at most 3 beats into a frame, and
  // a link that takes several frames 0 sends them back to back, so all of them leave within 4
  // cycles for each frame 0 on the busiest link.
  task automatic restart_group(int sources [$], int first_link, int followers);
    frame_t frame;
    frame_t flagged [$];
    longint earliest;
    longint latest;
    int spread;
    spread = 4 * ((sources.size() + PLANES - 1) / PLANES);
    foreach (sources[i]) begin
      sender_reset(sources[i]);
      make_frame(sources[i], 64, (first_link + i) % PLANES, frame);
      link_queue[frame.plane].push_front(frame);
      flagged.push_back(frame);
    end
    for (int k = 1; k <= followers; k++)
      foreach (sources[i])
        directed_frame(sources[i], 64, (first_link + i + k) % PLANES, frame);

    earliest = -1;
    latest = -1;
    foreach (flagged[i]) begin
      longint key;
      wait_sent(flagged[i], 20);
      key = frame_key(flagged[i].source, flagged[i].seq, flagged[i].generation);
      if (!outstanding.exists(key))
        continue;
      if (earliest < 0 || outstanding[key].done_cycle < earliest)
        earliest = outstanding[key].done_cycle;
      if (outstanding[key].done_cycle > latest)
        latest = outstanding[key].done_cycle;
    end
    if (latest - earliest > spread)
      fail($sformatf("flagged frames of %0d restarts sent over %0d cycles, at most %0d intended", sources.size(),
                     latest - earliest, spread));
  endtask

  // Sources 0 to N-1 each hold E+7 alone behind a missing E to E+6, under a timeout that does not
  // run out, and REORDER_TIMEOUT is then written to 1, so that every timer is past it at once. All
  // of them step past their seven numbers in the same cycles, so the last held frame must leave
  // within 40 cycles of the write's result, for N of 8, 10 and 16.
  task automatic run_parallel_skips();
    localparam int MOST_SOURCES = 16;
    int sizes [3];
    frame_t frame;
    eg_ready_percent = 100;
    reorder_exact = 1;
    sizes = '{8, 10, 16};
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    for (int s = 0; s < MOST_SOURCES; s++) begin
      source_spray[s].seq_counter[OUR_CARD] = 3000 + 389 * s;
      source_spray[s].first_pass[OUR_CARD] = 0;
      directed_frame(s, 64, s % PLANES, frame);
    end
    wait_delivered(2000);
    foreach (sizes[i])
      parallel_skip_case(sizes[i]);
    check_reorder_reference();
    wait_pages(500);
  endtask

  task automatic parallel_skip_case(int sources);
    localparam int LIMIT = 40;
    frame_t frame;
    logic [31:0] value;
    int held_seq [SOURCES];
    bit out [SOURCES];
    int drops;
    int skips;
    int restarts;
    int pending;
    int start_ticks;
    longint written;
    longint last_out;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    read_counts(drops, skips, restarts);
    for (int s = 0; s < sources; s++) begin
      for (int k = 0; k < WINDOW - 1; k++)
        make_frame(s, 64, s % PLANES, frame);
      directed_frame(s, 64, s % PLANES, frame);
      held_seq[s] = frame.seq;
      out[s] = 0;
    end
    wait_links_empty(1000);

    // every timer has counted a tick
    start_ticks = now_ticks;
    while (now_ticks < start_ticks + 2)
      step(1);
    step(8);
    wait_result(queue_config(KIND_WRITE, ADDR_REORDER_TIMEOUT, 1), 1000, value);
    written = cycle;
    last_out = -1;
    pending = sources;
    while (pending > 0 && cycle < written + 1000) begin
      step(1);
      for (int s = 0; s < sources; s++)
        if (!out[s] && delivered_log[s].size() > 0 && delivered_log[s][$] == held_seq[s]) begin
          out[s] = 1;
          pending--;
          last_out = cycle;
        end
    end
    if (pending > 0) begin
      fail($sformatf("parallel_skips: N=%0d, %0d held frames not delivered", sources, pending));
    end else begin
      $display("parallel_skips: N=%0d last held frame left %0d cycles after the write", sources, last_out - written);
      if (last_out - written > LIMIT)
        fail($sformatf("parallel_skips: N=%0d, last held frame left %0d cycles after the write, at most %0d expected",
                       sources, last_out - written, LIMIT));
    end
    expect_counts($sformatf("parallel skips of %0d sources", sources), 0, (WINDOW - 1) * sources, 0, drops, skips,
                  restarts);
  endtask

  // Links 0 to 3 stream the 64-byte frames of 48 sources back to back, one arrival per cycle in
  // all, while 16 other sources, past their restart spans, each hold E+1 to E+7 on a link of their
  // own behind a missing E. 1,500 cycles in, their senders reset in one burst, four flagged frames
  // 0 first on each link, so that all 16 arrive within 16 cycles. No restart makes the intake
  // wait, so DROP_COUNT grows by exactly the 112 held frames, every stream frame is delivered once
  // and in order, the restarted sources deliver their new numbers from 0, and every page comes
  // back.
  task automatic run_restart_burst();
    int sizes [$];
    sizes = '{16};
    restart_bursts("restart_burst", sizes, 0);
  endtask

  // the same with two bursts of 9 restarts, 600 cycles apart, beside 46 stream sources
  task automatic run_restart_burst_pair();
    int sizes [$];
    sizes = '{9, 9};
    restart_bursts("restart_burst_pair", sizes, 600);
  endtask

  task automatic restart_bursts(string what, int sizes [$], int spacing);
    localparam int STREAM_LEAD = 1500;
    localparam int STREAM_TAIL = 200;
    localparam int FOLLOWERS = 4;
    int stream_count;
    int holders [$];
    int burst [$];
    int first_holder;
    int from [SOURCES];
    int drops;
    int skips;
    int restarts;
    int drops_now;
    int skips_now;
    int restarts_now;
    int held;
    int held_left;
    int arrivals;
    int gap;
    int errors_before;
    string losses [$];
    longint start;
    longint finish;
    longint leaving [$];
    frame_t frame;
    errors_before = errors;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    foreach (sizes[b])
      for (int i = 0; i < sizes[b]; i++)
        holders.push_back(holders.size());
    stream_count = SOURCES - holders.size();
    foreach (holders[i])
      holders[i] += stream_count;
    prepare_streams(PLANES, stream_count);

    // past the restart span, E+1 to E+7 held behind a missing E
    prepare_sources(holders, 2000);
    foreach (holders[i]) begin
      make_frame(holders[i], 64, i % PLANES, frame);
      for (int k = 1; k < WINDOW; k++)
        directed_frame(holders[i], 64, i % PLANES, frame);
    end
    held = holders.size() * (WINDOW - 1);
    expected_drops += held;
    wait_links_empty(1000);
    step(20);
    foreach (holders[i])
      from[holders[i]] = delivered_log[holders[i]].size();
    read_counts(drops, skips, restarts);

    start_stream_sources(stream_count);
    step(STREAM_LEAD);

    // the bursts, the streams going on past the last
    start = cycle;
    arrivals = epoch_sent;
    first_holder = 0;
    foreach (sizes[b]) begin
      wait_until_cycle(start + b * spacing);
      burst.delete();
      for (int i = 0; i < sizes[b]; i++)
        burst.push_back(holders[first_holder + i]);
      restart_group(burst, first_holder % PLANES, 0);
      first_holder += sizes[b];
    end
    step(STREAM_TAIL);
    finish = cycle;
    arrivals = epoch_sent - arrivals;
    stop_streams();

    // The new numbers follow in order on each holder's own link. A timeout of one tick then skips
    // any number lost, so that every later frame of the streams comes out and the losses can be
    // named.
    foreach (holders[i])
      for (int k = 1; k <= FOLLOWERS; k++)
        directed_frame(holders[i], 64, i % PLANES, frame);
    cfg_write(ADDR_REORDER_TIMEOUT, 1);
    wait_quiet(300, 4000);

    held_left = 0;
    foreach (outstanding[key]) begin
      frame = outstanding[key];
      if (frame.source >= stream_count && frame.generation < generation[frame.source])
        held_left += copies[key];
      else
        losses.push_back($sformatf("%s: src %0d seq %0d, sent at cycle %0d, lost", what, frame.source, frame.seq,
                                   frame.done_cycle));
    end

    // no release is granted in a restart's own cycle, so the egress may pause at the burst
    for (int s = 0; s < SOURCES; s++)
      foreach (delivered_cycle[s][k])
        if (delivered_cycle[s][k] >= start && delivered_cycle[s][k] <= finish)
          leaving.push_back(delivered_cycle[s][k]);
    leaving.sort();
    gap = 0;
    for (int k = 1; k < leaving.size(); k++)
      if (leaving[k] - leaving[k - 1] - 1 > gap)
        gap = int'(leaving[k] - leaving[k - 1] - 1);

    read_counts(drops_now, skips_now, restarts_now);
    $display("%s: %0d restarts, %0d held frames, DROP_COUNT grew by %0d, %0d other frames lost", what, holders.size(),
             held, drops_now - drops, losses.size());
    $display("%s: %0d arrivals in the %0d cycles from the first burst, longest egress pause %0d cycles", what,
             arrivals, finish - start, gap);
    $display("FIGURE %s_drops %0d", what, drops_now - drops);
    $display("FIGURE %s_frames_lost %0d", what, losses.size());
    $display("FIGURE %s_egress_pause %0d", what, gap);
    if (arrivals < (finish - start) * 9 / 10)
      fail($sformatf("%s: only %0d arrivals in %0d cycles, so the intake was not offered the full rate", what,
                     arrivals, finish - start));
    for (int k = 0; k < losses.size() && k < 3; k++)
      fail(losses[k]);
    if (losses.size() > 3)
      fail($sformatf("%s: %0d frames lost in all, none of them held by a restart", what, losses.size()));
    if (held_left != held)
      fail($sformatf("%s: %0d of the %0d held frames left undelivered", what, held_left, held));
    expect_counts(what, held, 0, holders.size(), drops, skips, restarts);
    foreach (holders[i])
      check_delivered(holders[i], from[holders[i]], 0, FOLLOWERS + 1, what);
    check_unbroken(stream_count);
    if (errors == errors_before)
      check_reorder_reference();
    expected_drops = undelivered;
    wait_pages(500);
  endtask

  // Twelve sources past their restart spans each hold E+1 to E+7 behind a missing E, four of them
  // on each of three links, and their senders reset in one burst. The fourth link is otherwise
  // idle, and four frames of one more source follow on it back to back, at an offset from the
  // burst that is swept over the restarts. No restart makes the intake wait, so each bank's queue
  // of 2 holds its arrivals, and every probe frame must be delivered.
  task automatic run_restart_queue_depth();
    localparam int FIRST_OFFSET = 4;
    localparam int LAST_OFFSET = 40;
    localparam int OFFSET_STEP = 6;
    int dropped;
    int total;
    eg_ready_percent = 100;
    total = 0;
    for (int link = 0; link < PLANES; link++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset += OFFSET_STEP) begin
        queue_depth_case(link, offset, dropped);
        total += dropped;
      end
    $display("FIGURE restart_queue_probes_dropped %0d", total);
  endtask

  task automatic queue_depth_case(int probe_link, int offset, output int dropped);
    localparam int HOLDERS = 12;
    localparam int PROBE = 0;
    localparam int PROBES = 4;
    localparam int FOLLOWERS = 2;
    localparam int SETTLE = 100;
    int held_link [SOURCES];
    int prepared [$];
    int holders [$];
    int from [SOURCES];
    int drops;
    int skips;
    int restarts;
    frame_t frame;
    frame_t probes [$];
    core_reset(8);
    wait_ready(1000);
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    for (int i = 0; i < HOLDERS; i++) begin
      holders.push_back(SOURCES - HOLDERS + i);
      held_link[holders[i]] = (probe_link + 1 + i % (PLANES - 1)) % PLANES;
    end
    prepared = {holders, PROBE};
    prepare_sources(prepared, 2000);

    foreach (holders[i]) begin
      make_frame(holders[i], 64, held_link[holders[i]], frame);
      for (int k = 1; k < WINDOW; k++)
        directed_frame(holders[i], 64, held_link[holders[i]], frame);
    end
    expected_drops += HOLDERS * (WINDOW - 1);
    wait_links_empty(1000);
    step(20);
    foreach (prepared[i])
      from[prepared[i]] = delivered_log[prepared[i]].size();
    read_counts(drops, skips, restarts);

    // the burst, then the probe frames
    foreach (holders[i]) begin
      sender_reset(holders[i]);
      directed_frame(holders[i], 64, held_link[holders[i]], frame);
    end
    step(offset);
    for (int k = 0; k < PROBES; k++) begin
      directed_frame(PROBE, 64, probe_link, frame);
      probes.push_back(frame);
    end
    wait_sent(probes[PROBES - 1], 100);
    step(SETTLE);

    foreach (holders[i])
      for (int k = 1; k <= FOLLOWERS; k++)
        directed_frame(holders[i], 64, held_link[holders[i]], frame);
    wait_quiet(SETTLE, 4000);

    dropped = 0;
    for (int k = 0; k < PROBES; k++)
      if (!was_delivered(PROBE, probes[k].seq, from[PROBE])) begin
        dropped++;
        fail($sformatf("restart queue depth, link %0d offset %0d: src %0d seq %0d dropped with at most %0d frames queued in bank %0d",
                       probe_link, offset, PROBE, probes[k].seq, k, probe_link));
      end
    if (dropped == 0)
      check_delivered(PROBE, from[PROBE], probes[0].seq, PROBES, "frames behind a restart burst");
    foreach (holders[i])
      check_delivered(holders[i], from[holders[i]], 0, FOLLOWERS + 1, "restart in a burst beside an idle link");
    expected_drops += dropped;
    expect_counts($sformatf("restart burst, link %0d offset %0d", probe_link, offset), HOLDERS * (WINDOW - 1), 0,
                  HOLDERS, drops, skips, restarts);
    wait_pages(500);
  endtask

  // Two banks at a time are filled to their last page with one-page frames, 128 in each held
  // behind missing numbers by sources past their restart spans, and restarts on the other two links
  // then drop them all. The 64 sources hold at most 448 frames, too few to fill four banks at once. Every page of every bank is thus the first and the last page of a dropped
  // frame, which the walker must return once. Then every bank holds frames of 72 and 56 pages, and
  // in a second pass frames of 1, 72 and 55 pages, which a timeout releases, so that nearly every
  // page is followed along its link to another. A full bank must read no free page.
  task automatic run_drops_every_page();
    int sources [$];
    int lengths [$];
    eg_ready_percent = 100;
    drop_full_banks(0);
    core_reset(8);
    wait_ready(1000);
    drop_full_banks(2);

    core_reset(8);
    wait_ready(1000);
    sources = '{0, 1, 2, 3};
    prepare_sources(sources, 4000);
    lengths = '{MAX_FRAME, PAGES * PAGE_BYTES - MAX_FRAME};
    release_full_banks(lengths);
    lengths = '{PAGE_BYTES, MAX_FRAME, PAGES * PAGE_BYTES - MAX_FRAME - PAGE_BYTES};
    release_full_banks(lengths);
  endtask

  task automatic drop_full_banks(int first_bank);
    localparam int HELD_EACH = WINDOW - 1;
    localparam int HOLDERS_PER_BANK = (PAGES + HELD_EACH - 1) / HELD_EACH;
    localparam int RESTART_SPACING = 24;
    int holders [$];
    int from [SOURCES];
    int left;
    int drops;
    int skips;
    int restarts;
    frame_t frame;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    for (int i = 0; i < 2 * HOLDERS_PER_BANK; i++)
      holders.push_back(i);
    prepare_sources(holders, 3000);
    read_counts(drops, skips, restarts);

    for (int b = 0; b < 2; b++) begin
      left = PAGES;
      for (int i = 0; i < HOLDERS_PER_BANK; i++) begin
        int source;
        source = holders[b * HOLDERS_PER_BANK + i];
        make_frame(source, 64, first_bank + b, frame);
        for (int k = 0; k < HELD_EACH && left > 0; k++, left--)
          directed_frame(source, 64, first_bank + b, frame);
      end
    end
    expected_drops += 2 * PAGES;
    wait_links_empty(2000);
    step(20);
    expect_full(first_bank, 2);
    foreach (holders[i])
      from[holders[i]] = delivered_log[holders[i]].size();

    // one restart on each of the other links at a time
    for (int i = 0; i < HOLDERS_PER_BANK; i++) begin
      for (int b = 0; b < 2; b++) begin
        sender_reset(holders[b * HOLDERS_PER_BANK + i]);
        directed_frame(holders[b * HOLDERS_PER_BANK + i], 64, (first_bank + 2 + b) % PLANES, frame);
      end
      step(RESTART_SPACING);
    end
    wait_delivered(3000);

    foreach (holders[i])
      check_delivered(holders[i], from[holders[i]], 0, 1, "restart of a source held in a full bank");
    expect_counts($sformatf("drops of every page of banks %0d and %0d", first_bank, first_bank + 1), 2 * PAGES, 0,
                  2 * HOLDERS_PER_BANK, drops, skips, restarts);
    wait_pages(500);
  endtask

  // source b holds frames of the given lengths, 128 pages in all, in bank b behind a missing number,
  // and a timeout of one tick releases them
  task automatic release_full_banks(int lengths [$]);
    int from [PLANES];
    int first [PLANES];
    int drops;
    int skips;
    int restarts;
    frame_t frame;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    read_counts(drops, skips, restarts);

    for (int b = 0; b < PLANES; b++) begin
      from[b] = delivered_log[b].size();
      make_frame(b, 64, b, frame);
      first[b] = frame.seq + 1;
      foreach (lengths[k])
        directed_frame(b, lengths[k], b, frame);
    end
    wait_links_empty(3000);
    step(20);
    expect_full(0, PLANES);
    cfg_write(ADDR_REORDER_TIMEOUT, 1);
    wait_delivered(4000);

    for (int b = 0; b < PLANES; b++)
      check_delivered(b, from[b], first[b], lengths.size(), "frames of a full bank");
    expect_counts("frames of full banks released by a timeout", 0, PLANES, 0, drops, skips, restarts);
    wait_pages(500);
  endtask

  // every page of the banks taken
  task automatic expect_full(int first_bank, int banks);
    for (int b = first_bank; b < first_bank + banks; b++)
      expect_register(bank_address(b, BANK_FREE_PAGES), 0, $sformatf("bank %0d FREE_PAGES with every page held", b));
  endtask

  // Every source, past its restart span, holds E+1 to E+7 of two pages each behind a missing E,
  // sixteen sources in each round. E lies in slot 7 in even rounds, so that flagged 0 is written
  // over a held frame in slot 0, and in slot 0 in odd rounds. The senders then reset one after
  // another, and each sends flagged 0 and then 1 to 7 of one page each in eight consecutive
  // arrivals. The writes over stale slots take the read port in nearly every cycle, so new frames
  // land on slots that the walk has not read. From the second round on, four lower sources restart
  // just before with nothing after their flagged frames, which keeps the walk on their slots
  // throughout. Every held frame must be dropped once, 0 to 7 delivered once and in order, and
  // every page must come back. Held and new frames differ in pages, so an entry read out twice or
  // never shows in FREE_PAGES.
  task automatic run_stale_slot_arrivals();
    localparam int ROUND_SOURCES = 16;
    localparam int WALKERS = 4;
    int even [$];
    int odd [$];
    int walkers [$];
    frame_t frame;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);

    // E is the first number plus RESTART_SPAN + 3, so it lies in slot 7 from 2004 and in slot 0 from 2005
    for (int s = 0; s < SOURCES; s++)
      if ((s / ROUND_SOURCES) % 2 == 0)
        even.push_back(s);
      else
        odd.push_back(s);
    prepare_sources(even, 2004);
    prepare_sources(odd, 2005);
    stale_slot_round(0, ROUND_SOURCES, walkers);

    // the first round's sources past their restart spans again, to load the walk later
    for (int k = 0; k <= RESTART_SPAN; k++)
      for (int s = 0; s < ROUND_SOURCES; s++)
        directed_frame(s, 64, (k + s) % PLANES, frame);
    wait_delivered(3000);

    for (int first = ROUND_SOURCES; first < SOURCES; first += ROUND_SOURCES) begin
      walkers.delete();
      for (int i = 0; i < WALKERS; i++)
        walkers.push_back(first / ROUND_SOURCES * WALKERS - WALKERS + i);
      stale_slot_round(first, ROUND_SOURCES, walkers);
    end
    check_reorder_reference();
  endtask

  task automatic stale_slot_round(int first_source, int count, int walkers [$]);
    localparam int HELD_LENGTH = PAGE_BYTES + 1;
    int from [SOURCES];
    int missing_slot;
    int drops;
    int skips;
    int restarts;
    int restarted;
    string what;
    frame_t frame;
    frame_t plan [$];

    // E+1 to E+7 held, spread over the banks
    foreach (walkers[i]) begin
      make_frame(walkers[i], 64, 0, frame);
      for (int k = 1; k < WINDOW; k++)
        directed_frame(walkers[i], 64, (i + k) % PLANES, frame);
    end
    for (int i = 0; i < count; i++) begin
      make_frame(first_source + i, 64, 0, frame);
      missing_slot = frame.seq % WINDOW;
      for (int k = 1; k < WINDOW; k++)
        directed_frame(first_source + i, HELD_LENGTH, (i + k) % PLANES, frame);
    end
    restarted = count + walkers.size();
    expected_drops += restarted * (WINDOW - 1);
    wait_links_empty(1000);
    step(20);
    what = $sformatf("restarts of sources %0d to %0d over held frames, slot %0d empty", first_source,
                     first_source + count - 1, missing_slot);
    foreach (walkers[i])
      from[walkers[i]] = delivered_log[walkers[i]].size();
    for (int i = 0; i < count; i++)
      from[first_source + i] = delivered_log[first_source + i].size();
    read_counts(drops, skips, restarts);

    // the walkers' flagged frames first, then frame k of the plan on link k mod 4, each link a cycle
    // behind the one before
    foreach (walkers[i]) begin
      sender_reset(walkers[i]);
      make_frame(walkers[i], 64, 0, frame);
      plan.push_back(frame);
    end
    for (int i = 0; i < count; i++) begin
      sender_reset(first_source + i);
      for (int k = 0; k < WINDOW; k++) begin
        make_frame(first_source + i, 64, 0, frame);
        plan.push_back(frame);
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      foreach (plan[k])
        if (k % PLANES == p) begin
          plan[k].plane = p;
          link_queue[p].push_back(plan[k]);
        end
      step(1);
    end
    wait_delivered(3000);

    foreach (walkers[i])
      check_delivered(walkers[i], from[walkers[i]], 0, 1, what);
    for (int i = 0; i < count; i++)
      check_delivered(first_source + i, from[first_source + i], 0, WINDOW, what);
    expect_counts(what, restarted * (WINDOW - 1), 0, restarted, drops, skips, restarts);
    wait_pages(500);
  endtask

  // Source X holds E+1 behind a missing E, and its own frames from E+2 on follow back to back on
  // all four links, so that an arrival of X is under classification in nearly every cycle when its
  // timer of 2 ticks runs out. X must pass E in its own classification, and E+1 must leave within
  // the timeout and 8 cycles of its last link beat, plus the egress latency. E+1 is sent 7 cycles
  // after a tick, which stores it a few cycles after the tick as the timer sees it, so that E+8
  // and later frames have overrun the window well before the skip.
  //
  // The rules drop more frames after that. The releases of E+1 to E+7 take a cycle each, as the
  // arrivals do, so every frame that arrives before the next skip, the one with nothing held, is
  // an overrun, and a frame classified after that skip but numbered below the newest overrun is
  // late. X therefore delivers E+1 to E+7 and then every number from some N on. DROP_COUNT grows
  // by N - E - 8 and SKIP_COUNT by one more, and N must leave within the timeout and 8 cycles of
  // E+7.
  task automatic run_own_stream_skip();
    localparam int SOURCE = 63;
    localparam int TIMEOUT_TICKS = 2;
    localparam int TICK_OFFSET = 7;
    localparam int STREAM_FRAMES = 160;
    localparam int STEP_WAIT = 8;
    localparam int EGRESS_LATENCY = 24;
    localparam int QUIET = 300;
    frame_t frame;
    frame_t head;
    int first;
    int from;
    int last;
    int resumed;
    int dropped;
    int head_wait;
    int resume_wait;
    int drops;
    int skips;
    int restarts;
    int start_ticks;
    int shortest;
    int longest;
    bit in_order;
    real tick_cycles;
    longint head_sent;
    longint links_done;
    longint out_cycle [$];
    longint deadline;
    eg_ready_percent = 100;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    tick_cycles = 2.0 * ts_half_period / period_ns;
    shortest = int'($floor((TIMEOUT_TICKS - 1) * tick_cycles));
    longest = int'($ceil(TIMEOUT_TICKS * tick_cycles)) + STEP_WAIT;

    // synchronized at E with nothing held
    source_spray[SOURCE].seq_counter[OUR_CARD] = 11000;
    source_spray[SOURCE].first_pass[OUR_CARD] = 0;
    directed_frame(SOURCE, 64, 0, frame);
    wait_delivered(1000);
    first = (frame.seq + 1) % SEQ_SPAN;
    last = first + STREAM_FRAMES;
    from = delivered_log[SOURCE].size();
    read_counts(drops, skips, restarts);

    // E+1 just after a tick, its own stream a cycle later
    start_ticks = now_ticks;
    while (now_ticks == start_ticks)
      step(1);
    step(TICK_OFFSET);
    head = numbered_frame(SOURCE, first + 1, 0);
    link_queue[0].push_back(head);
    step(1);
    for (int k = 2; k <= STREAM_FRAMES; k++)
      link_queue[(k - 1) % PLANES].push_back(numbered_frame(SOURCE, first + k, (k - 1) % PLANES));
    wait_sent(head, 100);
    head_sent = cycle;

    // every frame out, or the egress quiet for longer than a skip takes
    links_done = -1;
    deadline = cycle + 4000;
    while (cycle < deadline && (links_done < 0 || cycle - links_done < QUIET || cycle - last_delivery_cycle < QUIET))
    begin
      step(1);
      while (out_cycle.size() < delivered_log[SOURCE].size() - from)
        out_cycle.push_back(cycle);
      if (links_done < 0 && links_pending() == 0)
        links_done = cycle;
      if (delivered_log[SOURCE].size() > from && delivered_log[SOURCE][$] == last % SEQ_SPAN)
        break;
    end

    // E+1 to E+7, then every number from N on
    in_order = out_cycle.size() >= WINDOW - 1;
    for (int k = 0; k < WINDOW - 1 && in_order; k++)
      in_order = delivered_log[SOURCE][from + k] == (first + 1 + k) % SEQ_SPAN;
    if (!in_order)
      fail($sformatf("own stream skip: src %0d delivered %0d frames, not E+1 to E+7 (seq %0d to %0d) first", SOURCE,
                     out_cycle.size(), (first + 1) % SEQ_SPAN, (first + WINDOW - 1) % SEQ_SPAN));
    resumed = last + 1;
    if (out_cycle.size() >= WINDOW) begin
      resumed = first + seq_distance(delivered_log[SOURCE][from + WINDOW - 1], first);
      if (resumed < first + WINDOW || resumed > last)
        resumed = first + WINDOW;
      check_delivered(SOURCE, from + WINDOW - 1, resumed, last - resumed + 1, "own stream skip, frames after E+7");
    end
    dropped = resumed - first - WINDOW;
    expected_drops += dropped;
    expect_counts("own stream skip", dropped, 1 + dropped, 0, drops, skips, restarts);

    // both skips in time
    if (out_cycle.size() > 0) begin
      head_wait = int'(out_cycle[0] - head_sent);
      $display("own stream skip: E+1 left %0d cycles after its last link beat", head_wait);
      if (head_wait < shortest || head_wait > longest + EGRESS_LATENCY)
        fail($sformatf("own stream skip: E+1 left %0d cycles after its last link beat, %0d to %0d expected",
                       head_wait, shortest, longest + EGRESS_LATENCY));
    end
    if (out_cycle.size() >= WINDOW) begin
      resume_wait = int'(out_cycle[WINDOW - 1] - out_cycle[WINDOW - 2]);
      $display("own stream skip: E+8 to E+%0d dropped, E+%0d left %0d cycles after E+7", resumed - first - 1,
               resumed - first, resume_wait);
      if (dropped > 0 && resume_wait > longest)
        fail($sformatf("own stream skip: E+%0d left %0d cycles after E+7, at most %0d expected", resumed - first,
                       resume_wait, longest));
    end
    wait_delivered(2000);
    wait_pages(500);
  endtask

  // Links 0 to 3 stream the frames of 60 sources back to back, one arrival per cycle in all, while
  // sources 60 to 62 each hold frames behind missing numbers and send nothing more. No intake
  // cycle is free and no arrival of theirs is classified, yet all three must step to their
  // oldest held frames together, beside the arrivals. Source 61 misses the numbers across the wrap.
  task automatic run_held_skip_streaming();
    localparam int STREAM_SOURCES = 60;
    localparam int HOLDERS = 3;
    localparam int TIMEOUT_TICKS = 3;
    localparam int STREAM_LEAD = 500;
    localparam int STREAM_AFTER = 300;
    int missing [HOLDERS];
    int holding [HOLDERS];
    int firsts [HOLDERS];
    int first [HOLDERS];
    int from [HOLDERS];
    int placed [PLANES];
    frame_t held [$];
    longint sent [$];
    longint out [$];
    int rank [$];
    longint stream_sent [$];
    int stream_wait [$];
    frame_t frame;
    int source;
    int pending;
    int skipped;
    int waited;
    int shortest;
    int reach;
    int limit;
    int egress_latency;
    int drops;
    int skips;
    int restarts;
    real tick_cycles;
    longint first_sent;
    longint last_out;
    longint streams_until;
    longint deadline;
    bit streaming;
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, TIMEOUT_TICKS);
    tick_cycles = 2.0 * ts_half_period / period_ns;
    missing = '{1, 6, 3};
    holding = '{3, 2, 1};
    firsts = '{4000, 16380, 9000};
    prepare_streams(PLANES, STREAM_SOURCES);

    // each holder synchronized at its own E with nothing held
    skipped = 0;
    for (int i = 0; i < HOLDERS; i++) begin
      source = STREAM_SOURCES + i;
      source_spray[source].seq_counter[OUR_CARD] = firsts[i];
      source_spray[source].first_pass[OUR_CARD] = 0;
      directed_frame(source, 64, i, frame);
      skipped += missing[i];
    end
    wait_delivered(2000);
    for (int i = 0; i < HOLDERS; i++)
      from[i] = delivered_log[STREAM_SOURCES + i].size();
    read_counts(drops, skips, restarts);

    start_streams(STREAM_SOURCES / PLANES);
    step(STREAM_LEAD);

    // the held frames next on their links, the first of each holder on a link of its own
    for (int p = 0; p < PLANES; p++)
      placed[p] = 0;
    for (int i = 0; i < HOLDERS; i++) begin
      source = STREAM_SOURCES + i;
      for (int k = 0; k < missing[i]; k++)
        make_frame(source, 64, 0, frame);
      first[i] = source_spray[source].seq_counter[OUR_CARD];
      for (int k = 0; k < holding[i]; k++) begin
        make_frame(source, 64, (i + k) % PLANES, frame);
        link_queue[frame.plane].insert(placed[frame.plane], frame);
        placed[frame.plane]++;
        held.push_back(frame);
        rank.push_back(k);
        sent.push_back(-1);
        out.push_back(-1);
      end
    end

    // held frames out, and the wait of every stream frame, while the streams run on
    pending = held.size();
    streaming = 1;
    streams_until = cycle + STREAM_AFTER;
    deadline = cycle + 3000;
    while (cycle < deadline && (streaming || pending > 0)) begin
      if (streaming && cycle >= streams_until) begin
        stop_streams();
        streaming = 0;
      end else begin
        step(1);
      end
      if (eg_first_cycle == cycle && eg_frame.source < STREAM_SOURCES && eg_frame.generation >= 0) begin
        stream_sent.push_back(eg_frame.done_cycle);
        stream_wait.push_back(last_latency);
      end
      foreach (held[k]) begin
        longint key;
        key = frame_key(held[k].source, held[k].seq, held[k].generation);
        if (sent[k] < 0 && outstanding.exists(key))
          sent[k] = outstanding[key].done_cycle;
        if (out[k] < 0 && delivered_log[held[k].source].size() > 0
            && delivered_log[held[k].source][$] == held[k].seq) begin
          out[k] = cycle;
          pending--;
        end
      end
    end

    // The timeout runs out within ceil(TIMEOUT_TICKS x 8.5) = 26 cycles of a held frame's last
    // link beat, and the steps reach the oldest held frame at most WINDOW - 1 = 7 cycles later. That
    // frame is then released as an in-order arrival would be, competing with the streams for the
    // one release and the one egress beat of each cycle, so it may wait as long as the slowest
    // stream frame sent while the held frames wait (last link beat to egress). Each further held
    // frame of the source reaches the head only when the one before it is released, and may wait
    // that long again. No held frame can leave before TIMEOUT_TICKS - 1 tick periods.
    first_sent = -1;
    last_out = -1;
    foreach (held[k]) begin
      if (sent[k] >= 0 && (first_sent < 0 || sent[k] < first_sent))
        first_sent = sent[k];
      last_out = (out[k] > last_out) ? out[k] : last_out;
    end
    if (pending > 0)
      last_out = cycle;
    egress_latency = 0;
    foreach (stream_sent[k])
      if (stream_sent[k] >= first_sent && stream_sent[k] <= last_out && stream_wait[k] > egress_latency)
        egress_latency = stream_wait[k];
    shortest = int'($floor((TIMEOUT_TICKS - 1) * tick_cycles));
    reach = int'($ceil(TIMEOUT_TICKS * tick_cycles)) + WINDOW - 1;

    foreach (held[k]) begin
      if (sent[k] < 0 || out[k] < 0) begin
        fail($sformatf("held skip under streams: src %0d seq %0d not delivered", held[k].source, held[k].seq));
        continue;
      end
      waited = int'(out[k] - sent[k]);
      limit = reach + (rank[k] + 1) * egress_latency;
      $display("held skip under streams: src %0d seq %0d left %0d cycles after its last link beat, at most %0d",
               held[k].source, held[k].seq, waited, limit);
      if (waited < shortest || waited > limit)
        fail($sformatf("held skip under streams: src %0d seq %0d left %0d cycles after its last link beat, %0d to %0d expected",
                       held[k].source, held[k].seq, waited, shortest, limit));
    end
    $display("held skip under streams: stream frames waited up to %0d cycles", egress_latency);
    wait_delivered(4000);

    for (int i = 0; i < HOLDERS; i++)
      check_delivered(STREAM_SOURCES + i, from[i], first[i], holding[i], "held skip under streams");
    expect_counts("held skip under streams", 0, skipped, 0, drops, skips, restarts);
    check_unbroken(STREAM_SOURCES);
    check_reorder_reference();
    wait_pages(500);
  endtask

  // Links 0 to 3 stream as in skip_streaming. A restart drops two held frames of 4,096 bytes, 32
  // pages each, in bank 0, and for the next 400 cycles link 0 carries a late frame of another
  // source every 4 cycles, each dropped by the rules, while the other links stream on. Bank 0
  // must take every drop command as it comes, so that no arrival waits behind its drops.
  task automatic run_drops_streaming();
    localparam int STREAM_SOURCES = 60;
    localparam int HOLDER = 60;
    localparam int DROPPER = 61;
    localparam int JUMBO = 4096;
    localparam int LATE_FRAMES = 100;
    localparam int STREAM_LEAD = 500;
    localparam int FOLLOWERS = 3;
    frame_t frame;
    frame_t late;
    int from;
    int drops;
    int skips;
    int restarts;
    int behind;
    int sources [$];
    eg_ready_percent = 100;
    reorder_exact = 1;
    cfg_write(ADDR_REORDER_TIMEOUT, 16'hFFFF);
    prepare_streams(PLANES, STREAM_SOURCES);

    // past the restart span, E+1 and E+2 of 4,096 bytes held in bank 0 behind a missing E
    sources = '{HOLDER};
    prepare_sources(sources, 2500);
    make_frame(HOLDER, 64, 0, frame);
    for (int k = 0; k < 2; k++)
      directed_frame(HOLDER, JUMBO, 0, frame);
    expected_drops += 2;

    // synchronized at its own E with nothing held, so that earlier numbers are late
    source_spray[DROPPER].seq_counter[OUR_CARD] = 9000;
    source_spray[DROPPER].first_pass[OUR_CARD] = 0;
    directed_frame(DROPPER, 64, 1, frame);
    behind = frame.seq - 1000;
    wait_delivered(2000);
    from = delivered_log[HOLDER].size();
    read_counts(drops, skips, restarts);

    start_streams(STREAM_SOURCES / PLANES);
    step(STREAM_LEAD);

    // the restart first on link 0, the late frames right behind it
    sender_reset(HOLDER);
    make_frame(HOLDER, 64, 0, frame);
    link_queue[0].push_front(frame);
    for (int k = 0; k < LATE_FRAMES; k++) begin
      late = numbered_frame(DROPPER, behind - k, 0);
      link_queue[0].insert(1 + k, late);
    end
    expected_drops += LATE_FRAMES;
    for (int k = 1; k <= FOLLOWERS; k++)
      directed_frame(HOLDER, 64, k, frame);
    wait_sent(late, 4 * LATE_FRAMES + 100);
    step(100);
    stop_streams();
    wait_delivered(4000);

    check_delivered(HOLDER, from, 0, FOLLOWERS + 1, "restart before the late frames");
    expect_counts("two jumbo drops and 100 late frames under four streams", 2 + LATE_FRAMES, 0, 1, drops, skips,
                  restarts);
    check_unbroken(STREAM_SOURCES);
    check_reorder_reference();
    wait_pages(500);
  endtask

  // four-state check of the control outputs after reset
  task automatic run_xcheck();
    step(300);
    wait_descriptors(1000);
  endtask

  task automatic check_known_outputs();
    if ($isunknown({tm_dsc_ready, tm_spr_valid, tm_eg_valid, tm_irq}))
      fail("unknown control output after reset");
    if (tm_eg_valid === 1'b1 && $isunknown({tm_eg_first, tm_eg_last, tm_eg_err}))
      fail("unknown egress flags");
    if (tm_spr_valid === 1'b1 && $isunknown({tm_spr_kind, tm_spr_plane, tm_spr_restart}))
      fail("unknown spray result fields");
    for (int p = 0; p < PLANES; p++)
      if ($isunknown({link_ready[p], link_credit[p]}))
        fail($sformatf("unknown pl%0d_ready or pl%0d_credit", p, p));
  endtask

  // bench start
  initial begin
    cycle = 0;
    errors = 0;
    release_cycle = -1;
    failed_tests = "";
    test_errors = 0;
    test_closed = 0;
    random_state = 32'h2545_F491;
    descriptor_state = 32'h9E37_79B9;
    watchdog_limit = 60000;
    core_reset_hold = 1;
    ts_reset_hold = 1;
    rst_n = 1'b0;
    ts_rst_n = 1'b0;
    quiet_check = 0;
    quiet_from = 0;
    outputs_valid = 0;
    judge_outputs = 0;
    xcheck_on = 0;
    dsc_ready_seen = 0;
    for (int p = 0; p < PLANES; p++)
      credit_pulses[p] = 0;
    undelivered = 0;
    expected_drops = 0;
    drop_offset = 0;
    scan_en = 1'b0;
    scan_in = '0;
    tm_dsc_valid = 1'b0;
    tm_eg_ready = 1'b0;
    eg_ready_percent = 100;
    eg_stalled = 0;
    eg_in_frame = 0;
    eg_beats_accepted = 0;
    eg_frames_accepted = 0;
    max_latency = 0;
    last_latency = 0;
    last_span = 0;
    last_delivery_cycle = 0;
    dsc_busy = 0;
    dsc_withhold = 0;
    dsc_traffic = 0;
    dsc_hash_span = 64;
    dsc_max_length = 1518;
    next_id = 0;
    watch_hash = -1;
    watch_plane = -1;
    uncertain_choices = 0;
    backlog_change_cycle = 0;
    ts_edges = 0;
    ts_edges_seen = 0;
    silent_cycles = 0;
    fallback_phase = 0;
    now_ticks = 0;
    time_unknown_until = 0;
    link_abandoned = 0;
    epoch_sent = 0;
    epoch_delivered = 0;
    reorder_exact = 0;
    for (int p = 0; p < PLANES; p++) begin
      tm_backlog[p] = '0;
      link_valid[p] = 1'b0;
      link_first[p] = 1'b0;
      link_last[p] = 1'b0;
      link_data[p] = '0;
      link_src[p] = '0;
      link_seq[p] = '0;
      link_len[p] = '0;
      link_restart[p] = 1'b0;
    end
    // the design's assertions wait until the first reset has reached every register, because
    // the state before it is arbitrary and gate-level runs start from random values
    $assertoff;
    registers = new();
    dut_spray = new();
    reorder = new();
    for (int s = 0; s < SOURCES; s++)
      source_spray[s] = new();
    reset_bench_state();

    // a run can hold several tests, named with commas between them
    run_name = "workload";
    void'($value$plusargs("test=%s", run_name));
    test_name = "";
    foreach (run_name[k]) begin
      if (run_name[k] == ",") begin
        tests.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, run_name.substr(k, k)};
      end
    end
    tests.push_back(test_name);
    test_name = tests[0];
    $display("test %s, clock period %0.3f ns", run_name, period_ns);

    step(10);
    if ($test$plusargs("noassert"))
      $display("design assertions off");
    else
      $asserton;
    ts_reset_hold = 0;
    step(4);
    if (test_name == "xcheck") begin
      xcheck_on = 1;
      void'(queue_frame_descriptor(1, 2, 64));
    end
    core_reset(8);
    wait_ready(1000);

    foreach (tests[k]) begin
      if (k > 0)
        next_test(tests[k]);
      $display("test %s from cycle %0d", test_name, cycle);
      run_test();
      end_test();
    end
    step(10);
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "workload_drops": run_workload_drops();
      "latency": run_latency();
      "resets": run_resets();
      "ecc": run_ecc();
      "config": run_config();
      "bandwidth": run_bandwidth();
      "deadlock": run_deadlock();
      "backpressure": run_backpressure();
      "restart": run_restart();
      "window": run_window();
      "intake_stall": run_intake_stall();
      "staggered_skips": run_staggered_skips();
      "every_source": run_every_source();
      "random": run_random();
      "models": run_models();
      "xcheck": run_xcheck();
      "intake_full_rate": run_intake_full_rate();
      "restart_streaming": run_restart_streaming();
      "resync_release": run_resync_release();
      "link_before_ready": run_link_before_ready();
      "sweep_free_cycle": run_sweep_free_cycle();
      "skip_span_8192": run_skip_span_8192();
      "skip_streaming": run_skip_streaming();
      "empty_skip_streaming": run_empty_skip_streaming();
      "empty_skip_timeout_write": run_empty_skip_timeout_write();
      "restarts_streaming": run_restarts_streaming();
      "parallel_skips": run_parallel_skips();
      "restart_burst": run_restart_burst();
      "restart_burst_pair": run_restart_burst_pair();
      "restart_queue_depth": run_restart_queue_depth();
      "drops_every_page": run_drops_every_page();
      "stale_slot_arrivals": run_stale_slot_arrivals();
      "own_stream_skip": run_own_stream_skip();
      "held_skip_streaming": run_held_skip_streaming();
      "drops_streaming": run_drops_streaming();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  // a later test of the run starts from a core reset and a clean bench, as the first does
  task automatic next_test(string name);
    step(10);
    watchdog_limit = cycle + 60000;
    test_name = name;
    test_errors = errors;
    test_closed = 0;
    reset_bench_state();
    eg_ready_percent = 100;
    dsc_traffic = 0;
    reorder_exact = 0;
    overrun_watch = 0;
    overrun_behind.delete();
    max_latency = 0;
    core_reset(8);
    wait_ready(1000);
  endtask

endmodule
