module fsa_reorder
  import fsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,

  // arrivals from banks
  input  logic                      arr0_valid,
  input  logic [SRC_W-1:0]          arr0_src,
  input  logic [SEQ_W-1:0]          arr0_seq,
  input  logic [PAGE_W-1:0]         arr0_page,
  input  logic [LEN_W-1:0]          arr0_len,
  input  logic                      arr0_restart,
  input  logic                      arr1_valid,
  input  logic [SRC_W-1:0]          arr1_src,
  input  logic [SEQ_W-1:0]          arr1_seq,
  input  logic [PAGE_W-1:0]         arr1_page,
  input  logic [LEN_W-1:0]          arr1_len,
  input  logic                      arr1_restart,
  input  logic                      arr2_valid,
  input  logic [SRC_W-1:0]          arr2_src,
  input  logic [SEQ_W-1:0]          arr2_seq,
  input  logic [PAGE_W-1:0]         arr2_page,
  input  logic [LEN_W-1:0]          arr2_len,
  input  logic                      arr2_restart,
  input  logic                      arr3_valid,
  input  logic [SRC_W-1:0]          arr3_src,
  input  logic [SEQ_W-1:0]          arr3_seq,
  input  logic [PAGE_W-1:0]         arr3_page,
  input  logic [LEN_W-1:0]          arr3_len,
  input  logic                      arr3_restart,

  // release and drop commands to banks
  output logic                      rel0_valid,
  output logic [PAGE_W-1:0]         rel0_page,
  output logic [LEN_W-1:0]          rel0_len,
  input  logic                      rel0_credit,
  output logic                      rel0_drop,
  output logic [PAGE_W-1:0]         rel0_drop_page,
  output logic                      rel1_valid,
  output logic [PAGE_W-1:0]         rel1_page,
  output logic [LEN_W-1:0]          rel1_len,
  input  logic                      rel1_credit,
  output logic                      rel1_drop,
  output logic [PAGE_W-1:0]         rel1_drop_page,
  output logic                      rel2_valid,
  output logic [PAGE_W-1:0]         rel2_page,
  output logic [LEN_W-1:0]          rel2_len,
  input  logic                      rel2_credit,
  output logic                      rel2_drop,
  output logic [PAGE_W-1:0]         rel2_drop_page,
  output logic                      rel3_valid,
  output logic [PAGE_W-1:0]         rel3_page,
  output logic [LEN_W-1:0]          rel3_len,
  input  logic                      rel3_credit,
  output logic                      rel3_drop,
  output logic [PAGE_W-1:0]         rel3_drop_page,

  // release order to merge
  output logic                      ord_valid,
  output logic [1:0]                ord_bank,
  output logic [SRC_W-1:0]          ord_src,
  output logic [SEQ_W-1:0]          ord_seq,
  output logic [LEN_W-1:0]          ord_len,
  input  logic [PLANES-1:0]         ord_credit,
  input  logic                      ord_hold,

  // configuration
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [CFG_INDEX_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_wdata,
  input  logic                      cfg_tick,
  output logic                      cfg_ack,
  output logic [CFG_DATA_W-1:0]     cfg_rdata,
  output logic [REORDER_EVENTS-1:0] cfg_event
);

  logic                                 reset_n;

  // input registers
  logic [PLANES-1:0]                    arrival_valid;
  logic [PLANES-1:0][SRC_W-1:0]         arrival_source;
  logic [PLANES-1:0][SEQ_W-1:0]         arrival_seq;
  logic [PLANES-1:0][PAGE_W-1:0]        arrival_page;
  logic [PLANES-1:0][LEN_W-1:0]         arrival_len;
  logic [PLANES-1:0]                    arrival_restart;
  logic [PLANES-1:0]                    bank_return;
  logic [PLANES-1:0]                    order_return;
  logic                                 hold;
  logic                                 tick;
  logic                                 config_request;
  logic                                 config_write;
  logic [CFG_INDEX_W-1:0]               config_index;
  logic [CFG_DATA_W-1:0]                config_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= '0;
      bank_return <= '0;
      order_return <= '0;
      hold <= 1'b0;
      tick <= 1'b0;
      config_request <= 1'b0;
    end else begin
      arrival_valid <= {arr3_valid, arr2_valid, arr1_valid, arr0_valid};
      bank_return <= {rel3_credit, rel2_credit, rel1_credit, rel0_credit};
      order_return <= ord_credit;
      hold <= ord_hold;
      tick <= cfg_tick;
      config_request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_source <= {arr3_src, arr2_src, arr1_src, arr0_src};
    arrival_seq <= {arr3_seq, arr2_seq, arr1_seq, arr0_seq};
    arrival_page <= {arr3_page, arr2_page, arr1_page, arr0_page};
    arrival_len <= {arr3_len, arr2_len, arr1_len, arr0_len};
    arrival_restart <= {arr3_restart, arr2_restart, arr1_restart, arr0_restart};
    config_write <= cfg_write;
    config_index <= cfg_addr;
    config_data <= cfg_wdata;
  end

  // arrival intake
  logic                                 intake_valid;
  logic [PLANE_W-1:0]                   intake_bank;
  logic [SRC_W-1:0]                     intake_source;
  logic [SOURCES-1:0]                   intake_select;
  logic [SEQ_W-1:0]                     intake_seq;
  logic [WINDOW-1:0]                    intake_slot;
  logic [PAGE_W-1:0]                    intake_page;
  logic [LEN_W-1:0]                     intake_len;
  logic                                 intake_restart;
  logic [SOURCES-1:0]                   stepping;

  fsa_reorder_intake u_intake (
    .clk             (clk),
    .rst_n           (reset_n),
    .arrival_valid   (arrival_valid),
    .arrival_source  (arrival_source),
    .arrival_seq     (arrival_seq),
    .arrival_page    (arrival_page),
    .arrival_len     (arrival_len),
    .arrival_restart (arrival_restart),
    .valid           (intake_valid),
    .bank            (intake_bank),
    .source          (intake_source),
    .source_select   (intake_select),
    .seq             (intake_seq),
    .slot_select     (intake_slot),
    .page            (intake_page),
    .len             (intake_len),
    .restart         (intake_restart)
  );

  // per-source window
  logic                                 restart_hold;
  logic                                 slot_hold;
  logic                                 walk_claim;
  logic                                 walk_start;
  logic [WINDOW-1:0]                    walk_slots;
  logic                                 stale_hit;
  logic                                 yield;
  logic                                 arrival_store;
  logic                                 arrival_drop;
  logic                                 slot_forced;
  logic                                 restart_taken;
  logic [3:0]                           restart_drops;
  logic                                 skip_taken;
  logic [SEQ_W-1:0]                     skip_span;
  logic                                 count_valid;
  logic [SEQ_W-1:0]                     count_span;
  logic                                 own_step;
  logic [SOURCES-1:0]                   grant;
  logic [SOURCES-1:0]                   step_grant;
  logic [SEQ_W-1:0]                     own_expected;
  logic [SOURCES-1:0]                   head_valid;
  logic [SOURCES-1:0][PLANE_W-1:0]      head_bank;
  logic [PLANE_W-1:0]                   winner_bank;
  logic [SOURCES-1:0]                   address_select;
  logic [SEQ_W-1:0]                     address_expected;
  logic [15:0]                          timeout;

  fsa_reorder_window u_window (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .op_valid         (intake_valid),
    .op_after_release (yield),
    .op_bank          (intake_bank),
    .op_source        (intake_select),
    .op_seq           (intake_seq),
    .op_slot          (intake_slot),
    .op_restart       (intake_restart),
    .restart_hold     (restart_hold),
    .slot_hold        (slot_hold),
    .op_expected      (own_expected),
    .arrival_store    (arrival_store),
    .arrival_drop     (arrival_drop),
    .slot_forced      (slot_forced),
    .restart_taken    (restart_taken),
    .restart_drops    (restart_drops),
    .walk_start       (walk_start),
    .walk_slots       (walk_slots),
    .skip_taken       (skip_taken),
    .skip_span        (skip_span),
    .own_step         (own_step),
    .grant            (grant),
    .step_grant       (step_grant),
    .head_valid       (head_valid),
    .head_bank        (head_bank),
    .winner_bank      (winner_bank),
    .address_select   (address_select),
    .address_expected (address_expected),
    .stale_hit        (stale_hit),
    .tick             (tick && !hold),
    .timeout          (timeout),
    .stepping         (stepping),
    .count_valid      (count_valid),
    .count_span       (count_span)
  );

  // release arbiter
  // When the source in the intake register can release, its release goes first, and an arrival
  // of that source is classified in the same cycle against the window as the release leaves it.
  // The holds come late in the cycle, so they stop the grant after the arbiter, which may then
  // pass over its pick once. Each frees the slot read port for the next cycle.
  logic [PLANES-1:0]                    release_ok;
  logic [SOURCES-1:0]                   ready;
  logic [SOURCES-1:0]                   eligible;
  logic [SOURCES-1:0]                   chosen;
  logic                                 read_hold;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      ready[s] = head_valid[s] && release_ok[head_bank[s]] && !walk_claim;
      eligible[s] = ready[s] && !(intake_valid && intake_select[s]);
    end
  end

  assign read_hold = restart_hold || slot_hold;
  assign yield = intake_valid && !read_hold && |(ready & intake_select);
  assign grant = read_hold ? '0 : yield ? intake_select : chosen;

  // skip steps
  // Every timed-out source with frames held passes one number in each cycle, beside the releases.
  // The source under classification takes its step in the classification instead.
  assign step_grant = stepping & ~(intake_select & {SOURCES{intake_valid}});

  fsa_reorder_arbiter #(
    .N (SOURCES)
  ) u_release (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (eligible),
    .grant   (chosen)
  );

  // slot store
  logic                                 read_free;
  logic                                 walk_read;
  logic [SRC_W-1:0]                     walk_source;
  logic                                 walk_row;
  logic [SLOT_MACROS-1:0][63:0]         slot_rows;
  logic                                 readout_valid;
  logic [PLANE_W-1:0]                   readout_bank;
  logic [PAGE_W-1:0]                    readout_page;
  logic                                 release_valid;
  logic [PLANE_W-1:0]                   release_bank;
  logic [SRC_W-1:0]                     release_source;
  logic [SEQ_W-1:0]                     release_seq;
  logic [PAGE_W-1:0]                    release_page;
  logic [LEN_W-1:0]                     release_len;

  fsa_reorder_store u_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .write            (arrival_store),
    .write_stale      (slot_forced),
    .write_source     (intake_source),
    .write_slot       (intake_seq[WINDOW_W-1:0]),
    .write_bank       (intake_bank),
    .write_page       (intake_page),
    .write_len        (intake_len),
    .grant            (grant),
    .grant_bank       (winner_bank),
    .grant_own        (yield),
    .own_expected     (own_expected),
    .address_select   (address_select),
    .address_expected (address_expected),
    .read_free        (read_free),
    .walk_read        (walk_read),
    .walk_source      (walk_source),
    .walk_row         (walk_row),
    .slot_rows        (slot_rows),
    .readout_valid    (readout_valid),
    .readout_bank     (readout_bank),
    .readout_page     (readout_page),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .release_source   (release_source),
    .release_seq      (release_seq),
    .release_page     (release_page),
    .release_len      (release_len)
  );

  // walk of the slots that restarts left stale
  logic                                 drop_room;
  logic                                 walk_valid;
  logic [PLANE_W-1:0]                   walk_bank;
  logic [PAGE_W-1:0]                    walk_page;

  fsa_reorder_walk u_walk (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (walk_start),
    .start_slots   (walk_slots),
    .op_valid      (intake_valid),
    .op_source     (intake_select),
    .op_slot       (intake_slot),
    .stale_hit     (stale_hit),
    .forced        (slot_forced),
    .read_free     (read_free),
    .read          (walk_read),
    .read_source   (walk_source),
    .read_row      (walk_row),
    .slot_rows     (slot_rows),
    .claim         (walk_claim),
    .room          (drop_room),
    .readout_valid (readout_valid),
    .drop_valid    (walk_valid),
    .drop_bank     (walk_bank),
    .drop_page     (walk_page)
  );

  // drop queues, credits and output registers
  logic [PLANES-1:0]                    command_valid;
  logic [PLANES-1:0][PAGE_W-1:0]        command_page;
  logic [PLANES-1:0][LEN_W-1:0]         command_len;
  logic [PLANES-1:0]                    drop_valid;
  logic [PLANES-1:0][PAGE_W-1:0]        drop_page;

  fsa_reorder_command u_command (
    .clk            (clk),
    .rst_n          (reset_n),
    .arrival_drop   (arrival_drop),
    .arrival_bank   (intake_bank),
    .arrival_page   (intake_page),
    .readout_valid  (readout_valid || walk_valid),
    .readout_bank   (readout_valid ? readout_bank : walk_bank),
    .readout_page   (readout_valid ? readout_page : walk_page),
    .grant_valid    (|grant),
    .grant_bank     (winner_bank),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .release_source (release_source),
    .release_seq    (release_seq),
    .release_page   (release_page),
    .release_len    (release_len),
    .bank_return    (bank_return),
    .order_return   (order_return),
    .release_ok     (release_ok),
    .drop_room      (drop_room),
    .command_valid  (command_valid),
    .command_page   (command_page),
    .command_len    (command_len),
    .drop_valid     (drop_valid),
    .drop_page      (drop_page),
    .order_valid    (ord_valid),
    .order_bank     (ord_bank),
    .order_source   (ord_src),
    .order_seq      (ord_seq),
    .order_len      (ord_len)
  );

  assign {rel3_valid, rel2_valid, rel1_valid, rel0_valid} = command_valid;
  assign {rel3_page, rel2_page, rel1_page, rel0_page} = command_page;
  assign {rel3_len, rel2_len, rel1_len, rel0_len} = command_len;
  assign {rel3_drop, rel2_drop, rel1_drop, rel0_drop} = drop_valid;
  assign {rel3_drop_page, rel2_drop_page, rel1_drop_page, rel0_drop_page} = drop_page;

  // events, registered ahead of the counters
  // A restart counts the frames that it drops, and the skip count takes the numbers passed by the
  // skips with nothing held and by every step of the cycle.
  logic [3:0]                           event_drops;
  logic                                 event_skip;
  logic [SEQ_W:0]                       event_span;
  logic [SRC_W:0]                       event_steps;
  logic                                 event_restart;
  logic [SRC_W:0]                       steps;

  always_comb begin
    steps = (SRC_W+1)'(own_step);
    for (int s = 0; s < SOURCES; s++)
      steps = steps + (SRC_W+1)'(step_grant[s]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_drops <= '0;
      event_skip <= 1'b0;
      event_steps <= '0;
      event_restart <= 1'b0;
    end else begin
      event_drops <= 4'(arrival_drop) + restart_drops;
      event_skip <= skip_taken || count_valid || |step_grant || own_step;
      event_steps <= steps;
      event_restart <= restart_taken;
    end
  end

  always_ff @(posedge clk) begin
    event_span <= (SEQ_W+1)'(skip_taken ? skip_span : '0) + (SEQ_W+1)'(count_valid ? count_span : '0);
  end

  // configuration registers
  fsa_reorder_config u_config (
    .clk       (clk),
    .rst_n     (reset_n),
    .request   (config_request),
    .write     (config_write),
    .index     (config_index),
    .data      (config_data),
    .drops     (event_drops),
    .skip      (event_skip),
    .skips     (event_span + (SEQ_W+1)'(event_steps)),
    .restart   (event_restart),
    .timeout   (timeout),
    .ack       (cfg_ack),
    .read_data (cfg_rdata),
    .events    (cfg_event)
  );

  // chain stitched in the layout
  assign scan_out = 1'b0;

endmodule
