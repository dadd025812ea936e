module fsa_reorder_command
  import fsa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // drop of a classified arrival
  input  logic                              arrival_drop,
  input  logic [PLANE_W-1:0]                arrival_bank,
  input  logic [PAGE_W-1:0]                 arrival_page,

  // drop of a frame read out of a stale slot
  input  logic                              readout_valid,
  input  logic [PLANE_W-1:0]                readout_bank,
  input  logic [PAGE_W-1:0]                 readout_page,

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
  input  logic [PLANES-1:0]                 order_return,

  output logic [PLANES-1:0]                 release_ok,
  output logic                              drop_room,

  // commands and order entries, registered
  output logic [PLANES-1:0]                 command_valid,
  output logic [PLANES-1:0][PAGE_W-1:0]     command_page,
  output logic [PLANES-1:0][LEN_W-1:0]      command_len,
  output logic [PLANES-1:0]                 drop_valid,
  output logic [PLANES-1:0][PAGE_W-1:0]     drop_page,
  output logic                              order_valid,
  output logic [PLANE_W-1:0]                order_bank,
  output logic [SRC_W-1:0]                  order_source,
  output logic [SEQ_W-1:0]                  order_seq,
  output logic [LEN_W-1:0]                  order_len
);

  localparam int DROP_DEPTH = 4;
  localparam int POINTER_W = $clog2(DROP_DEPTH);
  localparam int DROP_COUNT_W = $clog2(DROP_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RELEASE_QUEUE + 1);

  logic [PLANES-1:0][CREDIT_W-1:0]       bank_credit;
  logic [PLANES-1:0][CREDIT_W-1:0]       order_credit;
  logic [PLANES-1:0][CREDIT_W-1:0]       bank_next;
  logic [PLANES-1:0][CREDIT_W-1:0]       order_next;
  logic [PLANES-1:0]                     taken;
  logic [PLANES-1:0]                     granted;
  logic [PLANES-1:0]                     release_here;
  logic [PLANES-1:0]                     low;

  // drop queues
  // A bank takes a drop in every cycle, so each queue pops whenever it holds one. An arrival's
  // drop and a read-out can come in one cycle, and the walk's drops wait for every queue to hold
  // one entry or none.
  for (genvar b = 0; b < PLANES; b++) begin : g_drop
    logic [PAGE_W-1:0]         entry [DROP_DEPTH];
    logic [POINTER_W-1:0]      read_pointer;
    logic [POINTER_W-1:0]      write_pointer;
    logic [DROP_COUNT_W-1:0]   count;
    logic                      first;
    logic                      second;
    logic                      pop;
    logic [DROP_COUNT_W-1:0]   pushed;

    assign first = arrival_drop && arrival_bank == PLANE_W'(b);
    assign second = readout_valid && readout_bank == PLANE_W'(b);
    assign pushed = DROP_COUNT_W'(first) + DROP_COUNT_W'(second);
    assign pop = count != '0;
    assign low[b] = count <= DROP_COUNT_W'(1);

    always_ff @(posedge clk) begin
      if (first)
        entry[write_pointer] <= arrival_page;
      if (second)
        entry[write_pointer + POINTER_W'(first)] <= readout_page;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_W'(pushed);
        read_pointer <= read_pointer + POINTER_W'(pop);
        count <= count + pushed - DROP_COUNT_W'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        drop_valid[b] <= 1'b0;
      else
        drop_valid[b] <= pop;
    end

    always_ff @(posedge clk) begin
      if (pop)
        drop_page[b] <= entry[read_pointer];
    end

    drop_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      count + pushed - DROP_COUNT_W'(pop) <= DROP_COUNT_W'(DROP_DEPTH));
  end

  assign drop_room = &low;

  // credits
  // A grant is charged one cycle late through taken. release_ok is registered for the arbiter's
  // sake and cannot see this cycle's grant, so it asks for two credits after this cycle's charges,
  // which can leave one credit unused.
  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      release_here[b] = release_valid && release_bank == PLANE_W'(b);
      bank_next[b] = bank_credit[b] - CREDIT_W'(taken[b]) + CREDIT_W'(bank_return[b]);
      order_next[b] = order_credit[b] - CREDIT_W'(taken[b]) + CREDIT_W'(order_return[b]);
      granted[b] = grant_valid && grant_bank == PLANE_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      release_ok <= '1;
      for (int b = 0; b < PLANES; b++) begin
        bank_credit[b] <= CREDIT_W'(RELEASE_QUEUE);
        order_credit[b] <= CREDIT_W'(ORDER_CREDITS);
      end
    end else begin
      taken <= granted;
      bank_credit <= bank_next;
      order_credit <= order_next;
      for (int b = 0; b < PLANES; b++)
        release_ok[b] <= bank_next[b] > CREDIT_W'(1) && order_next[b] > CREDIT_W'(1);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      order_valid <= 1'b0;
    end else begin
      command_valid <= release_here;
      order_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < PLANES; b++) begin
      if (release_here[b])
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
  logic [PLANES-1:0] credit_bound;

  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      bank_spend_ok[b] = bank_credit[b] >= CREDIT_W'(taken[b]);
      order_spend_ok[b] = order_credit[b] >= CREDIT_W'(taken[b]);
      credit_bound[b] = bank_credit[b] <= CREDIT_W'(RELEASE_QUEUE) && order_credit[b] <= CREDIT_W'(ORDER_CREDITS);
    end
  end

  credits_never_negative: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &bank_spend_ok && &order_spend_ok);
  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &credit_bound);
  release_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant_valid |-> release_ok[grant_bank]);

endmodule
