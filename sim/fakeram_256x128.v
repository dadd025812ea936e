// Error injection for the testbench. A bank's macros xor one entry of its plan into each row they
// write once the plan is armed, and find their bank from their own instance path, which the RTL
// and both netlists keep.
package memory_fault_pkg;

  localparam int BANKS = 4;
  localparam int MACROS = 5;
  localparam int CHECK_MACRO = 4;
  localparam int ROWS = 128;

  logic [511:0] data_flip [BANKS][ROWS];
  logic [63:0]  check_flip [BANKS][ROWS];
  int           rows_armed [BANKS] = '{default: 0};
  int           rows_written [BANKS][MACROS] = '{default: '{default: 0}};

  function automatic void clear();
    for (int b = 0; b < BANKS; b++) begin
      rows_armed[b] = 0;
      for (int m = 0; m < MACROS; m++)
        rows_written[b][m] = 0;
    end
  endfunction

  function automatic void arm(int bank, int rows);
    for (int m = 0; m < MACROS; m++)
      rows_written[bank][m] = 0;
    rows_armed[bank] = rows;
  endfunction

  function automatic bit armed(int bank);
    for (int m = 0; m < MACROS; m++)
      if (rows_written[bank][m] < rows_armed[bank])
        return 1;
    return 0;
  endfunction

  // the digit after prefix in an instance path such as fsa_tb.dut.u_bank2.u_data1.u_macro
  function automatic int path_index(string path, string prefix);
    byte digit;
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      digit = path[i + prefix.len()];
      if (path.substr(i, i + prefix.len() - 1) == prefix && digit >= "0" && digit <= "9")
        return digit - "0";
    end
    return -1;
  endfunction

  function automatic logic [127:0] next_flip(int bank, int macro);
    int row;
    next_flip = '0;
    if (bank < 0 || bank >= BANKS || macro < 0 || macro >= MACROS)
      return next_flip;
    row = rows_written[bank][macro];
    if (row < 0 || row >= rows_armed[bank])
      return next_flip;
    rows_written[bank][macro] = row + 1;
    if (macro == CHECK_MACRO)
      next_flip = {64'd0, check_flip[bank][row]};
    else
      next_flip = data_flip[bank][row][128*macro +: 128];
  endfunction

endpackage

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  int bank;
  int macro;

  initial begin
    bank = memory_fault_pkg::path_index($sformatf("%m"), "u_bank");
    macro = memory_fault_pkg::path_index($sformatf("%m"), "u_data");
  end

  // read data is unknown after an edge without a read, as in the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in ^ memory_fault_pkg::next_flip(bank, macro);
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
