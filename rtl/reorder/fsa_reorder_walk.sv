module fsa_reorder_walk
  import fsa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // restart with frames held, of the source under classification
  input  logic                            start,
  input  logic [WINDOW-1:0]               start_slots,

  // the operation under classification, and a stale slot that its write reads out
  input  logic                            op_valid,
  input  logic [SOURCES-1:0]              op_source,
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

  // slots whose frames a restart dropped and that no read has taken yet
  logic [WINDOW-1:0]        stale [SOURCES];
  logic [SOURCES-1:0]       waiting;
  logic [SOURCES-1:0]       chosen;
  logic [WINDOW-1:0]        chosen_slots;
  logic [WINDOW-1:0]        row_slots;
  logic [WINDOW-1:0]        op_stale;
  logic                     wanted;
  logic                     capture;
  logic [ROW_SLOTS-1:0]     pending;

  // lowest source with a stale slot
  always_comb begin
    chosen = '0;
    read_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      waiting[s] = stale[s] != '0;
      if (waiting[s]) begin
        chosen = SOURCES'(1) << s;
        read_source = SRC_W'(s);
      end
    end
  end

  always_comb begin
    chosen_slots = '0;
    op_stale = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (chosen[s])
        chosen_slots = chosen_slots | stale[s];
      if (op_source[s])
        op_stale = op_stale | stale[s];
    end
  end

  // one row of that source at a time
  assign read_row = chosen_slots[ROW_SLOTS-1:0] == '0;
  assign row_slots = read_row ? {chosen_slots[WINDOW-1:ROW_SLOTS], {ROW_SLOTS{1'b0}}}
                              : {{ROW_SLOTS{1'b0}}, chosen_slots[ROW_SLOTS-1:0]};
  assign wanted = |waiting && !capture && pending == '0;
  assign read = wanted && read_free;

  // A slot that the walk reads in this cycle is the walk's, so an arrival classified onto it
  // writes without a read-out.
  logic [WINDOW-1:0] op_listed;

  assign op_listed = op_stale & ~(row_slots & {WINDOW{read && |(chosen & op_source)}});
  assign stale_hit = op_valid && |(op_listed & op_slot);

  // stale bits, each source behind its own clock gate
  for (genvar s = 0; s < SOURCES; s++) begin : g_stale
    logic              stale_clock;
    logic              own_op;
    logic              own_read;
    logic [WINDOW-1:0] cleared;
    logic [WINDOW-1:0] stale_q;

    assign stale[s] = stale_q;

    assign own_op = op_source[s] && (start || forced);
    assign own_read = read && chosen[s];
    assign cleared = stale[s] & ~(row_slots & {WINDOW{own_read}})
                     & ~(op_slot & {WINDOW{op_source[s] && forced}});

    fsa_clock_gate u_stale_gate (
      .clk       (clk),
      .enable    (!rst_n || own_op || own_read),
      .scan_en   (scan_en),
      .gated_clk (stale_clock)
    );

    always_ff @(posedge stale_clock) begin
      if (!rst_n)
        stale_q <= '0;
      else
        stale_q <= cleared | (start_slots & {WINDOW{op_source[s] && start}});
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
  logic [KEPT_W-1:0]        kept [ROW_SLOTS];
  logic [ROW_SLOTS-1:0]     first;
  logic [ROW_SLOTS-1:0]     read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture <= 1'b0;
    else
      capture <= read;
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

  walk_start_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> start_slots != '0 && (op_stale & start_slots) == '0);

endmodule
