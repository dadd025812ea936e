module fsa_bank_drop_walker
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic [LEN_W-1:0]  push_len,

  output logic [PAGE_W-1:0] link_page,
  input  logic [PAGE_W-1:0] link_next,

  // the read sequencer's page return goes first
  input  logic              return_busy,
  output logic              return_valid,
  output logic [PAGE_W-1:0] return_page,

  output logic              credit
);

  localparam int DEPTH = DROP_QUEUE;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = PAGE_W + 8;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   used;
  logic [LEN_W:0]       rounded_len;
  logic [7:0]           push_count;
  logic                 head_valid;
  logic [PAGE_W-1:0]    head_page;
  logic [7:0]           head_count;
  logic                 take;

  logic                 active;
  logic [PAGE_W-1:0]    page;
  logic [7:0]           remaining;
  logic                 step;
  logic                 last_step;
  logic                 park;
  logic                 resume;
  logic                 parked;
  logic [PAGE_W-1:0]    parked_page;
  logic [7:0]           parked_remaining;

  // drop queue
  assign rounded_len = {1'b0, push_len} + (LEN_W+1)'(127);
  assign push_count = 8'(rounded_len >> 7);

  assign head_valid = used != '0;
  assign {head_page, head_count} = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + POINTER_W'(1);
      if (take)
        read_pointer <= read_pointer + POINTER_W'(1);
      used <= used + (POINTER_W+1)'(push) - (POINTER_W+1)'(take);
      credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= {push_page, push_count};
  end

  // page walk
  // A page waits in return_page while the sequencer returns one, and the walk moves on only when
  // that register empties.
  // A drop waiting in the queue sets the current walk aside at its next step, and that walk
  // resumes once the queue is empty. Otherwise short frames dropped behind a 72-page frame hold
  // every drop credit of the bank until its walk ends, and the reorder engine's intake stops.
  assign link_page = page;
  assign step = active & (~return_valid | ~return_busy);
  assign last_step = remaining == 8'd1;
  assign park = head_valid & step & ~last_step & ~parked;
  assign resume = ~head_valid & step & last_step & parked;
  assign take = head_valid & (~active | (step & last_step) | park);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      page <= '0;
      remaining <= '0;
    end else if (take) begin
      active <= 1'b1;
      page <= head_page;
      remaining <= head_count;
    end else if (resume) begin
      page <= parked_page;
      remaining <= parked_remaining;
    end else if (step) begin
      remaining <= remaining - 8'd1;
      page <= link_next;
      if (last_step)
        active <= 1'b0;
    end
  end

  // walk set aside
  always_ff @(posedge clk) begin
    if (!reset_n)
      parked <= 1'b0;
    else if (park)
      parked <= 1'b1;
    else if (resume)
      parked <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (park) begin
      parked_page <= link_next;
      parked_remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      return_page <= '0;
    end else if (step) begin
      return_valid <= 1'b1;
      return_page <= page;
    end else if (!return_busy) begin
      return_valid <= 1'b0;
    end
  end

  queue_never_overflows: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    push |-> used != (POINTER_W+1)'(DEPTH));
  parked_while_active: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    parked |-> active);

endmodule
