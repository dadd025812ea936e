module fsa_egress_buffer #(
  parameter int WIDTH = 549,
  parameter int ENTRIES = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_beat,
  input  logic             out_ready,

  output logic             accepted,
  output logic             holding
);

  localparam int POINTER_W = $clog2(ENTRIES);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   occupancy;
  logic [WIDTH-1:0]     entry [2**POINTER_W];
  logic                 take;
  logic                 from_queue;
  logic                 from_input;
  logic                 push;
  logic                 out_load;

  // refill from the queue first
  assign take = !out_valid || out_ready;
  assign from_queue = take && occupancy != '0;
  assign from_input = take && occupancy == '0 && in_valid;
  assign push = in_valid && !from_input;
  assign out_load = from_queue || from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      out_valid <= 1'b0;
      accepted <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer == POINTER_W'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(from_queue);
      out_valid <= out_load || (out_valid && !out_ready);
      accepted <= out_valid && out_ready;
      holding <= out_valid && !out_ready;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    fsa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign entry[i] = stored;
  end

  for (genvar i = ENTRIES; i < 2**POINTER_W; i++) begin : g_spare
    assign entry[i] = '0;
  end

  // output register
  // a plain enable, not a clock gate, because the load follows tm_eg_ready straight from its pin
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= from_queue ? entry[read_pointer] : in_beat;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> occupancy != (POINTER_W + 1)'(ENTRIES));

endmodule
