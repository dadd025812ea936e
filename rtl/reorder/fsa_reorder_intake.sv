module fsa_reorder_intake
  import fsa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // arrivals from the input registers
  input  logic [PLANES-1:0]                  arrival_valid,
  input  logic [PLANES-1:0][SRC_W-1:0]       arrival_source,
  input  logic [PLANES-1:0][SEQ_W-1:0]       arrival_seq,
  input  logic [PLANES-1:0][PAGE_W-1:0]      arrival_page,
  input  logic [PLANES-1:0][LEN_W-1:0]       arrival_len,
  input  logic [PLANES-1:0]                  arrival_restart,

  output logic                               valid,
  output logic [PLANE_W-1:0]                 bank,
  output logic [SRC_W-1:0]                   source,
  output logic [SOURCES-1:0]                 source_select,
  output logic [SEQ_W-1:0]                   seq,
  output logic [WINDOW-1:0]                  slot_select,
  output logic [PAGE_W-1:0]                  page,
  output logic [LEN_W-1:0]                   len,
  output logic                               restart
);

  localparam int ENTRY_W = 1 + LEN_W + PAGE_W + SEQ_W + SRC_W;

  logic [PLANES-1:0][ENTRY_W-1:0] queue_head;
  logic [PLANES-1:0]              queue_empty;
  logic [PLANES-1:0]              pick;
  logic [ENTRY_W-1:0]             picked;
  logic [PLANE_W-1:0]             picked_bank;

  // one queue per bank
  // A bank's two assembly buffers let at most two of its arrivals come within 4 cycles, and the
  // round robin takes each queue at least once in any 4 cycles. Nothing holds the intake register,
  // so 2 entries hold a bank's arrivals.
  for (genvar b = 0; b < PLANES; b++) begin : g_queue
    fsa_reorder_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (arrival_valid[b]),
      .push_data ({arrival_restart[b], arrival_len[b], arrival_page[b], arrival_seq[b], arrival_source[b]}),
      .pop       (pick[b]),
      .head      (queue_head[b]),
      .empty     (queue_empty[b]),
      .count     ()
    );
  end

  // round robin among banks
  fsa_reorder_arbiter #(
    .N (PLANES)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~queue_empty),
    .grant   (pick)
  );

  always_comb begin
    picked = '0;
    picked_bank = '0;
    for (int b = 0; b < PLANES; b++) begin
      if (pick[b]) begin
        picked = picked | queue_head[b];
        picked_bank = picked_bank | PLANE_W'(b);
      end
    end
  end

  // intake register, loaded in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= |pick;
  end

  always_ff @(posedge clk) begin
    if (|pick) begin
      bank <= picked_bank;
      {restart, len, page, seq, source} <= picked;
      source_select <= SOURCES'(1) << picked[SRC_W-1:0];
      slot_select <= WINDOW'(1) << picked[SRC_W +: WINDOW_W];
    end
  end

endmodule
