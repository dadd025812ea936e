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

  // sources due a skip with nothing held
  input  logic [SOURCES-1:0]                 due,

  // the held operation is taken this cycle
  input  logic                               take,

  output logic                               valid,
  output logic                               skip,
  output logic [PLANE_W-1:0]                 bank,
  output logic [SRC_W-1:0]                   source,
  output logic [SOURCES-1:0]                 source_select,
  output logic [SEQ_W-1:0]                   seq,
  output logic [WINDOW-1:0]                  slot_select,
  output logic [PAGE_W-1:0]                  page,
  output logic [LEN_W-1:0]                   len,
  output logic                               restart,

  // arrivals that found their queue full, a cycle later
  output logic [PLANES-1:0]                  overflow,
  output logic [PLANES-1:0][PAGE_W-1:0]      overflow_page
);

  localparam int ENTRY_W = 1 + LEN_W + PAGE_W + SEQ_W + SRC_W;

  logic [PLANES-1:0][ENTRY_W-1:0] queue_head;
  logic [PLANES-1:0]              queue_empty;
  logic [PLANES-1:0]              queue_full;
  logic [PLANES-1:0]              pick;
  logic [PLANES-1:0]              ready;
  logic                           load;
  logic                           skip_wanted;
  logic                           skip_first;
  logic [SOURCES-1:0]             due_other;
  logic [SOURCES-1:0]             due_first;
  logic [SRC_W-1:0]               due_source;
  logic [ENTRY_W-1:0]             picked;
  logic [PLANE_W-1:0]             picked_bank;

  // one queue per bank
  // A bank's two assembly buffers let at most two of its arrivals come within 4 cycles, and the
  // round robin takes each queue at least once in any 4 cycles, so 2 entries hold a bank's
  // arrivals while nothing makes the intake register wait. The third is for a restart that
  // waits for the walk's list.
  for (genvar b = 0; b < PLANES; b++) begin : g_queue
    fsa_reorder_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (3)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (arrival_valid[b]),
      .push_data ({arrival_restart[b], arrival_len[b], arrival_page[b], arrival_seq[b], arrival_source[b]}),
      .pop       (pick[b]),
      .head      (queue_head[b]),
      .empty     (queue_empty[b]),
      .count     (),
      .overflow  (queue_full[b])
    );
  end

  // An arrival that finds its queue full, which only a wait for the walk's list can bring about,
  // is dropped at once to its own bank, so that it is counted and its pages come back.
  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow <= '0;
    else
      overflow <= queue_full;
  end

  always_ff @(posedge clk) begin
    overflow_page <= arrival_page;
  end

  // due sources, lowest first, except the one already held here
  assign due_other = due & ~(source_select & {SOURCES{valid}});

  always_comb begin
    due_first = '0;
    due_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (due_other[s]) begin
        due_first = SOURCES'(1) << s;
        due_source = SRC_W'(s);
      end
    end
  end

  // a skip takes only a cycle that no arrival needs, and only a restart that finds the walk's
  // list full keeps the register
  assign load = !valid || take;
  assign skip_wanted = |due_other;
  assign skip_first = skip_wanted && &queue_empty;
  assign ready = ~queue_empty & {PLANES{load}};

  // round robin among banks
  fsa_reorder_arbiter #(
    .N (PLANES)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ready),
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

  // intake register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skip <= 1'b0;
    end else if (load) begin
      valid <= skip_first || |pick;
      skip <= skip_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load && skip_first) begin
      source <= due_source;
      source_select <= due_first;
      restart <= 1'b0;
    end else if (load && |pick) begin
      bank <= picked_bank;
      {restart, len, page, seq, source} <= picked;
      source_select <= SOURCES'(1) << picked[SRC_W-1:0];
      slot_select <= WINDOW'(1) << picked[SRC_W +: WINDOW_W];
    end
  end

endmodule
