package fsa_ref_pkg;

  import fsa_pkg::*;

  localparam int SEQ_SPAN = 1 << SEQ_W;
  localparam int SEQ_HALF = SEQ_SPAN / 2;
  localparam longint COUNT_LIMIT = (64'd1 << COUNT_W) - (64'd1 << 17);
  localparam int GAP_LIMIT = 7168;

  // register addresses
  localparam int ADDR_PLANE_ENABLE = 'h00;
  localparam int ADDR_FLOWLET_GAP = 'h01;
  localparam int ADDR_BACKLOG_SHIFT = 'h02;
  localparam int ADDR_IRQ_STATUS = 'h03;
  localparam int ADDR_IRQ_MASK = 'h04;
  localparam int ADDR_TIMEBASE_STATUS = 'h05;
  localparam int ADDR_BANK_BASE = 'h40;
  localparam int BANK_STRIDE = 'h10;
  localparam int BANK_ECC_INJECT = 0;
  localparam int BANK_ECC_CORRECTED = 1;
  localparam int BANK_ECC_UNCORRECTABLE = 2;
  localparam int BANK_FREE_PAGES = 3;
  localparam int ADDR_REORDER_TIMEOUT = 'h80;
  localparam int ADDR_DROP_COUNT = 'h81;
  localparam int ADDR_SKIP_COUNT = 'h82;
  localparam int ADDR_RESTART_COUNT = 'h83;

  // arrival classes
  typedef enum int {
    ARRIVAL_STORED,
    ARRIVAL_UNSYNC,
    ARRIVAL_DUPLICATE,
    ARRIVAL_OVERRUN,
    ARRIVAL_LATE
  } arrival_e;

  function automatic int bank_address(int bank, int index);
    return ADDR_BANK_BASE + BANK_STRIDE * bank + index;
  endfunction

  function automatic int seq_distance(int to, int from);
    return (to - from) & (SEQ_SPAN - 1);
  endfunction

  function automatic int link_beats(int length);
    return (length + 15) / 16;
  endfunction

  function automatic int egress_beats(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int frame_pages(int length);
    return (length + 127) / 128;
  endfunction

  // payload byte of a frame, from source, sequence, sender generation and byte index
  function automatic logic [7:0] payload_byte(int source, int seq, int generation, int index);
    logic [31:0] mix;
    mix = (source * 32'h9E3779B1) ^ (seq * 32'h85EBCA6B) ^ (generation * 32'hC2B2AE35) ^ (index * 32'h27D4EB2F);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    return mix[31:24] ^ mix[7:0];
  endfunction

  // register map
  class register_model;
    logic [31:0] plane_enable;
    logic [31:0] flowlet_gap;
    logic [31:0] backlog_shift;
    logic [31:0] irq_mask;
    logic [31:0] reorder_timeout;

    function new();
      reset();
    endfunction

    function void reset();
      plane_enable = 32'hF;
      flowlet_gap = 32'd64;
      backlog_shift = 32'd6;
      irq_mask = 32'd0;
      reorder_timeout = 32'd1024;
    endfunction

    function void write(int address, logic [31:0] data);
      case (address)
        ADDR_PLANE_ENABLE: plane_enable = data & 32'hF;
        ADDR_FLOWLET_GAP: flowlet_gap = (data & 32'h1FFF) > GAP_LIMIT ? GAP_LIMIT : data & 32'h1FFF;
        ADDR_BACKLOG_SHIFT: backlog_shift = data & 32'hF;
        ADDR_IRQ_MASK: irq_mask = data & 32'h1F;
        ADDR_REORDER_TIMEOUT: reorder_timeout = data & 32'hFFFF;
        default: ;
      endcase
    endfunction

    // value of a register whose read is fixed by earlier writes alone
    function bit fixed_value(int address, output logic [31:0] value);
      value = 32'd0;
      case (address)
        ADDR_PLANE_ENABLE: value = plane_enable;
        ADDR_FLOWLET_GAP: value = flowlet_gap;
        ADDR_BACKLOG_SHIFT: value = backlog_shift;
        ADDR_IRQ_MASK: value = irq_mask;
        ADDR_REORDER_TIMEOUT: value = reorder_timeout;
        ADDR_IRQ_STATUS, ADDR_TIMEBASE_STATUS,
        ADDR_DROP_COUNT, ADDR_SKIP_COUNT, ADDR_RESTART_COUNT: return 0;
        default: begin
          if (address >= ADDR_BANK_BASE && address < ADDR_BANK_BASE + PLANES * BANK_STRIDE
              && (address - ADDR_BANK_BASE) % BANK_STRIDE <= BANK_FREE_PAGES)
            return 0;
        end
      endcase
      return 1;
    endfunction

    function int timeout_ticks();
      return (reorder_timeout == 0) ? 1 : int'(reorder_timeout);
    endfunction
  endclass

  // spray engine of one card, with times in ticks that never wrap
  class spray_model;
    bit          entry_valid [FLOWLETS];
    int          entry_plane [FLOWLETS];
    int          entry_time [FLOWLETS];
    bit          entry_time_known [FLOWLETS];
    bit          entry_aged [FLOWLETS];
    longint      count [PLANES];
    logic [3:0]  stop;
    int          seq_counter [SOURCES];
    bit          first_pass [SOURCES];
    logic [3:0]  plane_enable;
    int          flowlet_gap;
    int          backlog_shift;

    function new();
      reset();
    endfunction

    function void reset();
      for (int f = 0; f < FLOWLETS; f++) begin
        entry_valid[f] = 0;
        entry_plane[f] = 0;
        entry_time[f] = 0;
        entry_time_known[f] = 1;
        entry_aged[f] = 0;
      end
      for (int p = 0; p < PLANES; p++)
        count[p] = 0;
      stop = 0;
      for (int d = 0; d < SOURCES; d++) begin
        seq_counter[d] = 0;
        first_pass[d] = 1;
      end
      plane_enable = 4'hF;
      flowlet_gap = 64;
      backlog_shift = 6;
    endfunction

    // an entry that reached the old gap may already be cleared when the gap is raised
    function void set_gap(int gap, int now);
      for (int f = 0; f < FLOWLETS; f++)
        if (gap > flowlet_gap && entry_valid[f] && now - entry_time[f] + 3 >= flowlet_gap)
          entry_aged[f] = 1;
      flowlet_gap = gap;
    endfunction

    function void number(int dest, output int seq, output bit restart);
      seq = seq_counter[dest];
      restart = first_pass[dest] && seq < RESTART_SPAN;
      seq_counter[dest] = (seq_counter[dest] + 1) % SEQ_SPAN;
      if (seq_counter[dest] == 0)
        first_pass[dest] = 0;
    endfunction

    function int least_cost(int backlog [PLANES]);
      longint best;
      int plane;
      plane = 0;
      best = -1;
      for (int p = 0; p < PLANES; p++) begin
        longint cost;
        if (!plane_enable[p])
          continue;
        cost = count[p] + (longint'(backlog[p]) << backlog_shift);
        if (best < 0 || cost < best) begin
          best = cost;
          plane = p;
        end
      end
      return plane;
    endfunction

    // plane for a frame, not exact where the age or the backlog leaves the choice open
    function int choose(int hash, int now, bit time_known, int backlog [PLANES], bit backlog_steady,
                        output bit exact, output bit may_stay);
      int flowlet;
      int age;
      bit move;
      flowlet = hash % FLOWLETS;
      exact = 1;
      may_stay = 0;
      if (!entry_valid[flowlet] || !plane_enable[entry_plane[flowlet]]) begin
        move = 1;
      end else begin
        age = now - entry_time[flowlet];
        move = age >= flowlet_gap;
        if (flowlet_gap != 0) begin
          if (!time_known || !entry_time_known[flowlet])
            exact = 0;
          else if (age + 3 >= flowlet_gap && age <= flowlet_gap + 3)
            exact = 0;
        end
        if (!move && entry_aged[flowlet])
          exact = 0;
        may_stay = !exact || !move;
      end
      if (!move)
        return entry_plane[flowlet];
      if (!backlog_steady)
        exact = 0;
      return least_cost(backlog);
    endfunction

    // enabled planes at the limit above the least enabled count, or all with none enabled
    function logic [3:0] over_limit();
      logic [3:0] over;
      over = (plane_enable == 0) ? 4'hF : 4'h0;
      for (int p = 0; p < PLANES; p++)
        for (int q = 0; q < PLANES; q++)
          if (q != p && plane_enable[p] && plane_enable[q] && count[p] - count[q] >= COUNT_LIMIT)
            over[p] = 1;
      return over;
    endfunction

    // a frame is not counted on a plane that was at the limit before the previous frame
    function void commit(int hash, int length, int now, bit time_known, int plane);
      int flowlet;
      longint least;
      logic [3:0] over;
      flowlet = hash % FLOWLETS;
      over = over_limit();
      if (!stop[plane])
        count[plane] = count[plane] + length;
      stop = over;
      entry_valid[flowlet] = 1;
      entry_plane[flowlet] = plane;
      entry_time[flowlet] = now;
      entry_time_known[flowlet] = time_known;
      entry_aged[flowlet] = 0;

      // renormalize
      least = -1;
      for (int p = 0; p < PLANES; p++)
        if (plane_enable[p] && (least < 0 || count[p] < least))
          least = count[p];
      if (least < 0)
        return;
      for (int p = 0; p < PLANES; p++)
        count[p] = plane_enable[p] ? count[p] - least : 0;
    endfunction

    function void spray(int hash, int dest, int length, int now, int backlog [PLANES],
                        output int plane, output int seq, output bit restart);
      bit exact;
      bit may_stay;
      plane = choose(hash, now, 1, backlog, 1, exact, may_stay);
      commit(hash, length, now, 1, plane);
      number(dest, seq, restart);
    endfunction
  endclass

  // reorder engine, one state per source
  class reorder_model;
    int expected [SOURCES];
    bit held [SOURCES][WINDOW];
    bit restarting [SOURCES];
    int passed [SOURCES];
    bit unsync [SOURCES];
    bit resync [SOURCES];
    bit overrun_seen [SOURCES];
    int newest_overrun [SOURCES];
    int timer [SOURCES];
    bit due [SOURCES];
    int timeout;
    int drop_count;
    int skip_count;
    int restart_count;
    int released [SOURCES][$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SOURCES; s++) begin
        expected[s] = 0;
        for (int k = 0; k < WINDOW; k++)
          held[s][k] = 0;
        restarting[s] = 0;
        passed[s] = 0;
        unsync[s] = 1;
        resync[s] = 0;
        overrun_seen[s] = 0;
        newest_overrun[s] = 0;
        timer[s] = 0;
        due[s] = 0;
        released[s].delete();
      end
      timeout = 1024;
      drop_count = 0;
      skip_count = 0;
      restart_count = 0;
    endfunction

    function bit holds_any(int source);
      for (int k = 0; k < WINDOW; k++)
        if (held[source][k])
          return 1;
      return 0;
    endfunction

    // the restart span ends after 32 numbers released or skipped
    function void advance(int source, int steps);
      expected[source] = (expected[source] + steps) % SEQ_SPAN;
      if (restarting[source]) begin
        passed[source] += steps;
        if (passed[source] >= RESTART_SPAN)
          restarting[source] = 0;
      end
    endfunction

    function void synchronize(int source, int seq);
      expected[source] = seq;
      restarting[source] = 1;
      passed[source] = 0;
      unsync[source] = 0;
      resync[source] = 0;
      overrun_seen[source] = 0;
      due[source] = 0;
      held[source][seq % WINDOW] = 1;
    endfunction

    // one number passed by a timed-out source with frames held
    function void step(int source);
      skip_count++;
      advance(source, 1);
      overrun_seen[source] = 0;
    endfunction

    function bit stepping(int source);
      return due[source] && !held[source][expected[source] % WINDOW] && holds_any(source);
    endfunction

    function arrival_e arrive(int source, int seq, bit restart);
      int distance;
      int slot;
      if (restart && !restarting[source]) begin
        for (int k = 0; k < WINDOW; k++) begin
          if (held[source][k]) begin
            held[source][k] = 0;
            drop_count++;
          end
        end
        expected[source] = 0;
        restarting[source] = 1;
        passed[source] = 0;
        unsync[source] = 0;
        resync[source] = 0;
        overrun_seen[source] = 0;
        timer[source] = 0;
        due[source] = 0;
        restart_count++;
      end else if (unsync[source]) begin
        synchronize(source, seq);
        return ARRIVAL_UNSYNC;
      end else if (stepping(source) && seq != expected[source]
                   && (!restart || passed[source] != RESTART_SPAN - 1)) begin
        // A stepping source passes a number in its own classification too. A flagged frame of a
        // restarting source waits a cycle when the step would end the restart span.
        step(source);
      end

      distance = seq_distance(seq, expected[source]);
      slot = seq % WINDOW;
      if (distance < WINDOW) begin
        if (held[source][slot]) begin
          drop_count++;
          return ARRIVAL_DUPLICATE;
        end
        held[source][slot] = 1;
        resync[source] = 0;
        return ARRIVAL_STORED;
      end

      // late, but not within a quarter of the numbers behind the expected number
      if (resync[source] && !holds_any(source) && distance >= SEQ_HALF && distance < SEQ_HALF + SEQ_HALF / 2) begin
        synchronize(source, seq);
        return ARRIVAL_UNSYNC;
      end
      drop_count++;
      if (distance < SEQ_HALF) begin
        if (!overrun_seen[source]
            || distance > seq_distance(newest_overrun[source], expected[source]))
          newest_overrun[source] = seq;
        overrun_seen[source] = 1;
        if (distance >= SEQ_HALF / 2)
          resync[source] = 1;
        return ARRIVAL_OVERRUN;
      end
      return ARRIVAL_LATE;
    endfunction

    // each cycle every stepping source passes one number, and every frame at its head is then
    // released in sequence
    function void release_all();
      for (int s = 0; s < SOURCES; s++) begin
        if (stepping(s))
          step(s);
        else
          due[s] = 0;
        while (held[s][expected[s] % WINDOW]) begin
          held[s][expected[s] % WINDOW] = 0;
          released[s].push_back(expected[s]);
          overrun_seen[s] = 0;
          timer[s] = 0;
          advance(s, 1);
        end
      end
    endfunction

    function void tick(bit hold);
      for (int s = 0; s < SOURCES; s++) begin
        bit waiting;
        waiting = !held[s][expected[s] % WINDOW] && (holds_any(s) || overrun_seen[s]);
        if (!waiting) begin
          timer[s] = 0;
          continue;
        end
        if (hold)
          continue;
        timer[s]++;
        if (timer[s] >= timeout) begin
          if (holds_any(s))
            due[s] = 1;
          else
            skip(s);
        end
      end
    endfunction

    // a timed-out source with nothing held moves past its newest overrun at once
    function void skip(int source);
      int steps;
      steps = seq_distance(newest_overrun[source] + 1, expected[source]);
      skip_count += steps;
      advance(source, steps);
      timer[source] = 0;
      overrun_seen[source] = 0;
    endfunction
  endclass

endpackage
