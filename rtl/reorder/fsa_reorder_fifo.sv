module fsa_reorder_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;

  // The free entry at the write pointer takes the input in every cycle, so push drives only the
  // pointers and the count. A push to a full queue would be lost even with a pop in that cycle,
  // and the assertion below rules it out.
  always_ff @(posedge clk) begin
    if (count != COUNT_W'(DEPTH))
      entries[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign empty = (count == '0);

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> count < COUNT_W'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> !empty);

endmodule
