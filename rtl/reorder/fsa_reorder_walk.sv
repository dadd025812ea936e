module fsa_reorder_walk
  import fsa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // restart with frames held
  input  logic                            start,
  input  logic [SRC_W-1:0]                start_source,
  input  logic [WINDOW-1:0]               start_slots,
  output logic                            full,

  // the operation under classification, and a stale slot that its write reads out
  input  logic                            op_valid,
  input  logic [SRC_W-1:0]                op_source,
  input  logic [WINDOW-1:0]               op_slot,
  output logic                            stale_hit,
  input  logic                            forced,

  // slot reads, one row of every macro
  input  logic                            read_free,
  output logic                            read,
  output logic [SRC_W-1:0]                read_source,
  output logic                            read_row,
  input  logic [SLOT_MACROS-1:0][63:0]    slot_rows,
  output logic                            claim,

  // drops, after those of arrivals and forced read-outs
  input  logic                            room,
  input  logic                            readout_valid,
  output logic                            drop_valid,
  output logic [PLANE_W-1:0]              drop_bank,
  output logic [PAGE_W-1:0]               drop_page
);

  localparam int ENTRY_W = 32;
  localparam int KEPT_W = PLANE_W + PAGE_W;
  localparam int ROW_SLOTS = WINDOW / 2;
  localparam int LIST_W = $clog2(WALK_LIST);

  // list of restarts whose frames still lie in their slots, oldest first
  logic                     list_valid [WALK_LIST];
  logic [SRC_W-1:0]         list_source [WALK_LIST];
  logic [WINDOW-1:0]        list_slots [WALK_LIST];
  logic [LIST_W-1:0]        head;
  logic [LIST_W-1:0]        tail;
  logic [WALK_LIST-1:0]     hit;
  logic [WINDOW-1:0]        head_slots;
  logic                     head_live;
  logic                     head_done;
  logic [WINDOW-1:0]        row_slots;
  logic                     wanted;

  assign full = list_valid[tail];
  assign head_slots = list_slots[head];
  assign head_live = list_valid[head] && head_slots != '0;
  assign head_done = list_valid[head] && head_slots == '0;

  // one row of the oldest restart at a time
  assign read_row = head_slots[ROW_SLOTS-1:0] == '0;
  assign read_source = list_source[head];
  assign row_slots = read_row ? {head_slots[WINDOW-1:ROW_SLOTS], {ROW_SLOTS{1'b0}}}
                              : {{ROW_SLOTS{1'b0}}, head_slots[ROW_SLOTS-1:0]};
  assign wanted = head_live && !capture && pending == '0;
  assign read = wanted && read_free;

  // A slot that the walk reads in this cycle is the walk's, so an arrival classified onto it
  // writes without a read-out. The walk need not keep away from the source under classification,
  // which a restart waiting for room in the list would otherwise hold off for good.
  logic [WALK_LIST-1:0][WINDOW-1:0] listed;

  always_comb begin
    for (int e = 0; e < WALK_LIST; e++) begin
      listed[e] = list_slots[e] & ~(row_slots & {WINDOW{read && LIST_W'(e) == head}});
      hit[e] = list_valid[e] && list_source[e] == op_source && |(listed[e] & op_slot);
    end
  end

  assign stale_hit = op_valid && |hit;

  logic                     capture;
  logic                     capture_row;
  logic [ROW_SLOTS-1:0]     pending;
  logic [KEPT_W-1:0]        kept [ROW_SLOTS];
  logic [ROW_SLOTS-1:0]     first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      for (int e = 0; e < WALK_LIST; e++)
        list_valid[e] <= 1'b0;
    end else begin
      for (int e = 0; e < WALK_LIST; e++)
        list_slots[e] <= listed[e] & ~(op_slot & {WINDOW{forced && hit[e]}});
      if (head_done) begin
        list_valid[head] <= 1'b0;
        head <= head + LIST_W'(1);
      end
      if (start) begin
        list_valid[tail] <= 1'b1;
        list_source[tail] <= start_source;
        list_slots[tail] <= start_slots;
        tail <= tail + LIST_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      claim <= 1'b0;
    else
      claim <= wanted && !read_free;
  end

  // Slot k lies in macro k mod (WINDOW/4), row bit k[top], half k[top-1]. A drop needs only the
  // frame's bank and first page, so the rest of the entry is left behind.
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture <= 1'b0;
    else
      capture <= read;
  end

  always_ff @(posedge clk) begin
    if (read)
      capture_row <= read_row;
  end

  for (genvar j = 0; j < ROW_SLOTS; j++) begin : g_kept
    localparam int MACRO = j % SLOT_MACROS;
    localparam int HALF = j / SLOT_MACROS;

    always_ff @(posedge clk) begin
      if (capture)
        kept[j] <= slot_rows[MACRO][HALF*ENTRY_W+ENTRY_W-1 -: KEPT_W];
    end
  end

  // drops in slot order once the row is in
  always_comb begin
    first = '0;
    for (int j = ROW_SLOTS - 1; j >= 0; j--) begin
      if (pending[j])
        first = ROW_SLOTS'(1) << j;
    end
  end

  always_comb begin
    {drop_bank, drop_page} = '0;
    for (int j = 0; j < ROW_SLOTS; j++) begin
      if (first[j])
        {drop_bank, drop_page} = {drop_bank, drop_page} | kept[j];
    end
  end

  assign drop_valid = pending != '0 && room && !readout_valid;

  logic [ROW_SLOTS-1:0] read_pending;

  always_ff @(posedge clk) begin
    if (read)
      read_pending <= read_row ? row_slots[WINDOW-1:ROW_SLOTS] : row_slots[ROW_SLOTS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else if (capture)
      pending <= read_pending;
    else if (drop_valid)
      pending <= pending & ~first;
  end

  walk_start_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !full && start_slots != '0);
  one_list_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(hit));

endmodule
