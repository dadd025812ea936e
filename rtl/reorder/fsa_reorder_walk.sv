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
  input  logic                            start_row,

  // slot reads, one row of every macro in each cycle
  output logic                            read,
  output logic [SRC_W-1:0]                read_source,
  output logic                            read_row,
  input  logic [SLOT_MACROS-1:0][63:0]    slot_rows,

  // pipeline control
  output logic                            block,
  output logic                            busy,

  // drop commands
  output logic                            drop_valid,
  output logic [PLANE_W-1:0]              drop_bank,
  output logic [PAGE_W-1:0]               drop_page,
  output logic [LEN_W-1:0]                drop_len,
  input  logic                            drop_ready
);

  localparam int ENTRY_W = 32;
  localparam int KEPT_W = PLANE_W + PAGE_W + LEN_W;
  localparam int PAGES_W = LEN_W - 7;
  localparam int HELD_W = PLANE_W + PAGE_W + PAGES_W + 1;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    DRAIN
  } phase_e;

  phase_e                   phase;
  logic                     capture;
  logic                     capture_row;
  logic [WINDOW-1:0]        pending;
  logic [HELD_W-1:0]        entry [WINDOW];
  logic [WINDOW-1:0]        first;
  logic [HELD_W-1:0]        first_entry;
  logic [1:0]               row_clock;

  // Both rows of the source are read in the two cycles after the restart, the row of the restart
  // frame's own slot first, so every held entry is out before any later write can land on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      capture <= 1'b0;
    end else begin
      capture <= read;
      case (phase)
        IDLE: begin
          if (start)
            phase <= FIRST;
        end
        FIRST: begin
          phase <= SECOND;
        end
        SECOND: begin
          phase <= DRAIN;
        end
        DRAIN: begin
          if (!capture && (pending == '0 || (pending == first && drop_ready)))
            phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      read_source <= start_source;
      read_row <= start_row;
    end else if (phase == FIRST) begin
      read_row <= !read_row;
    end
    capture_row <= read_row;
  end

  assign read = (phase == FIRST) || (phase == SECOND);
  assign block = (phase == FIRST);
  assign busy = (phase != IDLE);

  // one clock gate for the entries of each row
  for (genvar r = 0; r < 2; r++) begin : g_row
    fsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && capture_row == 1'(r)),
      .scan_en   (scan_en),
      .gated_clk (row_clock[r])
    );
  end

  // Slot k lies in macro k mod (WINDOW/4), row bit k[top], half k[top-1]. A drop needs only the
  // frame's page count, so the length is kept as its whole pages and a bit for a part page.
  for (genvar k = 0; k < WINDOW; k++) begin : g_entry
    localparam int MACRO = k % SLOT_MACROS;
    localparam int HALF = (k >> (WINDOW_W - 2)) & 1;
    localparam int ROW = k >> (WINDOW_W - 1);

    logic [KEPT_W-1:0] kept;
    logic [HELD_W-1:0] entry_q;

    assign kept = slot_rows[MACRO][HALF*ENTRY_W+ENTRY_W-1 -: KEPT_W];
    assign entry[k] = entry_q;

    always_ff @(posedge row_clock[ROW]) begin
      entry_q <= {kept[KEPT_W-1 -: PLANE_W+PAGE_W+PAGES_W], |kept[6:0]};
    end

    spare_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      capture && capture_row == 1'(ROW) && pending[k] |-> slot_rows[MACRO][HALF*ENTRY_W +: ENTRY_W-KEPT_W] == '0);
  end

  // drops in slot order once both rows are in
  always_comb begin
    first = '0;
    first_entry = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (pending[k]) begin
        first = WINDOW'(1) << k;
        first_entry = entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else if (phase == IDLE && start)
      pending <= start_slots;
    else if (drop_valid && drop_ready)
      pending <= pending & ~first;
  end

  assign drop_valid = (phase == DRAIN) && !capture && pending != '0;
  assign {drop_bank, drop_page} = first_entry[HELD_W-1 -: PLANE_W+PAGE_W];
  assign drop_len = {first_entry[PAGES_W:1], 6'd0, first_entry[0]};

  walk_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> phase == IDLE && start_slots != '0);

endmodule
