module fsa_bank_link_table
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              write_enable,
  input  logic [PAGE_W-1:0] write_page,
  input  logic [PAGE_W-1:0] write_next,

  input  logic [PAGE_W-1:0] read_page,
  output logic [PAGE_W-1:0] read_next,

  input  logic [PAGE_W-1:0] drop_page,
  output logic [PAGE_W-1:0] drop_next
);

  logic [PAGE_W-1:0] next_of [PAGES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAGES; i++) begin
      if (!reset_n)
        next_of[i] <= '0;
      else if (write_enable && write_page == PAGE_W'(i))
        next_of[i] <= write_next;
    end
  end

  assign read_next = next_of[read_page];
  assign drop_next = next_of[drop_page];

endmodule
