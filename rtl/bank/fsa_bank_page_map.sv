module fsa_bank_page_map
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              take,
  output logic              next_valid,
  output logic [PAGE_W-1:0] next_page,

  input  logic              return_valid,
  input  logic [PAGE_W-1:0] return_page,

  output logic [7:0]        free_count,
  output logic              credit
);

  localparam int GROUPS = 8;
  localparam int GROUP_W = PAGES / GROUPS;

  logic [PAGES-1:0]   free_map;
  logic [GROUPS-1:0]  group_any;
  logic [3:0]         group_index [GROUPS];
  logic [GROUPS-1:0]  found_any;
  logic [3:0]         found_index [GROUPS];
  logic               found_valid;
  logic [2:0]         chosen_group;
  logic [PAGE_W-1:0]  chosen_page;
  logic               reserve;
  logic [PAGES-1:0]   reserve_mask;
  logic [PAGES-1:0]   return_mask;
  logic [7:0]         owed;
  logic               credit_next;

  // first free page of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[g*GROUP_W +: GROUP_W];
      group_index[g] = '0;
      for (int i = GROUP_W - 1; i >= 0; i--)
        if (free_map[g*GROUP_W + i])
          group_index[g] = 4'(i);
    end
  end

  // first group with a free page
  always_comb begin
    chosen_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (found_any[g])
        chosen_group = 3'(g);
  end

  assign chosen_page = {chosen_group, found_index[chosen_group]};

  // the map loses a reserved page at the next edge, so the search result
  // taken from the old map is dropped for one cycle
  // a taken page is replaced in the same cycle, because a frame whose last
  // beat opens a page can be followed at once by the next frame's first beat
  assign reserve = (~next_valid | take) & found_valid & (|found_any);

  always_comb begin
    for (int i = 0; i < PAGES; i++) begin
      reserve_mask[i] = reserve & (chosen_page == PAGE_W'(i));
      return_mask[i] = return_valid & (return_page == PAGE_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= '1;
      found_valid <= 1'b0;
      found_any <= '0;
      next_valid <= 1'b0;
      next_page <= '0;
    end else begin
      free_map <= (free_map & ~reserve_mask) | return_mask;
      found_valid <= ~reserve;
      found_any <= group_any;
      if (reserve) begin
        next_valid <= 1'b1;
        next_page <= chosen_page;
      end else if (take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    found_index <= group_index;
  end

  // free pages, the reserved one included
  always_ff @(posedge clk) begin
    if (!reset_n)
      free_count <= 8'(PAGES);
    else if (return_valid & ~take)
      free_count <= free_count + 8'd1;
    else if (take & ~return_valid)
      free_count <= free_count - 8'd1;
  end

  // credits owed to the link, all pages after reset and then one per return
  assign credit_next = owed != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 8'(PAGES);
      credit <= 1'b0;
    end else begin
      owed <= owed + 8'(return_valid) - 8'(credit_next);
      credit <= credit_next;
    end
  end

endmodule
