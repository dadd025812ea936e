module fsa_bank_drop_walker
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,

  output logic [PAGE_W-1:0] link_page,
  input  logic [PAGE_W-1:0] link_next,

  // the read sequencer's page return goes first
  input  logic              return_busy,
  output logic              return_valid,
  output logic [PAGE_W-1:0] return_page
);

  localparam int GROUPS = 8;
  localparam int GROUP_W = PAGES / GROUPS;

  // A frame to drop is marked by its first page, so the bank takes a drop in every cycle and needs
  // no credit for it. No page is the first of two frames at once.
  logic [PAGES-1:0]         marked;
  logic [GROUPS-1:0]        group_any;
  logic [3:0]               group_index [GROUPS];
  logic [2:0]               chosen_group;
  logic [PAGE_W-1:0]        chosen_page;
  logic                     take;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |marked[g*GROUP_W +: GROUP_W];
      group_index[g] = '0;
      for (int i = GROUP_W - 1; i >= 0; i--) begin
        if (marked[g*GROUP_W + i])
          group_index[g] = 4'(i);
      end
    end
    chosen_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g])
        chosen_group = 3'(g);
    end
    chosen_page = {chosen_group, group_index[chosen_group]};
  end

  // page walk
  // A page waits in return_page while the sequencer returns one, and the walk moves on only when
  // that register empties. The frame's last page points to itself.
  logic                     active;
  logic [PAGE_W-1:0]        page;
  logic                     step;

  assign link_page = page;
  assign step = active & (~return_valid | ~return_busy);
  assign take = ~active & |group_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marked <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (push && push_page == PAGE_W'(p))
          marked[p] <= 1'b1;
        else if (take && chosen_page == PAGE_W'(p))
          marked[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      page <= '0;
    end else if (take) begin
      active <= 1'b1;
      page <= chosen_page;
    end else if (step) begin
      page <= link_next;
      if (link_next == page)
        active <= 1'b0;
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

  marked_once: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    push |-> !marked[push_page] && !(active && page == push_page));

endmodule
