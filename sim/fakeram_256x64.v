module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  int bank;

  // the check part of the bench's plan, as in fakeram_256x128
  initial
    bank = memory_fault_pkg::path_index($sformatf("%m"), "u_bank");

  // read data is unknown after an edge without a read, as in the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in ^ 64'(memory_fault_pkg::next_flip(bank, memory_fault_pkg::CHECK_MACRO));
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
