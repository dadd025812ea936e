module fsa_bank_ecc_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single,
  output logic        uncorrectable
);

  logic [7:0]  column [64];
  logic [63:0] flip;
  logic [7:0]  check_flip;

  // columns of the check matrix, taken from the encoder so that the matrix
  // is written once; they fold to constants
  for (genvar i = 0; i < 64; i++) begin : g_column
    fsa_bank_ecc_encode u_column (
      .data  (64'd1 << i),
      .check (column[i])
    );

    assign flip[i] = syndrome == column[i];
  end

  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check_flip[j] = syndrome == 8'(1 << j);
  end

  assign corrected = data ^ flip;
  assign single = (|check_flip) | (|flip);
  assign uncorrectable = (|syndrome) & ~single;

endmodule
