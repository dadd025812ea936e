module fsa_order_queue
  import fsa_pkg::*;
#(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             pop
);

  localparam int POINTER_W = $clog2(ORDER_QUEUE);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   occupancy;
  logic [WIDTH-1:0]     entry [ORDER_QUEUE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // one clock gate per entry instead of a hold multiplexer
  for (genvar i = 0; i < ORDER_QUEUE; i++) begin : g_entry
    logic entry_clk;

    fsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  assign head_valid = occupancy != '0;
  assign head_entry = entry[read_pointer];

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (occupancy != (POINTER_W + 1)'(ORDER_QUEUE) || pop));
  underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
