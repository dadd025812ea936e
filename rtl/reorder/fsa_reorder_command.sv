module fsa_reorder_command
  import fsa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // drop of a classified arrival
  input  logic                              arrival_drop,
  input  logic [PLANE_W-1:0]                arrival_bank,
  input  logic [PAGE_W-1:0]                 arrival_page,
  input  logic [LEN_W-1:0]                  arrival_len,

  // drop from the restart walk
  input  logic                              walk_valid,
  input  logic [PLANE_W-1:0]                walk_bank,
  input  logic [PAGE_W-1:0]                 walk_page,
  input  logic [LEN_W-1:0]                  walk_len,
  output logic                              walk_ready,

  // release granted this cycle
  input  logic                              grant_valid,
  input  logic [PLANE_W-1:0]                grant_bank,

  // release with its slot entry
  input  logic                              release_valid,
  input  logic [PLANE_W-1:0]                release_bank,
  input  logic [SRC_W-1:0]                  release_source,
  input  logic [SEQ_W-1:0]                  release_seq,
  input  logic [PAGE_W-1:0]                 release_page,
  input  logic [LEN_W-1:0]                  release_len,

  // credits returned
  input  logic [PLANES-1:0]                 bank_return,
  input  logic [PLANES-1:0]                 drop_return,
  input  logic [PLANES-1:0]                 order_return,

  output logic [PLANES-1:0]                 release_ok,
  output logic [PLANES-1:0]                 drop_space,

  // commands and order entries, registered
  output logic [PLANES-1:0]                 command_valid,
  output logic [PLANES-1:0]                 command_drop,
  output logic [PLANES-1:0][PAGE_W-1:0]     command_page,
  output logic [PLANES-1:0][LEN_W-1:0]      command_len,
  output logic                              order_valid,
  output logic [PLANE_W-1:0]                order_bank,
  output logic [SRC_W-1:0]                  order_source,
  output logic [SEQ_W-1:0]                  order_seq,
  output logic [LEN_W-1:0]                  order_len
);

  localparam int DROP_DEPTH = 4;
  localparam int PAGES_W = LEN_W - 7;
  localparam int DROP_W = PAGE_W + PAGES_W + 1;
  localparam int DROP_COUNT_W = $clog2(DROP_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RELEASE_QUEUE + 1);
  localparam int DROP_CREDIT_W = $clog2(DROP_QUEUE + 1);

  logic [PLANES-1:0]                     drop_push;
  logic [PLANES-1:0][DROP_W-1:0]         drop_data;
  logic [PLANES-1:0]                     drop_pop;
  logic [PLANES-1:0][DROP_W-1:0]         drop_head;
  logic [PLANES-1:0]                     drop_empty;
  logic [PLANES-1:0][DROP_COUNT_W-1:0]   drop_count;

  logic [PLANES-1:0][CREDIT_W-1:0]       bank_credit;
  logic [PLANES-1:0][CREDIT_W-1:0]       order_credit;
  logic [PLANES-1:0][CREDIT_W-1:0]       bank_next;
  logic [PLANES-1:0][CREDIT_W-1:0]       order_next;
  logic [PLANES-1:0][DROP_CREDIT_W-1:0]  drop_credit;
  logic [PLANES-1:0]                     taken;
  logic [PLANES-1:0]                     granted;
  logic [PLANES-1:0]                     drop_none;
  logic [PLANES-1:0]                     release_here;

  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      drop_space[b] = drop_count[b] != DROP_COUNT_W'(DROP_DEPTH);
      release_here[b] = release_valid && release_bank == PLANE_W'(b);
    end
  end

  // An arrival's drop goes first, and the walk leaves one entry of each queue free for it.
  logic [PLANES-1:0]                     walk_space;

  always_comb begin
    for (int b = 0; b < PLANES; b++)
      walk_space[b] = drop_count[b] < DROP_COUNT_W'(DROP_DEPTH - 1);
  end

  assign walk_ready = walk_space[walk_bank] && !(arrival_drop && arrival_bank == walk_bank);

  // drop queues
  // The bank walks a dropped frame by its count of pages, so a drop keeps only whole pages of its
  // length and one bit for a part page.
  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      drop_push[b] = 1'b0;
      drop_data[b] = {walk_page, walk_len[LEN_W-1:7], |walk_len[6:0]};
      if (arrival_drop && arrival_bank == PLANE_W'(b)) begin
        drop_push[b] = 1'b1;
        drop_data[b] = {arrival_page, arrival_len[LEN_W-1:7], |arrival_len[6:0]};
      end else if (walk_valid && walk_ready && walk_bank == PLANE_W'(b)) begin
        drop_push[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < PLANES; b++) begin : g_drop
    fsa_reorder_fifo #(
      .WIDTH (DROP_W),
      .DEPTH (DROP_DEPTH)
    ) u_drop (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (drop_push[b]),
      .push_data (drop_data[b]),
      .pop       (drop_pop[b]),
      .head      (drop_head[b]),
      .empty     (drop_empty[b]),
      .count     (drop_count[b])
    );
  end

  // credits
  // A grant is charged one cycle late through taken. release_ok is registered for the arbiter's
  // sake and cannot see this cycle's grant, so it asks for two credits after this cycle's charges,
  // which can leave one credit unused. Drops spend the credits of the bank's own drop queue, and
  // a drop waiting for a bank holds back that bank's releases so the command port cannot starve it.
  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      drop_pop[b] = !drop_empty[b] && drop_credit[b] != '0 && !release_here[b];
      bank_next[b] = bank_credit[b] - CREDIT_W'(taken[b]) + CREDIT_W'(bank_return[b]);
      order_next[b] = order_credit[b] - CREDIT_W'(taken[b]) + CREDIT_W'(order_return[b]);
      granted[b] = grant_valid && grant_bank == PLANE_W'(b);
      drop_none[b] = !drop_push[b] && (drop_empty[b] || (drop_count[b] == DROP_COUNT_W'(1) && drop_pop[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      release_ok <= '1;
      for (int b = 0; b < PLANES; b++) begin
        bank_credit[b] <= CREDIT_W'(RELEASE_QUEUE);
        drop_credit[b] <= DROP_CREDIT_W'(DROP_QUEUE);
        order_credit[b] <= CREDIT_W'(ORDER_CREDITS);
      end
    end else begin
      taken <= granted;
      bank_credit <= bank_next;
      order_credit <= order_next;
      for (int b = 0; b < PLANES; b++) begin
        drop_credit[b] <= drop_credit[b] - DROP_CREDIT_W'(drop_pop[b]) + DROP_CREDIT_W'(drop_return[b]);
        release_ok[b] <= drop_none[b] && bank_next[b] > CREDIT_W'(1) && order_next[b] > CREDIT_W'(1);
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      command_drop <= '0;
      order_valid <= 1'b0;
    end else begin
      command_valid <= drop_pop | release_here;
      command_drop <= drop_pop;
      order_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < PLANES; b++) begin
      if (drop_pop[b])
        {command_page[b], command_len[b]} <= {drop_head[b][DROP_W-1 -: PAGE_W + PAGES_W], 6'd0, drop_head[b][0]};
      else if (release_here[b])
        {command_page[b], command_len[b]} <= {release_page, release_len};
    end
    if (release_valid) begin
      order_bank <= release_bank;
      order_source <= release_source;
      order_seq <= release_seq;
      order_len <= release_len;
    end
  end

  // invariants
  logic [PLANES-1:0] bank_spend_ok;
  logic [PLANES-1:0] order_spend_ok;
  logic [PLANES-1:0] drop_spend_ok;
  logic [PLANES-1:0] credit_bound;

  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      bank_spend_ok[b] = bank_credit[b] >= CREDIT_W'(taken[b]);
      order_spend_ok[b] = order_credit[b] >= CREDIT_W'(taken[b]);
      drop_spend_ok[b] = drop_credit[b] >= DROP_CREDIT_W'(drop_pop[b]);
      credit_bound[b] = bank_credit[b] <= CREDIT_W'(RELEASE_QUEUE) && order_credit[b] <= CREDIT_W'(ORDER_CREDITS)
                        && drop_credit[b] <= DROP_CREDIT_W'(DROP_QUEUE);
    end
  end

  credits_never_negative: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &bank_spend_ok && &order_spend_ok && &drop_spend_ok);
  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &credit_bound);
  release_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant_valid |-> release_ok[grant_bank]);
  one_command: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (drop_pop & release_here) == '0);

endmodule
