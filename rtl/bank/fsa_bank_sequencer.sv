module fsa_bank_sequencer
  import fsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  command_valid,
  input  logic [PAGE_W-1:0]     command_page,
  input  logic [7:0]            command_count,
  input  logic [1:0]            command_tail,
  output logic                  command_take,

  output logic                  read_want,
  output logic [ROW_ADDR_W-1:0] read_address,
  output logic [3:1]            read_slots,
  input  logic                  read_now,

  output logic [PAGE_W-1:0]     link_page,
  input  logic [PAGE_W-1:0]     link_next,

  output logic                  return_valid,
  output logic [PAGE_W-1:0]     return_page
);

  logic              active;
  logic [PAGE_W-1:0] page;
  logic              row_bit;
  logic [7:0]        remaining;
  logic [1:0]        tail;
  logic              step;
  logic              last_step;
  logic              page_done;

  assign read_want = active;
  assign read_address = {page, row_bit};
  assign link_page = page;

  // one row read per step
  assign step = active & read_now;
  assign last_step = remaining == 8'd1;

  // beats of the row that hold frame data, for the error flags
  for (genvar s = 1; s < 4; s++) begin : g_slot
    assign read_slots[s] = ~last_step | (tail >= 2'(s));
  end
  assign page_done = row_bit | last_step;
  assign command_take = command_valid & (~active | (step & last_step));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      page <= '0;
      row_bit <= 1'b0;
      remaining <= '0;
      tail <= '0;
    end else if (command_take) begin
      active <= 1'b1;
      page <= command_page;
      row_bit <= 1'b0;
      remaining <= command_count;
      tail <= command_tail;
    end else if (step) begin
      remaining <= remaining - 8'd1;
      if (last_step)
        active <= 1'b0;
      if (row_bit) begin
        page <= link_next;
        row_bit <= 1'b0;
      end else begin
        row_bit <= 1'b1;
      end
    end
  end

  // page back to the free map after its last row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      return_page <= '0;
    end else begin
      return_valid <= step & page_done;
      return_page <= page;
    end
  end

endmodule
