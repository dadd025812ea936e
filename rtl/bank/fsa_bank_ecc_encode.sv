module fsa_bank_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) code. The data columns are the 56 columns of weight 3 in
  // increasing order and then the eight rotations of 8'h1f, so they are
  // distinct and odd and every check bit covers 26 data bits. Check bit j
  // has the unit column 1 << j.
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1a, 8'h1c, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2a, 8'h2c,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4a, 8'h4c, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8a,
    8'h8c, 8'h91, 8'h92, 8'h94, 8'h98, 8'ha1, 8'ha2, 8'ha4,
    8'ha8, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0,
    8'h1f, 8'h3e, 8'h7c, 8'hf8, 8'hf1, 8'he3, 8'hc7, 8'h8f
  };

  always_comb begin
    check = '0;
    for (int i = 0; i < 64; i++)
      check = check ^ (COLUMN[i] & {8{data[i]}});
  end

endmodule
