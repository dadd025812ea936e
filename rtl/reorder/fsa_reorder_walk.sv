module fsa_reorder_walk
  import fsa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // restart with frames held
  input  logic                            start,
  input  logic [SRC_W-1:0]                start_source,
  input  logic [WINDOW-1:0]               start_slots,

  // slot reads
  output logic                            read,
  output logic [SRC_W-1:0]                read_source,
  output logic [WINDOW_W-1:0]             read_slot,
  input  logic [SLOT_MACROS-1:0][63:0]    slot_rows,

  // pipeline control
  output logic                            block,
  output logic                            busy,
  output logic [WINDOW-1:0]               pending,

  // drop commands
  output logic                            drop_valid,
  output logic [PLANE_W-1:0]              drop_bank,
  output logic [PAGE_W-1:0]               drop_page,
  output logic [LEN_W-1:0]                drop_len,
  input  logic                            drop_ready
);

  localparam int ENTRY_W = 32;
  localparam int MACRO_W = WINDOW_W - 2;
  localparam int KEPT_W = PLANE_W + PAGE_W + LEN_W;

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    READ,
    CAPTURE,
    PUSH
  } phase_e;

  phase_e              phase;
  logic [WINDOW-1:0]   first;
  logic [WINDOW_W-1:0] first_index;
  logic [63:0]         row;
  logic [ENTRY_W-1:0]  half;
  logic [KEPT_W-1:0]   entry;

  always_comb begin
    first = '0;
    first_index = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (pending[k]) begin
        first = WINDOW'(1) << k;
        first_index = WINDOW_W'(k);
      end
    end
  end

  // One slot at a time: the claim keeps the arbiter from granting, so that the read port is free
  // in the next cycle, and the entry waits in a register until its bank's drop queue has room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      pending <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLAIM;
            pending <= start_slots;
          end
        end
        CLAIM: begin
          phase <= READ;
        end
        READ: begin
          phase <= CAPTURE;
        end
        CAPTURE: begin
          phase <= PUSH;
        end
        PUSH: begin
          if (drop_ready) begin
            pending <= pending & ~first;
            phase <= (pending == first) ? IDLE : CLAIM;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start)
      read_source <= start_source;
    if (phase == CLAIM)
      read_slot <= first_index;
    if (phase == CAPTURE)
      entry <= half[ENTRY_W-1 -: KEPT_W];
  end

  assign row = slot_rows[read_slot[MACRO_W-1:0]];
  assign half = read_slot[WINDOW_W-2] ? row[2*ENTRY_W-1 -: ENTRY_W] : row[ENTRY_W-1:0];
  assign read = (phase == READ);
  assign block = (phase == CLAIM);
  assign busy = (phase != IDLE);
  assign drop_valid = (phase == PUSH);
  assign {drop_bank, drop_page, drop_len} = entry;

  spare_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    phase == CAPTURE |-> half[ENTRY_W-KEPT_W-1:0] == '0);
  walk_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> phase == IDLE && start_slots != '0);

endmodule
