module fsa_merge_pair
  import fsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // read buses of two banks
  input  logic [1:0]       rd_valid,
  input  logic [ROW_W-1:0] rd_data [2],
  input  logic [1:0]       rd_err,

  output logic             level_valid,
  output logic [ROW_W-1:0] level_data,
  output logic             level_err
);

  logic level_load;
  logic level_clk;

  // the crossing from the banks ends in this register, behind one two-way
  // choice. Only one bank of the pair can deliver a row in a cycle.
  assign level_load = |rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= level_load;
    end
  end

  fsa_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (level_load),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_data <= rd_valid[0] ? rd_data[0] : rd_data[1];
    level_err <= rd_valid[0] ? rd_err[0] : rd_err[1];
  end

  one_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(rd_valid[0] && rd_valid[1]));

endmodule
