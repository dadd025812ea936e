module fsa_reorder_arbiter #(
  parameter int N = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  // bit i set when any bit below i is set, in log depth
  function automatic logic [N-1:0] lower_any(input logic [N-1:0] bits);
    logic [N-1:0] prefix;
    prefix = bits << 1;
    for (int step = 1; step < N; step = step * 2)
      prefix = prefix | (prefix << step);
    return prefix;
  endfunction

  assign masked = request & above;
  assign masked_grant = masked & ~lower_any(masked);
  assign plain_grant = request & ~lower_any(request);
  assign grant = (|masked) ? masked_grant : plain_grant;

  // the winner goes to the back
  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= '1;
    else if (|request)
      above <= lower_any(grant);
  end

  one_winner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(grant) && ((grant & ~request) == '0));

endmodule
